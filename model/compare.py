#!/usr/bin/env python3
# ---------------------------------------------------------------
# compare.py: fixed-point model against double-precision CG
# ---------------------------------------------------------------
"""Checks every case folder against the model and reports the accuracy.

For each field that the streams of a case define, the model's symbols,
iteration count and the case's error count must match the case files, and
the model's solution (x + alpha p before output rounding) must lie within
LIMIT_DB of a double-precision conjugate gradient run for the same number
of iterations on the same integers. Exits 1 on any miss.
"""

import argparse
import math
import os
import sys

import numpy as np

from datapath import Datapath
from reference import conjugate_gradient
from streams import decode_case, read_hex

LIMIT_DB = -40.0


def error_db(solution, reference):
    error = float(np.sum(np.abs(solution - reference) ** 2))
    power = float(np.sum(np.abs(reference) ** 2))
    if error == 0.0:
        return -math.inf
    if power == 0.0:
        return math.inf
    return 10.0 * math.log10(error / power)


def check_case(folder, lanes):
    name = os.path.basename(os.path.normpath(folder))
    fields, errors = decode_case(folder)
    expect = read_hex(os.path.join(folder, "expect.hex"))
    counts = read_hex(os.path.join(folder, "count.hex"))
    words = [word for word in read_hex(os.path.join(folder, "fields.hex")) if word >> 21 & 1]
    problems = []
    if errors != counts[3]:
        problems.append(f"error count {errors}, count.hex says {counts[3]}")
    if len(words) != len(fields):
        problems.append(f"{len(fields)} fields decoded, fields.hex has {len(words)}")

    position = 0
    figures = []
    for index, data in enumerate(fields):
        result = Datapath(lanes=lanes).run(data)
        for rank in range(len(data.codes)):
            for symbol in range(result.symbol_i.shape[1]):
                word = (int(result.symbol_q[rank, symbol]) & 0xFFFF) << 16 | (
                    int(result.symbol_i[rank, symbol]) & 0xFFFF)
                if position >= len(expect) or expect[position] & 0xFFFFFFFF != word:
                    problems.append(f"field {index} rank {rank} symbol {symbol} differs")
                    break
                position += 1
        if index < len(words) and words[index] >> 24 != result.iterations:
            problems.append(f"field {index} ran {result.iterations} iterations, "
                            f"fields.hex says {words[index] >> 24}")
        reference = conjugate_gradient(data, result.iterations)
        figure = error_db(result.solution, reference)
        figures.append(figure)
        if figure > LIMIT_DB:
            problems.append(f"field {index} at {figure:.1f} dB")
        print(f"{name:<10} field {index}  mask {data.mask:04x}  cap {data.cap:2d}  "
              f"iterations {result.iterations:2d}  end {result.end:<5}  {figure:7.1f} dB")
    if position != len(expect):
        problems.append(f"expect.hex has {len(expect)} symbols, model gives {position}")
    return name, figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()
    failed = 0
    summary = []
    for folder in arguments.folders:
        name, figures, problems = check_case(folder, arguments.lanes)
        worst = max(figures) if figures else math.nan
        summary.append((name, len(figures), worst, problems))
        for problem in problems:
            print(f"{name:<10} MISS {problem}")
        failed += bool(problems)
    print()
    print(f"{'case':<10} {'fields':>6} {'worst dB':>9}  result")
    for name, count, worst, problems in summary:
        print(f"{name:<10} {count:6d} {worst:9.1f}  {'miss' if problems else 'pass'}")
    print(f"{len(summary) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
