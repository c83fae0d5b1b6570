#!/usr/bin/env python3
# Port and pin agreement between the hand-off views of awka_dtf
import argparse
import csv
import os
import re
import statistics
import sys

TOP = "awka_dtf"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
EDGES = ("west", "east", "north", "south")
# Positions in the pin table are written to 0.1 nm.
POSITION_TOLERANCE_UM = 0.0006

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}", flush=True)


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# LEF abstract
def read_lef(path):
    macro = None
    size = None
    pins = {}
    supplies = {}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = words[1]
            elif keyword == "SIZE" and macro:
                size = (float(words[1]), float(words[3]))
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "PIN" and not in_obstruction:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            elif pin and keyword == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin and keyword == "USE":
                pin["use"] = words[1]
            elif pin and keyword == "LAYER":
                layer = words[1]
            elif pin and keyword == "RECT":
                pin["shapes"].append((layer, *map(float, words[1:5])))
            elif pin and keyword == "END" and len(words) > 1 and words[1] == pin["name"]:
                target = supplies if pin["use"] in ("POWER", "GROUND") else pins
                target[pin["name"]] = pin
                pin = None
            elif keyword == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
    if macro is None or size is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return macro, size, pins, supplies


# Liberty, as a tree of groups
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text):
    for token in LIBERTY_TOKEN.findall(text):
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token.strip('"') if token.startswith('"') else token


def parse_liberty(path):
    with open(path) as liberty:
        tokens = list(liberty_tokens(liberty.read()))
    root = {"kind": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            stack[-1]["attrs"][token] = tokens[position + 2]
            position += 3
        elif following == "(":
            end = tokens.index(")", position)
            args = [word for word in tokens[position + 2:end] if word != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = {"kind": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1]["attrs"].setdefault(token, args)
        else:
            raise ValueError(f"{path}: cannot read near token {position} ({token})")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def liberty_ports(path):
    root = parse_liberty(path)
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group")
    library = libraries[0]
    types = {}
    for group in library["groups"]:
        if group["kind"] == "type":
            types[group["args"][0]] = (int(group["attrs"]["bit_from"]), int(group["attrs"]["bit_to"]))
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell")
    cell = cells[0]
    ports = {}
    buses = {}
    arcs = []
    for group in cell["groups"]:
        members = []
        if group["kind"] == "pin":
            members = [group]
        elif group["kind"] == "bus":
            name = group["args"][0]
            bus_type = group["attrs"].get("bus_type")
            if bus_type not in types:
                raise ValueError(f"{path}: bus {name} has no type")
            buses[name] = types[bus_type]
            members = [member for member in group["groups"] if member["kind"] == "pin"]
        for pin in members:
            name = pin["args"][0]
            ports[name] = pin["attrs"].get("direction")
            for timing in pin["groups"]:
                if timing["kind"] == "timing":
                    arcs.append((name, timing))
    return cell["args"][0], ports, buses, arcs


def first_value(timing, table):
    for group in timing["groups"]:
        if group["kind"] == table:
            return float(group["attrs"]["values"][0].split(",")[0])
    return None


# Netlist header of the top module
def netlist_ports(path):
    ports = {}
    buses = {}
    in_top = False
    declaration = re.compile(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == TOP
                continue
            if in_top and line.startswith("endmodule"):
                break
            match = declaration.match(line) if in_top else None
            if not match:
                continue
            direction, msb, lsb, names = match.groups()
            for name in (word.strip() for word in names.split(",")):
                if msb is None:
                    ports[name] = direction
                    continue
                buses[name] = (int(msb), int(lsb))
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ValueError(f"{path}: no ports of module {TOP}")
    return ports, buses


def bus_ranges(names):
    buses = {}
    for name in names:
        base, bit = split_bit(name)
        if bit is not None:
            buses.setdefault(base, []).append(bit)
    return {base: (max(bits), min(bits)) for base, bits in buses.items()}


# Ports and directions, bit by bit, against the LEF
def compare_ports(reference, other, label):
    for name in sorted(set(reference) - set(other)):
        fail(f"port {name}: in the LEF, missing from {label}")
    for name in sorted(set(other) - set(reference)):
        fail(f"port {name}: in {label}, missing from the LEF")
    for name in sorted(set(reference) & set(other)):
        if reference[name] != other[name]:
            fail(f"port {name}: LEF {reference[name]}, {label} {other[name]}")


def compare_buses(reference, other, label):
    for base in sorted(set(reference) | set(other)):
        if reference.get(base) != other.get(base):
            fail(f"bus {base}: LEF {format_range(reference.get(base))}, {label} {format_range(other.get(base))}")


def format_range(bits):
    return "none" if bits is None else f"[{bits[0]}:{bits[1]}] ({abs(bits[0] - bits[1]) + 1} bits)"


def lef_edge(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    if x0 == 0:
        return "west", y0
    if x1 == width:
        return "east", y0
    if y1 == height:
        return "north", x0
    if y0 == 0:
        return "south", x0
    return None, None


# Pin table against the LEF shapes
def check_pin_table(path, lef_pins, size):
    with open(path) as table:
        rows = list(csv.DictReader(table))
    by_name = {}
    for row in rows:
        if row["pin"] in by_name:
            fail(f"pin table: {row['pin']} appears twice")
        by_name[row["pin"]] = row
    for name in sorted(set(lef_pins) - set(by_name)):
        fail(f"pin table: {name} is in the LEF but not in the table")
    for name in sorted(set(by_name) - set(lef_pins)):
        fail(f"pin table: {name} is in the table but not in the LEF")

    edges = {edge: [] for edge in EDGES}
    for name, pin in lef_pins.items():
        if len(pin["shapes"]) != 1:
            fail(f"LEF pin {name} has {len(pin['shapes'])} shapes, expected one")
            continue
        edge, along = lef_edge(pin["shapes"][0], size)
        if edge is None:
            fail(f"LEF pin {name} is not on the die edge")
            continue
        edges[edge].append((along, name))
    expected_order = {}
    for edge, pins in edges.items():
        for order, (_, name) in enumerate(sorted(pins), start=1):
            expected_order[name] = (edge, order)

    for name in sorted(set(by_name) & set(lef_pins)):
        row = by_name[name]
        pin = lef_pins[name]
        if len(pin["shapes"]) != 1 or name not in expected_order:
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        if row["direction"] != pin["direction"]:
            fail(f"pin table: {name} is {row['direction']}, the LEF says {pin['direction']}")
        if row["layer"] != layer:
            fail(f"pin table: {name} on {row['layer']}, the LEF has it on {layer}")
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        listed = (float(row["x_um"]), float(row["y_um"]))
        if max(abs(centre[0] - listed[0]), abs(centre[1] - listed[1])) > POSITION_TOLERANCE_UM:
            fail(f"pin table: {name} at ({listed[0]:.4f}, {listed[1]:.4f}), the LEF has it at "
                 f"({centre[0]:.4f}, {centre[1]:.4f})")
        edge, order = expected_order[name]
        if (row["edge"], int(row["order"])) != (edge, order):
            fail(f"pin table: {name} is {row['edge']} {row['order']}, the LEF places it {edge} {order}")
    return rows


# Pin table against the database
def check_database(path, rows):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    by_name = {row["pin"]: row for row in rows}
    seen = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        seen.add(name)
        if name not in by_name:
            fail(f"database pin {name} is not in the pin table")
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            fail(f"database pin {name} has {len(boxes)} shapes, expected one")
            continue
        box = boxes[0]
        row = by_name[name]
        centre = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
        listed = (float(row["x_um"]), float(row["y_um"]))
        if max(abs(centre[0] - listed[0]), abs(centre[1] - listed[1])) > POSITION_TOLERANCE_UM:
            fail(f"pin table: {name} at ({listed[0]:.4f}, {listed[1]:.4f}), the database has it at "
                 f"({centre[0]:.4f}, {centre[1]:.4f})")
        if box.getTechLayer().getName() != row["layer"]:
            fail(f"pin table: {name} on {row['layer']}, the database has it on {box.getTechLayer().getName()}")
        if bterm.getIoType().lower() != row["direction"]:
            fail(f"pin table: {name} is {row['direction']}, the database says {bterm.getIoType().lower()}")
    for name in sorted(set(by_name) - seen):
        fail(f"pin table: {name} is not a signal pin of the database")
    return len(seen)


# Clock-to-output, setup and hold figures of each corner
def liberty_figures(corner, arcs):
    clock_to_output = []
    clock_to_trace = []
    setup = []
    hold = []
    for pin, timing in arcs:
        if timing["attrs"].get("related_pin") != "clk_core":
            continue
        kind = timing["attrs"].get("timing_type")
        if kind == "rising_edge":
            clock_to_output.append(max(first_value(timing, "cell_rise"), first_value(timing, "cell_fall")))
            if pin.startswith("trace_"):
                clock_to_trace.append(clock_to_output[-1])
        elif kind == "setup_rising":
            setup.append(max(first_value(timing, "rise_constraint"), first_value(timing, "fall_constraint")))
        elif kind == "hold_rising":
            hold.append(max(first_value(timing, "rise_constraint"), first_value(timing, "fall_constraint")))
    if not clock_to_output or not setup or not hold:
        fail(f"awka_dtf_{corner}.lib has no clk_core arcs of some kind "
             f"({len(clock_to_output)} clock-to-output, {len(setup)} setup, {len(hold)} hold)")
        return None
    print(f"{corner}: clk_core to output {len(clock_to_output)} arcs, {min(clock_to_output):.1f} to "
          f"{max(clock_to_output):.1f} ps at the smallest load ({len(clock_to_trace)} to trace_*, "
          f"{min(clock_to_trace, default=0):.1f} to {max(clock_to_trace, default=0):.1f} ps); setup {len(setup)} "
          f"arcs, {min(setup):.1f} to {max(setup):.1f} ps; hold {len(hold)} arcs, {min(hold):.1f} to "
          f"{max(hold):.1f} ps")
    return statistics.median(clock_to_output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--odb", help="final database that the pin table must match")
    args = parser.parse_args()

    def view(name):
        return os.path.join(args.views, name)

    # Every view present
    expected = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}.spef", f"{TOP}_pins.csv"]
    expected += [f"{TOP}_{corner}.lib" for corner in CORNERS] + [f"{TOP}_{mode}.sdc" for mode in MODES]
    missing = [name for name in expected if not os.path.isfile(view(name)) or os.path.getsize(view(name)) == 0]
    for name in missing:
        fail(f"view {name} is missing or empty")
    if missing:
        return finish()

    try:
        macro, size, lef_pins, supplies = read_lef(view(f"{TOP}.lef"))
        lef_directions = {name: pin["direction"] for name, pin in lef_pins.items()}
        lef_buses = bus_ranges(lef_pins)
        print(f"LEF: macro {macro}, {size[0]:g} x {size[1]:g} um, {len(lef_pins)} signal pins, "
              f"supplies {', '.join(sorted(supplies)) or 'none'}")
        if macro != TOP:
            fail(f"LEF macro is {macro}, expected {TOP}")
        if not any(pin["use"] == "POWER" for pin in supplies.values()) or \
                not any(pin["use"] == "GROUND" for pin in supplies.values()):
            fail("LEF has no POWER or no GROUND pin")

        # Netlist
        netlist_directions, netlist_buses = netlist_ports(view(f"{TOP}.v"))
        print(f"netlist: {len(netlist_directions)} port bits, {len(netlist_buses)} buses")
        compare_ports(lef_directions, netlist_directions, "the netlist")
        compare_buses(lef_buses, netlist_buses, "the netlist")

        # Liberty at each corner; supply pins are plain inputs in the model
        medians = {}
        for corner in CORNERS:
            label = f"awka_dtf_{corner}.lib"
            cell, directions, buses, arcs = liberty_ports(view(label))
            if cell != TOP:
                fail(f"{label}: cell is {cell}, expected {TOP}")
            signal = {name: direction for name, direction in directions.items() if name not in supplies}
            print(f"{label}: {len(signal)} port bits, {len(buses)} buses, {len(arcs)} timing arcs")
            compare_ports(lef_directions, signal, label)
            compare_buses(lef_buses, buses, label)
            medians[corner] = liberty_figures(corner, arcs)

        # The corners must be distinct models, slowest first
        if None not in medians.values():
            if not medians["ss"] > medians["tt"] > medians["ff"]:
                fail("median clk_core to output delay is not SS > TT > FF "
                     f"({medians['ss']:.1f}, {medians['tt']:.1f}, {medians['ff']:.1f} ps)")

        # Pin order
        rows = check_pin_table(view(f"{TOP}_pins.csv"), lef_pins, size)
        counts = {edge: sum(1 for row in rows if row["edge"] == edge) for edge in EDGES}
        print("pin table: " + ", ".join(f"{counts[edge]} {edge}" for edge in EDGES))
        if args.odb:
            pins = check_database(args.odb, rows)
            print(f"database: {pins} signal pins compared with the pin table")
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        fail(f"cannot read the views: {error!r}")
    return finish()


def finish():
    if failures:
        print(f"VIEWS FAIL: {len(failures)} mismatches")
        return 1
    print("VIEWS PASS")
    return 0


# openroad -python turns sys.exit into a traceback with status 1, so the
# status is set by os._exit after a flush.
if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"VIEWS FAIL: could not run: {error!r}")
        status = 2
    sys.stdout.flush()
    os._exit(status)
