#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

from cell_models import PROJECT_DIR, kit_models, port_directions

EXTRA_CYCLES = 256

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []          # cell, name, {pin: (bits, start, end)}
        self.aliases = []


def tokenize(text):
    for found in TOKEN.finditer(text):
        escaped, word, constant, number, mark = found.groups()
        if escaped is not None:
            yield "id", escaped, found.start(), found.end()
        elif word is not None:
            yield "id", word, found.start(), found.end()
        elif constant is not None:
            yield "const", constant, found.start(), found.end()
        elif number is not None:
            yield "num", number, found.start(), found.end()
        else:
            yield "mark", mark, found.start(), found.end()


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base in "ho":
        size, radix = (4, 16) if base == "h" else (3, 8)
        bits = "".join(format(int(digit, radix), f"0{size}b") if digit not in "xXzZ" else digit * size for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


class Parser:
    def __init__(self, text):
        self.text = text
        self.items = list(tokenize(re.sub(r"//[^\n]*|/\*.*?\*/", lambda comment: " " * len(comment.group(0)), text, flags=re.S)))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "", len(self.text), len(self.text))

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise SystemExit(f"netlist: expected '{value}' at character {token[2]}, found '{token[1]}'")
        self.position += 1
        return token

    def expression(self, module):
        """Bits of one connection, most significant first."""
        kind, value, start, end = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        self.take()
        if self.peek()[1] == "[" and kind == "id":
            self.take()
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        if value in module.ranges:
            high, low = module.ranges[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take()[1] != "module":
                continue
            module = Module(self.take()[1])
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[0] == "id":
                    module.ports.append(token[1])
            self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                self.statement(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def statement(self, module):
        keyword = self.take()[1]
        if keyword in ("input", "output", "inout", "wire"):
            span = None
            if self.peek()[1] == "[":
                self.take()
                high = int(self.take()[1])
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                span = (high, low)
            while True:
                name = self.take()[1]
                if span:
                    module.ranges[name] = span
                if keyword != "wire":
                    module.directions[name] = keyword
                if self.take()[1] == ";":
                    return
        if keyword == "assign":
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            module.aliases += list(zip(left, right))
            return
        name = self.take()[1]
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            start = self.peek()[2]
            bits = self.expression(module) if self.peek()[1] != ")" else []
            end = self.items[self.position - 1][3] if bits else start
            self.take(")")
            pins[pin] = (bits, start, end)
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((keyword, name, pins))


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    return text, Parser(text).modules()


# CONNECTIVITY
class Design:
    def __init__(self, module, directions):
        self.module = module
        self.driver = {}
        self.cells = {}
        self.pins = {}
        root = {}

        def find(net):
            while root.get(net, net) != net:
                net = root[net]
            return net

        for left, right in module.aliases:
            root[find(left)] = find(right)
        self.net = find

        missing = set()
        for cell, name, pins in module.instances:
            self.cells[name] = cell
            self.pins[name] = pins
            if cell not in directions:
                if pins:
                    missing.add(cell)
                continue
            for pin, (bits, _, _) in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise SystemExit(f"netlist: {cell} has no pin {pin}")
                width = len(bits)
                for index, bit in enumerate(bits):
                    pin_bit = f"{pin}[{width - 1 - index}]" if width > 1 else pin
                    net = find(bit)
                    if direction == "output":
                        if net in self.driver:
                            raise SystemExit(f"netlist: {net} has two drivers")
                        self.driver[net] = (name, pin_bit)
        if missing:
            raise SystemExit(f"netlist: no model for {sorted(missing)[:5]}")
        for port, direction in module.directions.items():
            if direction == "input":
                span = module.ranges.get(port)
                bits = [port] if span is None else [f"{port}[{bit}]" for bit in range(min(span), max(span) + 1)]
                for bit in bits:
                    self.driver[find(bit)] = ("port", bit)

    def pin_net(self, instance, pin_bit):
        found = re.match(r"(\w+)\[(\d+)\]$", pin_bit)
        if found and found.group(1) in self.pins[instance]:
            bits = self.pins[instance][found.group(1)][0]
            return self.net(bits[len(bits) - 1 - int(found.group(2))])
        bits = self.pins[instance].get(pin_bit, ([], 0, 0))[0]
        return self.net(bits[0]) if bits else None


def is_scan_flop(design, instance):
    return "SI" in design.pins.get(instance, {}) and design.cells[instance].startswith("SDF")


def clock_root(design, net, memo):
    """Clock port that reaches a net through buffers, inverters and clock gates."""
    seen = []
    while net not in memo:
        seen.append(net)
        source = design.driver.get(net)
        if source is None:
            root = None
            break
        instance, pin = source
        if instance == "port":
            root = pin
            break
        cell = design.cells[instance]
        if cell.startswith("ICG"):
            net = design.pin_net(instance, "CLK")
        elif re.match(r"(BUF|INV|HB)", cell):
            net = design.pin_net(instance, "A")
        else:
            root = None
            break
    else:
        root = memo[net]
    for visited in seen:
        memo[visited] = root
    return root


def trace(design, expected, tile_chains):
    """Follow each chain back from scan_out to scan_in, counting flops and inversions."""
    chains = []
    errors = []
    memo = {}
    used = set()
    for index, clock in enumerate(expected):
        elements = []
        length = 0
        parity = 0
        clocks = set()
        net = design.net(f"scan_out[{index}]")
        seen = set()
        while True:
            if net in seen:
                errors.append(f"chain {index}: loop at net {net}")
                break
            seen.add(net)
            source = design.driver.get(net)
            if source is None:
                state = "is tied to a constant" if net.startswith("1'b") else "has no driver"
                errors.append(f"chain {index}: net {net} {state}")
                break
            instance, pin = source
            if instance == "port":
                if pin != f"scan_in[{index}]":
                    errors.append(f"chain {index}: starts at port {pin}")
                break
            cell = design.cells[instance]
            if is_scan_flop(design, instance) and pin == "QN":
                elements.append(("flop", instance))
                length += 1
                parity ^= 1
                clocks.add(clock_root(design, design.pin_net(instance, "CLK"), memo))
                net = design.pin_net(instance, "SI")
            elif cell in tile_chains and pin.startswith("scan_out["):
                link = int(pin[9:-1])
                tile_length, tile_parity = tile_chains[cell][link]
                elements.append(("tile", instance, link))
                length += tile_length
                parity ^= tile_parity
                clocks.add(clock_root(design, design.pin_net(instance, "clk"), memo))
                net = design.pin_net(instance, f"scan_in[{link}]")
            elif re.match(r"(BUF|HB)", cell):
                net = design.pin_net(instance, "A")
            elif cell.startswith("INV"):
                parity ^= 1
                net = design.pin_net(instance, "A")
            else:
                errors.append(f"chain {index}: {cell} {instance} ({pin}) is not a scan element")
                break
            if net is None:
                errors.append(f"chain {index}: {instance} has an open scan input")
                break
        elements.reverse()
        if clocks != {clock}:
            errors.append(f"chain {index}: clocks {sorted(str(name) for name in clocks)}, expected {clock}")
        for element in elements:
            if element in used:
                errors.append(f"chain {index}: {element} is on two chains")
            used.add(element)
        chains.append({"elements": elements, "length": length, "parity": parity, "clock": clock})

    flops = [name for name in design.cells if is_scan_flop(design, name)]
    left_out = [name for name in flops if ("flop", name) not in used]
    if left_out:
        errors.append(f"{len(left_out)} scan flops on no chain, first {left_out[0]}")
    for name, cell in design.cells.items():
        for link in range(len(tile_chains.get(cell, []))):
            if ("tile", name, link) not in used:
                errors.append(f"{name} chain {link} is on no top chain")
    return chains, errors


def expected_chains(level):
    with open(os.path.join(PROJECT_DIR, "flow", level, "settings.tcl")) as settings:
        found = re.search(r"set\s+scan_chains\s+\{([^}]*)\}", settings.read())
    if not found:
        raise SystemExit(f"no scan_chains in flow/{level}/settings.tcl")
    words = found.group(1).split()
    clocks = []
    for clock, count in zip(words[0::2], words[1::2]):
        clocks += [clock] * int(count)
    return clocks


# SIMULATION
def testbench(module, chains, path, swapped_clock=None):
    count = len(chains)
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    clocks = sorted({chain["clock"] for chain in chains})
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines += [f"reg {clock} = 1'b0;" for clock in clocks]
    lines += [f"reg [{count - 1}:0] scan_in = {count}'d0;", f"wire [{count - 1}:0] scan_out;", "reg reset_noise = 1'b0;"]
    lines += ["integer length [0:%d];" % (count - 1), f"reg [{count - 1}:0] parity;"]
    lines += ["reg [31:0] sender [0:%d];" % (count - 1), "reg [31:0] receiver [0:%d];" % (count - 1)]
    lines += ["integer compared [0:%d];" % (count - 1), "integer mismatches [0:%d];" % (count - 1)]
    lines += ["integer first_miss [0:%d];" % (count - 1), "integer chain;", "integer edge_count;", "reg expected;", ""]

    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in clocks or port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in ("scan_en", "test_mode"):
            connections.append(f".{port}(1'b1)")
        elif port.endswith("rst_n"):
            # Resets toggle at random, since in shift mode they reach only the synchronizers' scan flops.
            connections.append(f".{port}(reset_noise)")
        elif direction == "input":
            low, high = bounds(module, port)
            connections.append(f".{port}({high - low}'d0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"{module.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += [");", ""]

    lines.append("function [31:0] step(input [31:0] state);")
    lines.append("    reg [31:0] next;")
    lines.append("    begin")
    lines.append("        next = state ^ (state << 13);")
    lines.append("        next = next ^ (next >> 17);")
    lines.append("        step = next ^ (next << 5);")
    lines.append("    end")
    lines.append("endfunction")
    lines.append("")
    lines.append("initial begin")
    for index, chain in enumerate(chains):
        lines.append(f"    length[{index}] = {chain['length']};")
        lines.append(f"    parity[{index}] = 1'b{chain['parity']};")
    lines.append(f"    for (chain = 0; chain < {count}; chain = chain + 1) begin")
    lines.append("        sender[chain] = 32'h2545f491 ^ (chain * 32'h9e3779b9);")
    lines.append("        receiver[chain] = sender[chain];")
    lines.append("        compared[chain] = 0;")
    lines.append("        mismatches[chain] = 0;")
    lines.append("        first_miss[chain] = -1;")
    lines.append("    end")
    lines.append(f"    for (edge_count = 1; edge_count <= {cycles}; edge_count = edge_count + 1) begin")
    lines.append(f"        for (chain = 0; chain < {count}; chain = chain + 1) begin")
    lines.append("            sender[chain] = step(sender[chain]);")
    lines.append("            scan_in[chain] = sender[chain][31];")
    lines.append("        end")
    lines.append("        reset_noise = sender[0][7];")
    lines.append("        #5;")
    lines += [f"        {clock} = 1'b1;" for clock in clocks]
    lines.append("        #1;")
    lines.append(f"        for (chain = 0; chain < {count}; chain = chain + 1) begin")
    lines.append("            if (edge_count >= length[chain]) begin")
    lines.append("                receiver[chain] = step(receiver[chain]);")
    lines.append("                expected = receiver[chain][31] ^ parity[chain];")
    lines.append("                compared[chain] = compared[chain] + 1;")
    lines.append("                if (scan_out[chain] !== expected) begin")
    lines.append("                    mismatches[chain] = mismatches[chain] + 1;")
    lines.append("                    if (first_miss[chain] < 0) first_miss[chain] = edge_count;")
    lines.append("                end")
    lines.append("            end")
    lines.append("        end")
    lines.append("        #4;")
    lines += [f"        {clock} = 1'b0;" for clock in clocks]
    lines.append("    end")
    lines.append(f"    for (chain = 0; chain < {count}; chain = chain + 1) begin")
    lines.append('        $display("CHAIN %0d length %0d parity %0d compared %0d mismatches %0d first %0d",')
    lines.append("                 chain, length[chain], parity[chain], compared[chain], mismatches[chain], first_miss[chain]);")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    return cycles


def bounds(module, port):
    span = module.ranges.get(port)
    if span is None:
        return (0, 1)
    return (min(span), max(span) + 1)


def physical_stubs(modules, directions, path):
    """Empty modules for cells without signal pins (taps, fill), which the kit models leave out."""
    names = set()
    for module in modules:
        for cell, _, pins in module.instances:
            if cell not in directions and not pins:
                names.add(cell)
    with open(path, "w") as stubs:
        for name in sorted(names):
            stubs.write(f"module {name};\nendmodule\n")
    return path


def simulate(work, label, netlists, top, chains, models, directions, threads):
    """Build the shift bench with Verilator and return the result of each chain."""
    build = os.path.join(work, label)
    os.makedirs(build, exist_ok=True)
    bench = os.path.join(build, "scan_shift_tb.v")
    cycles = testbench(top, chains, bench)
    modules = [module for _, parsed in netlists for module in parsed.values()]
    stubs = physical_stubs(modules, directions, os.path.join(build, "physical_cells.v"))

    # A hardened block is verilated once on its own, since a flat top of sixteen tiles did not verilate in 15 minutes.
    config = os.path.join(build, "shift.vlt")
    blocks = sorted({module.name for module in modules if module.name != top.name})
    with open(config, "w") as rules:
        rules.write("`verilator_config\n")
        for name in blocks:
            rules.write(f'hier_block -module "{name}"\n')
    objects = os.path.join(build, "obj")
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "--top-module", "scan_shift_tb", "--Mdir", objects,
               "--output-split", "20000", "-CFLAGS", "-O1", "--x-assign", "unique", "--x-initial", "unique"]
    if blocks:
        command.append("--hierarchical")
    command += [config] + models + [stubs] + [path for path, _ in netlists] + [bench]

    # Each block is verilated by its own make call, since the generated rule for a block names two targets
    # and a parallel make runs it twice.
    steps = [command]
    if blocks:
        steps += [["make", "-C", objects, "-f", "Vscan_shift_tb_hier.mk", f"V{name}/V{name}.mk"] for name in blocks]
        steps.append(["make", "-C", objects, "-f", "Vscan_shift_tb_hier.mk", "-j", str(threads), "hier_build"])
    else:
        steps.append(["make", "-C", objects, "-f", "Vscan_shift_tb.mk", "-j", str(threads)])
    started = time.time()
    with open(os.path.join(build, "verilator.log"), "w") as log:
        for step in steps:
            if subprocess.run(step, stdout=log, stderr=subprocess.STDOUT).returncode:
                raise SystemExit(f"verilator build failed, see {log.name}")
    built = time.time()
    run = subprocess.run([os.path.join(build, "obj", "Vscan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                         capture_output=True, text=True)
    finished = time.time()
    with open(os.path.join(build, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    results = {}
    for line in run.stdout.splitlines():
        found = re.match(r"CHAIN (\d+) length (\d+) parity (\d+) compared (\d+) mismatches (\d+) first (-?\d+)", line)
        if found:
            results[int(found.group(1))] = [int(value) for value in found.groups()[1:]]
    print(f"{label}: {cycles} shift cycles, build {built - started:.0f} s, run {finished - built:.0f} s")
    if run.returncode or len(results) != len(chains):
        raise SystemExit(f"{label}: simulation did not finish, see {os.path.join(build, 'run.log')}")
    return results


# TEST MODE
def mutate(text, module, chains):
    """Cut one link of chain 0 and swap two links of chain 2, in the netlist text."""
    pins = {name: pins for _, name, pins in module.instances}
    changes = []
    flops = [element[1] for element in chains[0]["elements"] if element[0] == "flop"]
    cut = flops[len(flops) // 2]
    bits, start, end = pins[cut]["SI"]
    changes.append((start, end, "1'b0"))
    flops = [element[1] for element in chains[2]["elements"] if element[0] == "flop"]
    first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
    _, first_start, first_end = pins[first]["SI"]
    _, second_start, second_end = pins[second]["SI"]
    changes.append((first_start, first_end, text[second_start:second_end]))
    changes.append((second_start, second_end, text[first_start:first_end]))
    for start, end, replacement in sorted(changes, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, f"chain 0 cut at {cut}, chain 2 links {first} and {second} swapped"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["desc_tile", "shehnai_desc"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--bad", action="store_true", help="cut and swap links, and require the simulation to fail")
    options = parser.parse_args()

    started = time.time()
    models = kit_models(options.work)
    directions = port_directions(models)

    # TILE CHAINS
    tile_chains = {}
    netlists = []
    if options.level == "shehnai_desc":
        if not options.tile_netlist:
            raise SystemExit("the top needs --tile-netlist")
        tile_text, tile_modules = read_netlist(options.tile_netlist)
        tile = tile_modules["desc_tile"]
        tile_design = Design(tile, directions)
        chains, errors = trace(tile_design, expected_chains("desc_tile"), {})
        for error in errors:
            print(f"FAIL desc_tile {error}")
        if errors:
            sys.exit(1)
        tile_chains["desc_tile"] = [(chain["length"], chain["parity"]) for chain in chains]
        directions["desc_tile"] = tile.directions
        netlists.append((options.tile_netlist, tile_modules))

    # TRACE
    text, modules = read_netlist(options.netlist)
    if options.level not in modules:
        raise SystemExit(f"{options.netlist} has no module {options.level}")
    top = modules[options.level]
    design = Design(top, directions)
    chains, errors = trace(design, expected_chains(options.level), tile_chains)
    for index, chain in enumerate(chains):
        tiles = sum(1 for element in chain["elements"] if element[0] == "tile")
        print(f"chain {index} on {chain['clock']}: {chain['length']} flops, {tiles} tile chains, "
              f"{'inverting' if chain['parity'] else 'not inverting'}")
    for error in errors:
        print(f"FAIL trace {error}")
    if errors:
        sys.exit(1)
    print(f"trace: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops, {time.time() - started:.0f} s")

    # SHIFT
    if options.bad:
        bad_text, change = mutate(text, top, chains)
        bad_netlist = os.path.join(options.work, f"{options.level}_bad.v")
        with open(bad_netlist, "w") as netlist:
            netlist.write(bad_text)
        print(f"bad netlist: {change}")
        _, bad_modules = read_netlist(bad_netlist)
        _, bad_errors = trace(Design(bad_modules[options.level], directions), expected_chains(options.level), tile_chains)
        print(f"trace of the bad netlist: {len(bad_errors)} errors{', first: ' + bad_errors[0] if bad_errors else ''}")
        netlists.append((bad_netlist, bad_modules))
        results = simulate(options.work, "bad", netlists, top, chains, models, directions, options.threads)
    else:
        netlists.append((options.netlist, modules))
        results = simulate(options.work, "shift", netlists, top, chains, models, directions, options.threads)

    failed = []
    for index, (length, parity, compared, mismatches, first) in sorted(results.items()):
        state = "pass" if mismatches == 0 and compared >= EXTRA_CYCLES else "FAIL"
        print(f"chain {index}: length {length}, {compared} bits compared, {mismatches} mismatches"
              f"{f', first at shift {first}' if first >= 0 else ''}: {state}")
        if state == "FAIL":
            failed.append(index)

    elapsed = time.time() - started
    if options.bad:
        if failed == [0, 2]:
            print(f"SCAN CHECK REJECTS BAD NETLIST: chains 0 and 2 fail, the others pass ({elapsed:.0f} s)")
            return
        print(f"SCAN CHECK FAIL: bad netlist gave failing chains {failed}, expected [0, 2] ({elapsed:.0f} s)")
        sys.exit(1)
    if failed:
        print(f"SCAN CHECK FAIL: chains {failed} ({elapsed:.0f} s)")
        sys.exit(1)
    print(f"SCAN CHECK PASS: {len(chains)} chains of {options.level} ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
