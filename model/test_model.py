import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ewt_model as m


def round16_by_bits(u):
    """binary32 bits to binary16 bits, round to nearest even, by integer steps."""
    sign = (u >> 31) & 1
    exponent = (u >> 23) & 0xFF
    fraction = u & 0x7FFFFF
    if exponent == 0xFF:
        return m.CANONICAL_NAN16 if fraction else (sign << 15) | 0x7C00
    if exponent == 0:
        return sign << 15
    significand = (1 << 23) | fraction
    unbiased = exponent - 127
    quantum = max(unbiased, -14) - 10
    drop = quantum - (exponent - 150)
    keep = significand >> drop
    rest = significand & ((1 << drop) - 1)
    half = 1 << (drop - 1)
    if rest > half or (rest == half and keep & 1):
        keep += 1
    if quantum == -24:
        return (sign << 15) | keep
    if keep == 1 << 11:
        keep >>= 1
        quantum += 1
    biased = quantum + 10 + 15
    if biased >= 31:
        return (sign << 15) | 0x7C00
    return (sign << 15) | (biased << 10) | (keep - 1024)


def numpy_round16(words):
    return m.round16(np.asarray(words, dtype=np.uint32).view(np.float32))


def test_rounding_agrees_near_every_boundary():
    halves = np.arange(0, 0x7C00, dtype=np.uint16)
    low = halves.view(np.float16).astype(np.float64)
    high = (halves + 1).view(np.float16).astype(np.float64)
    high[-1] = 65536.0
    middle = ((low + high) / 2).astype(np.float32)
    assert np.all(middle.astype(np.float64) == (low + high) / 2)
    words = []
    for centre in (middle, low.astype(np.float32)):
        for step in (-2, -1, 0, 1, 2):
            shifted = centre.view(np.uint32).astype(np.int64) + step
            shifted = shifted[(shifted > 0) & (shifted < 0x7F800000)]
            words.append(shifted.astype(np.uint32))
    words = np.concatenate(words)
    words = np.concatenate([words, words | np.uint32(0x80000000)])
    got = numpy_round16(words)
    want = np.array([round16_by_bits(int(w)) for w in words], dtype=np.uint16)
    assert np.array_equal(got, want)


def test_rounding_agrees_on_random_words():
    generator = np.random.default_rng(7)
    words = generator.integers(0, 1 << 32, size=200000, dtype=np.uint64).astype(np.uint32)
    low_range = generator.integers(0x33000000, 0x38800000, size=100000).astype(np.uint32)
    words = np.concatenate([words, low_range, low_range | np.uint32(0x80000000)])
    got = numpy_round16(words)
    want = np.array([round16_by_bits(int(w)) for w in words], dtype=np.uint16)
    assert np.array_equal(got, want)


def test_rounding_special_values():
    cases = {
        0x00000000: 0x0000,
        0x80000000: 0x8000,
        0x33000000: 0x0000,
        0x33000001: 0x0001,
        0x33C00000: 0x0002,
        0x34200000: 0x0002,
        0x387FC000: 0x03FF,
        0x387FE000: 0x0400,
        0x387FA000: 0x03FE,
        0x477FE000: 0x7BFF,
        0x477FF000: 0x7C00,
        0x477FEFFF: 0x7BFF,
        0xC77FF000: 0xFC00,
        0x7F800000: 0x7C00,
        0xFF800000: 0xFC00,
        0x7FC00000: 0x7E00,
        0xFFC12345: 0x7E00,
        0x7F800001: 0x7E00,
    }
    for word, half in cases.items():
        assert round16_by_bits(word) == half, hex(word)
        assert int(numpy_round16([word])[0]) == half, hex(word)


def f16(value):
    return int(np.float16(value).view(np.uint16))


def brick(nx=8, ny=1, nz=1):
    fields = np.zeros((9, nz, ny, nx), dtype=np.uint16)
    material = np.zeros((nz, ny, nx), dtype=np.int64)
    return fields, material


def test_small_brick_by_hand():
    fields, material = brick()
    coef = np.zeros(12, dtype=np.uint16)
    coef[0] = f16(1.0)
    coef[8] = f16(1.0)
    table = np.zeros((64, 12), dtype=np.uint16)
    table[0, m.BX] = f16(0.5)
    table[0, m.C11] = f16(0.25)
    table[0, m.C12] = f16(0.5)
    table[0, m.C55] = f16(2.0)
    table[1, m.BX] = f16(-1.0)
    fields[m.SXX, 0, 0, 3] = f16(2.0)
    fields[m.VX, 0, 0, 6] = 0x8000
    fields[m.VX, 0, 0, 7] = 0x8000
    material[0, 0, 7] = 1

    new = m.run_pass(coef, table, fields, material)

    # vx = bx * (sxx[i+1] - sxx[i]), where -0 + +0 is +0 and -0 + -0 stays -0
    assert list(new[m.VX, 0, 0]) == [0, 0, 0x3C00, 0xBC00, 0, 0, 0x0000, 0x8000]
    # sxx += C11 * (vx[i] - vx[i-1]) on vx = 0, 0, 1, -1, 0, ...
    assert list(new[m.SXX, 0, 0]) == [0, 0, f16(0.25), f16(1.5), f16(0.25), 0, 0, 0]
    assert list(new[m.SYY, 0, 0]) == [0, 0, f16(0.5), f16(-1.0), f16(0.5), 0, 0, 0]
    # sxz += C55 * (0 - vx) from the z tap above the brick
    assert list(new[m.SXZ, 0, 0]) == [0, 0, f16(-2.0), f16(2.0), 0, 0, 0, 0]
    for field in (m.VY, m.VZ, m.SZZ, m.SYZ, m.SXY):
        assert not new[field].any()


def single_cell_update(v, b, tap):
    """vx of cell 0 when Dx = tap (sxx of cell 1, c1 = 1), other terms zero."""
    fields, material = brick()
    coef = np.zeros(12, dtype=np.uint16)
    coef[0] = f16(1.0)
    table = np.zeros((64, 12), dtype=np.uint16)
    table[0, m.BX] = b
    fields[m.VX, 0, 0, 0] = v
    fields[m.SXX, 0, 0, 1] = tap
    return int(m.run_pass(coef, table, fields, material)[m.VX, 0, 0, 0])


def test_subnormal_results_and_ties():
    minimum_normal = 0x0400
    # p = tap * 2^-14, one binary16 subnormal step is 2^-24
    assert single_cell_update(0, minimum_normal, 0x1000) == 0x0000
    assert single_cell_update(0, minimum_normal, 0x1200) == 0x0001
    assert single_cell_update(0, minimum_normal, 0x1600) == 0x0002
    assert single_cell_update(0, minimum_normal, 0x1900) == 0x0002
    assert single_cell_update(0, minimum_normal, 0x1B00) == 0x0004
    assert single_cell_update(0x8001, minimum_normal, 0x1000) == 0x8000
    # 1 + half an ulp ties to 1, 1 + 3/2 ulp ties to 1 + 2 ulp
    assert single_cell_update(0x3C00, 0x3C00, f16(2.0 ** -11)) == 0x3C00
    assert single_cell_update(0x3C00, 0x3C00, f16(3 * 2.0 ** -11)) == 0x3C02


def test_subnormal_coefficient():
    fields, material = brick()
    coef = np.zeros(12, dtype=np.uint16)
    coef[0] = 0x0001
    table = np.zeros((64, 12), dtype=np.uint16)
    table[0, m.BX] = f16(1.0)
    fields[m.SXX, 0, 0, 1] = f16(1024.0)
    new = m.run_pass(coef, table, fields, material)
    assert int(new[m.VX, 0, 0, 0]) == f16(2.0 ** -14)


def test_overflow_infinity_and_nan():
    assert single_cell_update(f16(65504.0), 0x3C00, f16(16.0)) == 0x7C00
    assert single_cell_update(f16(65504.0), 0x3C00, f16(15.0)) == 0x7BFF
    assert single_cell_update(f16(-65504.0), 0x3C00, f16(-16.0)) == 0xFC00
    assert single_cell_update(0x7C00, 0x3C00, f16(1.0)) == 0x7C00
    assert single_cell_update(0x7C00, 0x3C00, 0xFC00) == 0x7E00
    assert single_cell_update(0, 0x0000, 0x7C00) == 0x7E00
    assert single_cell_update(0x7D23, 0x3C00, 0) == 0x7E00
    assert single_cell_update(0xFE01, 0x3C00, 0) == 0x7E00
    assert single_cell_update(0, 0x3C00, 0x7C01) == 0x7E00


def test_binary32_sum_is_rounded_in_order():
    fields, material = brick(nx=8, ny=2, nz=1)
    coef = np.zeros(12, dtype=np.uint16)
    coef[0] = f16(1.0)
    coef[4] = f16(1.0)
    coef[8] = f16(1.0)
    table = np.zeros((64, 12), dtype=np.uint16)
    table[0, m.BX] = f16(1.0)

    # (Dx + Dy) + Dz keeps the small Dz, Dx + (Dy + Dz) would lose it
    fields[m.SXX, 0, 0, 1] = f16(32768.0)
    fields[m.SXY, 0, 0, 0] = f16(-32768.0)
    fields[m.SXZ, 0, 0, 0] = f16(2.0 ** -20)
    new = m.run_pass(coef, table, fields, material)
    assert int(new[m.VX, 0, 0, 0]) == 0x0010

    # 2048 + 1 ties down to 2048, 2048 + 3 ties up to 2052
    fields[m.SXZ, 0, 0, 0] = 0
    fields[m.VX, 0, 0, 0] = f16(2048.0)
    fields[m.SXX, 0, 0, 1] = f16(0.5)
    fields[m.SXY, 0, 0, 0] = f16(0.5)
    new = m.run_pass(coef, table, fields, material)
    assert int(new[m.VX, 0, 0, 0]) == f16(2048.0)
    fields[m.SXY, 0, 0, 0] = f16(2.5)
    new = m.run_pass(coef, table, fields, material)
    assert int(new[m.VX, 0, 0, 0]) == f16(2052.0)


def test_stream_layout():
    fields, material = brick(nx=16, ny=1, nz=1)
    fields[m.VX, 0, 0, :] = np.arange(16)
    fields[m.SXY, 0, 0, :] = np.arange(100, 116)
    material[0, 0, :] = np.arange(16) + 40
    beats = m.plane_in_beats(fields, material, index_pad=[0xABCD, 0x1234])
    assert len(beats) == 38
    assert beats[0] == 0x0003000200010000
    assert beats[1] == 0x0007000600050004
    assert beats[16] == (103 << 48) | (102 << 32) | (101 << 16) | 100
    assert beats[18] == (0xABCD << 48) | sum((40 + c) << (6 * c) for c in range(8))
    assert beats[19] == 0x000B000A00090008
    out = m.plane_out_beats(fields)
    assert len(out) == 36
    assert out[18] == beats[19]


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print("passed", test.__name__)
    print("all", len(tests), "model tests passed")


if __name__ == "__main__":
    main()
