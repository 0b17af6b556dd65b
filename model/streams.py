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

def header(kind, length, number=0):
    return (kind & 0xFF) << 24 | (number & 0xFF) << 16 | (length & 0xFFF)


def configuration_words(mask, cap, new_responses, scale, sigma_mantissa, sigma_exponent,
                        number=0):
    sigma = (sigma_exponent & 0xFF) << 24 | (sigma_mantissa & 0xFFFFFF)
    control = ((mask & 0xFFFF) | (cap & 0xF) << 16 | int(new_responses) << 20
               | (scale & 0x3F) << 24)
    return [header(TYPE_CONFIGURATION, 2, number), sigma, control]


def configuration_packet(data, number, cap=None):
    return packet(configuration_words(data.mask, data.cap if cap is None else cap,
                                      data.new_responses, data.scale, data.sigma_mantissa,
                                      data.sigma_exponent, number))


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


def chip_beats(chip_i, chip_q, number, last_at=CHIPS - 1, count=CHIPS):
    """(tlast, tuser, tdata) beats; TLAST at index last_at, if within count."""
    beats = []
    for index in range(count):
        chip = index % CHIPS
        word = 0
        for antenna in range(2):
            element = (int(chip_q[antenna, chip]) & 0xFFF) << 12 | (int(chip_i[antenna, chip]) & 0xFFF)
            word |= element << (24 * antenna)
        beats.append((int(index == last_at), number & 0xFF, word))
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

CHIP_BITS = 57
RESP_BITS = 33
FIELD_NUMBERS = 256


@dataclass
class Case:
    name: str
    chips: list = field(default_factory=list)      # (tlast, tuser, tdata)
    resp: list = field(default_factory=list)       # (tlast, tdata)
    expect: list = field(default_factory=list)     # (tlast, tuser, tdata)
    fields: list = field(default_factory=list)     # fields.hex words
    events: list = field(default_factory=list)     # events.txt lines
    errors: int = 0

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "chips.hex"), "w") as out:
            for last, number, word in self.chips:
                out.write(f"{number << 49 | last << 48 | word:015x}\n")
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
        with open(os.path.join(folder, "events.txt"), "w") as out:
            for line in self.events:
                out.write(line + "\n")


def field_word(mask, cap, new_responses, produces, iterations):
    return ((mask & 0xFFFF) | (cap & 0xF) << 16 | int(new_responses) << 20
            | int(produces) << 21 | (iterations & 0xFF) << 24)


def read_hex(path, bits=None):
    """Values of a hex file, one a line; a value wider than bits is an error."""
    values = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            value = int(line, 16)
            if bits is not None and value >> bits:
                raise ValueError(f"{path}:{number}: {line.strip()} is wider than {bits} bits")
            values.append(value)
    return values


@dataclass
class Events:
    holds: list = field(default_factory=list)         # (stream, line, gate, count, cycles)
    chip_resets: list = field(default_factory=list)   # chips line
    core_resets: list = field(default_factory=list)   # (resp line, chips line)


def read_events(path):
    events = Events()
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "hold" and len(words) == 6 and words[1] in ("chips", "resp") \
                        and words[3] in ("chips", "resp", "fields"):
                    events.holds.append((words[1], int(words[2]), words[3], int(words[4]),
                                         int(words[5])))
                elif words[:2] == ["reset", "chip"] and len(words) == 3:
                    events.chip_resets.append(int(words[2]))
                elif words[:2] == ["reset", "core"] and len(words) == 4:
                    events.core_resets.append((int(words[2]), int(words[3])))
                else:
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot read event '{line.strip()}'") from None
    return events


# ---------------------------------------------------------------
# Decoding, as the ingress accepts the streams
# ---------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def older_configuration(field_number, configuration_number):
    return 1 <= (field_number - configuration_number) % FIELD_NUMBERS <= 127


def split_packets(lines, cut_first):
    """Packets on s_resp. After a core reset the words up to and including
    the next TLAST are dropped, and a packet cut by the reset is lost."""
    packets = []
    current = []
    dropping = cut_first
    for line in lines:
        if dropping:
            dropping = not line >> 32 & 1
            continue
        current.append(line & 0xFFFFFFFF)
        if line >> 32 & 1:
            packets.append(current)
            current = []
    return packets


def configurations(packets):
    """Configurations in the order they become complete, and the packet errors.

    A configuration waits until it leaves, so the next configuration header
    is taken only after that. A response packet is taken only for a waiting
    configuration that asks for new responses and has not got them yet.
    A configuration header taken while that configuration still lacks its
    response packet discards it with one error.
    """
    complete = []
    errors = 0
    held = None          # (mask, responses) of a valid set
    waiting = None       # configuration still without its responses
    for words in packets:
        kind = words[0] >> 24 & 0xFF
        number = words[0] >> 16 & 0xFF
        length = words[0] & 0xFFF
        payload = words[1:]
        if kind == TYPE_NULL and length == 0 and not payload:
            continue
        if kind == TYPE_CONFIGURATION and waiting is not None:
            waiting = None
            errors += 1
        if kind == TYPE_CONFIGURATION and length == 2 and len(payload) == 2:
            mask = payload[1] & 0xFFFF
            cap = payload[1] >> 16 & 0xF
            new = bool(payload[1] >> 20 & 1)
            if mask == 0 or cap == 0 or (not new and (held is None or held[0] != mask)):
                errors += 1
                continue
            entry = dict(number=number, mask=mask, cap=cap, new=new,
                         scale=payload[1] >> 24 & 0x3F,
                         sigma_mantissa=payload[0] & 0xFFFFFF,
                         sigma_exponent=signed(payload[0] >> 24, 8), responses=None)
            if new:
                waiting = entry
            else:
                entry["responses"] = held[1]
                complete.append(entry)
            continue
        if kind == TYPE_RESPONSES and waiting is not None:
            count = bin(waiting["mask"]).count("1")
            if length == 62 * count:
                # an accepted header clears the responses-valid flag
                held = None
                if len(payload) == length:
                    words_i = np.array([signed(word, 16) for word in payload]).reshape(count, 2, TAPS)
                    words_q = np.array([signed(word >> 16, 16) for word in payload]).reshape(count, 2, TAPS)
                    held = (waiting["mask"], (words_i, words_q))
                    waiting["responses"] = held[1]
                    complete.append(waiting)
                    waiting = None
                    continue
        errors += 1
    return complete, errors


def chip_fields(lines, first_line, chip_resets):
    """Complete chip fields (number, beats) and the framing errors."""
    fields = []
    errors = 0
    beats = []
    for offset, line in enumerate(lines):
        beats.append(line & ((1 << 48) - 1))
        last = line >> 48 & 1
        if first_line + offset in chip_resets:
            if last or len(beats) < 8:
                raise ValueError(f"chip reset at line {first_line + offset} is not inside a "
                                 f"field, so whether the field is kept depends on timing")
            beats = []
        elif last:
            if len(beats) == CHIPS:
                fields.append((line >> 49 & 0xFF, beats))
            else:
                errors += 1
            beats = []
    return fields, errors


def decode_case(folder):
    """Fields that the block computes, and the expected error count.

    A core reset splits both streams, and the configurations and chip
    fields not yet paired at the reset are discarded without an error.
    """
    resp = read_hex(os.path.join(folder, "resp.hex"), RESP_BITS)
    chips = read_hex(os.path.join(folder, "chips.hex"), CHIP_BITS)
    events = read_events(os.path.join(folder, "events.txt"))
    if resp and not resp[-1] >> 32 & 1:
        raise ValueError(f"{folder}: resp.hex does not end on a TLAST word")
    for _, line in events.core_resets:
        if line > 0 and not chips[line - 1] >> 48 & 1:
            raise ValueError(f"{folder}: core reset with chips line {line} inside a field")

    resp_bounds = [0] + [line + 1 for line, _ in events.core_resets] + [len(resp)]
    chip_bounds = [0] + [line for _, line in events.core_resets] + [len(chips)]
    paired = []
    errors = 0
    for part in range(len(resp_bounds) - 1):
        packets = split_packets(resp[resp_bounds[part]:resp_bounds[part + 1]], part > 0)
        waiting, packet_errors = configurations(packets)
        complete, chip_errors = chip_fields(chips[chip_bounds[part]:chip_bounds[part + 1]],
                                            chip_bounds[part], set(events.chip_resets))
        errors += packet_errors + chip_errors

        # oldest complete field against the waiting configuration
        while waiting and complete:
            entry = waiting[0]
            number, beats = complete[0]
            if number == entry["number"]:
                paired.append((entry, beats))
                waiting.pop(0)
                complete.pop(0)
            elif older_configuration(number, entry["number"]):
                waiting.pop(0)
                errors += 1
            else:
                complete.pop(0)
                errors += 1

    fields = []
    for entry, beats in paired:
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
