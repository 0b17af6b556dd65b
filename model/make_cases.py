#!/usr/bin/env python3
# ---------------------------------------------------------------
# make_cases.py: generator of the testbench cases
# ---------------------------------------------------------------
"""Writes tests/cases/NAME/ for every case from a fixed seed.

Every field carries random QPSK symbols on combined responses (a Walsh
code of length 16 times a cell scrambling sequence, convolved with a
16-tap channel of exponentially decaying power per code and antenna),
with noise 12 dB below the received signal at each antenna. Responses are
scaled to a peak component of 30000 and chips to 1900. sigma^2 is the
MMSE value and the output scale puts a symbol component near 2^13. Every
field of the upstream takes the next field number, dropped fields
included, and its configuration and chips carry it.

Cases (LANES = 4):
  workload  six fields, 16 codes, cap 8, new responses each field, then
            the first field again at cap 1
  quarter   six fields, codes {0, 5, 10, 15}, cap 8
  masks     masks {0,2,4,6} and {0,4,8,12} and {5} at cap 8, 15 codes at cap 2
  corners   cap 15 then cap 1 back to back, sigma^2 = 0, largest sigma^2,
            all-zero chips, a residual that reaches exactly zero
  errors    truncated response packet, reused responses, null packet,
            cap 0, empty mask, unknown type, wrong length, early and late
            chip TLAST
  repeat    four identical fields
  early     delta exactly zero and delta negative at iteration 1, rho nonzero
  responses next set offered while a field solves, late set for a buffered
            field, reuse under a narrower mask, all-zero field after a
            nonzero one
  pairing   numbers 252 to 1 around an early TLAST, a chip reset and a
            rejected configuration
  resync    core reset inside a response packet whose rest is a configuration
"""

import argparse
import dataclasses
import os
import sys

import numpy as np

from datapath import CHIPS, SYMBOLS, TAPS, Datapath, Field
from fields import make_field
from streams import (Case, chip_beats, configuration_packet, configuration_words,
                     field_word, header, packet, response_packet, response_payload,
                     symbol_beats)

SEED = 1
SNR_DB = 12.0


class Builder:
    """Streams, expected symbols and events of one case.

    Every field of the upstream takes the next field number, modulo 256,
    whether or not the block solves it. The send methods return the line
    indices that events refer to.
    """

    def __init__(self, name, lanes, first_number=0):
        self.case = Case(name)
        self.lanes = lanes
        self.fields = []
        self.number = first_number

    def take_number(self):
        number = self.number
        self.number = (number + 1) % 256
        return number

    def send_configuration(self, data, number, cap=None):
        self.case.resp += configuration_packet(data, number, cap)
        return len(self.case.resp) - 1

    def send_responses(self, data):
        self.case.resp += response_packet(data)
        return len(self.case.resp) - 1

    def send_chips(self, data, number, last_at=CHIPS - 1, count=CHIPS):
        first = len(self.case.chips)
        self.case.chips += chip_beats(data.chip_i, data.chip_q, number, last_at, count)
        return first

    def solved(self, data):
        result = Datapath(lanes=self.lanes).run(data)
        self.case.expect += symbol_beats(data, result)
        self.case.fields.append(field_word(data.mask, data.cap, data.new_responses, True,
                                           result.iterations))
        self.fields.append((data, result))
        return result

    def lost(self, data, cap=None):
        self.case.fields.append(field_word(data.mask, data.cap if cap is None else cap,
                                           data.new_responses, False, 0))

    def add(self, data, between=()):
        """Configuration, responses when new, chips and expected symbols.

        Packets in between are sent after the configuration and count as
        errors.
        """
        number = self.take_number()
        self.send_configuration(data, number)
        for words, last_at in between:
            self.bad_packet(words, last_at)
        if data.new_responses:
            self.send_responses(data)
        self.send_chips(data, number)
        return self.solved(data)

    def drop_chips(self, chip_i, chip_q, last_at, count):
        self.case.chips += chip_beats(chip_i, chip_q, self.take_number(), last_at, count)
        self.case.fields.append(field_word(0, 0, False, False, 0))
        self.case.errors += 1

    def bad_packet(self, words, last_at=None):
        self.case.resp += packet(words, last_at)
        self.case.errors += 1

    # Events of the directed cases
    def hold(self, stream, line, gate, count, cycles):
        self.case.events.append(f"hold {stream} {line} {gate} {count} {cycles}")

    def chip_reset(self, line):
        self.case.events.append(f"reset chip {line}")

    def core_reset(self, resp_line, chip_line):
        self.case.events.append(f"reset core {resp_line} {chip_line}")


def reuse(rng, mask, cap, responses):
    """Field on the responses of an earlier one, new symbols and noise."""
    return make_field(rng, mask, cap, snr_db=SNR_DB, responses=responses,
                      new_responses=False)[0]


# ---------------------------------------------------------------
# Cases
# ---------------------------------------------------------------

def workload(builder, rng):
    fields = [make_field(rng, 0xFFFF, 8, snr_db=SNR_DB)[0] for _ in range(6)]
    for data in fields:
        builder.add(data)

    # A seventh field, the first one again at cap 1, follows the subframe
    # window, so that the iteration time can be measured at the ports.
    builder.add(dataclasses.replace(fields[0], cap=1))


def quarter(builder, rng):
    for _ in range(6):
        builder.add(make_field(rng, 0x8421, 8, snr_db=SNR_DB)[0])


def masks(builder, rng):
    for mask, cap in ((0x0055, 8), (0x1111, 8), (0x0020, 8), (0xFBFF, 2)):
        builder.add(make_field(rng, mask, cap, snr_db=SNR_DB)[0])


def exact_field():
    """One code on single real taps of 2^14, noiseless chips of +-1024."""
    response_i = np.zeros((1, 2, TAPS), np.int64)
    response_q = np.zeros((1, 2, TAPS), np.int64)
    response_i[0, 0, 0] = 16384
    response_i[0, 1, 5] = 16384
    chip_i = np.zeros((2, CHIPS), np.int64)
    chip_q = np.zeros((2, CHIPS), np.int64)
    pattern = np.random.default_rng(SEED).choice([-1024, 1024], (2, SYMBOLS))
    for symbol in range(SYMBOLS):
        chip_i[0, 16 * symbol] = pattern[0, symbol]
        chip_q[0, 16 * symbol] = pattern[1, symbol]
        chip_i[1, 16 * symbol + 5] = pattern[0, symbol]
        chip_q[1, 16 * symbol + 5] = pattern[1, symbol]
    return Field(mask=0x0080, cap=4, sigma_mantissa=0, sigma_exponent=0, scale=17,
                 response_i=response_i, response_q=response_q,
                 chip_i=chip_i, chip_q=chip_q)


def corners(builder, rng):
    builder.add(make_field(rng, 0x1008, 15, snr_db=SNR_DB)[0])
    builder.add(make_field(rng, 0x1008, 1, snr_db=SNR_DB)[0])
    builder.add(make_field(rng, 0x000F, 8, snr_db=SNR_DB, regularize=False)[0])

    largest = make_field(rng, 0x0201, 4, snr_db=SNR_DB)[0]
    largest.sigma_mantissa, largest.sigma_exponent, largest.scale = 0xFFFFFF, 127, 63
    builder.add(largest)

    silent = make_field(rng, 0x0006, 4, snr_db=SNR_DB)[0]
    silent.chip_i = np.zeros_like(silent.chip_i)
    silent.chip_q = np.zeros_like(silent.chip_q)
    builder.add(silent)

    builder.add(exact_field())


def errors(builder, rng):
    # truncated response packet, then the good one
    first, _, responses = make_field(rng, 0x0C03, 2, snr_db=SNR_DB)
    payload = response_payload(first)
    truncated = [header(0x02, len(payload))] + payload[:100]
    builder.add(first, between=[(truncated, None)])

    # null packet, then a field on reused responses
    builder.case.resp += packet([header(0x00, 0)])
    builder.add(reuse(rng, 0x0C03, 2, responses))

    # rejected packets: cap 0, empty mask, unknown type, wrong length
    builder.bad_packet(configuration_words(0x0C03, 0, True, 20, 0x800000, 10,
                                           builder.take_number()))
    builder.bad_packet(configuration_words(0x0000, 2, True, 20, 0x800000, 10,
                                           builder.take_number()))
    builder.bad_packet([header(0x05, 3), 0x12345678, 0x9ABCDEF0, 0x0F0F0F0F])
    builder.bad_packet([header(0x01, 3, builder.take_number()), 0x0A800000, 0x14020C03,
                        0x00000000])

    # early chip TLAST, then a field with new responses
    third, _, responses = make_field(rng, 0x0180, 2, snr_db=SNR_DB)
    builder.drop_chips(third.chip_i, third.chip_q, last_at=199, count=200)
    builder.add(third)

    # late chip TLAST, then a field on reused responses
    fourth = reuse(rng, 0x0180, 3, responses)
    builder.drop_chips(fourth.chip_i, fourth.chip_q, last_at=379, count=380)
    builder.add(fourth)


def repeat(builder, rng):
    data = make_field(rng, 0x0303, 4, snr_db=SNR_DB)[0]
    for _ in range(4):
        builder.add(data)


def cancelling_field():
    """delta = 0 with rho > 0: two codes on negated responses.

    Each code's tap blocks 0 and 1 sum to +h and -h, h being half an LSB of
    the initial shift (17), so r rounds to 1 in both codes although A^H e is
    exactly zero. The two p' then cancel in every lane, u is zero, and so
    are q and delta. The antenna 1 taps only raise resp_sum to set the shift.
    """
    response_i = np.zeros((2, 2, TAPS), np.int64)
    response_q = np.zeros((2, 2, TAPS), np.int64)
    response_i[0, 1, :] = 32767
    response_q[0, 1, :] = 32767
    response_i[0, 0, 0] = 64
    response_i[0, 0, 4] = 64
    response_i[1] = -response_i[0]
    response_q[1] = -response_q[0]
    chip_i = np.zeros((2, CHIPS), np.int64)
    chip_q = np.zeros((2, CHIPS), np.int64)
    chip_i[0, 0] = 1024
    chip_i[0, 4] = -1024
    return Field(mask=0x0030, cap=4, sigma_mantissa=0, sigma_exponent=0, scale=63,
                 response_i=response_i, response_q=response_q,
                 chip_i=chip_i, chip_q=chip_q)


def negative_field():
    """delta = -8192 with rho > 0, from rounding alone.

    Symbol 1 of codes A and B gets r = 2 and 1 from tap-block sums of
    +-2^15 and +-2^16 at an initial shift of 16, while A^H e is exactly
    zero. In every lane but tap 15, 2 b_A + b_B is small enough that the
    lane sum rounds to zero at the forward shift of 18. At tap 15 it is
    exactly half an LSB and gives u = 1 in one chip. With q rounded at a
    shift of 6, q_A = rnd(28) = 0 and q_B = rnd(-40) = -1. Code C only
    raises resp_sum, on antenna 1 where every chip is zero.
    """
    taps_a = {0: -8, 1: -8, 4: -8, 5: -8, 8: 8, 9: 8, 12: 8, 13: 8, 15: 28}
    taps_b = {0: 8, 1: 8, 4: 16, 5: 16, 8: -8, 9: -8, 12: -16, 13: -16, 15: -40}
    response_i = np.zeros((3, 2, TAPS), np.int64)
    response_q = np.zeros((3, 2, TAPS), np.int64)
    for tap, value in taps_a.items():
        response_i[0, 0, tap] = value
    for tap, value in taps_b.items():
        response_i[1, 0, tap] = value
    response_i[2, 1, :] = 16383
    response_q[2, 1, :] = 16383
    chip_i = np.zeros((2, CHIPS), np.int64)
    chip_q = np.zeros((2, CHIPS), np.int64)
    for tap in (0, 1, 4, 5, 8, 9, 12, 13):
        chip_i[0, 16 + tap] = -2048
    return Field(mask=0x0007, cap=4, sigma_mantissa=0, sigma_exponent=0, scale=63,
                 response_i=response_i, response_q=response_q,
                 chip_i=chip_i, chip_q=chip_q)


def early(builder, rng):
    builder.add(cancelling_field())
    builder.add(negative_field())


# ---------------------------------------------------------------
# Directed cases
# ---------------------------------------------------------------

WIDE_MASK = 0x00FF
NARROW_MASK = 0x00F0
RESPONSE_DELAY = 5000
SETTLE_CYCLES = 200


def responses(builder, rng):
    """Response sets of the field solved and of the field waiting.

    Field 1's configuration and set B are offered at once and reach the
    block while field 0 solves on set A. Field 2's chips are buffered before
    its configuration arrives, and its set C follows 5,000 cycles later.
    Field 3 asks to reuse set C under a narrower mask, so its configuration
    is rejected and its chips are discarded at the next comparison. Field 4
    reuses set C, and field 5, with all-zero chips, follows its nonzero x.
    """
    builder.add(make_field(rng, WIDE_MASK, 3, snr_db=SNR_DB)[0])
    builder.add(make_field(rng, WIDE_MASK, 2, snr_db=SNR_DB)[0])

    late, _, channel = make_field(rng, WIDE_MASK, 1, snr_db=SNR_DB)
    number = builder.take_number()
    configuration_end = builder.send_configuration(late, number)
    builder.hold("resp", configuration_end - 2, "fields", 2, SETTLE_CYCLES)
    builder.hold("resp", configuration_end + 1, "resp", configuration_end, RESPONSE_DELAY)
    builder.send_responses(late)
    builder.send_chips(late, number)
    builder.solved(late)

    narrow = make_field(rng, NARROW_MASK, 2, snr_db=SNR_DB, new_responses=False)[0]
    number = builder.take_number()
    builder.send_configuration(narrow, number)
    builder.send_chips(narrow, number)
    builder.lost(narrow)
    builder.case.errors += 2

    builder.add(reuse(rng, WIDE_MASK, 2, channel))
    silent = reuse(rng, WIDE_MASK, 2, channel)
    silent.chip_i = np.zeros_like(silent.chip_i)
    silent.chip_q = np.zeros_like(silent.chip_q)
    result = builder.add(silent)
    if result.iterations != 0 or np.any(result.symbol_i) or np.any(result.symbol_q):
        raise RuntimeError("the all-zero field of the responses case gives nonzero symbols")


def pairing(builder, rng):
    """Field numbers 252 to 1 around dropped fields and configurations.

    The configuration of field 252 is discarded after its chips end early,
    and field 253 reuses the set that it loaded. Field 254 loses its chips
    in a chip reset, so its configuration is discarded when field 255
    arrives. The configuration of field 255 has cap 0, and its chips are
    discarded when the configuration of field 0 is compared.
    """
    early, _, early_channel = make_field(rng, 0x0180, 2, snr_db=SNR_DB)
    number = builder.take_number()
    builder.send_configuration(early, number)
    responses_end = builder.send_responses(early)
    first = builder.send_chips(early, number, last_at=199, count=200)
    builder.hold("chips", first, "resp", responses_end, 0)
    builder.lost(early)
    builder.case.errors += 2

    builder.add(reuse(rng, 0x0180, 1, early_channel))

    cut = make_field(rng, 0x2004, 2, snr_db=SNR_DB)[0]
    number = builder.take_number()
    builder.send_configuration(cut, number)
    responses_end = builder.send_responses(cut)
    first = builder.send_chips(cut, number, count=150)
    builder.hold("chips", first, "resp", responses_end, 0)
    builder.chip_reset(first + 149)
    builder.lost(cut)
    builder.case.errors += 1

    rejected = make_field(rng, 0x0003, 2, snr_db=SNR_DB)[0]
    number = builder.take_number()
    builder.send_configuration(rejected, number, cap=0)
    builder.send_responses(rejected)
    builder.send_chips(rejected, number)
    builder.lost(rejected, cap=0)
    builder.case.errors += 3

    # sigma^2 = 3 puts 0x01 in the top byte of the configuration's first
    # payload word, which a parser must not take for a header
    last, _, last_channel = make_field(rng, 0x0440, 3, snr_db=SNR_DB)
    last.sigma_mantissa, last.sigma_exponent = 0xC00000, 1
    builder.add(last)
    builder.add(reuse(rng, 0x0440, 1, last_channel))


def resync(builder, rng):
    """Core reset inside a response packet whose rest forms a configuration.

    The last three payload words of field 1's response packet are a legal
    configuration for field 2. The core reset comes after the word before
    them, while field 1's chips wait in a buffer, and the source goes on
    with the rest of the packet after the release.
    """
    builder.add(make_field(rng, 0x0011, 2, snr_db=SNR_DB)[0])

    cut = make_field(rng, 0x0011, 2, snr_db=SNR_DB)[0]
    following, _, channel = make_field(rng, 0x0011, 3, snr_db=SNR_DB)
    number = builder.take_number()
    builder.send_configuration(cut, number)
    words = response_packet(cut)
    decoy = configuration_words(following.mask, 1, False, following.scale,
                                following.sigma_mantissa, following.sigma_exponent,
                                builder.number)
    words[-3:] = [(0, decoy[0]), (0, decoy[1]), (1, decoy[2])]
    builder.case.resp += words
    builder.send_chips(cut, number)
    builder.core_reset(len(builder.case.resp) - 4, len(builder.case.chips))
    builder.lost(cut)

    builder.add(following)
    builder.add(reuse(rng, 0x0011, 1, channel))


CASES = [("workload", workload), ("quarter", quarter), ("masks", masks),
         ("corners", corners), ("errors", errors), ("repeat", repeat), ("early", early),
         ("responses", responses), ("pairing", pairing), ("resync", resync)]
FIRST_NUMBERS = {"pairing": 252}


def build(name, function, lanes):
    rng = np.random.default_rng([SEED, [case for case, _ in CASES].index(name)])
    builder = Builder(name, lanes, FIRST_NUMBERS.get(name, 0))
    function(builder, rng)
    return builder


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    for name, function in CASES:
        if arguments.cases and name not in arguments.cases:
            continue
        builder = build(name, function, arguments.lanes)
        builder.case.write(os.path.join(arguments.out, name))
        print(f"{name:<10} fields {len(builder.fields)}  symbols {len(builder.case.expect)}"
              f"  errors {builder.case.errors}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
