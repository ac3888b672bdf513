"""Self-checks of the reference model against hand-worked values."""

import math

import pic_model as model


def estimate_record(kind, index, slot, length, carrier_phase, carrier_freq, code_phase, code_rate,
                    amplitude=0):
    header = kind << 62 | index << 56 | slot << 48 | length << 32 | amplitude
    return [header, carrier_freq << 32 | carrier_phase, code_rate << 32 | code_phase]


def test_sine_table():
    def formula(i):
        value = 127 * math.sin(2 * math.pi * (i + 0.5) / 256)
        return int(math.copysign(math.floor(abs(value) + 0.5), value))

    for i in (0, 1, 19, 32, 63, 64, 100, 128, 191, 200, 255):
        assert model.SIN[i] == formula(i)
    assert (model.SIN[0], model.SIN[63], model.SIN[128], model.COS[0]) == (2, 127, -2, 127)
    assert model.QUARTER[19] == 58
    for i in range(256):
        assert model.SIN[i] == -model.SIN[(i + 128) % 256]
        assert model.SIN[i] == model.SIN[(127 - i) % 256]
        assert model.COS[i] == model.SIN[(i + 64) % 256]
        assert 2 <= abs(model.SIN[i]) <= 127


def test_clamps():
    lengths = {0: 64, 63: 64, 64: 64, 65: 64, 95: 64, 96: 96, 97: 97, 1023: 1023, 1025: 1024,
               1055: 1024, 1056: 1056, 2046: 2046, 2047: 2047, 2048: 2048, 2049: 2048, 4095: 2048}
    for length, clamped in lengths.items():
        assert model.clamp_length(length) == clamped
    assert model.clamp_rate(0xFFFFF) == 0xFFFFF
    assert model.clamp_rate(0x100000) == 0xFFFFF
    assert model.clamp_rate(0xFFFFFFFF) == 0xFFFFF
    assert model.clamp_phase(1022 << 21 | 0x1FFFFF, 1023) == 1022 << 21 | 0x1FFFFF
    assert model.clamp_phase(1023 << 21, 1023) == 1022 << 21 | 0x1FFFFF
    assert model.clamp_phase(0xFFFFFFFF, 2048) == 0xFFFFFFFF


def test_status_flags():
    end = [0]
    dropped_strong = estimate_record(model.KIND_STRONG, 6, 0, 5, 0, 0, 0, 0x200000)
    reserved = estimate_record(model.KIND_RESERVED, 0, 0, 64, 0, 0, 0, 0)
    in_range = estimate_record(model.KIND_WEAK, 11, 0, 64, 0, 0, 63 << 21, 0xFFFFF)
    sets, status = model.parse_estimates(dropped_strong + reserved + in_range + end, lanes=6)
    assert (status.dropped, status.range_flag, status.kind_flag) == (2, False, True)
    assert list(sets[0].weak) == [11] and not sets[0].strong

    first = estimate_record(model.KIND_STRONG, 2, 0, 1023, 0, 0, 0, 0, amplitude=10)
    second = estimate_record(model.KIND_STRONG, 2, 0, 1025, 0, 0, 0, 0, amplitude=20)
    sets, status = model.parse_estimates(first + second + end + end, lanes=6)
    assert sets[0].strong[2].amplitude == 20 and sets[0].strong[2].length == 1024
    assert status.range_flag and sets[1] == model.EstimateSet()


def test_negative_rounding():
    assert model.round_shift(-3, 1) == -1
    assert model.round_shift(-5, 1) == -2
    assert model.round_product(-3) == -1
    assert model.round_product(-20000) == -8191
    assert model.round_product(16383) == 8191
    assert model.weighted_cancel(-32768, 1) == 0
    assert model.weighted_cancel(-32769, 1) == -1
    assert model.weighted_cancel(-8900, 200) == -27
    assert model.weighted_cancel(300000, 255) == 511
    assert model.cancel_sample(-8, 511) == -128
    assert model.cancel_sample(7, -511) == 127


def test_one_lane_replica_and_residual():
    # Amplitude 100 at carrier index 32 (sin 91, cos 89) on chip 5, which is -1.
    code_memory = {0: 1 << 5}
    beats = estimate_record(model.KIND_STRONG, 0, 0, 64, 32 << 24, 0, 5 << 21, 0, amplitude=100)
    samples = [0x83] + [0] * 255
    result = model.run_model(code_memory, 200, samples, beats + [0])
    block = result.blocks[0]
    assert (block.sum_i[0], block.sum_q[0]) == (-8900, -9100)
    assert (block.cancel_i[0], block.cancel_q[0]) == (-27, -28)
    assert (block.residual_i[0], block.residual_q[0]) == (75, -100)
    assert result.residual_words[0] == 28 << 24 | 27 << 16 | 0x9C << 8 | 0x4B
    assert result.result_beats == []


def test_correlation_of_tone():
    # Residual 50 + 0j against carrier index 0 (cos 127, sin 2) gives products 3175 and -50.
    # Code chips 0 and 1 are +1 and -1; late sits at chip 0.75, prompt at 1.25, early at 1.
    code_memory = {3 * model.SLOT_WORDS: 0b10}
    record = model.Record(model.KIND_WEAK, 4, 3, 64, 0, 0, 0, 0x180000, 0)
    sums = model.correlate(record, [50] * 1024, [0] * 1024, code_memory)
    assert sums == [[-3251200, 51200], [-3251200, 51200], [3251200, -51200]]

    beat = model.result_beat(4, model.TAP_EARLY, *sums[model.TAP_EARLY])
    assert beat == 0x10 << 48 | 51200 << 24 | (-3251200 & 0xFFFFFF)


def test_taps_at_code_wrap():
    assert model.tap_chips(1022 << 21 | 0x133333, 1023) == (0, 0, 1022)
    assert model.tap_chips(1022 << 21 | 0x033333, 1023) == (0, 1022, 1022)
    assert model.tap_chips(63 << 21 | 0x100000, 64) == (0, 0, 63)


def test_result_order():
    code_memory = {0: 0}
    beats = []
    for channel in (7, 0, 11):
        beats += estimate_record(model.KIND_WEAK, channel, 0, 64, 0, 0, 0, 0)
    result = model.run_model(code_memory, 0, [0] * 256, beats + [0])
    tags = [beat >> 48 for beat in result.result_beats]
    assert tags == [0, 1, 2, 28, 29, 30, 44, 45, 46]


def test_cancel_saturates_at_six_lanes():
    # Six coherent lanes at amplitude 255 on chip 0 (+1). The carrier steps half a cycle per
    # sample, so sample 0 sits at index 0 (cos 127, sin 2) and sample 1 at index 128 (cos -127,
    # sin -2). Records 6 and 7 are dropped at six lanes, and 4 to 7 at four.
    code_memory = {0: 0}
    beats = []
    for lane in range(8):
        beats += estimate_record(model.KIND_STRONG, lane, 0, 64, 0, 0x80000000, 0, 0, amplitude=255)
    result = model.run_model(code_memory, 255, [0] * 256, beats + [0], lanes=6)
    block = result.blocks[0]
    assert (block.sum_i[0], block.sum_q[0]) == (194310, 3060)
    assert (block.cancel_i[:2], block.cancel_q[:2]) == ([511, -512], [12, -12])
    assert (block.residual_i[:2], block.residual_q[:2]) == ([-128, 127], [-12, 12])
    assert result.residual_words[0] == 0x0C7FF480
    assert result.status.dropped == 2

    # At four lanes the same records stay within 504
    result = model.run_model(code_memory, 255, [0] * 256, beats + [0], lanes=4)
    block = result.blocks[0]
    assert (block.cancel_i[:2], block.cancel_q[:2]) == ([504, -504], [8, -8])
    assert result.status.dropped == 4
