import collections

# TABLES

SEED = [
    32515, 32026, 31558, 31111, 30682, 30270, 29874, 29494, 29127, 28774, 28434, 28105, 27787, 27480, 27183, 26895,
    26617, 26346, 26084, 25830, 25583, 25342, 25109, 24882, 24660, 24445, 24235, 24031, 23831, 23637, 23447, 23262,
    22992, 22646, 22315, 21999, 21695, 21404, 21124, 20855, 20596, 20346, 20106, 19873, 19649, 19431, 19221, 19018,
    18821, 18630, 18444, 18264, 18090, 17920, 17755, 17594, 17438, 17285, 17137, 16992, 16851, 16714, 16579, 16448,
]

TANH_Y = [
    0, 509, 1003, 1468, 1893, 2272, 2602, 2883, 3119, 3315, 3475, 3604, 3707, 3790, 3856, 3908, 3949,
    3981, 4006, 4026, 4041, 4053, 4063, 4070, 4076, 4080, 4084, 4086, 4089, 4090, 4091, 4092, 4093,
]

SWITCH_POLY = (-40960, 15, -6)
DSWITCH_POLY = (-122880, 60, -30)

LANES = 8
SLOTS = 64
TILES = 16
ROWS = 16
COLUMNS = 4
BEATS = ROWS * COLUMNS // LANES

# Event counts for the case generator's summary; callers clear it between cases.
counters = collections.Counter()


# ROUNDING AND SATURATION

def rhe(x, k):
    if k == 0:
        return x
    q = x >> k
    rest = x - (q << k)
    half = 1 << (k - 1)
    if rest > half or (rest == half and q & 1):
        q += 1
    return q


def sat(x, w, event=None):
    top = (1 << (w - 1)) - 1
    bottom = -(1 << (w - 1))
    if x > top or x < bottom:
        if event:
            counters[event] += 1
        return top if x > top else bottom
    return x


def usat(x, w):
    return min(max(x, 0), (1 << w) - 1)


def narrow(x, k, w, event=None):
    return sat(rhe(x, k), w, event)


def to_signed(value, w):
    value &= (1 << w) - 1
    return value - (1 << w) if value >> (w - 1) else value


def to_unsigned(value, w):
    return value & ((1 << w) - 1)


# PAIR UNIT

def switch(u, poly=SWITCH_POLY, dpoly=DSWITCH_POLY):
    u2 = rhe(u * u, 12)
    u3 = rhe(u2 * u, 12)
    sw = 4096 + rhe(u3 * (poly[0] + poly[1] * u + poly[2] * u2), 12)
    sw = min(max(sw, 0), 4096)
    dsw = rhe(u2 * (dpoly[0] + dpoly[1] * u + dpoly[2] * u2), 12)
    return u2, u3, sw, dsw


def rsqrt(r2, seed=SEED):
    x2 = max(r2, 1)
    sh = 2 * ((32 - x2.bit_length()) // 2)
    e = sh // 2
    x = x2 << sh
    idx = 32 + ((x >> 26) & 31) if x >> 31 else (x >> 25) & 31
    y0 = seed[idx]
    mant = usat(rhe(x, 16), 16)
    t1 = rhe(y0 * y0, 15)
    t2 = rhe(mant * t1, 14)
    t3 = 3 * 2**15 - t2
    y1 = rhe(y0 * t3, 16)
    inv_r = sat(rhe(y1 << e, 7), 16)
    r = usat(rhe(mant * y1, 14 + e), 16)
    return dict(x2=x2, sh=sh, e=e, x=x, idx=idx, y0=y0, mant=mant, t1=t1, t2=t2, t3=t3, y1=y1,
                inv_r=inv_r, r=r)


def pair_env(dx, dy, dz, pad, rc2, rin, invw, seed=SEED, poly=SWITCH_POLY, dpoly=DSWITCH_POLY):
    r2 = dx * dx + dy * dy + dz * dz
    env = dict(dx=dx, dy=dy, dz=dz, pad=pad, rin=rin, invw=invw, r2=r2)
    env["live"] = pad == 0 and r2 < rc2
    env.update(rsqrt(r2, seed))
    r = env["r"]
    inv_r = env["inv_r"]
    if env["live"] and rhe(env["y1"] << env["e"], 7) > 32767:
        counters["inv_r_sat"] += 1

    # switch
    dr = r - rin
    u = 0 if dr <= 0 else min(rhe(dr * invw, 11), 4096)
    u2, u3, sw, dsw = switch(u, poly, dpoly)
    env.update(dr=dr, u=u, u2=u2, u3=u3, sw=sw, dsw=dsw)

    # environment row
    if env["live"]:
        s = sat(rhe(sw * inv_r, 12), 16)
        q = sat(rhe(s * inv_r, 12), 16)
        row = [s, sat(rhe(q * dx, 11), 16), sat(rhe(q * dy, 11), 16), sat(rhe(q * dz, 11), 16)]
    else:
        s = q = 0
        row = [0, 0, 0, 0]
    env.update(s=s, q=q, R=row)
    return env


def pair_force(env, gR, gsn):
    if not env["live"]:
        return 0, 0, 0
    s = env["s"]
    q = env["q"]
    inv_r = env["inv_r"]

    a = sat(rhe(env["dsw"] * env["invw"], 12), 24, "sat_a")
    gs = sat(gR[0] + gsn, 24, "sat_gs")
    unit = [sat(rhe(d * inv_r, 11), 24, "sat_e") for d in (env["dx"], env["dy"], env["dz"])]
    gve = sat(sum(rhe(gR[k + 1] * unit[k], 12) for k in range(3)), 24, "sat_gve")
    b = sat(rhe(gs * sat(a - s, 24, "sat_as"), 12)
            + rhe(gve * sat(a - 2 * s, 24, "sat_a2s"), 12), 24, "sat_b")
    c = sat(rhe(b * inv_r, 12), 24, "sat_c")
    if c == (1 << 23) - 1:
        counters["c_max"] += 1
    if c == -(1 << 23):
        counters["c_min"] += 1
    force = [sat(-(rhe(unit[k] * c, 12) + rhe(q * gR[k + 1], 12)), 24, "sat_f") for k in range(3)]
    return tuple(force)


# TANH UNIT

def tanh_pwl(z, table=TANH_Y):
    a = abs(z)
    if a >= 16384:
        counters["tanh_sat"] += 1
        t, d = table[32], 0
    else:
        i = a >> 9
        f = a & 511
        if f == 0 and i > 0:
            counters["tanh_knot"] += 1
        step = table[i + 1] - table[i]
        t = table[i] + rhe(step * f, 9)
        d = step << 3
    return (-t if z < 0 else t), d


# EMBEDDING NET

def split_weights(weights):
    w1 = weights[0:8]
    b1 = weights[8:16]
    w2 = [weights[16 + 8 * m:24 + 8 * m] for m in range(ROWS)]
    b2 = weights[144:160]
    return w1, b1, w2, b2


def net_forward(s, weights):
    w1, b1, w2, b2 = split_weights(weights)
    h, d1 = [], []
    for k in range(8):
        t, d = tanh_pwl(sat(rhe(w1[k] * s, 9) + (b1[k] << 3), 16))
        h.append(t)
        d1.append(d)
    g, d2 = [], []
    for m in range(ROWS):
        z = sum(rhe(w2[m][k] * h[k], 9) for k in range(8)) + (b2[m] << 3)
        t, d = tanh_pwl(sat(z, 16))
        g.append(t)
        d2.append(d)
    return h, d1, g, d2


def net_backward(env, net, grad, weights):
    w1, _, w2, _ = split_weights(weights)
    _, d1, g, d2 = net
    row = env["R"]
    g_g = [sat(sum(rhe(grad[m][c] * row[c], 12) for c in range(COLUMNS)), 16) for m in range(ROWS)]
    g_r = [sat(sum(rhe(grad[m][c] * g[m], 12) for m in range(ROWS)), 16) for c in range(COLUMNS)]
    g_z2 = [sat(rhe(g_g[m] * d2[m], 12), 16) for m in range(ROWS)]
    g_h = [sat(sum(rhe(w2[m][k] * g_z2[m], 9) for m in range(ROWS)), 16) for k in range(8)]
    g_z1 = [sat(rhe(g_h[k] * d1[k], 12), 16) for k in range(8)]
    g_sn = sat(sum(rhe(w1[k] * g_z1[k], 9) for k in range(8)), 16)
    return g_r, g_sn


# PACKING

def pack_nbr(dx, dy, dz, index, pad):
    return (to_unsigned(dx, 16) | to_unsigned(dy, 16) << 16 | to_unsigned(dz, 16) << 32
            | (index & 0x7FFF) << 48 | (pad & 1) << 63)


def unpack_nbr(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16), to_signed(word >> 32, 16),
            (word >> 48) & 0x7FFF, (word >> 63) & 1)


def pack_beats(values):
    beats = []
    for b in range(BEATS):
        word = 0
        for j in range(LANES):
            word |= to_unsigned(values[LANES * b + j], 16) << (16 * j)
        beats.append(word)
    return beats


def unpack_beats(beats):
    return [to_signed(beats[e // LANES] >> (16 * (e % LANES)), 16) for e in range(BEATS * LANES)]


def pack_force(fx, fy, fz, index, pad, tile, slot):
    return (to_unsigned(fx, 24) | to_unsigned(fy, 24) << 24 | to_unsigned(fz, 24) << 48
            | (index & 0x7FFF) << 72 | (pad & 1) << 87 | (tile & 15) << 88 | (slot & 63) << 92)


def unpack_force(word):
    return dict(fx=to_signed(word, 24), fy=to_signed(word >> 24, 24), fz=to_signed(word >> 48, 24),
                index=(word >> 72) & 0x7FFF, pad=(word >> 87) & 1, tile=(word >> 88) & 15,
                slot=(word >> 92) & 63, spare=word >> 98)


# BATCH PASSES

PRODUCT_SHIFT = 8
DESC_SHIFT = 8
ACC_MAX = (1 << 23) - 1
ACC_MIN = -(1 << 23)


def accumulate(a, g, r):
    total = a + rhe(g * r, PRODUCT_SHIFT)
    if total > ACC_MAX:
        counters["acc_sat_pos"] += 1
    if total < ACC_MIN:
        counters["acc_sat_neg"] += 1
    return sat(total, 24)


def desc_round(a):
    half = 1 << (DESC_SHIFT - 1)
    if a & (2 * half - 1) == half:
        counters["desc_tie_up" if (a >> DESC_SHIFT) & 1 else "desc_tie_down"] += 1
    if a == ACC_MAX:
        counters["desc_from_acc_max"] += 1
    if a == ACC_MIN:
        counters["desc_from_acc_min"] += 1

    # Only the top end can clamp. A saturated 0x7FFFFF rounds to 0x8000 and goes back to
    # 0x7FFF, while -0x800000 rounds to exactly -0x8000.
    value = sat(rhe(a, DESC_SHIFT), 16)
    if value == 32767:
        counters["desc_max"] += 1
    if value == -32768:
        counters["desc_min"] += 1
    return value


def atom_slots(entries, tile):
    return [unpack_nbr(entries[16 * slot + tile]) for slot in range(SLOTS)]


def atom_pass1(weights, consts, slots):
    rc2, rin, invw = consts
    acc = [0] * (ROWS * COLUMNS)
    for dx, dy, dz, _, pad in slots:
        env = pair_env(dx, dy, dz, pad, rc2, rin, invw)
        _, _, g, _ = net_forward(env["s"], weights)
        for m in range(ROWS):
            for c in range(COLUMNS):
                e = 4 * m + c
                acc[e] = accumulate(acc[e], g[m], env["R"][c])
    return acc


def run_pass1(weights, consts, entries):
    beats = []
    for tile in range(TILES):
        acc = atom_pass1(weights, consts, atom_slots(entries, tile))
        beats += pack_beats([desc_round(a) for a in acc])
    return beats


def atom_pass2(weights, consts, slots, grad_values):
    rc2, rin, invw = consts
    grad = [grad_values[4 * m:4 * m + 4] for m in range(ROWS)]
    forces = []
    for dx, dy, dz, _, pad in slots:
        env = pair_env(dx, dy, dz, pad, rc2, rin, invw)
        g_r, g_sn = net_backward(env, net_forward(env["s"], weights), grad, weights)
        forces.append(pair_force(env, g_r, g_sn))
    return forces


def run_pass2(weights, consts, entries, grad_beats):
    words = [0] * (SLOTS * TILES)
    for tile in range(TILES):
        slots = atom_slots(entries, tile)
        grad_values = unpack_beats(grad_beats[BEATS * tile:BEATS * (tile + 1)])
        forces = atom_pass2(weights, consts, slots, grad_values)
        for slot, ((_, _, _, index, pad), force) in enumerate(zip(slots, forces)):
            words[16 * slot + tile] = pack_force(*force, index, pad, tile, slot)
    return words
