#!/usr/bin/env python3
# ---------------------------------------------------------------
# step_vectors.py: step-size unit vectors for its unit testbench
# ---------------------------------------------------------------
"""Writes requests to the step-size unit with the model's answers.

Each line is 20 hex digits:
  [40:0]  rho_sum or delta_sum
  [50:41] rho_exponent or delta_exponent
  [66:51] expected beta or alpha mantissa
  [76:67] expected beta or alpha exponent
  [77]    expected rho_zero or delta_zero
  [79:78] request: 0 field start, 1 rho, 2 delta, 3 end of the list

The requests are those of the fields in tests/cases, followed by random
sequences and the corners of the float conversion and the reciprocal.
"""

import argparse
import sys

import numpy as np

from arith import ExponentRangeError, StepSize
from datapath import Datapath
from streams import decode_case

FIELD_START = 0
RHO = 1
DELTA = 2
END = 3


def line(kind, value, exponent, expected, zero):
    word = (value & ((1 << 41) - 1)
            | (exponent & 0x3FF) << 41
            | (expected[0] & 0xFFFF) << 51
            | (expected[1] & 0x3FF) << 67
            | int(zero) << 77
            | kind << 78)
    return f"{word:020x}"


class Recorder(StepSize):
    """Step-size model that logs every request with its answer."""

    log = []

    def clear(self):
        super().clear()
        Recorder.log.append(line(FIELD_START, 0, 0, (0, 0), False))

    def load_rho(self, rho_sum, rho_exponent):
        zero = super().load_rho(rho_sum, rho_exponent)
        Recorder.log.append(line(RHO, rho_sum, rho_exponent, self.beta, zero))
        return zero

    def load_delta(self, delta_sum, delta_exponent):
        zero = super().load_delta(delta_sum, delta_exponent)
        Recorder.log.append(line(DELTA, delta_sum, delta_exponent, self.alpha, zero))
        return zero


def case_requests(folders):
    import datapath
    datapath.StepSize = Recorder
    for folder in folders:
        fields, _ = decode_case(folder)
        for data in fields:
            Datapath().run(data)
    datapath.StepSize = StepSize
    return Recorder.log


def random_sum(rng, bits, signed):
    length = int(rng.integers(0, bits + 1))
    value = int(rng.integers(0, 1 << 62)) % (1 << length) if length else 0
    if length:
        value |= 1 << (length - 1)
    if signed and rng.random() < 0.1:
        value = -value
    return value


def random_requests(rng, sequences):
    lines = []
    for _ in range(sequences):
        unit = StepSize()
        trial = [line(FIELD_START, 0, 0, (0, 0), False)]
        try:
            rho = random_sum(rng, 40, False)
            exponent = 2 * int(rng.integers(-60, 60))
            zero = unit.load_rho(rho, exponent)
            trial.append(line(RHO, rho, exponent, unit.beta, zero))
            for _ in range(int(rng.integers(1, 6))):
                delta = random_sum(rng, 40, True)
                exponent = int(rng.integers(-120, 120))
                zero = unit.load_delta(delta, exponent)
                trial.append(line(DELTA, delta, exponent, unit.alpha, zero))
                rho = random_sum(rng, 40, False)
                exponent = 2 * int(rng.integers(-60, 60))
                zero = unit.load_rho(rho, exponent)
                trial.append(line(RHO, rho, exponent, unit.beta, zero))
        except ExponentRangeError:
            continue
        lines += trial
    return lines


def corner_requests():
    lines = []
    pairs = [
        (1 << 20, 1 << 26),                  # mantissa product 2^46, exact reciprocal
        ((1 << 40) - 1, (1 << 40) - 1),      # largest sums
        (1, 1),                              # smallest sums
        (0xFFFFFF, 0x800001),                # product just below 2^47
        (0x800000, 0xFFFFFF),
        ((1 << 40) - 1, 0),                  # delta zero
        ((1 << 40) - 1, -1),                 # delta negative
        ((1 << 40) - 1, -(1 << 40)),         # most negative delta
    ]
    for rho, delta in pairs:
        unit = StepSize()
        lines.append(line(FIELD_START, 0, 0, (0, 0), False))
        zero = unit.load_rho(rho, -40)
        lines.append(line(RHO, rho, -40, unit.beta, zero))
        zero = unit.load_delta(delta, 30)
        lines.append(line(DELTA, delta, 30, unit.alpha, zero))
        zero = unit.load_rho(rho >> 3, -44)
        lines.append(line(RHO, rho >> 3, -44, unit.beta, zero))
        zero = unit.load_rho(0, 0)
        lines.append(line(RHO, 0, 0, unit.beta, zero))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("folders", nargs="+", help="case folders whose fields give requests")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    lines = case_requests(arguments.folders)
    lines += random_requests(np.random.default_rng(arguments.seed), 300)
    lines += corner_requests()
    lines.append(line(END, 0, 0, (0, 0), False))
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{len(lines) - 1} requests and an end marker in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
