import numpy as np

FIELDS = ("vx", "vy", "vz", "sxx", "syy", "szz", "syz", "sxz", "sxy")
VX, VY, VZ, SXX, SYY, SZZ, SYZ, SXZ, SXY = range(9)
C11, C12, C13, C22, C23, C33, C44, C55, C66, BX, BY, BZ = range(12)

# array axes of a (z, y, x) plane stack
AXIS_X = 2
AXIS_Y = 1
AXIS_Z = 0
AXIS_NUMBER = {AXIS_X: 0, AXIS_Y: 1, AXIS_Z: 2}

CANONICAL_NAN16 = 0x7E00
CANONICAL_NAN32 = 0x7FC00000


def widen(bits16):
    return np.asarray(bits16, dtype=np.uint16).view(np.float16).astype(np.float32)


def round16(value32):
    """Round binary32 values to binary16 bits, with the canonical NaN."""
    with np.errstate(all="ignore"):
        bits = np.asarray(value32, dtype=np.float32).astype(np.float16).view(np.uint16)
    bits = bits.copy()
    bits[np.isnan(value32)] = CANONICAL_NAN16
    return bits


def shifted(field, axis, offset):
    """field[i + offset] along axis, reading +0 outside the brick."""
    result = np.zeros_like(field)
    size = field.shape[axis]
    if abs(offset) >= size:
        return result
    source = [slice(None)] * 3
    target = [slice(None)] * 3
    if offset >= 0:
        source[axis] = slice(offset, size)
        target[axis] = slice(0, size - offset)
    else:
        source[axis] = slice(0, size + offset)
        target[axis] = slice(-offset, size)
    result[tuple(target)] = field[tuple(source)]
    return result


def derivative(field, axis, forward, coef):
    """Eighth-order derivative, eight exact products and a balanced tree."""
    base = 4 * AXIS_NUMBER[axis]
    c = widen(coef[base:base + 4])
    products = []
    with np.errstate(all="ignore"):
        for m in range(4):
            if forward:
                plus = shifted(field, axis, 1 + m)
                minus = shifted(field, axis, -m)
            else:
                plus = shifted(field, axis, m)
                minus = shifted(field, axis, -1 - m)
            products.append(c[m] * plus)
            products.append(-c[m] * minus)
        p = products
        return ((p[0] + p[1]) + (p[2] + p[3])) + ((p[4] + p[5]) + (p[6] + p[7]))


def run_pass(coef, table, fields, material, with_sums=False):
    """Advance one brick by one time step.

    coef: 12 binary16 bit patterns. table: (64, 12) binary16 bit patterns.
    fields: (9, nz, ny, nx) binary16 bit patterns. material: (nz, ny, nx)
    indices 0 to 63. Returns the nine updated fields as binary16 bits, and
    with with_sums also the binary32 values before the final rounding.
    """
    coef = np.asarray(coef, dtype=np.uint16)
    table = np.asarray(table, dtype=np.uint16)
    fields = np.asarray(fields, dtype=np.uint16)
    material = np.asarray(material, dtype=np.int64)
    entry = widen(table)[material]
    old = [widen(fields[f]) for f in range(9)]
    before_rounding = [None] * 9
    new = np.zeros_like(fields)

    def d(f, axis, forward):
        return derivative(old[f], axis, forward, coef)

    with np.errstate(all="ignore"):

        # velocity half-step
        velocity_terms = (
            (VX, BX, (SXX, AXIS_X, True), (SXY, AXIS_Y, False), (SXZ, AXIS_Z, False)),
            (VY, BY, (SXY, AXIS_X, False), (SYY, AXIS_Y, True), (SYZ, AXIS_Z, False)),
            (VZ, BZ, (SXZ, AXIS_X, False), (SYZ, AXIS_Y, False), (SZZ, AXIS_Z, True)),
        )
        for target, buoyancy, dx, dy, dz in velocity_terms:
            s = (d(*dx) + d(*dy)) + d(*dz)
            p = entry[..., buoyancy] * s
            r = old[target] + p
            before_rounding[target] = r
            new[target] = round16(r)

        # stress half-step on the new velocities
        velocity = [widen(new[f]) for f in (VX, VY, VZ)]

        def e(f, axis, forward):
            return derivative(velocity[f], axis, forward, coef)

        e1 = e(VX, AXIS_X, False)
        e2 = e(VY, AXIS_Y, False)
        e3 = e(VZ, AXIS_Z, False)
        normal_terms = (
            (SXX, C11, C12, C13),
            (SYY, C12, C22, C23),
            (SZZ, C13, C23, C33),
        )
        for target, k1, k2, k3 in normal_terms:
            strain = (entry[..., k1] * e1 + entry[..., k2] * e2) + entry[..., k3] * e3
            r = old[target] + strain
            before_rounding[target] = r
            new[target] = round16(r)

        shear_terms = (
            (SYZ, C44, (VZ, AXIS_Y), (VY, AXIS_Z)),
            (SXZ, C55, (VZ, AXIS_X), (VX, AXIS_Z)),
            (SXY, C66, (VY, AXIS_X), (VX, AXIS_Y)),
        )
        for target, scale, dp, dq in shear_terms:
            t = e(dp[0], dp[1], True) + e(dq[0], dq[1], True)
            r = old[target] + entry[..., scale] * t
            before_rounding[target] = r
            new[target] = round16(r)

    if with_sums:
        return new, np.stack(before_rounding)
    return new


def groups(shape):
    nz, ny, nx = shape
    return nx * ny // 8


def cells_of_group(plane, g):
    nx = plane.shape[-1]
    per_row = nx // 8
    y = g // per_row
    x = (g % per_row) * 8
    return plane[..., y, x:x + 8]


def pack16(values):
    word = 0
    for c, v in enumerate(values):
        word |= int(v) << (16 * c)
    return word


def plane_in_beats(fields, material, index_pad=None):
    """Plane-in beats of one brick: 19 per group, planes in z order.

    index_pad gives bits 63 to 48 of each index beat (ignored by the tile),
    one value per group in stream order.
    """
    fields = np.asarray(fields, dtype=np.uint16)
    nz, ny, nx = material.shape
    beats = []
    count = 0
    for z in range(nz):
        for g in range(nx * ny // 8):
            for f in range(9):
                cells = cells_of_group(fields[f, z], g)
                beats.append(pack16(cells[0:4]))
                beats.append(pack16(cells[4:8]))
            index_word = 0
            for c, m in enumerate(cells_of_group(material[z], g)):
                index_word |= int(m) << (6 * c)
            if index_pad is not None:
                index_word |= (int(index_pad[count]) & 0xFFFF) << 48
            beats.append(index_word)
            count += 1
    return beats


def plane_out_beats(fields):
    """Plane-out beats of one brick: 18 per group, planes in z order."""
    fields = np.asarray(fields, dtype=np.uint16)
    nz, ny, nx = fields.shape[1:]
    beats = []
    for z in range(nz):
        for g in range(nx * ny // 8):
            for f in range(9):
                cells = cells_of_group(fields[f, z], g)
                beats.append(pack16(cells[0:4]))
                beats.append(pack16(cells[4:8]))
    return beats


def legal_size(nx, ny, nz):
    return nx in (8, 16, 24) and ny >= 1 and nz >= 1 and nx * ny // 8 <= 25
