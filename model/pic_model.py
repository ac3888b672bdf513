#!/usr/bin/env python3
"""Bit-exact reference model of the PIC unit, one whole block at a time."""

import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

DEFAULT_LANES = 4
MIN_LANES = 4
MAX_LANES = 8
CORRELATOR_LANES = 3
WEAK_CHANNELS = 12
PASSES = 4

BLOCK_SAMPLES = 1024
SAMPLE_WORDS_PER_BLOCK = 256
RESIDUAL_WORDS_PER_BLOCK = 512
SLOT_WORDS = 32

KIND_END = 0
KIND_STRONG = 1
KIND_WEAK = 2
KIND_RESERVED = 3

TAP_EARLY = 0
TAP_PROMPT = 1
TAP_LATE = 2

MASK32 = 0xFFFFFFFF
CHIP_SHIFT = 21
FRACTION_MASK = (1 << CHIP_SHIFT) - 1
HALF_CHIP = 1 << 20
MAX_RATE = HALF_CHIP - 1
MIN_LENGTH = 64
MAX_LENGTH = 2048


# Rounding and saturation

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


def round_shift(value, shift):
    """Add half an LSB of the result, then shift right arithmetically."""
    return (value + (1 << (shift - 1))) >> shift


# Sine and cosine table

def quarter_sine(k):
    return int(math.floor(127 * math.sin(2 * math.pi * (k + 0.5) / 256) + 0.5))


QUARTER = [quarter_sine(k) for k in range(64)]


def sine(index):
    quadrant = index >> 6
    k = index & 63
    if quadrant == 0:
        return QUARTER[k]
    if quadrant == 1:
        return QUARTER[63 - k]
    if quadrant == 2:
        return -QUARTER[k]
    return -QUARTER[63 - k]


def cosine(index):
    return sine((index + 64) % 256)


SIN = [sine(i) for i in range(256)]
COS = [cosine(i) for i in range(256)]


# Estimate records

@dataclass
class Record:
    kind: int
    index: int
    slot: int
    length: int
    amplitude: int
    carrier_phase: int
    carrier_freq: int
    code_phase: int
    code_rate: int


@dataclass
class EstimateSet:
    strong: dict = field(default_factory=dict)
    weak: dict = field(default_factory=dict)


@dataclass
class Status:
    dropped: int = 0
    range_flag: bool = False
    kind_flag: bool = False

    def bits(self):
        return int(self.range_flag) | int(self.kind_flag) << 3


def decode_record(header, carrier, code):
    return Record(
        kind=header >> 62 & 3,
        index=header >> 56 & 0xF,
        slot=header >> 48 & 0xF,
        length=header >> 32 & 0xFFF,
        amplitude=header & 0xFF,
        carrier_phase=carrier & MASK32,
        carrier_freq=carrier >> 32 & MASK32,
        code_phase=code & MASK32,
        code_rate=code >> 32 & MASK32,
    )


def clamp_length(length):
    if length < MIN_LENGTH:
        return MIN_LENGTH
    if length > MAX_LENGTH:
        return MAX_LENGTH
    remainder = length % 64
    if 1 <= remainder <= 31:
        return length - remainder
    return length


def clamp_rate(rate):
    if rate >= HALF_CHIP:
        return MAX_RATE
    return rate


def clamp_phase(phase, length):
    if phase >> CHIP_SHIFT >= length:
        return (length - 1) << CHIP_SHIFT | FRACTION_MASK
    return phase


def apply_clamps(record):
    """Return the clamped record and whether any field changed."""
    length = clamp_length(record.length)
    rate = clamp_rate(record.code_rate)
    phase = clamp_phase(record.code_phase, length)
    changed = (length, rate, phase) != (record.length, record.code_rate, record.code_phase)
    record.length = length
    record.code_rate = rate
    record.code_phase = phase
    return record, changed


def is_dropped(record, lanes):
    if record.kind == KIND_RESERVED:
        return True
    if record.kind == KIND_STRONG:
        return record.index >= lanes
    return record.index >= WEAK_CHANNELS


def parse_estimates(beats, lanes):
    """Split the estimate beats into closed sets and count what the receiver flags."""
    sets = []
    status = Status()
    current = EstimateSet()
    position = 0
    while position < len(beats):
        kind = beats[position] >> 62 & 3
        if kind == KIND_END:
            sets.append(current)
            current = EstimateSet()
            position += 1
            continue

        if position + 3 > len(beats):
            raise ValueError("estimate beats end inside a record")
        record = decode_record(*beats[position:position + 3])
        position += 3

        if is_dropped(record, lanes):
            status.dropped = (status.dropped + 1) & 0xFFFF
            if record.kind == KIND_RESERVED:
                status.kind_flag = True
            continue

        record, changed = apply_clamps(record)
        if changed:
            status.range_flag = True

        if record.kind == KIND_STRONG:
            current.strong[record.index] = record
        else:
            current.weak[record.index] = record

    if current.strong or current.weak:
        raise ValueError("estimate beats end inside an open set")
    return sets, status


# Raw samples

def unpack_samples(words):
    raw_i = []
    raw_q = []
    for word in words:
        for k in range(4):
            byte = word >> (8 * k) & 0xFF
            raw_i.append(to_signed(byte & 0xF, 4))
            raw_q.append(to_signed(byte >> 4, 4))
    return raw_i, raw_q


# NCOs and code memory

def carrier_index(record, n):
    theta = (record.carrier_phase + n * record.carrier_freq) & MASK32
    return theta >> 24


def code_phases(record):
    """Code phase of every sample of the block (33-bit compare, one subtract)."""
    limit = record.length << CHIP_SHIFT
    phases = [record.code_phase]
    for _ in range(BLOCK_SAMPLES - 1):
        phase = phases[-1] + record.code_rate
        if phase >= limit:
            phase -= limit
        phases.append(phase)
    return phases


def code_chip(code_memory, slot, chip):
    address = slot * SLOT_WORDS + chip // 64
    if address not in code_memory:
        raise KeyError(f"code word {address:#x} (slot {slot}, chip {chip}) was not loaded")
    return code_memory[address] >> (chip % 64) & 1


# Replica lane

def replica_lane(record, code_memory):
    replica_i = []
    replica_q = []
    for n, phase in enumerate(code_phases(record)):
        index = carrier_index(record, n)
        product_i = record.amplitude * COS[index]
        product_q = record.amplitude * SIN[index]
        if code_chip(code_memory, record.slot, phase >> CHIP_SHIFT):
            product_i = -product_i
            product_q = -product_q
        replica_i.append(product_i)
        replica_q.append(product_q)
    return replica_i, replica_q


# Combiner

def replica_sum(replicas, n):
    """Sum of the active lanes' products for sample n; idle lanes are not in the list."""
    sum_i = sum(replica_i[n] for replica_i, _ in replicas)
    sum_q = sum(replica_q[n] for _, replica_q in replicas)
    return sum_i, sum_q


def weighted_cancel(total, weight):
    return saturate(round_shift(total * weight, 16), -512, 511)


# Canceller

def cancel_sample(raw, cancel):
    return saturate(16 * raw - cancel, -128, 127)


def pack_residuals(residual_i, residual_q):
    words = []
    for m in range(RESIDUAL_WORDS_PER_BLOCK):
        word = residual_i[2 * m] & 0xFF
        word |= (residual_q[2 * m] & 0xFF) << 8
        word |= (residual_i[2 * m + 1] & 0xFF) << 16
        word |= (residual_q[2 * m + 1] & 0xFF) << 24
        words.append(word)
    return words


# Correlator lane

def tap_chips(late_phase, length):
    """Chip indices of the early, prompt and late taps for one late-tap phase."""
    late = late_phase >> CHIP_SHIFT
    prompt_phase = late_phase + HALF_CHIP
    if prompt_phase >= length << CHIP_SHIFT:
        prompt_phase -= length << CHIP_SHIFT
    prompt = prompt_phase >> CHIP_SHIFT
    if late + 1 == length:
        early = 0
    else:
        early = late + 1
    return early, prompt, late


def mix(residual_i, residual_q, cos, sin):
    mixed_i = residual_i * cos + residual_q * sin
    mixed_q = residual_q * cos - residual_i * sin
    return mixed_i, mixed_q


def round_product(mixed):
    return saturate(round_shift(mixed, 1), -8191, 8191)


def correlate(record, residual_i, residual_q, code_memory):
    """Return [[I, Q] for early, prompt, late] after the 1,024 samples of one pass."""
    sums = [[0, 0], [0, 0], [0, 0]]
    for n, phase in enumerate(code_phases(record)):
        index = carrier_index(record, n)
        mixed_i, mixed_q = mix(residual_i[n], residual_q[n], COS[index], SIN[index])
        product_i = round_product(mixed_i)
        product_q = round_product(mixed_q)
        for tap, chip in enumerate(tap_chips(phase, record.length)):
            if code_chip(code_memory, record.slot, chip):
                sums[tap][0] -= product_i
                sums[tap][1] -= product_q
            else:
                sums[tap][0] += product_i
                sums[tap][1] += product_q
    for sum_i, sum_q in sums:
        assert -(1 << 23) <= sum_i < 1 << 23 and -(1 << 23) <= sum_q < 1 << 23
    return sums


# Result link

def result_beat(channel, tap, sum_i, sum_q):
    tag = channel << 2 | tap
    return (sum_i & 0xFFFFFF) | (sum_q & 0xFFFFFF) << 24 | tag << 48


def block_results(estimate_set, residual_i, residual_q, code_memory):
    beats = []
    for pass_number in range(PASSES):
        for lane in range(CORRELATOR_LANES):
            channel = CORRELATOR_LANES * pass_number + lane
            record = estimate_set.weak.get(channel)
            if record is None:
                continue
            sums = correlate(record, residual_i, residual_q, code_memory)
            for tap in (TAP_EARLY, TAP_PROMPT, TAP_LATE):
                beats.append(result_beat(channel, tap, sums[tap][0], sums[tap][1]))
    return beats


# Whole block

@dataclass
class BlockResult:
    estimate_set: EstimateSet
    raw_i: list
    raw_q: list
    sum_i: list
    sum_q: list
    cancel_i: list
    cancel_q: list
    residual_i: list
    residual_q: list
    residual_words: list
    result_beats: list


def run_block(estimate_set, sample_words, weight, code_memory):
    raw_i, raw_q = unpack_samples(sample_words)

    replicas = []
    for lane in sorted(estimate_set.strong):
        replicas.append(replica_lane(estimate_set.strong[lane], code_memory))

    sum_i = []
    sum_q = []
    cancel_i = []
    cancel_q = []
    for n in range(BLOCK_SAMPLES):
        total_i, total_q = replica_sum(replicas, n)
        sum_i.append(total_i)
        sum_q.append(total_q)
        cancel_i.append(weighted_cancel(total_i, weight))
        cancel_q.append(weighted_cancel(total_q, weight))

    residual_i = [cancel_sample(raw, cancel) for raw, cancel in zip(raw_i, cancel_i)]
    residual_q = [cancel_sample(raw, cancel) for raw, cancel in zip(raw_q, cancel_q)]
    residual_words = pack_residuals(residual_i, residual_q)

    result_beats = block_results(estimate_set, residual_i, residual_q, code_memory)
    return BlockResult(estimate_set, raw_i, raw_q, sum_i, sum_q, cancel_i, cancel_q,
                       residual_i, residual_q, residual_words, result_beats)


@dataclass
class ModelResult:
    blocks: list
    status: Status

    @property
    def residual_words(self):
        return [word for block in self.blocks for word in block.residual_words]

    @property
    def result_beats(self):
        return [beat for block in self.blocks for beat in block.result_beats]


def run_model(code_memory, weight, sample_words, estimate_beats, lanes=DEFAULT_LANES):
    """Run every block. code_memory maps a word address to its 64-bit word."""
    if not MIN_LANES <= lanes <= MAX_LANES:
        raise ValueError(f"REPLICA_LANES {lanes} is outside {MIN_LANES} to {MAX_LANES}")
    if not 0 <= weight <= 255:
        raise ValueError(f"weight {weight} is not an 8-bit value")
    if len(sample_words) % SAMPLE_WORDS_PER_BLOCK:
        raise ValueError("sample words do not make whole blocks")

    sets, status = parse_estimates(estimate_beats, lanes)
    block_count = len(sample_words) // SAMPLE_WORDS_PER_BLOCK
    if len(sets) != block_count:
        raise ValueError(f"{len(sets)} estimate sets for {block_count} sample blocks")

    blocks = []
    for k, estimate_set in enumerate(sets):
        words = sample_words[k * SAMPLE_WORDS_PER_BLOCK:(k + 1) * SAMPLE_WORDS_PER_BLOCK]
        blocks.append(run_block(estimate_set, words, weight, code_memory))
    return ModelResult(blocks, status)


# Hex files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def write_hex(path, values, digits, header):
    lines = [header] + [f"{value:0{digits}x}" for value in values]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Run the model on the inputs of a case folder.")
    parser.add_argument("case", type=Path, help="folder with params.hex, code_*.hex, samples.hex, estimates.hex")
    parser.add_argument("--out", type=Path, help="write results.hex and residuals.hex here")
    args = parser.parse_args()

    params = read_hex(args.case / "params.hex")
    code_memory = dict(zip(read_hex(args.case / "code_addr.hex"), read_hex(args.case / "code_data.hex")))
    result = run_model(code_memory, params[0], read_hex(args.case / "samples.hex"),
                       read_hex(args.case / "estimates.hex"), lanes=params[5])

    print(f"blocks {len(result.blocks)}, result beats {len(result.result_beats)}, "
          f"dropped {result.status.dropped}, status {result.status.bits():#x}")
    if args.out:
        args.out.mkdir(parents=True, exist_ok=True)
        header = "// written by model/pic_model.py"
        write_hex(args.out / "results.hex", result.result_beats, 14, header)
        write_hex(args.out / "residuals.hex", result.residual_words, 8, header)
    return 0


if __name__ == "__main__":
    sys.exit(main())
