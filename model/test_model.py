import math
import random
import sys

import gen_cases
import shehnai_model as model

RC2 = 36 << 22
RIN = 4096
INVW = 1024


# ROUNDING AND NARROWING

def check_rounding(rhe):
    cases = [(8, 4, 0), (24, 4, 2), (40, 4, 2), (56, 4, 4), (-8, 4, 0), (-24, 4, -2), (-40, 4, -2),
             (7, 4, 0), (9, 4, 1), (-9, 4, -1), (-7, 4, 0), (3, 1, 2), (5, 1, 2), (-3, 1, -2),
             (0x80, 8, 0), (0x180, 8, 2), (0x280, 8, 2), (-0x80, 8, 0), (-0x180, 8, -2),
             (0x7F, 8, 0), (0x81, 8, 1), (-0x81, 8, -1), (12345, 0, 12345)]
    return ["rhe(%d, %d) = %d, want %d" % (x, k, rhe(x, k), want)
            for x, k, want in cases if rhe(x, k) != want]


def half_up(x, k):
    return (x + (1 << (k - 1))) >> k if k else x


def check_narrowing(narrow):
    cases = [(0x7FFFFF, 32767), (-0x800000, -32768), (0x7FFF80, 32767), (0x7FFF7F, 32767),
             (0x7FFE80, 32766), (0x7FFD80, 32766), (-0x7FFF80, -32768), (-0x7FFF7F, -32767),
             (-0x7FFE80, -32766), (-0x7FFF81, -32768)]
    return ["narrow(%#x) = %d, want %d" % (a, narrow(a, 8, 16), want)
            for a, want in cases if narrow(a, 8, 16) != want]


def round_and_wrap(x, k, w):
    return model.to_signed(model.rhe(x, k), w)


def check_descriptor_rounding(desc_round):
    problems = check_narrowing(lambda a, k, w: desc_round(a))
    values = [desc_round(a) for a in (0x80, 0x180, -0x80, -0x180, 0x280, -0x280, 0x7F, -0x81)]
    if values != [0, 2, 0, -2, 2, -2, 0, -1]:
        problems.append("descriptor ties give %s" % values)
    return problems


def check_accumulator(accumulate):
    problems = []
    for g, r, want in [(1, 128, 0), (3, 128, 2), (5, 128, 2), (-1, 128, 0), (-3, 128, -2),
                       (4093, 32767, 523888), (-4093, -32768, 523904)]:
        if accumulate(0, g, r) != want:
            problems.append("product %d x %d gives %d, want %d" % (g, r, accumulate(0, g, r), want))

    # Sixteen full-scale products still fit in 24 bits and the 17th saturates.
    for g, r, full in [(4093, 32767, 0x7FFFFF), (-4093, 32767, -0x800000)]:
        a = 0
        trace = []
        for _ in range(18):
            a = accumulate(a, g, r)
            trace.append(a)
        if trace[15] != 16 * model.rhe(g * r, 8) or trace[16:] != [full, full]:
            problems.append("sum of %d x %d runs %s" % (g, r, trace[14:]))
        if accumulate(full, -g, r) != full - model.rhe(g * r, 8):
            problems.append("no way back from %#x" % full)
    return problems


def wrapping_accumulate(a, g, r):
    return model.to_signed(a + model.rhe(g * r, 8), 24)


def old_accumulate(a, g, r):
    return model.sat(a + model.rhe(g * r, 12), 24)


# TANH UNIT

def check_tanh(table):
    problems = []
    tanh = lambda z: model.tanh_pwl(z, table)
    previous = None
    for z in range(-32768, 32768):
        t = tanh(z)[0]
        if tanh(-z)[0] != -t and z != -32768:
            problems.append("not odd at %d" % z)
        if previous is not None and not 0 <= t - previous <= 2:
            problems.append("step of %d at z = %d" % (t - previous, z))
        if abs(t - 4096 * math.tanh(z / 4096)) > 10:
            problems.append("error %.1f at z = %d" % (t - 4096 * math.tanh(z / 4096), z))
        previous = t
    for i in range(32):
        start, d = tanh(512 * i)
        if start != table[i] or tanh(512 * (i + 1))[0] - start != d // 8:
            problems.append("segment %d does not join its neighbors" % i)
    if tanh(16384) != (table[32], 0) or tanh(-32768) != (-table[32], 0):
        problems.append("saturated range")
    return problems[:5]


# RECIPROCAL SQUARE ROOT

def rsqrt_sweep():
    rng = random.Random(7)
    values = {1, 2, 3, 3 << 30}
    for k in range(32):
        for step in range(-3, 4):
            values.add(max(1, (1 << k) + step))
    for k in range(30, 32):
        for idx in range(64):
            values.add((1 << k) + (idx << (k - 6)))
    values.update(rng.randint(1, 3 << 30) for _ in range(20000))
    values.update(int(1.001 ** n) for n in range(22000))
    return sorted(v for v in values if 1 <= v <= 3 << 30)


def check_rsqrt(seed):
    problems = []
    for r2 in rsqrt_sweep():
        out = model.rsqrt(r2, seed)
        exact = 2**14 / math.sqrt(out["x"] / 2**32)
        if abs(out["y1"] / exact - 1) > 1e-3:
            problems.append("r2 = %d: 1/sqrt off by %.2e" % (r2, out["y1"] / exact - 1))
        inverse = 4096 * 2048 / math.sqrt(r2)
        if inverse < 32767 and abs(out["inv_r"] - inverse) > 1e-3 * inverse + 0.5:
            problems.append("r2 = %d: inv_r %d, want %.1f" % (r2, out["inv_r"], inverse))
        if abs(out["r"] - math.sqrt(r2)) > 1e-3 * math.sqrt(r2) + 0.5:
            problems.append("r2 = %d: r %d, want %.1f" % (r2, out["r"], math.sqrt(r2)))
    return problems[:5]


# SWITCH AND CUTOFFS

def check_switch(poly):
    problems = []
    curve = [model.switch(u, poly)[2:] for u in range(4097)]
    if curve[0] != (4096, 0) or curve[4096] != (0, 0):
        problems.append("ends are %s and %s" % (curve[0], curve[4096]))

    # Rounding u2 and u3 to 12 bits leaves the curve up to 5 LSB off and not monotonic.
    for u in range(4097):
        x = u / 4096
        if abs(curve[u][0] - 4096 * (1 - 10 * x**3 + 15 * x**4 - 6 * x**5)) > 6:
            problems.append("sw(%d) = %d" % (u, curve[u][0]))
        if abs(curve[u][1] - 4096 * (-30 * x**2 + 60 * x**3 - 30 * x**4)) > 20:
            problems.append("dsw(%d) = %d" % (u, curve[u][1]))

    # s stays continuous across the inner cutoff
    s = [model.pair_env(dx, 0, 0, 0, RC2, RIN, INVW, poly=poly)["s"] for dx in range(RIN - 4, RIN + 5)]
    if max(abs(a - b) for a, b in zip(s, s[1:])) > 2:
        problems.append("s jumps at r_s: %s" % s)
    return problems[:5]


def check_cutoff(rc2):
    problems = []
    rc = math.isqrt(RC2)
    for entry, live in [((rc, 0, 0, 0), False), ((0, -rc, 0, 0), False), ((rc - 1, 0, 0, 0), True),
                        ((0, 0, 1 - rc, 0), True), ((2048, 0, 0, 1), False), ((0, 0, 0, 0), True)]:
        env = model.pair_env(*entry, rc2, RIN, INVW)
        if env["live"] != live:
            problems.append("%s live = %s" % (entry, env["live"]))
    env = model.pair_env(rc - 1, 0, 0, 0, rc2, RIN, INVW)
    if env["s"] > 2:
        problems.append("s = %d just inside r_c" % env["s"])
    return problems


# PAIR FORCE AGAINST FINITE DIFFERENCES

def float_tanh(z):
    a = min(abs(z) * 8, 32.0)
    i = min(int(a), 31)
    t = (model.TANH_Y[i] + (model.TANH_Y[i + 1] - model.TANH_Y[i]) * (a - i)) / 4096
    return -t if z < 0 else t


def float_net(s, weights):
    w1, b1, w2, b2 = model.split_weights([w / 512 for w in weights])
    h = [float_tanh(w1[k] * s + b1[k]) for k in range(8)]
    return [float_tanh(sum(w2[m][k] * h[k] for k in range(8)) + b2[m]) for m in range(16)]


def float_energy(d, weights, grad):
    row, g = float_row_and_net(d, weights)
    return sum(grad[4 * m + c] / 4096 * g[m] * row[c] for m in range(16) for c in range(4))


def float_row_and_net(d, weights):
    r = math.sqrt(sum(c * c for c in d))
    u = min(max((r - RIN / 2048) * INVW / 4096, 0.0), 1.0)
    s = (1 + u**3 * (-10 + 15 * u - 6 * u * u)) / r
    g = float_net(s, weights)
    return [s] + [s * c / r for c in d], g


def check_descriptor(model_weights):
    rng = random.Random(5)
    weights = [rng.randint(-384, 384) for _ in range(160)]
    slots = []
    expected = [0.0] * 64
    for _ in range(30):
        distance = rng.uniform(1.0, 5.8)
        v = [rng.gauss(0, 1) for _ in range(3)]
        d = [round(distance * c / math.sqrt(sum(x * x for x in v)) * 2048) for c in v]
        slots.append(d)
        row, g = float_row_and_net([c / 2048 for c in d], weights)
        for e in range(64):
            expected[e] += g[e // 4] * row[e % 4]
    entries = [model.pack_nbr(0, 0, 0, 0, 1)] * 1024
    for slot, d in enumerate(slots):
        entries[16 * slot + 3] = model.pack_nbr(*d, slot, 0)
    beats = model.run_pass1(model_weights(weights), (RC2, RIN, INVW), entries)
    values = model.unpack_beats(beats[24:32])
    return ["D[%d] = %.3f, want %.3f" % (e, values[e] / 256, expected[e])
            for e in range(64) if abs(values[e] / 256 - expected[e]) > 0.02][:5]


def check_force(invw):
    rng = random.Random(3)
    weights = [rng.randint(-384, 384) for _ in range(160)]
    grad = [rng.randint(-2048, 2048) for _ in range(64)]
    problems = []
    for _ in range(40):
        distance = rng.uniform(1.2, 5.8)
        v = [rng.gauss(0, 1) for _ in range(3)]
        d = [round(distance * c / math.sqrt(sum(x * x for x in v)) * 2048) for c in v]
        slots = [(d[0], d[1], d[2], 0, 0)]
        force = model.atom_pass2(weights, (RC2, RIN, invw), slots, grad)[0]
        for k in range(3):
            step = 1e-6
            plus = [c / 2048 for c in d]
            minus = list(plus)
            plus[k] += step
            minus[k] -= step
            expected = -(float_energy(plus, weights, grad) - float_energy(minus, weights, grad)) / (2 * step)
            if abs(force[k] / 4096 - expected) > 0.005 * abs(expected) + 0.001:
                problems.append("d = %s: F%d = %.4f, finite difference %.4f" % (d, k, force[k] / 4096, expected))
    return problems[:5]


# PACKING

def check_packing(pack_force):
    problems = []
    if model.pack_nbr(-1, 2, -32768, 0x7FFF, 1) != 0xFFFF80000002FFFF:
        problems.append("neighbor word")
    if pack_force(-1, 0, 1, 5, 1, 15, 63) != 0x00000003FF8005000001000000FFFFFF:
        problems.append("force word")
    if pack_force(0, 0, 0, 0, 0, 3, 5) != 0x53 << 88:
        problems.append("force tile and slot")
    if model.pack_beats(list(range(64)))[1] != 0x000F000E000D000C000B000A00090008:
        problems.append("descriptor beat")
    values = [random.Random(1).randint(-32768, 32767) for _ in range(64)]
    if model.unpack_beats(model.pack_beats(values)) != values:
        problems.append("beat round trip")
    word = pack_force(-8388608, 8388607, -2, 0x1234, 0, 9, 42)
    fields = model.unpack_force(word)
    if (fields["fx"], fields["fy"], fields["fz"], fields["index"], fields["tile"], fields["slot"]) \
            != (-8388608, 8388607, -2, 0x1234, 9, 42):
        problems.append("force round trip %s" % fields)
    return problems


def swapped_tile_and_slot(fx, fy, fz, index, pad, tile, slot):
    return model.pack_force(fx, fy, fz, index, pad, slot & 15, tile)


def check_feed_order(run_pass2):
    entries = [model.pack_nbr(0, 0, 0, n, 1) for n in range(1024)]
    words = run_pass2([0] * 160, (RC2, RIN, INVW), entries, [0] * 128)
    problems = []
    for n, word in enumerate(words):
        fields = model.unpack_force(word)
        if (fields["slot"], fields["tile"], fields["index"], fields["pad"], fields["fx"]) != (n // 16, n % 16, n, 1, 0):
            problems.append("beat %d carries %s" % (n, fields))
    return problems[:3]


# CASE PURPOSE

def edge_stats(**changes):
    stats = dict.fromkeys(gen_cases.PURPOSE["edges"], 1)
    stats.update(live=640, atoms=16)
    stats.update(changes)
    return stats


def realistic_stats(**changes):
    stats = dict(live=480, atoms=16, desc_tie_up=2, desc_tie_down=1)
    stats.update(changes)
    return stats


# RUN

def main():
    bad_seed = list(model.SEED)
    bad_seed[20] = round(bad_seed[20] * 1.05)
    bad_table = list(model.TANH_Y)
    bad_table[16] += 40
    tests = [
        ("rounding is half to even", lambda: check_rounding(model.rhe), True),
        ("rounding check catches half-up", lambda: check_rounding(half_up), False),
        ("narrowing rounds then saturates", lambda: check_narrowing(model.narrow), True),
        ("narrowing check catches a wrap", lambda: check_narrowing(round_and_wrap), False),
        ("descriptor rounding", lambda: check_descriptor_rounding(model.desc_round), True),
        ("descriptor rounding check catches a wrap",
         lambda: check_descriptor_rounding(lambda a: model.to_signed(model.rhe(a, 8), 16)), False),
        ("descriptor rounding check catches a shift of 4",
         lambda: check_descriptor_rounding(lambda a: model.narrow(a, 4, 16)), False),
        ("accumulator saturates both ways", lambda: check_accumulator(model.accumulate), True),
        ("accumulator check catches a wrap", lambda: check_accumulator(wrapping_accumulate), False),
        ("accumulator check catches a product shift of 12",
         lambda: check_accumulator(old_accumulate), False),
        ("tanh table is continuous", lambda: check_tanh(model.TANH_Y), True),
        ("tanh check catches a bad entry", lambda: check_tanh(bad_table), False),
        ("rsqrt within 0.1%", lambda: check_rsqrt(model.SEED), True),
        ("rsqrt check catches a bad seed", lambda: check_rsqrt(bad_seed), False),
        ("switch follows its polynomial", lambda: check_switch(model.SWITCH_POLY), True),
        ("switch check catches a bad term", lambda: check_switch((-40960, 16, -6)), False),
        ("r2 equal to RC2 is dead", lambda: check_cutoff(RC2), True),
        ("cutoff check catches RC2 + 1", lambda: check_cutoff(RC2 + 1), False),
        ("descriptor matches a float model", lambda: check_descriptor(list), True),
        ("descriptor check catches swapped W1 and b1",
         lambda: check_descriptor(lambda w: w[8:16] + w[0:8] + w[16:]), False),
        ("force matches finite differences", lambda: check_force(INVW), True),
        ("force check catches a bad INVW", lambda: check_force(2 * INVW), False),
        ("packing follows the layout", lambda: check_packing(model.pack_force), True),
        ("packing check catches swapped fields", lambda: check_packing(swapped_tile_and_slot), False),
        ("case purpose check catches a plain batch",
         lambda: gen_cases.purpose_missed("edges", dict(live=480, atoms=16, desc_tie_up=3, desc_tie_down=4)),
         False),
        ("case purpose check takes a complete edge batch",
         lambda: gen_cases.purpose_missed("edges", edge_stats()), True),
        ("case purpose check catches no negative accumulator saturation",
         lambda: gen_cases.purpose_missed("edges", edge_stats(acc_sat_neg=0)), False),
        ("realistic purpose check takes a plain batch",
         lambda: gen_cases.purpose_missed("single", realistic_stats()), True),
        ("realistic purpose check catches an accumulator saturation",
         lambda: gen_cases.purpose_missed("single", realistic_stats(acc_sat_pos=1)), False),
        ("force beats in feed order", lambda: check_feed_order(model.run_pass2), True),
        ("feed order check catches reversed beats",
         lambda: check_feed_order(lambda *inputs: model.run_pass2(*inputs)[::-1]), False),
    ]

    passed = failed = 0
    for name, check, clean in tests:
        try:
            problems = check()
        except Exception as error:
            problems, clean = ["raised %r" % error], True
        if bool(problems) != clean:
            passed += 1
            print("pass  %s" % name)
        else:
            failed += 1
            print("FAIL  %s" % name)
            for line in problems or ["bad input was not caught"]:
                print("      %s" % line)
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
