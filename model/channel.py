from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

from gimpo_model import FRAME_CHIPS, POSITIONS, Y_INITIAL, bit_reverse, gold_bits, gold_step, x_initial

MIX_A = np.uint64(0x9E3779B97F4A7C15)
MIX_B = np.uint64(0xBF58476D1CE4E5B9)
MIX_C = np.uint64(0x94D049BB133111EB)
NOISE_SPREAD = 37837


def mix(values):
    z = values.astype(np.uint64) + MIX_A
    z = (z ^ (z >> np.uint64(30))) * MIX_B
    z = (z ^ (z >> np.uint64(27))) * MIX_C
    return z ^ (z >> np.uint64(31))


def key(*parts):
    value = 0
    for part in parts:
        value = (value * 1000003 + part) & 0xFFFFFFFF
    return np.uint64(value << 24)


@lru_cache(maxsize=None)
def code_table(code_number):
    x = x_initial(code_number)
    y = Y_INITIAL
    states = []
    a_bits = np.zeros(FRAME_CHIPS, dtype=np.int64)
    b_bits = np.zeros(FRAME_CHIPS, dtype=np.int64)
    for position in range(FRAME_CHIPS):
        states.append((x, y))
        a_bits[position], b_bits[position] = gold_bits(x, y)
        x, y = gold_step(x, y)
    return states, a_bits, b_bits


def code_state(code_number, position):
    return code_table(code_number)[0][position]


def ovsf(spreading, code, positions):
    levels = spreading.bit_length() - 1
    pattern = bit_reverse(code, levels)
    bits = positions % spreading & pattern
    parity = np.zeros(len(positions), dtype=np.int64)
    for bit in range(levels):
        parity ^= (bits >> bit) & 1
    return 1 - 2 * parity


def qpsk(seed, channel, symbols):
    hashed = mix(symbols.astype(np.uint64) + key(seed, channel))
    first = (hashed & np.uint64(1)).astype(np.int64)
    second = ((hashed >> np.uint64(1)) & np.uint64(1)).astype(np.int64)
    return 1 - 2 * first, 1 - 2 * second


@dataclass
class Transmitter:
    code_number: int
    rho0: int
    seed: int
    scch_codes: tuple = (2, 3, 4, 5)
    pdsch_codes: tuple = (1, 2, 3, 4, 5)
    fdpch_code: int = 3
    cpich: int = 10
    scch: int = 4
    pdsch: int = 6
    fdpch: int = 5
    scch_active: tuple = (True, True, True, True)
    paths: list = field(default_factory=lambda: [(0, 48, -20)])

    def chips(self, first, count):
        positions = (first + np.arange(count, dtype=np.int64)) % POSITIONS
        frame_positions = positions % FRAME_CHIPS
        total_i = np.full(count, self.cpich, dtype=np.int64)
        total_q = np.full(count, self.cpich, dtype=np.int64)
        channels = [(128, code, self.scch, 10 + k) for k, code in enumerate(self.scch_codes)
                    if self.scch_active[k]]
        channels += [(16, code, self.pdsch, 20 + k) for k, code in enumerate(self.pdsch_codes)]
        channels += [(256, self.fdpch_code, self.fdpch, 30)]
        for spreading, code, amplitude, channel in channels:
            data_i, data_q = qpsk(self.seed, channel, positions // spreading)
            sign = ovsf(spreading, code, positions) * amplitude
            total_i += sign * data_i
            total_q += sign * data_q
        _, a_bits, b_bits = code_table(self.code_number)
        scramble_i = 1 - 2 * a_bits[frame_positions]
        scramble_q = 1 - 2 * b_bits[frame_positions]
        return (total_i * scramble_i - total_q * scramble_q,
                total_i * scramble_q + total_q * scramble_i)


def antenna(transmitters, first_step, steps, noise=6, seed=1, shift=6):
    samples = 2 * first_step + np.arange(2 * steps, dtype=np.int64)
    received_i = np.zeros(2 * steps, dtype=np.int64)
    received_q = np.zeros(2 * steps, dtype=np.int64)
    for transmitter in transmitters:
        longest = max(delay for delay, _, _ in transmitter.paths)
        base = first_step - (longest + 1) // 2 - 1
        chip_i, chip_q = transmitter.chips(transmitter.rho0 + base, steps + (longest + 1) // 2 + 2)
        for delay, gain_i, gain_q in transmitter.paths:
            index = (samples - delay) // 2 - base
            value_i = chip_i[index]
            value_q = chip_q[index]
            received_i += gain_i * value_i - gain_q * value_q
            received_q += gain_i * value_q + gain_q * value_i

    hashed_i = mix(samples.astype(np.uint64) + key(seed, 1))
    hashed_q = mix(samples.astype(np.uint64) + key(seed, 2))
    for hashed, received in ((hashed_i, received_i), (hashed_q, received_q)):
        spread = sum(((hashed >> np.uint64(16 * part)) & np.uint64(0xFFFF)).astype(np.int64)
                     for part in range(4)) - 2 * 0xFFFF
        received += (spread * (noise << shift)) // NOISE_SPREAD

    half = 1 << (shift - 1)
    sample_i = np.clip((received_i + half) >> shift, -128, 127)
    sample_q = np.clip((received_q + half) >> shift, -128, 127)
    return ((sample_q & 0xFF) << 8 | (sample_i & 0xFF)).astype(np.int64)
