# ---------------------------------------------------------------
# streams.py: port streams and case files of the testbench
# ---------------------------------------------------------------

import os
from dataclasses import dataclass, field

import numpy as np

from datapath import CHIPS, SYMBOLS, TAPS, Field

TYPE_NULL = 0x00
TYPE_CONFIGURATION = 0x01
TYPE_RESPONSES = 0x02


# ---------------------------------------------------------------
# Encoding
# ---------------------------------------------------------------

def header(kind, length):
    return (kind & 0xFF) << 24 | (length & 0xFFF)


def configuration_words(mask, cap, new_responses, scale, sigma_mantissa, sigma_exponent):
    sigma = (sigma_exponent & 0xFF) << 24 | (sigma_mantissa & 0xFFFFFF)
    control = ((mask & 0xFFFF) | (cap & 0xF) << 16 | int(new_responses) << 20
               | (scale & 0x3F) << 24)
    return [header(TYPE_CONFIGURATION, 2), sigma, control]


def configuration_packet(data):
    return packet(configuration_words(data.mask, data.cap, data.new_responses, data.scale,
                                      data.sigma_mantissa, data.sigma_exponent))


def response_payload(data):
    words = []
    count = data.response_i.shape[0]
    for rank in range(count):
        for antenna in range(2):
            for tap in range(TAPS):
                real = int(data.response_i[rank, antenna, tap]) & 0xFFFF
                imag = int(data.response_q[rank, antenna, tap]) & 0xFFFF
                words.append(imag << 16 | real)
    return words


def response_packet(data):
    payload = response_payload(data)
    return packet([header(TYPE_RESPONSES, len(payload))] + payload)


def packet(words, last_at=None):
    """(tlast, word) pairs; TLAST on the last word or at index last_at."""
    last_at = len(words) - 1 if last_at is None else last_at
    return [(int(index == last_at), word) for index, word in enumerate(words[:last_at + 1])]


def chip_beats(chip_i, chip_q, last_at=CHIPS - 1, count=CHIPS):
    beats = []
    for index in range(count):
        chip = index % CHIPS
        word = 0
        for antenna in range(2):
            element = (int(chip_q[antenna, chip]) & 0xFFF) << 12 | (int(chip_i[antenna, chip]) & 0xFFF)
            word |= element << (24 * antenna)
        beats.append((int(index == last_at), word))
    return beats


def symbol_beats(data, result):
    beats = []
    codes = data.codes
    for rank, code in enumerate(codes):
        for symbol in range(SYMBOLS):
            word = ((int(result.symbol_q[rank, symbol]) & 0xFFFF) << 16
                    | (int(result.symbol_i[rank, symbol]) & 0xFFFF))
            last = int(rank == len(codes) - 1 and symbol == SYMBOLS - 1)
            beats.append((last, code, word))
    return beats


# ---------------------------------------------------------------
# Case folder
# ---------------------------------------------------------------

@dataclass
class Case:
    name: str
    chips: list = field(default_factory=list)      # (tlast, tdata)
    resp: list = field(default_factory=list)       # (tlast, tdata)
    expect: list = field(default_factory=list)     # (tlast, tuser, tdata)
    fields: list = field(default_factory=list)     # fields.hex words
    errors: int = 0

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "chips.hex"), "w") as out:
            for last, word in self.chips:
                out.write(f"{last << 48 | word:013x}\n")
        with open(os.path.join(folder, "resp.hex"), "w") as out:
            for last, word in self.resp:
                out.write(f"{last << 32 | word:09x}\n")
        with open(os.path.join(folder, "expect.hex"), "w") as out:
            for last, code, word in self.expect:
                out.write(f"{last << 36 | code << 32 | word:010x}\n")
        with open(os.path.join(folder, "fields.hex"), "w") as out:
            for word in self.fields:
                out.write(f"{word:08x}\n")
        with open(os.path.join(folder, "count.hex"), "w") as out:
            for value in (len(self.chips), len(self.resp), len(self.expect), self.errors):
                out.write(f"{value:08x}\n")


def field_word(mask, cap, new_responses, produces, iterations):
    return ((mask & 0xFFFF) | (cap & 0xF) << 16 | int(new_responses) << 20
            | int(produces) << 21 | (iterations & 0xFF) << 24)


def read_hex(path):
    with open(path) as lines:
        return [int(line, 16) for line in lines if line.strip()]


# ---------------------------------------------------------------
# Decoding, as the ingress accepts the streams
# ---------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_case(folder):
    """Fields that the block computes, and the expected error count."""
    resp = read_hex(os.path.join(folder, "resp.hex"))
    chips = read_hex(os.path.join(folder, "chips.hex"))
    errors = 0

    # packets on s_resp
    packets = []
    current = []
    for line in resp:
        current.append(line & 0xFFFFFFFF)
        if line >> 32 & 1:
            packets.append(current)
            current = []
    configurations = []
    responses = None
    waiting = None
    for words in packets:
        kind = words[0] >> 24 & 0xFF
        length = words[0] & 0xFFF
        payload = words[1:]
        if kind == TYPE_NULL and length == 0 and not payload:
            continue
        if kind == TYPE_CONFIGURATION and length == 2 and len(payload) == 2:
            mask = payload[1] & 0xFFFF
            cap = payload[1] >> 16 & 0xF
            if mask == 0 or cap == 0:
                errors += 1
                continue
            entry = dict(mask=mask, cap=cap, new=bool(payload[1] >> 20 & 1),
                         scale=payload[1] >> 24 & 0x3F,
                         sigma_mantissa=payload[0] & 0xFFFFFF,
                         sigma_exponent=signed(payload[0] >> 24, 8), responses=None)
            configurations.append(entry)
            if entry["new"]:
                waiting = entry
            else:
                entry["responses"] = responses
            continue
        if kind == TYPE_RESPONSES and waiting is not None:
            count = bin(waiting["mask"]).count("1")
            if length == 62 * count and len(payload) == length:
                words_i = np.array([signed(word, 16) for word in payload]).reshape(count, 2, TAPS)
                words_q = np.array([signed(word >> 16, 16) for word in payload]).reshape(count, 2, TAPS)
                responses = (words_i, words_q)
                waiting["responses"] = responses
                waiting = None
                continue
        errors += 1

    # chip fields on s_chip
    good = []
    beats = []
    for line in chips:
        beats.append(line & ((1 << 48) - 1))
        if line >> 48 & 1:
            if len(beats) == CHIPS:
                good.append(beats)
            else:
                errors += 1
            beats = []

    fields = []
    for entry, beats in zip(configurations, good):
        chip_i = np.zeros((2, CHIPS), np.int64)
        chip_q = np.zeros((2, CHIPS), np.int64)
        for index, word in enumerate(beats):
            for antenna in range(2):
                element = word >> (24 * antenna)
                chip_i[antenna, index] = signed(element, 12)
                chip_q[antenna, index] = signed(element >> 12, 12)
        response_i, response_q = entry["responses"]
        fields.append(Field(mask=entry["mask"], cap=entry["cap"],
                            sigma_mantissa=entry["sigma_mantissa"],
                            sigma_exponent=entry["sigma_exponent"], scale=entry["scale"],
                            response_i=response_i, response_q=response_q,
                            chip_i=chip_i, chip_q=chip_q, new_responses=entry["new"]))
    return fields, errors
