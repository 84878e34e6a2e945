"""Bit-exact arithmetic of the bordered extension of one tone."""

SEED_BITS = 8
SEED_TABLE = [round((1 << 20) / (513 + 2 * index)) for index in range(1 << SEED_BITS)]

EXP_MIN = -16
EXP_MAX = 15
JOIN_ROW_EXP = -16


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def shift(value, amount):
    # Left for a positive amount, arithmetic right (floor) for a negative one.
    return value << amount if amount >= 0 else value >> -amount


def lead(value):
    return value.bit_length() - 1


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cfloor(a, amount):
    return (a[0] >> amount, a[1] >> amount)


def csat(a, bits):
    return (sat(a[0], bits), sat(a[1], bits))


def csat_flag(a, bits):
    b = csat(a, bits)
    return b, b != tuple(a)


def ones(value):
    # Magnitude as the leading-one detectors see it (ones' complement)
    return ~value if value < 0 else value


def cmag(a):
    return ones(a[0]) | ones(a[1])


def rnd(value, amount):
    if amount > 0:
        return (value + (1 << (amount - 1))) >> amount
    return value << -amount


def row_order(join_line):
    return [join_line] + [k for k in range(16) if k != join_line]


def operands(words, join_line, pilot_code):
    """Operands b, c, d from the estimate words.

    words[k] = (col_re, col_im, row_re, row_im), 16-bit two's complement.
    Returns Q1.15 b and c (16-bit) and d in units 2**-15 (18-bit).
    """
    amount = 4 - pilot_code
    b = []
    c = []
    for k in range(16):
        col_re, col_im, row_re, row_im = (wrap(v, 16) for v in words[k])
        if k == join_line:
            b.append((0, 0))
            c.append((0, 0))
        else:
            b.append((sat(col_re << amount, 16), sat(col_im << amount, 16)))
            c.append((sat(row_re << amount, 16), sat(row_im << amount, 16)))
    col_re, col_im = wrap(words[join_line][0], 16), wrap(words[join_line][1], 16)
    d = ((1 << 15) + sat(col_re << amount, 16), sat(col_im << amount, 16))
    return b, c, d


def extend(mant, exp, words, join_line, pilot_code, trace=None):
    """Extend one tone.

    mant[k][l] = (re, im) 16-bit mantissas of the loaded inverse, exp[k] the
    row exponents (value = mant * 2**(exp - 15)). Row and column join_line are
    zero and exp[join_line] = -16 as loaded.
    Returns (rows, flag) with rows a list of (k, exponent, [16 x (re, im)]) in
    write order.
    """
    j = join_line
    b, c, d = operands(words, j, pilot_code)
    others = [k for k in range(16) if k != j]
    block = max(exp[k] for k in others)

    # Lane operands, Q1.17
    bq = [(4 * v[0], 4 * v[1]) for v in b]
    cq = []
    for k in range(16):
        if k == j:
            cq.append((0, 0))
        else:
            cq.append(((4 * c[k][0]) >> (block - exp[k]), (4 * c[k][1]) >> (block - exp[k])))
    mq = [[(4 * mant[k][l][0], 4 * mant[k][l][1]) for l in range(16)] for k in range(16)]

    # Pass 1: u = P b per row, w = c P per column, LSB 2**-20
    u = []
    for k in range(16):
        acc = [8, 8]
        for l in range(16):
            term = cfloor(cmul(mq[k][l], bq[l]), 14)
            acc[0] += term[0]
            acc[1] += term[1]
        u.append(tuple(acc))
    w = []
    for l in range(16):
        acc = [8, 8]
        for k in range(16):
            term = cfloor(cmul(cq[k], mq[k][l]), 14)
            acc[0] += term[0]
            acc[1] += term[1]
        w.append(tuple(acc))

    # Schur complement s = d - c u, LSB 2**-22 in units 2**block
    cu = [8, 8]
    for k in range(16):
        term = cfloor(cmul(cq[k], u[k]), 15)
        cu[0] += term[0]
        cu[1] += term[1]
    dq = (shift(d[0] << 7, -block), shift(d[1] << 7, -block))
    s = (dq[0] - cu[0], dq[1] - cu[1])

    # Normalize s to 18 bits, range check
    magnitude = cmag(s)
    position = lead(magnitude) if magnitude else -1
    flag_s = magnitude == 0 or position + block < 16
    if flag_s:
        sn = (1 << 16, 0)
        s_exp = -22
    else:
        sn = (shift(s[0], 16 - position), shift(s[1], 16 - position))
        s_exp = position + block - 38

    # Reciprocal of |s|^2: seed table, one Newton step
    q = sn[0] * sn[0] + sn[1] * sn[1]
    q_lead = lead(q)
    qn = q >> (q_lead - 19)
    seed = SEED_TABLE[(qn >> (19 - SEED_BITS)) & ((1 << SEED_BITS) - 1)]
    t = qn * seed
    f = ((1 << 31) - t) >> 11
    h = ((sn[0] * seed) >> 11, (sn[1] * seed) >> 11)
    g = (h[0] * f, -(h[1] * f))
    g_lead = lead(cmag(g))
    rn = cfloor(g, g_lead - 16)
    r_exp = g_lead - 35 - q_lead - s_exp

    # Scale factors x (row units 2**(r_exp + 1)) and y (LSB 2**-16)
    flag_xy = False
    x = []
    for k in range(16):
        if k == j:
            x.append(csat(((-rn[0]) >> 1, (-rn[1]) >> 1), 18))
        else:
            us = csat(cfloor(u[k], 3), 22)
            value, hit = csat_flag(cfloor(cmul(rn, us), 18), 18)
            flag_xy |= hit
            x.append(value)
    y = []
    for l in range(16):
        if l == j:
            y.append((-(1 << 16), 0))
        else:
            value, hit = csat_flag((shift(w[l][0], block - 4), shift(w[l][1], block - 4)), 18)
            flag_xy |= hit
            y.append(value)
    right = min(-(r_exp + 4), 40)

    # Pass 2: Z = 16 P + x y, LSB 2**-19 in row units
    z = {}
    for k in range(16):
        row = []
        for l in range(16):
            product = cfloor(cmul(x[k], y[l]), right)
            if k == j:
                row.append(product)
            else:
                row.append((16 * mant[k][l][0] + product[0], 16 * mant[k][l][1] + product[1]))
        z[k] = row

    # Row j exponent from the bound max|x_j| * max(|y_re| + |y_im|)
    x_max = max(abs(x[j][0]), abs(x[j][1]))
    y_sum = max(abs(v[0]) + abs(v[1]) for v in y)
    bound_lead = lead(x_max * y_sum)
    flag_exp = False
    rows = []
    for k in row_order(j):
        if k == j:
            base = 0
            amount = bound_lead - right - 14
        else:
            base = exp[k]
            row_mag = 0
            for v in z[k]:
                row_mag |= cmag(v)
            amount = lead(row_mag) - 14 if row_mag else EXP_MIN - base + 4
        exponent = base + amount - 4
        if exponent > EXP_MAX:
            flag_exp = True
            exponent = EXP_MAX
        if exponent < EXP_MIN:
            exponent = EXP_MIN
        amount = exponent - base + 4
        out = [(sat(rnd(v[0], amount), 16), sat(rnd(v[1], amount), 16)) for v in z[k]]
        rows.append((k, exponent, out))

    if trace is not None:
        trace.update(dict(b=b, c=c, d=d, block=block, cq=cq, u=u, w=w, cu=tuple(cu), s=s,
                          sn=sn, s_exp=s_exp, q=q, qn=qn, seed=seed, t=t, f=f, h=h, g=g, rn=rn,
                          r_exp=r_exp, x=x, y=y, right=right, bound_lead=bound_lead,
                          flag_s=flag_s, flag_xy=flag_xy, flag_exp=flag_exp))
    return rows, flag_s or flag_xy or flag_exp
