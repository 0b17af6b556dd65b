# ---------------------------------------------------------------
# fields.py: synthetic TD-SCDMA data fields
# ---------------------------------------------------------------

import math

import numpy as np

from datapath import CHIPS, SYMBOLS, TAPS, Field

SPREADING = 16
CHANNEL_TAPS = 16
DECAY_TAPS = 3.0
RESPONSE_PEAK = 30000
CHIP_PEAK = 1900
SYMBOL_TARGET_BITS = 13


def walsh_codes():
    codes = np.array([[1]])
    while codes.shape[0] < SPREADING:
        codes = np.block([[codes, codes], [codes, -codes]])
    return codes


def sigma_port(value):
    """Unsigned float of the configuration: (mantissa, exponent)."""
    if value <= 0:
        return 0, 0
    exponent = math.floor(math.log2(value))
    mantissa = round(value * 2.0 ** (23 - exponent))
    if mantissa >= 1 << 24:
        mantissa >>= 1
        exponent += 1
    return mantissa, exponent


def make_field(rng, mask, cap, snr_db=12.0, regularize=True, new_responses=True,
               responses=None, scramble=None):
    """Random QPSK field with per-code multipath responses.

    Returns the field and its transmitted symbols. When responses is given
    (real-valued combined responses of the active codes), the channel is
    reused and only symbols and noise are new.
    """
    codes = [code for code in range(16) if mask >> code & 1]
    count = len(codes)
    if scramble is None:
        scramble = rng.choice([-1.0, 1.0], SPREADING)
    if responses is None:
        walsh = walsh_codes()
        power = np.exp(-np.arange(CHANNEL_TAPS) / DECAY_TAPS)
        power /= power.sum()
        responses = np.zeros((count, 2, TAPS), complex)
        for rank, code in enumerate(codes):
            gain = 10.0 ** (rng.uniform(-3.0, 3.0) / 20.0)
            spread = walsh[code] * scramble
            for antenna in range(2):
                channel = (rng.normal(size=CHANNEL_TAPS) + 1j * rng.normal(size=CHANNEL_TAPS))
                channel *= gain * np.sqrt(power / 2.0)
                responses[rank, antenna] = np.convolve(spread, channel)

    symbols = (rng.choice([-1.0, 1.0], (count, SYMBOLS))
               + 1j * rng.choice([-1.0, 1.0], (count, SYMBOLS)))
    received = np.zeros((2, CHIPS), complex)
    for rank in range(count):
        for symbol in range(SYMBOLS):
            received[:, 16 * symbol:16 * symbol + TAPS] += symbols[rank, symbol] * responses[rank]
    signal_power = np.mean(np.abs(received) ** 2)
    noise_power = signal_power * 10.0 ** (-snr_db / 10.0)
    noise = (rng.normal(size=received.shape) + 1j * rng.normal(size=received.shape))
    received += noise * np.sqrt(noise_power / 2.0)

    # use most of the 16-bit responses and 12-bit chips
    response_gain = RESPONSE_PEAK / max(np.abs(responses.real).max(), np.abs(responses.imag).max())
    chip_gain = CHIP_PEAK / max(np.abs(received.real).max(), np.abs(received.imag).max())
    response_i = np.round(responses.real * response_gain).astype(np.int64)
    response_q = np.round(responses.imag * response_gain).astype(np.int64)
    chip_i = np.clip(np.round(received.real * chip_gain), -2048, 2047).astype(np.int64)
    chip_q = np.clip(np.round(received.imag * chip_gain), -2048, 2047).astype(np.int64)

    # sigma^2 in (response LSB)^2 and the output scale for 2^13 a symbol
    solution_gain = chip_gain / response_gain
    sigma = response_gain ** 2 * noise_power / 2.0 if regularize else 0.0
    sigma_mantissa, sigma_exponent = sigma_port(sigma)
    scale = int(np.clip(round(SYMBOL_TARGET_BITS - math.log2(solution_gain)), 0, 63))
    data = Field(mask=mask, cap=cap, sigma_mantissa=sigma_mantissa,
                 sigma_exponent=sigma_exponent, scale=scale,
                 response_i=response_i, response_q=response_q,
                 chip_i=chip_i, chip_q=chip_q, new_responses=new_responses)
    return data, symbols, responses
