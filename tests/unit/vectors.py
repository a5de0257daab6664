"""Reference vectors for the arithmetic benches.

numpy float32 arithmetic is IEEE 754 binary32 with round to nearest even,
and its float32 to float16 conversion rounds to nearest even with
subnormals, so it serves as the reference for every unit.
"""

import numpy as np

NAN32 = 0x7FC00000
NAN16 = 0x7E00


def f16(bits):
    return np.asarray(bits, dtype=np.uint16).view(np.float16).astype(np.float32)


def f32(bits):
    return np.asarray(bits, dtype=np.uint32).view(np.float32)


def bits32(values):
    out = np.asarray(values, dtype=np.float32).view(np.uint32).copy()
    out[np.isnan(values)] = NAN32
    return out


def bits16(values):
    with np.errstate(over="ignore"):
        half = np.asarray(values, dtype=np.float32).astype(np.float16)
    out = half.view(np.uint16).copy()
    out[np.isnan(half)] = NAN16
    return out


def in_range(values, *operands):
    """True where a binary32 result stays clear of the subnormal and overflow
    ranges, which the binary32 units do not handle. A zero, or an infinity or
    NaN that an operand carried in, is fine."""
    values = np.asarray(values, dtype=np.float32)
    exponent = (values.view(np.uint32) >> 23) & 0xFF
    normal = (exponent >= 2) & (exponent <= 253)
    special_in = np.zeros(values.shape, dtype=bool)
    for operand in operands:
        special_in |= ~np.isfinite(operand)
    return normal | (values == 0) | (~np.isfinite(values) & special_in)


def normal_input(bits):
    bits = np.asarray(bits, dtype=np.uint32)
    exponent = (bits >> 23) & 0xFF
    return ~((exponent == 0) & ((bits & 0x7FFFFF) != 0))


# operand makers

def rand16(rng, n):
    return rng.integers(0, 1 << 16, n, dtype=np.uint32).astype(np.uint16)


def rand32(rng, n):
    return rng.integers(0, 1 << 32, n, dtype=np.uint64).astype(np.uint32)


def rand32_range(rng, n, low, high):
    """Random binary32 bit patterns with biased exponents in [low, high]."""
    sign = rng.integers(0, 2, n, dtype=np.uint32) << 31
    exponent = rng.integers(low, high + 1, n, dtype=np.uint32) << 23
    fraction = rng.integers(0, 1 << 23, n, dtype=np.uint32)
    return sign | exponent | fraction


def rand16_finite(rng, n):
    sign = rng.integers(0, 2, n, dtype=np.uint32) << 15
    exponent = rng.integers(0, 31, n, dtype=np.uint32) << 10
    fraction = rng.integers(0, 1 << 10, n, dtype=np.uint32)
    return (sign | exponent | fraction).astype(np.uint16)


def nudge32(rng, bits, spread):
    """Flip the sign and move the value by a few units in the last place."""
    delta = rng.integers(-spread, spread + 1, bits.shape[0]).astype(np.int64)
    moved = (bits.astype(np.int64) & 0x7FFFFFFF) + delta
    moved = np.clip(moved, 0x00800000, 0x7F7FFFFF).astype(np.uint32)
    return moved | (~bits & 0x80000000)


def nudge16(rng, bits, spread):
    delta = rng.integers(-spread, spread + 1, bits.shape[0]).astype(np.int64)
    moved = (bits.astype(np.int64) & 0x7FFF) + delta
    moved = np.clip(moved, 0, 0x7BFF).astype(np.uint16)
    return moved | (bits & 0x8000)


SPECIAL16 = np.array([0x0000, 0x8000, 0x0001, 0x8001, 0x03FF, 0x83FF, 0x0200, 0x0400,
                      0x3C00, 0xBC00, 0x7BFF, 0xFBFF, 0x7C00, 0xFC00, 0x7E00, 0x7C01,
                      0xFE00, 0xFFFF, 0x3555, 0x0155], dtype=np.uint16)

SPECIAL32 = np.array([0x00000000, 0x80000000, 0x3F800000, 0xBF800000, 0x00800000,
                      0x80800000, 0x01000000, 0x7F7FFFFF, 0x7F800000, 0xFF800000,
                      0x7FC00000, 0x7F800001, 0xFFC00000, 0xFFFFFFFF, 0x3FFFFFFF,
                      0x4B800000, 0x33800000, 0x477FE000, 0x477FF000, 0x477FEFFF],
                     dtype=np.uint32)


def pairs(first, second):
    a, b = np.meshgrid(first, second, indexing="ij")
    return a.ravel(), b.ravel()


# units

def gen_fp_mul16(rng, count):
    a_dir, b_dir = pairs(SPECIAL16, SPECIAL16)
    # every subnormal times a few values
    subnormal = np.arange(1, 1024, dtype=np.uint16)
    a_sub, b_sub = pairs(subnormal, np.array([0x0001, 0x03FF, 0x3C00, 0x7BFF, 0x8200], dtype=np.uint16))
    a = np.concatenate([a_dir, a_sub, rand16(rng, count)])
    b = np.concatenate([b_dir, b_sub, rand16(rng, count)])
    with np.errstate(invalid="ignore"):
        expected = bits32(f16(a) * f16(b))
    stimulus = (a.astype(np.uint64) << 16) | b
    return stimulus, expected, 32


def add32_reference(a, b):
    with np.errstate(over="ignore", invalid="ignore"):
        total = f32(a) + f32(b)
    keep = normal_input(a) & normal_input(b) & in_range(total, f32(a), f32(b))
    return total, keep


def gen_fp_add32(rng, count):
    a_dir, b_dir = pairs(SPECIAL32, SPECIAL32)
    blocks_a = [a_dir]
    blocks_b = [b_dir]
    # about 5% of the random operands fall out of range and are dropped
    quarter = count * 11 // 40
    # random bit patterns
    blocks_a.append(rand32(rng, quarter))
    blocks_b.append(rand32(rng, quarter))
    # realistic range
    blocks_a.append(rand32_range(rng, quarter, 60, 170))
    blocks_b.append(rand32_range(rng, quarter, 60, 170))
    # massive cancellation
    base = rand32_range(rng, quarter, 20, 230)
    blocks_a.append(base)
    blocks_b.append(nudge32(rng, base, 300))
    # alignment and ties: the smaller operand 0 to 30 places down, fraction
    # often zero so that halfway cases occur
    base = rand32_range(rng, quarter, 40, 200)
    distance = rng.integers(0, 31, quarter, dtype=np.uint32)
    fraction = rng.integers(0, 1 << 23, quarter, dtype=np.uint32)
    fraction[rng.integers(0, 2, quarter) == 0] = 0
    fraction[rng.integers(0, 3, quarter) == 0] &= 0x7
    sign = rng.integers(0, 2, quarter, dtype=np.uint32) << 31
    other = sign | ((((base >> 23) & 0xFF) - distance) << 23) | fraction
    blocks_a.append(base)
    blocks_b.append(other)
    a = np.concatenate(blocks_a)
    b = np.concatenate(blocks_b)
    total, keep = add32_reference(a, b)
    a, b, total = a[keep], b[keep], total[keep]
    stimulus = (a.astype(np.uint64) << 32) | b
    return stimulus, bits32(total), 64


def mul16x32_reference(a, b):
    with np.errstate(over="ignore", invalid="ignore", under="ignore"):
        product = f16(a) * f32(b)
    keep = normal_input(b) & in_range(product, f16(a), f32(b))
    # a zero product must come from a zero operand, never from underflow
    keep &= (product != 0) | (f16(a) == 0) | (f32(b) == 0)
    return product, keep


def gen_fp_mul16x32(rng, count):
    a_dir, b_dir = pairs(SPECIAL16, SPECIAL32)
    subnormal = np.arange(1, 1024, dtype=np.uint16)
    a_sub, b_sub = pairs(subnormal, np.array([0x3F800000, 0x3FFFFFFF, 0xC7000001, 0x4B7FFFFF], dtype=np.uint32))
    # some of the random products fall out of range and are dropped
    half = count * 11 // 20
    a = np.concatenate([a_dir, a_sub, rand16(rng, half), rand16(rng, half)])
    b = np.concatenate([b_dir, b_sub, rand32(rng, half), rand32_range(rng, half, 60, 200)])
    product, keep = mul16x32_reference(a, b)
    a, b, product = a[keep], b[keep], product[keep]
    stimulus = (a.astype(np.uint64) << 32) | b
    return stimulus, bits32(product), 48


def gen_fp_round16(rng, count):
    blocks = [SPECIAL32]
    # every exponent with tie, just below and just above halfway, both parities
    exponent = np.arange(0, 256, dtype=np.uint32)
    for low in (0x1000, 0x0FFF, 0x1001, 0x3000, 0x2FFF, 0x3001, 0x0000, 0x1FFF, 0x7FFFFF, 0x7FF000):
        for sign in (0, 1):
            blocks.append((sign << 31) | (exponent << 23) | low)
    # around the largest finite value and the subnormal boundary
    blocks.append(np.arange(0x477FD000, 0x47801000, 0x10, dtype=np.uint32))
    blocks.append(np.arange(0x33000000 - 0x800, 0x33000000 + 0x800, dtype=np.uint32))
    blocks.append(np.arange(0x387FF000, 0x38801000, 0x4, dtype=np.uint32))
    half = count // 2
    blocks.append(rand32(rng, half))
    blocks.append(rand32_range(rng, count - half, 95, 145))
    a = np.concatenate(blocks)
    return a.astype(np.uint64), bits16(f32(a)), 32


def gen_fp_widen16(rng, count):
    a = np.arange(0, 65536, dtype=np.uint32).astype(np.uint16)
    return None, bits32(f16(a)), 16


def deriv_reference(taps, coef):
    """taps: n x 8 binary16, coef: n x 4 binary16."""
    with np.errstate(over="ignore", invalid="ignore"):
        product = []
        for k in range(8):
            scale = f16(coef[:, k // 2])
            if k % 2:
                scale = -scale
            product.append(scale * f16(taps[:, k]))
        pair = [product[2 * j] + product[2 * j + 1] for j in range(4)]
        quad = [pair[0] + pair[1], pair[2] + pair[3]]
        return quad[0] + quad[1]


def pack(columns, widths):
    """Hex strings of the concatenation, first column at the top."""
    total_width = sum(widths)
    digits = (total_width + 3) // 4
    out = []
    for row in zip(*columns):
        value = 0
        for field, width in zip(row, widths):
            value = (value << width) | int(field)
        out.append(format(value, "0%dx" % digits))
    return out


def gen_deriv_lane(rng, count):
    blocks_t = []
    blocks_c = []
    n = count
    # random bit patterns, mostly finite
    taps = rand16_finite(rng, (n // 4) * 8).reshape(-1, 8)
    coef = rand16_finite(rng, (n // 4) * 4).reshape(-1, 4)
    blocks_t.append(taps)
    blocks_c.append(coef)
    taps = rand16(rng, (n // 8) * 8).reshape(-1, 8)
    coef = rand16(rng, (n // 8) * 4).reshape(-1, 4)
    blocks_t.append(taps)
    blocks_c.append(coef)
    # smooth fields: plus and minus taps close, so pairs cancel
    m = n // 4
    plus = rand16_finite(rng, m * 4).reshape(-1, 4)
    minus = nudge16(rng, plus.ravel(), 3).reshape(-1, 4)
    taps = np.empty((m, 8), dtype=np.uint16)
    taps[:, 0::2] = plus
    taps[:, 1::2] = minus
    coef = rand16_finite(rng, m * 4).reshape(-1, 4)
    blocks_t.append(taps)
    blocks_c.append(coef)
    # realistic coefficients and fields of one scale
    m = n - sum(t.shape[0] for t in blocks_t)
    scale = rng.integers(5, 26, m, dtype=np.uint32)
    exponent = np.clip(scale[:, None] + rng.integers(-3, 4, (m, 8)), 0, 30).astype(np.uint32)
    taps = ((rng.integers(0, 2, (m, 8), dtype=np.uint32) << 15) | (exponent << 10)
            | rng.integers(0, 1024, (m, 8), dtype=np.uint32)).astype(np.uint16)
    taps[:, 1::2] = np.where(rng.integers(0, 2, (m, 4)) == 0, taps[:, 0::2], taps[:, 1::2])
    coef = rand16_finite(rng, m * 4).reshape(-1, 4)
    blocks_t.append(taps)
    blocks_c.append(coef)
    # directed: zeros of both signs, infinities, NaN in every position
    directed_t = []
    directed_c = []
    for k in range(8):
        for value in (0x0000, 0x8000, 0x7C00, 0xFC00, 0x7E01, 0x0001, 0x7BFF):
            taps = np.full(8, 0x3C00, dtype=np.uint16)
            taps[k] = value
            directed_t.append(taps)
            directed_c.append(np.array([0x3C00, 0x3800, 0x3400, 0x3000], dtype=np.uint16))
    for k in range(4):
        for value in (0x0000, 0x8000, 0x7C00, 0x7E00, 0x0001):
            coef = np.array([0x3C00, 0x3800, 0x3400, 0x3000], dtype=np.uint16)
            coef[k] = value
            directed_t.append(np.array([0x3C00, 0x8000, 0x0000, 0x7C00, 0x4000, 0x3C00, 0x0001, 0x8001], dtype=np.uint16))
            directed_c.append(coef)
    for value in (0x0000, 0x8000):
        directed_t.append(np.full(8, value, dtype=np.uint16))
        directed_c.append(np.full(4, 0x3C00, dtype=np.uint16))
        directed_t.append(np.full(8, 0x3C00, dtype=np.uint16))
        directed_c.append(np.full(4, value, dtype=np.uint16))
    blocks_t.insert(0, np.array(directed_t))
    blocks_c.insert(0, np.array(directed_c))
    taps = np.concatenate(blocks_t)
    coef = np.concatenate(blocks_c)
    result = bits32(deriv_reference(taps, coef))
    columns = [taps[:, k] for k in range(7, -1, -1)] + [coef[:, k] for k in range(3, -1, -1)]
    return pack(columns, [16] * 12), result, 192


def derivative_like(rng, n):
    """binary32 values as the derivative lanes give them."""
    taps = rand16_finite(rng, n * 8).reshape(-1, 8)
    coef = rand16_finite(rng, n * 4).reshape(-1, 4)
    values = deriv_reference(taps, coef)
    bits = bits32(values)
    bad = ~np.isfinite(values)
    bits[bad] = rand32_range(rng, int(bad.sum()), 80, 160)
    return bits


def d32_operands(rng, n):
    """Mixed binary32 operands: lane outputs, random in range, and specials."""
    part = n // 3
    out = np.concatenate([derivative_like(rng, part), rand32_range(rng, part, 60, 170),
                          rand32(rng, n - 2 * part)])
    rng.shuffle(out)
    special = rng.integers(0, 40, n) == 0
    out[special] = SPECIAL32[rng.integers(0, SPECIAL32.shape[0], int(special.sum()))]
    return out


def h16_operands(rng, n):
    out = rand16(rng, n)
    special = rng.integers(0, 30, n) == 0
    out[special] = SPECIAL16[rng.integers(0, SPECIAL16.shape[0], int(special.sum()))]
    return out


def chain_add(a, b):
    with np.errstate(over="ignore", invalid="ignore"):
        total = a + b
    return total, in_range(total, a, b)


def chain_mul(a, b):
    with np.errstate(over="ignore", invalid="ignore", under="ignore"):
        product = a * b
    keep = in_range(product, a, b) & ((product != 0) | (a == 0) | (b == 0))
    return product, keep


def filtered(generate, rng, count):
    parts = []
    have = 0
    while have < count:
        part = generate(rng, count)
        parts.append(part)
        have += part[0].shape[0]
    return [np.concatenate(column)[:count] for column in zip(*parts)]


def gen_upd_velocity(rng, count):
    def attempt(rng, n):
        dx = d32_operands(rng, n)
        dy = d32_operands(rng, n)
        dz = d32_operands(rng, n)
        b = h16_operands(rng, n)
        v = h16_operands(rng, n)
        # cancellation cases
        third = n // 6
        dy[:third] = nudge32(rng, dx[:third], 50)
        keep = normal_input(dx) & normal_input(dy) & normal_input(dz)
        s1, k1 = chain_add(f32(dx), f32(dy))
        s2, k2 = chain_add(s1, f32(dz))
        p, k3 = chain_mul(f16(b), s2)
        # the old velocity near the scaled sum with the opposite sign, or large
        v[third:2 * third] = bits16(-p[third:2 * third])
        v[2 * third:3 * third] = (0x7B00 + rng.integers(0, 0xFF, third)).astype(np.uint16) \
            | (rng.integers(0, 2, third).astype(np.uint16) << 15)
        r, k4 = chain_add(f16(v), p)
        keep &= k1 & k2 & k3 & k4
        return dx[keep], dy[keep], dz[keep], b[keep], v[keep], bits16(r[keep])
    dx, dy, dz, b, v, result = filtered(attempt, rng, count)
    return pack([dx, dy, dz, b, v], [32, 32, 32, 16, 16]), result, 128


def gen_upd_normal(rng, count):
    def attempt(rng, n):
        e1 = d32_operands(rng, n)
        e2 = d32_operands(rng, n)
        e3 = d32_operands(rng, n)
        ca = h16_operands(rng, n)
        cb = h16_operands(rng, n)
        cc = h16_operands(rng, n)
        s = h16_operands(rng, n)
        third = n // 6
        cb[:third] = ca[:third] ^ 0x8000
        e2[:third] = nudge32(rng, e1[:third], 40) ^ 0x80000000
        keep = normal_input(e1) & normal_input(e2) & normal_input(e3)
        p1, k1 = chain_mul(f16(ca), f32(e1))
        p2, k2 = chain_mul(f16(cb), f32(e2))
        p3, k3 = chain_mul(f16(cc), f32(e3))
        q, k4 = chain_add(p1, p2)
        e, k5 = chain_add(q, p3)
        s[third:2 * third] = bits16(-e[third:2 * third])
        s[2 * third:3 * third] = (0x7B00 + rng.integers(0, 0xFF, third)).astype(np.uint16) \
            | (rng.integers(0, 2, third).astype(np.uint16) << 15)
        r, k6 = chain_add(f16(s), e)
        keep &= k1 & k2 & k3 & k4 & k5 & k6
        return (e1[keep], e2[keep], e3[keep], ca[keep], cb[keep], cc[keep], s[keep],
                bits16(r[keep]))
    e1, e2, e3, ca, cb, cc, s, result = filtered(attempt, rng, count)
    return pack([e1, e2, e3, ca, cb, cc, s], [32, 32, 32, 16, 16, 16, 16]), result, 160


def gen_upd_shear(rng, count):
    def attempt(rng, n):
        dp = d32_operands(rng, n)
        dq = d32_operands(rng, n)
        c = h16_operands(rng, n)
        s = h16_operands(rng, n)
        third = n // 6
        dq[:third] = nudge32(rng, dp[:third], 50)
        keep = normal_input(dp) & normal_input(dq)
        t, k1 = chain_add(f32(dp), f32(dq))
        p, k2 = chain_mul(f16(c), t)
        s[third:2 * third] = bits16(-p[third:2 * third])
        s[2 * third:3 * third] = (0x7B00 + rng.integers(0, 0xFF, third)).astype(np.uint16) \
            | (rng.integers(0, 2, third).astype(np.uint16) << 15)
        r, k3 = chain_add(f16(s), p)
        keep &= k1 & k2 & k3
        return dp[keep], dq[keep], c[keep], s[keep], bits16(r[keep])
    dp, dq, c, s, result = filtered(attempt, rng, count)
    return pack([dp, dq, c, s], [32, 32, 16, 16]), result, 96


GENERATORS = {
    "fp_widen16": gen_fp_widen16,
    "fp_mul16": gen_fp_mul16,
    "fp_add32": gen_fp_add32,
    "fp_mul16x32": gen_fp_mul16x32,
    "fp_round16": gen_fp_round16,
    "deriv_lane": gen_deriv_lane,
    "upd_velocity": gen_upd_velocity,
    "upd_normal": gen_upd_normal,
    "upd_shear": gen_upd_shear,
}


def write(unit, path, rng, count, corrupt=False):
    stimulus, expected, in_width = GENERATORS[unit](rng, count)
    expected = np.array(expected, copy=True)
    if corrupt:
        expected[len(expected) // 2] ^= 1
    out_digits = 8 if expected.dtype == np.uint32 else 4
    with open(path, "w") as handle:
        if stimulus is None:
            for value in expected:
                handle.write(format(int(value), "0%dx" % out_digits) + "\n")
        else:
            if not isinstance(stimulus, list):
                digits = (in_width + 3) // 4
                stimulus = [format(int(value), "0%dx" % digits) for value in stimulus]
            for text, value in zip(stimulus, expected):
                handle.write(text + " " + format(int(value), "0%dx" % out_digits) + "\n")
    return len(expected)
