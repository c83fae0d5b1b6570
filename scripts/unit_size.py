#!/usr/bin/env python3
# Cells and area by unit of an awka_dtf netlist, or of a database with openroad -python
import argparse
import collections
import glob
import os
import re
import sys

# Units by RTL hierarchy, in table order
UNITS = [
    ("lane capture", [r"g_lane\[\d+\]\.u_capture\."]),
    ("range filters", [r"g_lane\[\d+\]\.u_filter\."]),
    ("transaction control", [r"u_txn_ctrl\."]),
    ("stream array", [r"u_stream_array\."]),
    ("delta coders", [r"g_lane\[\d+\]\.u_coder\."]),
    ("packer", [r"u_packer\."]),
    ("store", [r"u_spec_store\."]),
    ("trace output", [r"u_trace_out\."]),
    ("ring and registers", [r"u_ring_node\.", r"u_regs\.", r"u_core_reset_sync\.", r"u_ring_reset_sync\."]),
]
CLOCK_GATES = "clock gates"
SCAN = "scan"

# Cells that the flow adds after synthesis, by instance name
ADDED = [
    ("clock tree", [r"clkbuf_", r"clkload\d+$", r"delaybuf_"]),
    ("hold buffers", [r"hold\d+$", r"eco_hold_\d+$"]),
    ("repair buffers", [r"place\d+$", r"wire\d+$", r"rebuffer\d+$", r"load_slew\d+$", r"split\d+$"]),
    ("port buffers", [r"input\d+$", r"output\d+$", r"eco_port_buf_\d+$", r"scan_port_buf_\d+$"]),
    ("spares", [r"spare_"]),
]

# Ports stand for the unit behind them when a cone ends there
PORTS = [
    (r"lane\d_", "lane capture"),
    (r"txn_", "transaction control"),
    (r"credit_return", "store"),
    (r"trace_", "trace output"),
    (r"ring_|rst_", "ring and registers"),
    (r"scan_", SCAN),
]

ANONYMOUS = re.compile(r"_\d+_$|net\d+$|clknet_|delaynet_|hold_net|split_net")
PHYSICAL = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ANTENNACELL")


def unit_order():
    units = [name for name, _ in UNITS] + [CLOCK_GATES, SCAN]
    return units + [name for name, _ in ADDED]


def clean(name):
    return re.sub(r"[\\\s]", "", name)


def read_lef(lef_dir):
    masters = {}
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        sys.exit(f"unit_size: no LEF files in {lef_dir}")
    for path in files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                    masters[macro] = {"size": None, "class": "", "outputs": set()}
                    continue
                if macro is None:
                    continue
                words = line.split()
                if not words:
                    continue
                if words[0] == "CLASS" and not masters[macro]["class"]:
                    masters[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    masters[macro]["size"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    masters[macro]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    return masters


# Netlist reading. Yosys writes one instance a statement, a pin a line, and
# vector pins as concatenations from the MSB.
def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = []
    statement = re.compile(r"^  (\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
    for cell, name, body in statement.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in connection.findall(body):
            if net.startswith("{"):
                items = [clean(item) for item in net[1:-1].split(",")]
                for index, item in enumerate(items):
                    pins[f"{pin}[{len(items) - 1 - index}]"] = item
            elif net:
                pins[pin] = clean(net)
        instances.append((clean(name), cell, pins))
    statements = len(re.findall(r"^  \w+\s+(?:\\\S+|\w+)\s*\(\s*$", text, re.M))
    return instances, ports, statements


def read_database(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    ports = {}
    for bterm in block.getBTerms():
        ports[clean(bterm.getName())] = "input" if bterm.getIoType() == "INPUT" else "output"
    instances = []
    for inst in block.getInsts():
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            pins[iterm.getMTerm().getName()] = clean(net.getName())
        instances.append((clean(inst.getName()), inst.getMaster().getName(), pins))
    return instances, ports, len(block.getInsts())


def matches(patterns, name):
    return any(re.match(pattern, name) for pattern in patterns)


def unit_of_name(name):
    for unit, patterns in UNITS:
        if matches(patterns, name):
            return unit
    return None


def unit_of_port(name):
    for pattern, unit in PORTS:
        if re.match(pattern, name):
            return unit
    return None


def assign(instances, ports, masters):
    errors = []
    label = {}
    how = collections.Counter()
    physical = collections.Counter()
    cells = {}

    # Named cells, flow cells and clock gates
    for name, cell, pins in instances:
        master = masters.get(cell)
        if master is None or master["size"] is None:
            errors.append(f"{name}: cell {cell} is in no LEF")
            continue
        kind = master["class"]
        if kind.startswith(PHYSICAL) or re.match(r"(TAPCELL|FILLER|DECAP|FILL)", cell):
            physical[kind] += 1
            continue
        cells[name] = (cell, pins)
        if kind.startswith("BLOCK"):
            label[name] = "SRAM macros"
            how["macro"] += 1
            continue
        added = next((unit for unit, patterns in ADDED if matches(patterns, name)), None)
        if added:
            label[name] = added
            how["flow name"] += 1
        elif cell.startswith("ICG"):
            label[name] = CLOCK_GATES
            how["clock gate"] += 1
        elif unit_of_name(name):
            label[name] = unit_of_name(name)
            how["instance name"] += 1
        elif not ANONYMOUS.match(name):
            errors.append(f"{name}: instance name has no known unit prefix")
            label[name] = None

    # Net connectivity
    drivers = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        outputs = masters[cell]["outputs"]
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if base in outputs:
                drivers[net].append(name)
            else:
                sinks[net].append(name)

    def output_nets(name):
        cell, pins = cells[name]
        outputs = masters[cell]["outputs"]
        return [net for pin, net in pins.items() if pin.split("[")[0] in outputs]

    def input_nets(name):
        cell, pins = cells[name]
        outputs = masters[cell]["outputs"]
        return [net for pin, net in pins.items() if pin.split("[")[0] not in outputs]

    # Cells that the flow added pass labels through, as if they were wire
    transparent = {name for name in cells if label.get(name) in dict(ADDED) and label[name] != "spares"}

    def far_sinks(net, seen):
        found = []
        for sink in sinks.get(net, []):
            if sink in seen:
                continue
            seen.add(sink)
            if sink in transparent:
                for out in output_nets(sink):
                    found += far_sinks(out, seen)
            else:
                found.append(sink)
        if ports.get(net) == "output":
            found.append(("port", net))
        return found

    def far_drivers(net, seen):
        found = []
        for driver in drivers.get(net, []):
            if driver in seen:
                continue
            seen.add(driver)
            if driver in transparent:
                for into in input_nets(driver):
                    found += far_drivers(into, seen)
            else:
                found.append(driver)
        if ports.get(net) == "input":
            found.append(("port", net))
        return found

    anonymous = [name for name in cells if name not in label]
    fanout = {}
    fanin = {}
    for name in anonymous:
        fanout[name] = [item for net in output_nets(name) for item in far_sinks(net, {name})]
        fanin[name] = [item for net in input_nets(name) for item in far_drivers(net, {name})]

    # A cell whose output net carries a unit's name belongs to that unit. One
    # whose output is a top-level wire between units computes that unit's
    # output, so it takes its label from its inputs, and so do the cells
    # that feed only such cells.
    backward = set()
    for name in anonymous:
        for net in output_nets(name):
            unit = unit_of_name(net)
            if unit:
                label[name] = unit
                how["output net name"] += 1
                break
            if "." not in net and not ANONYMOUS.match(net) and net not in ports:
                backward.add(name)
    changed = True
    while changed:
        changed = False
        for name in anonymous:
            if name in label or name in backward:
                continue
            cells_out = [item for item in fanout[name] if not isinstance(item, tuple)]
            if cells_out and all(item in backward for item in cells_out):
                backward.add(name)
                changed = True

    def vote(items):
        votes = collections.Counter()
        for item in items:
            if isinstance(item, tuple):
                unit = unit_of_port(item[1])
            else:
                unit = label.get(item)
                if unit == "SRAM macros":
                    unit = "store"
            if unit in dict(UNITS) or unit == SCAN:
                votes[unit] += 1
        if not votes:
            return None
        best = max(votes.values())
        return next(unit for unit in unit_order() if votes[unit] == best)

    # Labels spread a wave at a time, forwards from the registers that a cone
    # feeds, backwards for the cones behind top-level wires; what is left
    # takes either side.
    for rule in ("own side", "either side"):
        while True:
            wave = {}
            for name in anonymous:
                if name in label:
                    continue
                if rule == "own side":
                    unit = vote(fanin[name] if name in backward else fanout[name])
                else:
                    unit = vote(fanout[name]) or vote(fanin[name])
                if unit:
                    wave[name] = unit
            if not wave:
                break
            label.update(wave)
            how[f"connectivity, {rule}"] += len(wave)

    for name in anonymous:
        if name not in label:
            errors.append(f"{name}: no unit reached through its nets")
    return cells, label, how, physical, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="flat Verilog netlist, or .odb under openroad -python")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    masters = read_lef(args.lef_dir)
    if args.design.endswith(".odb"):
        instances, ports, statements = read_database(args.design)
    else:
        instances, ports, statements = read_netlist(args.design)
    if not instances:
        sys.exit(f"unit_size: no instances read from {args.design}")

    cells, label, how, physical, errors = assign(instances, ports, masters)
    count = collections.Counter()
    area = collections.Counter()
    for name, (cell, _) in cells.items():
        if label.get(name):
            count[label[name]] += 1
            area[label[name]] += masters[cell]["size"]

    rows = [unit for unit in unit_order() if unit in count or unit in dict(UNITS) or unit in (CLOCK_GATES, SCAN)]
    standard = [name for name, (cell, _) in cells.items() if not masters[cell]["class"].startswith("BLOCK")]
    standard_area = sum(masters[cells[name][0]]["size"] for name in standard)
    print(f"{'unit':<22}{'cells':>9}{'area um2':>12}{'share':>8}")
    for unit in rows:
        share = 100.0 * area[unit] / standard_area if standard_area else 0.0
        print(f"{unit:<22}{count[unit]:>9,}{area[unit]:>12,.1f}{share:>7.1f}%")
    table_cells = sum(count[unit] for unit in rows)
    table_area = sum(area[unit] for unit in rows)
    print(f"{'standard cells':<22}{table_cells:>9,}{table_area:>12,.1f}")
    print(f"{'SRAM macros':<22}{count['SRAM macros']:>9,}{area['SRAM macros']:>12,.1f}")
    print(f"physical-only cells left out: {sum(physical.values()):,}")
    print("assigned by: " + ", ".join(f"{key} {value:,}" for key, value in sorted(how.items())))

    # Totals against independent counts
    if statements != len(instances):
        errors.append(f"{statements:,} instances in the file, {len(instances):,} read")
    if table_cells != len(standard) or abs(table_area - standard_area) > 0.01:
        errors.append(f"units hold {table_cells:,} cells and {table_area:,.1f} um2, the design {len(standard):,} and {standard_area:,.1f} um2")
    if table_cells + count["SRAM macros"] + sum(physical.values()) != len(instances):
        errors.append("units, macros and physical cells do not add up to the instances read")

    for error in errors[:20]:
        print(f"ERROR: {error}")
    if errors:
        print(f"unit_size: FAIL, {len(errors):,} errors")
        sys.exit(1)
    print("unit_size: every cell assigned, totals add up")


if __name__ == "__main__":
    main()
