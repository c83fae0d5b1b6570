#!/usr/bin/env python3
# Four-state reset check of awka_dtf on a flattened netlist in Icarus Verilog
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog")
TESTBENCH = os.path.join(ROOT, "tests", "reset_x", "reset_x_tb.sv")
TOP = "awka_dtf"
SRAM = "fakeram_256x64"
CELL = re.compile(r"\b(\w+)_ASAP7_75t_(R|L|SL)\b")

# Outputs checked
# The control outputs are checked at both edges of their clock from the first
# edge after their domain's quiet time. Data outputs are defined only while
# their valid is high. scan_out reads 0 in the RTL, so it must be exactly 0.
CONTROL_OUTPUTS = ["trace_valid", "ring_out_valid", "ring_out_valid_low", "scan_out"]
DATA_OUTPUTS = ["trace_data", "ring_out_data"]

# With idle inputs most control state is masked before it reaches a port (a
# zero credit count blocks every read), so every register that a reset
# clears is checked for unknown bits as well.
REGISTER_GROUPS = ["core_registers", "ring_registers"]
RESET_SOURCES = {
    "core": "u_core_reset_sync.stage2_q",
    "ring": "u_ring_reset_sync.stage2_q",
}

# Runs
# Icarus starts every variable at X, and Yosys writes no initial values, so
# the registers start unknown as they do at power-up. Each order starts the
# ring clock at its own offset (ps) from the core clock.
ORDERS = {"core_first": 3217.5, "ring_first": 7391.3}
PHASES = (1, 2)
CORE_CYCLES = 400
RING_CYCLES = 200
MINIMUM_EDGES = {
    "trace_valid": CORE_CYCLES,
    "core_registers": CORE_CYCLES,
    "ring_out_valid": RING_CYCLES,
    "ring_registers": RING_CYCLES,
    "ring_out_valid_low": 4,
    "scan_out": CORE_CYCLES + RING_CYCLES,
}


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}\n  " + "\n  ".join(tail))


def tool(name, variable):
    path = os.environ.get(variable) or shutil.which(name)
    if not path or not os.access(path, os.X_OK):
        raise CheckError(f"{name} not found (set {variable})")
    return path


# Kit models

def kit_blocks(path):
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r"^\s*(module|primitive)\s+(\w+)\b.*?^\s*end\1\b", re.M | re.S)
    return {match.group(2): (match.group(1), match.group(0)) for match in pattern.finditer(text)}


def cell_models(rtl_files, out_dir):
    used = set()
    for path in rtl_files:
        with open(path) as handle:
            used.update(match.group(0) for match in CELL.finditer(handle.read()))
    if not used:
        raise CheckError("no ASAP7 cell found in the RTL")

    stdcell_dir = os.path.join(KIT, "stdcell")
    kit_files = sorted(name for name in os.listdir(stdcell_dir) if name.startswith("asap7sc7p5t_"))
    if not kit_files:
        raise CheckError(f"no cell models in {stdcell_dir}")
    modules = {}
    primitives = {}
    for name in kit_files:
        for block_name, (kind, text) in kit_blocks(os.path.join(stdcell_dir, name)).items():
            (primitives if kind == "primitive" else modules)[block_name] = text

    # The timing checks go, and the delayed copies of the inputs become the
    # inputs themselves, because Icarus 12 leaves delayed nets undriven.
    models = ["`timescale 1ns/10ps"]
    stubs = []
    for cell in sorted(used):
        base = CELL.match(cell).group(1)
        source = f"{base}_ASAP7_75t_R"
        if source not in modules:
            raise CheckError(f"{source} not in the kit models")
        text = modules[source].replace(source, cell)
        text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S)
        text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
        models.append(text)
        header = re.match(r"\s*module\s+\w+\s*\([^)]*\)\s*;", text).group(0)
        ports = re.findall(r"^\s*(?:input|output)\b[^;]*;", text, flags=re.M)
        stubs.append("(* blackbox *)\n" + header + "\n" + "\n".join(ports) + "\nendmodule")
    for name, text in sorted(primitives.items()):
        if any(re.search(rf"\b{name}\b", model) for model in models[1:]):
            models.append(text)

    cell_file = os.path.join(out_dir, "asap7_cells.v")
    with open(cell_file, "w") as handle:
        handle.write("\n\n".join(models) + "\n")
    stub_file = os.path.join(out_dir, "asap7_cell_stubs.v")
    with open(stub_file, "w") as handle:
        handle.write("\n\n".join(stubs) + "\n")
    return sorted(used), cell_file, stub_file


def sram_model(out_dir):
    source = os.path.join(KIT, f"{SRAM}.v")
    if not os.path.exists(source):
        raise CheckError(f"missing {source}")
    with open(source) as handle:
        text = handle.read()

    # The kit model ORs new write data into the old word. A write must
    # replace the word instead.
    merged = re.compile(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)\s*;")
    if len(merged.findall(text)) != 1:
        raise CheckError(f"{source}: write statement not found, the correction no longer applies")
    text = merged.sub("mem[addr_in] <= wd_in;", text)
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S)

    # The array must start unknown, as a real SRAM does at power-up.
    if re.search(r"\binitial\b|\$readmem", text):
        raise CheckError(f"{source} gives the array initial contents")

    target = os.path.join(out_dir, f"{SRAM}.v")
    with open(target, "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + text)
    return target


# Netlist and register list

def yosys_script(rtl_files, stub_file, sram_file, netlist, registers_json):
    lines = [
        f"read_verilog -lib {stub_file} {sram_file}",
        f"read_slang --top {TOP} -j 2 " + " ".join(rtl_files),
        f"hierarchy -top {TOP}",
        "proc",
        "flatten",
        "opt_clean",
    ]
    if netlist:
        lines.append(f"write_verilog -noattr {netlist}")
    if registers_json:
        # Folding the reset muxes into $sdff cells shows which flops each
        # reset clears. This copy is only read, never simulated, because the
        # folding drops the difference between X and a constant.
        lines += ["opt_expr", "opt_clean", "opt_dff -nodffe", f"write_json {registers_json}"]
    return "\n".join(lines) + "\n"


def netlist_flops(netlist):
    assigned = re.compile(r"^\s+\\?(\S+?)\s*(?:\[[^\]]*\])?\s*<=", re.M)
    with open(netlist) as handle:
        return set(assigned.findall(handle.read()))


def reset_registers(registers_json, flop_names):
    with open(registers_json) as handle:
        design = json.load(handle)
    module = design["modules"].get(TOP)
    if module is None:
        raise CheckError(f"{TOP} missing from {registers_json}")

    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index, net))

    reset_bits = {}
    for domain, source in RESET_SOURCES.items():
        net = module["netnames"].get(source)
        if net is None:
            raise CheckError(f"reset net {source} not found")
        reset_bits[net["bits"][0]] = domain

    # A reset that is combined with another condition still counts, so one
    # gate is followed back from the flop's reset pin.
    drivers = {}
    for cell in module["cells"].values():
        if cell["type"] in ("$and", "$or", "$logic_and", "$logic_or", "$not", "$logic_not"):
            for bit in cell["connections"]["Y"]:
                drivers[bit] = [b for port in ("A", "B") for b in cell["connections"].get(port, [])]

    def domain_of(bit):
        if bit in reset_bits:
            return reset_bits[bit]
        found = {reset_bits[b] for b in drivers.get(bit, []) if b in reset_bits}
        return found.pop() if len(found) == 1 else None

    groups = {"core": {}, "ring": {}}
    for cell in module["cells"].values():
        if not cell["type"].startswith("$sdff"):
            continue
        domain = domain_of(cell["connections"]["SRST"][0])
        if domain is None:
            continue
        for bit in cell["connections"]["Q"]:
            candidates = names.get(bit)
            if not candidates:
                continue
            # A flop's bit can carry several names, of which the one that
            # the netlist assigns in its always block is the register's own.
            name, index, net = max(candidates, key=lambda entry: (
                entry[0] in flop_names, entry[0].count("."), entry[0]))
            groups[domain].setdefault(name, (net, set()))[1].add(index)
    return groups


def register_checks(groups, path):
    lines = []
    counts = {}
    for domain, registers in groups.items():
        lines.append(f"  task automatic check_{domain}_registers;")
        counts[domain] = len(registers)
        for name, (net, indices) in sorted(registers.items()):
            width = len(net["bits"])
            reference = f"dut.\\{name} "
            if len(indices) != width:
                offset = net.get("offset", 0)
                upto = net.get("upto", 0)
                for index in sorted(indices):
                    position = offset + (width - 1 - index if upto else index)
                    lines += register_check(domain, f"{reference}[{position}]", f"{name}[{position}]")
            else:
                lines += register_check(domain, reference, name)
        lines.append("  endtask")
        lines.append("")
        lines.append(f"  task automatic count_{domain}_known(output int known);")
        lines.append("    known = 0;")
        for name, (net, indices) in sorted(registers.items()):
            lines.append(f"    known += (dut.\\{name}  !== {{{len(net['bits'])}{{1'bx}}}});")
        lines.append("  endtask")
        lines.append("")
    lines.append("  initial begin")
    for domain, count in counts.items():
        lines.append(f"    {domain}_register_count = {count};")
    lines.append("  end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return counts


def register_check(domain, reference, label):
    clock = "clk_core" if domain == "core" else "clk_ring"
    return [
        f"    if ($isunknown({reference})) begin",
        f"      {domain}_register_unknown++;",
        f"      report_unknown(\"{label}\", \"{clock}\", $sformatf(\"%b\", {reference}));",
        "    end",
    ]


# Result lines

def read_results(log, order):
    power_up = {}
    checked = {}
    unknown_lines = []
    done = None
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("CHECKED "):
            fields = dict(field.split("=", 1) for field in line.split()[1:])
            checked[(int(fields["phase"]), fields["signal"])] = fields
        elif line.startswith("POWERUP "):
            fields = dict(field.split("=", 1) for field in line.split()[1:])
            power_up[fields["domain"]] = fields
        elif line.startswith("RESET "):
            fields = dict(field.split("=", 1) for field in line.split()[1:])
            print(f"{order:10} phase {fields['phase']}  {fields['port']} = {fields['value']} at {fields['time']}")
        elif line.startswith("UNKNOWN "):
            unknown_lines.append(line)
        elif line.startswith("DONE "):
            done = dict(field.split("=", 1) for field in line.split()[1:])
        elif line.startswith("TIMEOUT "):
            raise CheckError(f"{order}: testbench timed out: {line}")
    return power_up, checked, unknown_lines, done


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check in Icarus Verilog")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder to simulate")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "resetx", "rtl"))
    parser.add_argument("--timeout", type=int, default=180, help="seconds for each tool run")
    args = parser.parse_args()

    started = time.time()
    out_dir = os.path.abspath(args.out)
    os.makedirs(out_dir, exist_ok=True)
    failures = []

    try:
        yosys = tool("yosys", "YOSYS")
        iverilog = tool("iverilog", "IVERILOG")
        vvp = tool("vvp", "VVP")
        version = subprocess.run([iverilog, "-V"], capture_output=True, text=True).stdout.splitlines()[0]
        print(f"simulator: {iverilog} ({version})")

        rtl_dir = os.path.abspath(args.rtl)
        rtl_files = sorted(os.path.join(rtl_dir, name) for name in os.listdir(rtl_dir) if name.endswith(".sv"))
        project_files = sorted(os.path.join(ROOT, "rtl", name) for name in os.listdir(os.path.join(ROOT, "rtl"))
                               if name.endswith(".sv"))
        if not rtl_files:
            raise CheckError(f"no RTL in {rtl_dir}")
        if not os.path.exists(TESTBENCH):
            raise CheckError(f"missing {TESTBENCH}")

        # models
        cells, cell_file, stub_file = cell_models(rtl_files, out_dir)
        sram_file = sram_model(out_dir)
        print(f"models: {', '.join(cells)} from the kit's _R models, {SRAM} with whole-word writes")

        # Icarus 12 cannot elaborate every construct of the RTL, so the
        # simulation runs on a flattened Verilog netlist written by Yosys.
        netlist = os.path.join(out_dir, f"{TOP}_flat.v")
        registers_json = os.path.join(out_dir, "reset_registers.json")
        same = rtl_dir == os.path.join(ROOT, "rtl")
        script = os.path.join(out_dir, "netlist.ys")
        with open(script, "w") as handle:
            handle.write(yosys_script(rtl_files, stub_file, sram_file, netlist, registers_json if same else None))
        run([yosys, "-q", "-s", script], os.path.join(out_dir, "yosys.log"), args.timeout)
        if not same:
            # The registers that the project's own RTL resets are checked,
            # whatever the simulated copy does.
            script = os.path.join(out_dir, "registers.ys")
            with open(script, "w") as handle:
                handle.write(yosys_script(project_files, stub_file, sram_file, None, registers_json))
            run([yosys, "-q", "-s", script], os.path.join(out_dir, "yosys_registers.log"), args.timeout)
        with open(netlist) as handle:
            if re.search(r"^\s*initial\b", handle.read(), re.M):
                raise CheckError(f"{netlist} has initial values")
        print(f"netlist: {netlist} from {rtl_dir}")

        groups = reset_registers(registers_json, netlist_flops(netlist))
        counts = register_checks(groups, os.path.join(out_dir, "reset_registers.svh"))
        if counts["core"] == 0 or counts["ring"] == 0:
            raise CheckError(f"no reset registers found: {counts}")
        print(f"registers cleared by reset: {counts['core']} core, {counts['ring']} ring")
        print("outputs: " + ", ".join(CONTROL_OUTPUTS) + "; data while valid: " + ", ".join(DATA_OUTPUTS))

        # compile
        image = os.path.join(out_dir, "reset_x.vvp")
        run([iverilog, "-g2012", "-o", image, "-s", "reset_x_tb", "-I", out_dir,
             TESTBENCH, netlist, cell_file, sram_file], os.path.join(out_dir, "iverilog.log"), args.timeout)

        # Both orders run side by side, one thread each.
        processes = {}
        for order, ring_start in ORDERS.items():
            log = os.path.join(out_dir, f"{order}.log")
            handle = open(log, "w")
            command = [vvp, "-n", image, f"+order={order}", f"+core_cycles={CORE_CYCLES}",
                       f"+ring_cycles={RING_CYCLES}", f"+ring_start={ring_start}"]
            processes[order] = (subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT), handle, log)
        deadline = time.time() + args.timeout
        for order, (process, handle, log) in processes.items():
            try:
                status = process.wait(timeout=max(1.0, deadline - time.time()))
            except subprocess.TimeoutExpired:
                process.kill()
                process.wait()
                status = None
            handle.close()
            if status is None:
                failures.append(f"{order}: vvp timed out after {args.timeout} s")
                continue
            if status != 0:
                failures.append(f"{order}: vvp exited with {status}, see {log}")
                continue

            power_up, checked, unknown_lines, done = read_results(log, order)
            if done is None:
                failures.append(f"{order}: no DONE line in {log}")
                continue

            # Every register must start unknown, or the run proves nothing.
            for domain in RESET_SOURCES:
                fields = power_up.get(domain)
                if fields is None:
                    failures.append(f"{order}: no power-up line for the {domain} registers")
                    continue
                print(f"{order:10} power-up {domain} registers known {fields['known']} of {fields['count']}")
                if int(fields["known"]) != 0:
                    failures.append(f"{order}: {fields['known']} {domain} registers known before any edge")
            for line in unknown_lines:
                print(f"  {line}")
            for phase in PHASES:
                for signal in CONTROL_OUTPUTS + DATA_OUTPUTS + REGISTER_GROUPS:
                    fields = checked.get((phase, signal))
                    if fields is None:
                        failures.append(f"{order} phase {phase}: {signal} not reported")
                        continue
                    edges = int(fields["edges"])
                    unknown = int(fields["unknown"])
                    extra = f" registers={fields['count']}" if "count" in fields else ""
                    print(f"{order:10} phase {phase}  {signal:19} edges {edges:6}  unknown {unknown}{extra}")
                    if unknown:
                        failures.append(f"{order} phase {phase}: {signal} unknown {unknown} times")
                    if edges < MINIMUM_EDGES.get(signal, 0):
                        failures.append(f"{order} phase {phase}: {signal} checked at {edges} edges only")
            if int(done["failures"]) != 0 and not failures:
                failures.append(f"{order}: testbench counted {done['failures']} failures")
    except (CheckError, OSError) as error:
        failures.append(str(error))

    print(f"time {time.time() - started:.1f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("RESET X FAIL")
        return 1
    print("RESET X PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
