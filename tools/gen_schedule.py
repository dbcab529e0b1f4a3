#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# TILE PIPELINE
# Op times count words from the slot's start word (phase 0, stage 0) as it sits in the
# tile input register. An op at time T reads its operands in cycle T + 1.
LANE_READY = 4      # per-lane result (z1, gz2, gz1) readable by an op at T + 4
TREE_CHAIN = 6      # tanh op that takes z2 straight from the tree output register
TREE_READY = 7      # tree result copied into gG or gsn, readable at T + 7
PARTIAL_READY = 5   # partial sum (gR, gh) readable 5 after the last op of its block
TANH_READY = 5      # tanh result (h, d1, G, d2) readable at X + 5
ACC_WRITE = 4       # acc_file row updated at the end of cycle T + 4
RES_LATENCY = 2     # res_valid two cycles after the word leaves the tile input register
STAGE_BITS = 5      # stage valid mask width in the schedule word

# Copies of each per-slot register group in the RTL, selected by slot parity
COPIES = {"R": 2, "z1": 1, "h": 2, "d1": 2, "G": 1, "d2": 1, "gG": 1, "gz2": 1,
          "gh": 1, "gz1": 1, "gsn": 1, "gR": 1}

# Lane and tanh op codes shared with tile_ctrl and mac_array
LANE_CODES = {"NONE": 0, "L1": 1, "L2": 2, "GR": 3, "GG": 4, "GRB": 5, "GZ2": 6, "GH": 7,
              "GZ1": 8, "GSN": 9}
TANH_CODES = {"NONE": 0, "T1": 1, "T2": 2}
WEIGHT_OPS = ("L2", "GH")

# RING TEMPLATES
# Offsets from L1 in the lane ring. L2 ops carry their tanh op TREE_CHAIN later, the
# T1 ops follow L1 in the tanh ring, and GRB and GH are blocks of 8 and 16 ops.
PASS1_RING = {
    "L1": 0, "GR5": 1, "GR6": 2, "GR7": 3, "GR0": 4, "GR1": 5,
    "L2_7": 6, "L2_8": 7, "L2_9": 8, "L2_10": 9, "L2_11": 10, "L2_12": 11,
    "L2_13": 12, "L2_14": 13, "L2_15": 14, "GR2": 15,
    "L2_0": 16, "L2_1": 17, "L2_2": 18, "L2_3": 19, "L2_4": 20, "L2_5": 21, "L2_6": 22,
    "GR3": 23, "GR4": 24,
}
PASS2_RING = {
    "L1": 0, "GG0": 1, "GH": 2,
    "L2_0": 18, "GZ1": 34, "GG1": 35, "GG2": 36, "GG3": 37, "GSN": 38,
    "GG4": 39, "GG5": 40, "GG6": 41, "GG7": 42, "GRB": 43, "GZ20": 51, "GZ21": 52,
}
for m in range(1, 16):
    PASS2_RING["L2_%d" % m] = 18 + m
T1_OFFSET = 4


class ScheduleError(Exception):
    pass


def check(condition, message):
    if not condition:
        raise ScheduleError(message)


def pair_latencies(path):
    check(path.is_file(), "%s not found" % path)
    text = path.read_text()
    values = {}
    for name in ("PAIR_ENV_LATENCY", "PAIR_FORCE_LATENCY", "PAIR_DEPTH"):
        found = re.search(r"localparam\s+%s\s*=\s*(\d+)\s*;" % name, text)
        check(found, "%s not found in %s" % (name, path))
        values[name] = int(found.group(1))
    return values


class Op:
    def __init__(self, name, kind, index=0, length=1):
        self.name = name
        self.kind = kind
        self.index = index
        self.length = length
        self.time = None


def build(period, ring, pass2, env_latency, force_latency, depth, l1_time):
    ops = {}
    times = {}

    def ring_time(name, earliest):
        offset = ring[name]
        base = l1_time + offset
        while base < earliest:
            base += period
        while base - period >= earliest:
            base -= period
        return base

    # forward net
    check(env_latency <= l1_time <= env_latency + period - 1, "L1 outside the s window")
    times["L1"] = l1_time
    for k in range(8):
        times["T1_%d" % k] = l1_time + T1_OFFSET + k
    h_ready = max(times["T1_%d" % k] for k in range(8)) + TANH_READY
    for m in range(16):
        t = ring_time("L2_%d" % m, h_ready)
        times["L2_%d" % m] = t
        times["T2_%d" % m] = t + TREE_CHAIN

    def g_ready(m):
        return times["T2_%d" % m] + TANH_READY

    if not pass2:
        for j in range(8):
            times["GR%d" % j] = ring_time("GR%d" % j, max(g_ready(2 * j), g_ready(2 * j + 1)))
        first_r = min(times["GR%d" % j] for j in range(8))
    else:
        for j in range(8):
            times["GG%d" % j] = ring_time("GG%d" % j, max(env_latency + 1, l1_time))
        times["GRB"] = ring_time("GRB", max(g_ready(2 * j + 1) - j for j in range(8)))
        for i in range(2):
            ready = [times["GG%d" % j] + TREE_READY for j in range(4 * i, 4 * i + 4)]
            ready += [g_ready(m) for m in range(8 * i, 8 * i + 8)]
            times["GZ2%d" % i] = ring_time("GZ2%d" % i, max(ready))
        times["GH"] = ring_time("GH", max(times["GZ2%d" % (m // 8)] + LANE_READY - m for m in range(16)))
        d1_ready = max(times["T1_%d" % k] for k in range(8)) + TANH_READY
        times["GZ1"] = ring_time("GZ1", max(times["GH"] + 15 + PARTIAL_READY, d1_ready))
        times["GSN"] = ring_time("GSN", times["GZ1"] + LANE_READY)
        times["FS"] = max(times["GSN"] + TREE_READY, times["GRB"] + 7 + PARTIAL_READY)
        times["FC"] = times["FS"] + force_latency
        first_r = min(times["GG%d" % j] for j in range(8))

    # environment row capture as late as the pair output window allows
    times["ENV"] = min(env_latency + period - 1, first_r - 1)
    check(times["ENV"] >= env_latency, "R needed before the pair unit delivers it")
    return times


def expand(times, pass2):
    """Lane and tanh op list: (time, unit, code, index)."""
    lane = []
    tanh = []
    lane.append((times["L1"], "L1", 0))
    for k in range(8):
        tanh.append((times["T1_%d" % k], "T1", k))
    for m in range(16):
        lane.append((times["L2_%d" % m], "L2", m))
        tanh.append((times["T2_%d" % m], "T2", m))
    if not pass2:
        for j in range(8):
            lane.append((times["GR%d" % j], "GR", j))
    else:
        for j in range(8):
            lane.append((times["GG%d" % j], "GG", j))
            lane.append((times["GRB"] + j, "GRB", j))
        for i in range(2):
            lane.append((times["GZ2%d" % i], "GZ2", i))
        for m in range(16):
            lane.append((times["GH"] + m, "GH", m))
        lane.append((times["GZ1"], "GZ1", 0))
        lane.append((times["GSN"], "GSN", 0))
    return sorted(lane), sorted(tanh)


def lifetimes(times, lane, tanh, period, pass2):
    """(group, element) -> (first cycle visible, last cycle read)."""
    written = {}
    read = {}

    def write(group, element, cycle):
        written[(group, element)] = cycle

    def use(group, element, cycle):
        key = (group, element)
        read[key] = max(read.get(key, cycle), cycle)

    for c in range(4):
        write("R", c, times["ENV"] + 2)
    for t, code, i in tanh:
        if code == "T1":
            use("z1", i, t + 1)
            write("h", i, t + TANH_READY + 1)
            write("d1", i, t + TANH_READY + 1)
        else:
            write("G", i, t + TANH_READY + 1)
            write("d2", i, t + TANH_READY + 1)
    for t, code, i in lane:
        r = t + 1
        if code == "L1":
            for k in range(8):
                write("z1", k, t + LANE_READY + 1)
        elif code == "L2":
            for k in range(8):
                use("h", k, r)
        elif code == "GR":
            for c in range(4):
                use("R", c, r)
            use("G", 2 * i, r)
            use("G", 2 * i + 1, r)
        elif code == "GG":
            for c in range(4):
                use("R", c, r)
            write("gG", 2 * i, t + TREE_READY + 1)
            write("gG", 2 * i + 1, t + TREE_READY + 1)
        elif code == "GRB":
            use("G", 2 * i, r)
            use("G", 2 * i + 1, r)
            if i == 7:
                for c in range(4):
                    write("gR", c, t + PARTIAL_READY + 1)
        elif code == "GZ2":
            for m in range(8 * i, 8 * i + 8):
                use("gG", m, r)
                use("d2", m, r)
                write("gz2", m, t + LANE_READY + 1)
        elif code == "GH":
            use("gz2", i, r)
            if i == 15:
                for k in range(8):
                    write("gh", k, t + PARTIAL_READY + 1)
        elif code == "GZ1":
            for k in range(8):
                use("gh", k, r)
                use("d1", k, r)
                write("gz1", k, t + LANE_READY + 1)
        elif code == "GSN":
            for k in range(8):
                use("gz1", k, r)
            write("gsn", 0, t + TREE_READY + 1)
    if pass2:
        for c in range(4):
            use("gR", c, times["FS"] + 1)
        use("gsn", 0, times["FS"] + 1)
    result = {}
    for key, cycle in read.items():
        check(key in written, "%s[%d] is read and never written" % key)
        result[key] = (written[key], cycle)
    return result


def verify(name, times, period, pass2, env_latency, force_latency, depth):
    lane, tanh = expand(times, pass2)

    # resources
    check(len(lane) == period, "%s: %d lane ops for a period of %d" % (name, len(lane), period))
    lane_phases = sorted(t % period for t, _, _ in lane)
    check(lane_phases == list(range(period)), "%s: lane ring has a collision" % name)
    tanh_phases = [t % period for t, _, _ in tanh]
    check(len(set(tanh_phases)) == len(tanh_phases), "%s: tanh ring has a collision" % name)
    check(len(tanh) == 24, "%s: %d tanh ops" % (name, len(tanh)))

    # weight rides on the next word, so a weight op never sits at the last phase
    for t, code, i in lane:
        if code in WEIGHT_OPS:
            check(t % period != period - 1, "%s: %s %d at the last phase" % (name, code, i))

    # lane accumulator blocks run back to back
    for code, length in (("GRB", 8), ("GH", 16)):
        if pass2:
            block = sorted(t for t, c, _ in lane if c == code)
            check(block == list(range(block[0], block[0] + length)), "%s: %s split" % (name, code))

    # every value read after it is visible and before the next slot overwrites it
    spans = lifetimes(times, lane, tanh, period, pass2)
    for (group, element), (visible, last) in sorted(spans.items()):
        check(last >= visible, "%s: %s[%d] read at %d before it is visible at %d"
              % (name, group, element, last, visible))
        check(last <= visible + COPIES[group] * period - 1,
              "%s: %s[%d] lives %d cycles, %d copies hold %d"
              % (name, group, element, last - visible + 1, COPIES[group], COPIES[group] * period))

    # pair unit windows
    check(env_latency + 1 <= times["L1"] + 1 <= env_latency + period, "%s: s read outside its window" % name)
    check(env_latency + 1 <= times["ENV"] + 1 <= env_latency + period, "%s: R captured outside its window" % name)
    if pass2:
        check(times["FS"] >= env_latency, "%s: force_start before the environment" % name)
        check(times["FS"] <= depth * period, "%s: more than %d slots in the pair unit" % (name, depth))
    last = max(times.values())
    stages = last // period + 1
    check(stages <= STAGE_BITS, "%s: %d stages exceed the %d-bit mask" % (name, stages, STAGE_BITS))
    return lane, tanh, spans, stages


def solve(name, period, ring, pass2, env_latency, force_latency, depth):
    reasons = []
    for l1_time in range(env_latency, env_latency + period):
        try:
            times = build(period, ring, pass2, env_latency, force_latency, depth, l1_time)
            lane, tanh, spans, stages = verify(name, times, period, pass2, env_latency, force_latency, depth)
            return times, lane, tanh, spans, stages
        except ScheduleError as error:
            reasons.append("L1 at %d: %s" % (l1_time, error))
    raise ScheduleError("%s has no schedule at period %d:\n  %s" % (name, period, "\n  ".join(reasons)))


# OUTPUT

ROM_FIELDS = (
    ("lane_op", 4), ("lane_index", 4), ("lane_stage", 3),
    ("tanh_op", 2), ("tanh_index", 4), ("tanh_stage", 3),
    ("capture", 1), ("capture_stage", 3),
    ("force_start", 1), ("force_start_stage", 3),
    ("force_capture", 1), ("force_capture_stage", 3),
)


def rom_words(period, times, lane, tanh, pass2):
    words = [dict((field, 0) for field, _ in ROM_FIELDS) for _ in range(period)]
    for t, code, i in lane:
        word = words[t % period]
        word.update(lane_op=LANE_CODES[code], lane_index=i, lane_stage=t // period)
    for t, code, i in tanh:
        word = words[t % period]
        word.update(tanh_op=TANH_CODES[code], tanh_index=i, tanh_stage=t // period)
    words[times["ENV"] % period].update(capture=1, capture_stage=times["ENV"] // period)
    if pass2:
        words[times["FS"] % period].update(force_start=1, force_start_stage=times["FS"] // period)
        words[times["FC"] % period].update(force_capture=1, force_capture_stage=times["FC"] // period)
    return words


def pack(word):
    value = 0
    shift = 0
    for field, width in reversed(ROM_FIELDS):
        check(word[field] < (1 << width), "%s does not fit %d bits" % (field, width))
        value |= word[field] << shift
        shift += width
    return value, shift


HEADER = "// Generated by tools/gen_schedule.py; do not edit.\n"


def write_tile_rom(path, words1, words2):
    width = sum(w for _, w in ROM_FIELDS)
    lines = [HEADER, "module sched_tile_rom (\n",
             "    input  wire        pass2,\n",
             "    input  wire  [5:0] phase,\n",
             "    output reg  [%d:0] word\n" % (width - 1),
             ");\n\n"]
    fields = ", ".join("%s[%d]" % (f, w) for f, w in ROM_FIELDS)
    lines.append("// Fields from the top: %s\n" % fields)
    lines.append("always @(*) begin\n")
    lines.append("    case ({pass2, phase})\n")
    for pass_bit, words in ((0, words1), (1, words2)):
        for phase, word in enumerate(words):
            value, _ = pack(word)
            lines.append("    7'd%d: word = %d'h%0*x;\n" % (64 * pass_bit + phase, width, (width + 3) // 4, value))
    lines.append("    default: word = %d'h0;\n" % width)
    lines.append("    endcase\n")
    lines.append("end\n\nendmodule\n")
    path.write_text("".join(lines))


def write_weight_rom(path, lane1, lane2, period1, period2):
    lines = [HEADER, "module sched_weight_rom (\n",
             "    input  wire       pass,\n",
             "    input  wire [5:0] phase,\n",
             "    output reg  [4:0] row,\n",
             "    output reg  [3:0] bias_index\n",
             ");\n\n",
             "// The row for a lane op travels on the word after it.\n",
             "always @(*) begin\n",
             "    case ({pass, phase})\n"]
    for pass_bit, lane, period in ((0, lane1, period1), (1, lane2, period2)):
        for t, code, i in sorted(lane, key=lambda item: item[0] % period):
            if code in WEIGHT_OPS:
                phase = t % period + 1
                bias = i if code == "L2" else 0
                lines.append("    7'd%d: begin row = 5'd%d; bias_index = 4'd%d; end\n"
                             % (64 * pass_bit + phase, 2 + i, bias))
    lines.append("    default: begin row = 5'd0; bias_index = 4'd0; end\n")
    lines.append("    endcase\n")
    lines.append("end\n\nendmodule\n")
    path.write_text("".join(lines))


def write_params(path, values):
    lines = [HEADER]
    for name, value in values:
        lines.append("localparam %s = %d;\n" % (name, value))
    path.write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", default=str(ROOT / "rtl" / "pair_unit.v"))
    parser.add_argument("--env-latency", type=int)
    parser.add_argument("--force-latency", type=int)
    parser.add_argument("--period1", type=int, default=25)
    parser.add_argument("--period2", type=int, default=53)
    parser.add_argument("--out", default=str(ROOT / "rtl"))
    parser.add_argument("--report", action="store_true")
    args = parser.parse_args()

    if args.env_latency is not None and args.force_latency is not None:
        pair = {"PAIR_ENV_LATENCY": args.env_latency, "PAIR_FORCE_LATENCY": args.force_latency,
                "PAIR_DEPTH": 4}
    else:
        try:
            pair = pair_latencies(pathlib.Path(args.pair))
        except ScheduleError as error:
            sys.exit("gen_schedule: %s" % error)
    env = pair["PAIR_ENV_LATENCY"]
    force = pair["PAIR_FORCE_LATENCY"]
    depth = pair["PAIR_DEPTH"]

    c1, c2 = args.period1, args.period2
    try:
        times1, lane1, tanh1, spans1, stages1 = solve("pass 1", c1, PASS1_RING, False, env, force, depth)
        times2, lane2, tanh2, spans2, stages2 = solve("pass 2", c2, PASS2_RING, True, env, force, depth)
        check(max(times1.values()) // c1 == stages1 - 1, "pass 1 ends before its last stage")
        check(times2["FC"] == max(times2.values()), "pass 2 ends with an op after the force capture")

        # gradient beat b may arrive as late as with the pass-2 word at time lead + b
        first_read = [min(t for t, code, i in lane2 if code in ("GG", "GRB") and i == row) for row in range(8)]
        lead = first_read[0]
        check(all(first_read[row] >= lead + row for row in range(8)), "gradient rows are read out of order")
    except ScheduleError as error:
        sys.exit("gen_schedule: %s" % error)

    last1 = max(t for t, _, _ in lane1) % c1
    last2 = times2["FC"] % c2

    out = pathlib.Path(args.out)
    write_tile_rom(out / "sched_tile_rom.v", rom_words(c1, times1, lane1, tanh1, False),
                   rom_words(c2, times2, lane2, tanh2, True))
    write_weight_rom(out / "sched_weight_rom.v", lane1, lane2, c1, c2)
    write_params(out / "sched_params.vh", [
        ("SCHED_C1", c1), ("SCHED_C2", c2), ("SCHED_S1", stages1), ("SCHED_S2", stages2),
        ("SCHED_FORCE_STAGE", times2["FC"] // c2), ("SCHED_FORCE_PHASE", times2["FC"] % c2),
        ("SCHED_LAST_PHASE1", last1), ("SCHED_LAST_PHASE2", last2), ("SCHED_GRAD_LEAD", lead),
        ("SCHED_TAIL1", ACC_WRITE), ("SCHED_TAIL2", 1), ("SCHED_TAIL", 1),
        ("SCHED_RES_LATENCY", RES_LATENCY),
        ("SCHED_ENV_LATENCY", env), ("SCHED_FORCE_LATENCY", force),
        ("SCHED_ROM_WIDTH", sum(width for _, width in ROM_FIELDS)),
    ] + [("LANE_" + name, code) for name, code in LANE_CODES.items()]
      + [("TANH_" + name, code) for name, code in TANH_CODES.items()])

    if args.report:
        for label, times, lane, tanh, spans, period, stages in (
                ("pass 1", times1, lane1, tanh1, spans1, c1, stages1),
                ("pass 2", times2, lane2, tanh2, spans2, c2, stages2)):
            print("%s: period %d, %d stages, last op at %d" % (label, period, stages, max(times.values())))
            tanh_at = dict((t % period, (t, code, i)) for t, code, i in tanh)
            for t, code, i in sorted(lane, key=lambda item: item[0] % period):
                p = t % period
                extra = ""
                if p in tanh_at:
                    tt, tc, ti = tanh_at[p]
                    extra = "%s %d (stage %d)" % (tc, ti, tt // period)
                print("  phase %2d  %-4s %2d stage %d   %s" % (p, code, i, t // period, extra))
            print("  ENV %d, others %s" % (times["ENV"], {k: v for k, v in times.items() if k in ("FS", "FC")}))
            for key, (visible, last) in sorted(spans.items()):
                if last - visible + 1 > period:
                    print("  %s[%d] visible %d last read %d" % (key[0], key[1], visible, last))


if __name__ == "__main__":
    main()
