#!/usr/bin/env python3
# Scan shift simulation of every chain on the gate-level netlist (Icarus, four-state)
import argparse
import os
import random
import re
import subprocess
import sys
import time

KIT_MODELS = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
SRAM = "fakeram_256x64"
CHAINS = 17
CHAIN_CLOCKS = ["clk_core"] * 16 + ["clk_ring"]
PERIOD_NS = 10
SNAPSHOTS = 32
TAIL = 64

# Held ports
# Everything else that is an input is driven low.
HELD_HIGH = ("rst_core_n", "rst_ring_n", "scan_en")
CLOCKS = ("clk_core", "clk_ring")


class CheckError(Exception):
    pass


def cell_base(cell):
    match = re.match(r"(.*)_ASAP7_75t_(R|L|SL)$", cell)
    return match.group(1) if match else None


def flop_cell(cell):
    base = cell_base(cell)
    return base is not None and base.startswith("SDFH")


def buffer_kind(cell):
    base = cell_base(cell)
    if base is None:
        return None
    if re.match(r"(BUF|HB\d)", base):
        return "buffer"
    if re.match(r"(INV|CKINVDC)", base):
        return "inverter"
    return None


# Chain file

def unescape_odb(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            if line.startswith("chain "):
                fields = line.split()
                if len(fields) != 6 or not fields[1].isdigit() or not fields[5].isdigit():
                    raise CheckError(f"{path}:{number}: unparsed header: {line.strip()}")
                chains.append({
                    "index": int(fields[1]),
                    "clock": fields[2],
                    "scan_in": fields[3],
                    "scan_out": fields[4],
                    "length": int(fields[5]),
                    "members": [],
                })
            elif line.startswith("  ") and chains and len(line.split()) == 1:
                chains[-1]["members"].append(unescape_odb(line.strip()))
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")

    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {[chain['index'] for chain in chains]}, expected 0 to {CHAINS - 1}")
    seen = {}
    for chain in chains:
        index = chain["index"]
        if chain["length"] != len(chain["members"]):
            raise CheckError(f"{path}: chain {index} header gives {chain['length']} flops, "
                             f"{len(chain['members'])} listed")
        if chain["length"] == 0:
            raise CheckError(f"{path}: chain {index} is empty")
        expected = (CHAIN_CLOCKS[index], f"scan_in[{index}]", f"scan_out[{index}]")
        if (chain["clock"], chain["scan_in"], chain["scan_out"]) != expected:
            raise CheckError(f"{path}: chain {index} header {chain['clock']} {chain['scan_in']} "
                             f"{chain['scan_out']}, expected {' '.join(expected)}")
        for name in chain["members"]:
            if name in seen:
                raise CheckError(f"{path}: {name} is in chain {seen[name]} and chain {index}")
            seen[name] = index
    return chains


# Netlist

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckError(f"{path}: expected '{expected}' at token {position}, found '{token}'")
        position += 1
        return token

    def peek():
        return tokens[position]

    widths = {}
    ports = {}

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression():
        # A net, a bit, a part select, a constant or a concatenation, as a list of bits from MSB
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(expression())
                if take() == "}":
                    return bits
        if "'" in token:
            size, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            return ["1'b" + bit for bit in digits.zfill(int(size))[-int(size):]]
        name = name_of(token)
        if position < len(tokens) and peek() == "[":
            take("[")
            high = int(take())
            low = high
            if peek() == ":":
                take(":")
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def declaration(kind):
        rng = None
        if peek() == "[":
            take("[")
            high = int(take())
            take(":")
            low = int(take())
            take("]")
            rng = (high, low)
        while True:
            name = name_of(take())
            if rng is not None:
                widths[name] = rng
            if kind in ("input", "output", "inout"):
                ports[name] = (kind, rng)
            if take() == ";":
                return

    take("module")
    top = name_of(take())
    take("(")
    while take() != ")":
        pass
    take(";")

    instances = []
    assigns = []
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            declaration(token)
        elif token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
            assigns.extend(zip(left, right))
        else:
            cell = token
            name = name_of(take())
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression() if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            instances.append({"cell": cell, "name": name, "pins": pins})
    return {"top": top, "ports": ports, "instances": instances, "assigns": assigns}


# Cell models

MODULE = re.compile(r"^(primitive|module)\s+(\w+)\b.*?^end(primitive|module)\b", re.S | re.M)
DIRECTION = re.compile(r"\b(input|output|inout)\b([^;]*);")


def pin_directions(text):
    directions = {}
    for kind, body in DIRECTION.findall(text):
        body = re.sub(r"\[[^\]]*\]", " ", body)
        for name in re.split(r"[\s,]+", body):
            if name and name not in ("reg", "wire", "logic"):
                directions[name] = kind
    return directions


def build_library(kit, cells, out_dir):
    stdcell = os.path.join(kit, "stdcell")
    primitives = {}
    modules = {}
    for file_name in KIT_MODELS:
        with open(os.path.join(stdcell, file_name)) as handle:
            for match in MODULE.finditer(handle.read()):
                kind, name = match.group(1), match.group(2)
                store = primitives if kind == "primitive" else modules
                store.setdefault(name, match.group(0))

    parts = ["`timescale 1ns/10ps\n"]
    parts.extend(primitives[name] + "\n" for name in sorted(primitives))
    directions = {}
    missing = []
    for cell in sorted(cells):
        if cell == SRAM:
            with open(os.path.join(kit, f"{SRAM}.v")) as handle:
                text = handle.read()

            # Icarus rejects the edge-sensitive path in the model's specify block,
            # which carries only zero delays and checks.
            text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
            parts.append(text + "\n")
            directions[cell] = pin_directions(text)
            continue
        base = cell_base(cell)
        if base is not None and base.startswith(PHYSICAL_ONLY):
            parts.append(f"module {cell};\nendmodule\n")
            directions[cell] = {}
            continue
        source = modules.get(f"{base}_ASAP7_75t_R") if base else None
        if source is None:
            missing.append(cell)
            continue
        text = re.sub(rf"^module\s+{base}_ASAP7_75t_R\b", f"module {cell}", source, flags=re.M)

        # Icarus keeps no timing checks and ties the delayed copies of the
        # inputs to the inputs. We do the same by hand and drop the timing
        # section, whose extra gates would otherwise follow every D toggle
        # and cost a quarter of the run time.
        if "delayed_" in text:
            function, timing = text.split("// Timing", 1)
            inputs = sorted(set(re.findall(r"\bdelayed_([A-Za-z0-9]+)\b", function)))
            ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in inputs)
            text = function.rstrip() + "\n\n" + ties + timing.split("endspecify", 1)[1].lstrip("\n")

        # The clock tree has no delay in this model, so a flop two buffers
        # further down the tree would see its neighbour's new output in the
        # same time step. A 50 ps clock-to-output delay removes the race.
        if base.startswith(("SDF", "DFF")):
            text, count = re.subn(r"\bbuf\s*\(\s*(QN?)\s*,", r"buf #(0.05) (\1,", text)
            if count != 1:
                raise CheckError(f"{cell}: output buffer of the kit model not found")
        parts.append(text + "\n")
        directions[cell] = pin_directions(text)
    if missing:
        raise CheckError(f"no model for {len(missing)} cell types: {' '.join(missing[:8])}")

    path = os.path.join(out_dir, "cells.v")
    with open(path, "w") as handle:
        handle.write("".join(parts))
    return path, directions


# Structure

class Structure:
    def __init__(self, netlist, directions):
        self.inputs = set()
        self.outputs = set()
        for name, (kind, rng) in netlist["ports"].items():
            bits = [name] if rng is None else [f"{name}[{bit}]" for bit in range(min(rng), max(rng) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)

        self.instances = {instance["name"]: instance for instance in netlist["instances"]}
        self.driver = {}
        for left, right in netlist["assigns"]:
            self.driver[left] = ("assign", right)
        for instance in netlist["instances"]:
            pins = directions[instance["cell"]]
            for pin, bits in instance["pins"].items():
                if pins.get(pin) is None:
                    raise CheckError(f"{instance['name']}: pin {pin} not on {instance['cell']}")
                if pins[pin] == "output":
                    for bit in bits:
                        if bit in self.driver:
                            raise CheckError(f"net {bit} has two drivers")
                        self.driver[bit] = (instance["name"], pin)

    def pin_net(self, instance, pin):
        bits = instance["pins"].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def trace(self, net, through_gates=False):
        # Source of a net through assigns, buffers and inverters (and clock gates when asked)
        inversions = 0
        for _ in range(256):
            if net is None:
                return ("open", None, inversions)
            if net in self.inputs:
                return ("port", net, inversions)
            if net.startswith("1'b"):
                return ("constant", net, inversions)
            source = self.driver.get(net)
            if source is None:
                return ("undriven", net, inversions)
            if source[0] == "assign":
                net = source[1]
                continue
            instance = self.instances[source[0]]
            cell = instance["cell"]
            kind = buffer_kind(cell)
            if flop_cell(cell):
                return ("flop", instance["name"], inversions)
            if kind is not None:
                inversions += kind == "inverter"
                net = self.pin_net(instance, "A")
                continue
            base = cell_base(cell) or ""
            if through_gates and base.startswith("ICG"):
                net = self.pin_net(instance, "CLK")
                continue
            return ("cell", f"{instance['name']} ({cell})", inversions)
        return ("loop", net, inversions)


def describe(source):
    kind, name, _ = source
    return {"port": f"port {name}", "flop": f"flop {name}", "constant": f"constant {name}",
            "open": "nothing", "undriven": f"undriven net {name}",
            "cell": f"cell {name}", "loop": f"a loop at {name}"}[kind]


def check_structure(chains, structure):
    # Per chain: the faults found and the inversions of each hop
    flops = {name for name, instance in structure.instances.items() if flop_cell(instance["cell"])}
    listed = {}
    for chain in chains:
        for name in chain["members"]:
            listed[name] = chain["index"]
    general = []
    unlisted = sorted(flops - set(listed))
    if unlisted:
        general.append(f"{len(unlisted)} scan flops of the netlist are in no chain, first {unlisted[0]}")

    results = []
    for chain in chains:
        faults = []
        hops = []
        previous = ("port", chain["scan_in"])
        for name in chain["members"]:
            instance = structure.instances.get(name)
            if instance is None or not flop_cell(instance["cell"]):
                faults.append(f"{name} is not a scan flop of the netlist")
                hops.append(0)
                previous = ("flop", name)
                continue
            source = structure.trace(structure.pin_net(instance, "SI"))
            if source[:2] != previous:
                faults.append(f"SI of {name} comes from {describe(source)}, "
                              f"expected {previous[0]} {previous[1]}")
            hops.append(source[2])
            enable = structure.trace(structure.pin_net(instance, "SE"))
            if enable[:2] != ("port", "scan_en") or enable[2] % 2:
                faults.append(f"SE of {name} comes from {describe(enable)}"
                              f"{' inverted' if enable[2] % 2 else ''}")
            clock = structure.trace(structure.pin_net(instance, "CLK"), through_gates=True)
            if clock[:2] != ("port", chain["clock"]) or clock[2] % 2:
                faults.append(f"CLK of {name} comes from {describe(clock)}"
                              f"{' inverted' if clock[2] % 2 else ''}, expected {chain['clock']}")
            previous = ("flop", name)
        output = structure.trace(chain["scan_out"] if chain["scan_out"] in structure.outputs else None)
        if output[:2] != previous:
            faults.append(f"{chain['scan_out']} comes from {describe(output)}, "
                          f"expected {previous[0]} {previous[1]}")
        hops.append(output[2])
        results.append({"faults": faults, "hops": hops})
    return general, results


# Stimulus and prediction

def patterns(chains, cycles, seed):
    # A pseudo-random sequence of its own for every chain, led by an 8-bit code
    # of the chain index, so that crossed chains differ from the start
    sequences = []
    for chain in chains:
        generator = random.Random(seed * 1000 + chain["index"])
        code = [int(bit) for bit in format(chain["index"] * 2 + 1, "08b")]
        bits = code + [generator.getrandbits(1) for _ in range(cycles - len(code))]
        sequences.append(bits)
    return sequences


def polarity(hops):
    # Value held by each flop relative to the bit shifted in, and the value at
    # scan_out relative to it; every SDFH stores the inverse of SI on QN
    stages = []
    parity = 0
    for hop in hops[:-1]:
        parity ^= (hop & 1) ^ 1
        stages.append(parity)
    return stages, parity ^ (hops[-1] & 1)


# Testbench

def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def write_testbench(path, netlist, structure, chains, cycles, first_snapshot, pattern_file, results_file):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "",
             "  reg clock = 1'b0;", f"  reg [{CHAINS - 1}:0] scan_in = {CHAINS}'d0;",
             f"  wire [{CHAINS - 1}:0] scan_out;", f"  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];",
             "  integer results;", "  integer cycle;", ""]

    connections = []
    for name, (kind, rng) in netlist["ports"].items():
        width = 1 if rng is None else abs(rng[0] - rng[1]) + 1
        if name in CLOCKS:
            value = "clock"
        elif name in HELD_HIGH:
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            if width != CHAINS:
                raise CheckError(f"port {name} has {width} bits, expected {CHAINS}")
            value = name
        elif kind == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{verilog_name(name)}({value})")
    for name in CLOCKS + HELD_HIGH + ("scan_in", "scan_out"):
        if name not in netlist["ports"]:
            raise CheckError(f"port {name} missing from the netlist")
    lines.append(f"  {netlist['top']} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # SRAM enables, which must stay low while scan_en is high
    enables = []
    for instance in netlist["instances"]:
        if instance["cell"] == SRAM:
            enables += [f"dut.{verilog_name(instance['name'])}.{pin}" for pin in ("ce_in", "we_in")]
    enables = "{" + ", ".join(enables) + "}" if enables else "1'b0"

    # Flop states in chain order, first flop leftmost
    # A flop that the netlist lacks reads as z and fails the comparison.
    lines.append("  task dump_state;")
    lines.append("    begin")
    for chain in chains:
        bits = ", ".join(f"dut.{verilog_name(name)}.QN"
                         if flop_cell(structure.instances.get(name, {}).get("cell", "")) else "1'bz"
                         for name in chain["members"])
        lines.append(f"      $fwrite(results, \"S %0d {chain['index']} %b\\n\", cycle, {{{bits}}});")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")

    # Shift
    # Every cycle: new scan_in at 1 ns, outputs read at 4 ns, rising edge at 5 ns.
    half = PERIOD_NS // 2
    lines += [
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    results = $fopen(\"{results_file}\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #1 scan_in = pattern[cycle];",
        f"      #{half - 2};",
        f"      $fwrite(results, \"O %0d %b %b\\n\", cycle, scan_out, {enables});",
        f"      if (cycle >= {first_snapshot} && cycle < {first_snapshot + SNAPSHOTS})",
        "        dump_state;",
        "      #1 clock = 1'b1;",
        f"      #{half} clock = 1'b0;",
        "    end",
        "    $fwrite(results, \"END\\n\");",
        "    $fclose(results);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(command, log_path, timeout, label):
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{label} timed out after {timeout} s (log {log_path})")
    elapsed = time.monotonic() - start
    if status != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-5:]
        raise CheckError(f"{label} exited with status {status} (log {log_path}): " + " | ".join(tail))
    print(f"{label}: {elapsed:.0f} s")
    return elapsed


# Comparison

def read_results(path, cycles):
    outputs = {}
    enables = {}
    states = {}
    finished = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields == ["END"]:
                finished = True
            elif len(fields) == 4 and fields[0] == "O":
                outputs[int(fields[1])] = fields[2]
                enables[int(fields[1])] = fields[3]
            elif len(fields) == 4 and fields[0] == "S":
                states[(int(fields[1]), int(fields[2]))] = fields[3]
            else:
                raise CheckError(f"{path}: unparsed line: {line.strip()[:80]}")
    if not finished or len(outputs) != cycles or len(states) != SNAPSHOTS * CHAINS:
        raise CheckError(f"{path}: simulation results incomplete ({len(outputs)} of {cycles} cycles, "
                         f"{len(states)} of {SNAPSHOTS * CHAINS} states)")
    return outputs, enables, states


def compare(chain, sequence, hops, outputs, states, cycles, first_snapshot):
    index = chain["index"]
    length = chain["length"]
    stages, output_parity = polarity(hops)
    faults = []

    # scan_out from the first flushed cycle on
    unknown = 0
    wrong = []
    for cycle in range(length, cycles):
        seen = outputs[cycle][CHAINS - 1 - index]
        expected = str(sequence[cycle - length] ^ output_parity)
        if seen not in "01":
            unknown += 1
        elif seen != expected:
            wrong.append(cycle)
    checked = cycles - length
    if unknown:
        faults.append(f"scan_out unknown in {unknown} of {checked} flushed cycles")
    if wrong:
        faults.append(f"scan_out wrong in {len(wrong)} of {checked} flushed cycles, first at cycle {wrong[0]}")
        for shift in range(-4, 5):
            for invert in (0, 1):
                if shift == 0 and invert == 0:
                    continue
                start = max(length + shift, 0)
                if all(outputs[cycle][CHAINS - 1 - index] == str(sequence[cycle - length - shift]
                                                                  ^ output_parity ^ invert)
                       for cycle in range(start + 1, cycles)):
                    faults.append(f"scan_out matches a chain of {length + shift} flops"
                                  f"{' with inverted polarity' if invert else ''}")

    # Flop states, in chain order
    misplaced = set()
    unknown_flops = set()
    for cycle in range(first_snapshot, first_snapshot + SNAPSHOTS):
        state = states[(cycle, index)]
        if len(state) != length:
            raise CheckError(f"chain {index}: state of {len(state)} bits, expected {length}")
        for position, seen in enumerate(state):
            if seen not in "01":
                unknown_flops.add(position)
            elif seen != str(sequence[cycle - 1 - position] ^ stages[position]):
                misplaced.add(position)
    if unknown_flops:
        faults.append(f"{len(unknown_flops)} flops unknown after the flush, first "
                      f"{chain['members'][min(unknown_flops)]}")
    if misplaced:
        first = min(misplaced)
        faults.append(f"{len(misplaced)} flops hold values of another position, first "
                      f"{chain['members'][first]} at position {first}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool step")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    start = time.monotonic()
    try:
        for path in (args.netlist, args.chains):
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        os.makedirs(args.out, exist_ok=True)

        chains = read_chains(args.chains)
        netlist = read_netlist(args.netlist)
        cells = {instance["cell"] for instance in netlist["instances"]}
        library, directions = build_library(args.kit, cells, args.out)
        structure = Structure(netlist, directions)
        general, structural = check_structure(chains, structure)
        flops = sum(chain["length"] for chain in chains)
        print(f"netlist: {len(netlist['instances'])} instances, {flops} scan flops in {len(chains)} chains")

        longest = max(chain["length"] for chain in chains)
        first_snapshot = longest
        cycles = longest + SNAPSHOTS + TAIL
        sequences = patterns(chains, cycles, args.seed)
        out = os.path.abspath(args.out)
        pattern_file = os.path.join(out, "pattern.txt")
        with open(pattern_file, "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(sequences[index][cycle]) for index in reversed(range(CHAINS))) + "\n")

        testbench = os.path.join(args.out, "scan_shift_tb.v")
        results_file = os.path.join(out, "shift.txt")
        if os.path.exists(results_file):
            os.remove(results_file)
        write_testbench(testbench, netlist, structure, chains, cycles, first_snapshot, pattern_file, results_file)

        simulation = os.path.join(args.out, "scan_shift.vvp")
        run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", library, args.netlist, testbench],
            os.path.join(args.out, "compile.log"), args.timeout, "compile")
        run(["vvp", "-n", simulation], os.path.join(args.out, "simulate.log"), args.timeout,
            f"simulate {cycles} cycles")
        outputs, enables, states = read_results(results_file, cycles)
    except (CheckError, OSError) as error:
        print(f"error: {error}")
        print("SCAN SHIFT FAIL")
        return 1

    srams = sum(instance["cell"] == SRAM for instance in netlist["instances"])
    raised = [cycle for cycle in range(cycles) if set(enables[cycle]) - {"0"}]
    if raised:
        general.append(f"SRAM enables not low in {len(raised)} of {cycles} cycles, first at cycle {raised[0]} "
                       f"({enables[raised[0]]})")
    else:
        print(f"SRAM enables: low in every cycle on all {srams} macros")

    failed = bool(general)
    for line in general:
        print(f"netlist: {line}")
    for chain, found in zip(chains, structural):
        shift = compare(chain, sequences[chain["index"]], found["hops"], outputs, states, cycles, first_snapshot)
        inverting = sum(found["hops"])
        verdict = "FAIL" if found["faults"] or shift else "PASS"
        failed |= verdict == "FAIL"
        print(f"chain {chain['index']:2d} {chain['clock']:8s} length {chain['length']:4d} "
              f"inverters {inverting:3d} {verdict}")
        for fault in found["faults"][:5]:
            print(f"    structure: {fault}")
        if len(found["faults"]) > 5:
            print(f"    structure: {len(found['faults']) - 5} more")
        for fault in shift:
            print(f"    shift: {fault}")
    print(f"{time.monotonic() - start:.0f} s in all")
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
