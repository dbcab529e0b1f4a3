#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

from cell_models import CLOCK_GATES, PROJECT_DIR, kit_models, port_directions
from check_scan import physical_stubs, read_netlist

# The bad copy drops the reset of the output queues' head valid flag, which drives desc_valid and force_valid.
BAD_FILE = "out_queue.v"
BAD_LINE = re.compile(r"^\s*head_valid\s*<=\s*1'b0;\s*$", re.M)


def run(label, command, work, timeout):
    """Compile and run one bench, and return whether it passed."""
    started = time.time()
    compiled = subprocess.run(command, capture_output=True, text=True, cwd=PROJECT_DIR)
    if compiled.returncode:
        print(compiled.stdout + compiled.stderr)
        raise SystemExit(f"{label}: iverilog failed")
    built = time.time()
    try:
        result = subprocess.run(["vvp", "-n", os.path.join(work, f"{label}.vvp")], capture_output=True, text=True,
                                cwd=PROJECT_DIR, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"{label}: simulation ran past {timeout} s")
    with open(os.path.join(work, f"{label}.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("XPROP")]
    for line in lines:
        print(f"{label}: {line}")
    print(f"{label}: compile {built - started:.0f} s, run {time.time() - built:.0f} s")
    if not lines or lines[-1] != "XPROP PASS" and not lines[-1].startswith("XPROP FAIL"):
        raise SystemExit(f"{label}: bench did not finish, see {log.name}")
    start = [int(line.split()[2]) for line in lines if line.startswith("XPROP START")]
    if not start or start[0] == 0:
        raise SystemExit(f"{label}: no control output was unknown before reset, so the start was not all X")
    return lines[-1] == "XPROP PASS"


def rtl_files(rtl):
    with open(os.path.join(PROJECT_DIR, "design.json")) as design:
        names = [os.path.basename(path) for path in json.load(design)["files"]]
    return [os.path.join(rtl, name) for name in names]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", default=os.path.join(PROJECT_DIR, "rtl"))
    parser.add_argument("--tile-netlist", help="run the tile bench on this gate netlist instead of the top RTL")
    parser.add_argument("--bad", action="store_true", help="remove one control reset from a copy of the RTL and require a failure")
    parser.add_argument("--timeout", type=int, default=1200)
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    work = os.path.abspath(options.work)

    # TILE NETLIST
    if options.tile_netlist:
        models = kit_models(work)
        command = ["iverilog", "-g2012", "-o", os.path.join(work, "tile_gates.vvp"), "-s", "xprop_tile_tb",
                   os.path.join(PROJECT_DIR, "tb", "xprop_tile_tb.v"), *models, os.path.abspath(options.tile_netlist)]
        _, modules = read_netlist(options.tile_netlist)
        command.append(physical_stubs(modules.values(), port_directions(models), os.path.join(work, "physical_cells.v")))
        passed = run("tile_gates", command, work, options.timeout)
        print("XPROP CHECK PASS: desc_tile netlist" if passed else "XPROP CHECK FAIL: desc_tile netlist")
        sys.exit(0 if passed else 1)

    # RTL COPY
    rtl = os.path.abspath(options.rtl)
    label = "top_rtl"
    if options.bad:
        copy = os.path.join(work, "bad_rtl")
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(rtl, copy)
        path = os.path.join(copy, BAD_FILE)
        with open(path) as source:
            text = source.read()
        text, count = BAD_LINE.subn("", text, count=1)
        if count != 1:
            raise SystemExit(f"bad RTL: no head_valid reset found in {BAD_FILE}")
        with open(path, "w") as source:
            source.write(text)
        print(f"bad RTL: reset of head_valid removed from {BAD_FILE}")
        rtl = copy
        label = "top_bad_rtl"

    command = ["iverilog", "-g2012", "-o", os.path.join(work, f"{label}.vvp"), "-I", rtl, "-s", "xprop_tb",
               os.path.join(PROJECT_DIR, "tb", "xprop_tb.v"), CLOCK_GATES, *rtl_files(rtl)]
    passed = run(label, command, work, options.timeout)
    if options.bad:
        if passed:
            print("XPROP CHECK FAIL: the RTL without a control reset passed")
            sys.exit(1)
        print("XPROP CHECK REJECTS BAD RTL")
        return
    print("XPROP CHECK PASS: shehnai_desc RTL" if passed else "XPROP CHECK FAIL: shehnai_desc RTL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
