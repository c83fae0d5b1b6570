#!/usr/bin/env python3
# Floorplan, pin, scan and spare targets of a placed awka_dtf (run with openroad -python)
import argparse
import math
import os
import re
import sys

import odb

UTILISATION = 53.0
UTILISATION_TOLERANCE = 2.0
ASPECT = 1.3
ASPECT_TOLERANCE = 0.02
MACRO = "fakeram_256x64"
MACROS = 8
CHANNEL_UM = 15.0
CHANNEL_TOLERANCE_UM = 0.5
TOP_SIGNAL_LAYER = 7
CORE_CHAINS = 16
SPARE_SHARE = (1.5, 3.0)
SPARE_REACH_UM = 20.0
SPARE_PREFIX = "spare_"
SLVT_SHARE_MAX = 35.0
SPARE_TYPES = ("NAND2", "NOR2", "INV", "AOI21", "OAI21", "AO22", "XOR2", "BUF", "SDFH")

failures = []
notes = []


def fail(check, message):
    failures.append(f"{check}: {message}")


def um(value, dbu):
    return value / dbu


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def is_std_cell(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getType() == "CORE"


def is_physical(inst):
    name = inst.getMaster().getName()
    return name.startswith(("TAPCELL", "FILLER", "DECAP"))


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == MACRO]


# Floorplan: utilisation and aspect
def check_outline(block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    width = um(core.dx(), dbu)
    height = um(core.dy(), dbu)
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE", "CORE_WELLTAP"):
            if master.getName().startswith(("FILLER", "DECAP")):
                continue
            area += um(master.getWidth(), dbu) * um(master.getHeight(), dbu)
    utilisation = 100.0 * area / (width * height)
    aspect = width / height
    print(f"outline: core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}, utilisation {utilisation:.1f}%")
    if abs(utilisation - UTILISATION) > UTILISATION_TOLERANCE:
        fail("utilisation", f"{utilisation:.1f}% at the floorplan, target {UTILISATION}% +/- {UTILISATION_TOLERANCE}")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        fail("aspect", f"{aspect:.3f}, target {ASPECT}")
    for key, wanted in (("FLOORPLAN_UTILIZATION", UTILISATION / 100), ("CORE_ASPECT", ASPECT)):
        if key not in settings:
            fail("settings", f"{key} missing from the flow configuration")
        elif abs(float(settings[key]) - wanted) > 1e-6:
            fail("settings", f"{key} = {settings[key]}, target {wanted}")


# Macros: two rows flush north and south, mirrored pairs across 15 um channels, halos
def pin_side(inst):
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        pins = iterm.getBBox()
        xs.append((pins.xMin() + pins.xMax()) / 2)
    if not xs:
        return None
    mean = sum(xs) / len(xs)
    return "east" if mean > (box.xMin() + box.xMax()) / 2 else "west"


def check_macros(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    macros = macros_of(block)
    print(f"macros: {len(macros)} {MACRO}")
    if len(macros) != MACROS:
        fail("macros", f"{len(macros)} instances of {MACRO}, expected {MACROS}")
        return []
    rows = {"south": [], "north": []}
    for inst in macros:
        box = inst.getBBox()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail("macros", f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        if box.yMin() == core.yMin():
            rows["south"].append(inst)
        elif box.yMax() == core.yMax():
            rows["north"].append(inst)
        else:
            fail("macros", f"{inst.getName()} is flush with neither the north nor the south core edge")
        if inst.getHalo() is None:
            fail("keep-outs", f"{inst.getName()} has no halo")
    channels = []
    for side, insts in rows.items():
        if len(insts) != 4:
            fail("macros", f"{len(insts)} macros in the {side} row, expected 4")
            continue
        insts.sort(key=lambda inst: inst.getBBox().xMin())
        sides = [pin_side(inst) for inst in insts]
        print(f"  {side} row: " + ", ".join(f"{inst.getName()} {inst.getOrient()} pins {pin}" for inst, pin in zip(insts, sides)))
        if sides != ["east", "west", "east", "west"]:
            fail("macros", f"{side} row pin edges {sides}, expected mirrored pairs east, west, east, west")
            continue
        for first, second in ((insts[0], insts[1]), (insts[2], insts[3])):
            gap = um(second.getBBox().xMin() - first.getBBox().xMax(), dbu)
            if abs(gap - CHANNEL_UM) > CHANNEL_TOLERANCE_UM:
                fail("macros", f"channel between {first.getName()} and {second.getName()} is {gap:.2f} um, expected {CHANNEL_UM}")
            bottom = max(first.getBBox().yMin(), second.getBBox().yMin())
            top = min(first.getBBox().yMax(), second.getBBox().yMax())
            channels.append((first.getBBox().xMax(), bottom, second.getBBox().xMin(), top))
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    for lx, ly, ux, uy in channels:
        covered = any(box.xMin() < ux and box.xMax() > lx and box.yMin() < uy + 4 * dbu and box.yMax() > ly - 4 * dbu
                      for box in blockages)
        if not covered:
            fail("keep-outs", f"no placement blockage at the channel x {um(lx, dbu):.2f} to {um(ux, dbu):.2f} um")
    return macros


# Pins: sides, lane order, layers
def pin_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return boxes


def check_pins(block, macros, settings):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    macro_boxes = [inst.getBBox() for inst in macros]
    row_lx = min((box.xMin() for box in macro_boxes), default=core.xMax())
    south_top = max((box.yMax() for box in macro_boxes if box.yMin() == core.yMin()), default=core.yMin())
    north_bottom = min((box.yMin() for box in macro_boxes if box.yMax() == core.yMax()), default=core.yMax())
    cells = [centre(inst.getBBox()) for inst in block.getInsts() if is_std_cell(inst) and not is_physical(inst)]
    cell_x = sum(x for x, _ in cells) / len(cells) if cells else 0
    rules = [
        (r"lane\d_.*|txn_.*", "west"),
        (r"trace_.*|credit_return", "east"),
        (r"ring_.*", "north"),
        (r"clk_core|clk_ring|rst_core_n|rst_ring_n|scan_.*", "south"),
    ]
    lane_y = {}
    counts = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = pin_box(bterm)
        if not boxes:
            fail("pins", f"{name} has no pin shape")
            continue
        box = boxes[0]
        x, y = centre(box)
        side = ("west" if box.xMin() <= die.xMin() else "east" if box.xMax() >= die.xMax()
                else "south" if box.yMin() <= die.yMin() else "north" if box.yMax() >= die.yMax() else "inside")
        wanted = next((rule_side for pattern, rule_side in rules if re.fullmatch(pattern, name.split("[")[0])), None)
        counts[side] = counts.get(side, 0) + 1
        if wanted is None:
            fail("pins", f"{name} has no planned edge")
        elif side != wanted:
            fail("pins", f"{name} is on the {side} edge, planned {wanted}")
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                level = shape.getTechLayer().getRoutingLevel()
                if level > TOP_SIGNAL_LAYER:
                    fail("layers", f"{name} has a pin on {shape.getTechLayer().getName()}, above M{TOP_SIGNAL_LAYER}")
        match = re.match(r"lane(\d)_", name)
        if match:
            lane_y.setdefault(int(match.group(1)), []).append(y)
        if re.match(r"trace_|credit_return", name) and not (south_top <= y <= north_bottom):
            fail("pins", f"{name} at y {um(y, dbu):.2f} um is outside the middle band")
        if name.startswith("ring_") and x > row_lx:
            fail("pins", f"{name} at x {um(x, dbu):.2f} um is above the SRAM row")
        if name == "clk_core" and abs(x - cell_x) > 0.15 * core.dx():
            fail("pins", f"clk_core at x {um(x, dbu):.2f} um is far from the standard-cell centre {um(cell_x, dbu):.2f} um")
    print("pins: " + ", ".join(f"{count} {side}" for side, count in sorted(counts.items())))
    means = [sum(lane_y[lane]) / len(lane_y[lane]) for lane in sorted(lane_y)]
    if len(means) != 4 or means != sorted(means):
        fail("pins", f"lanes are not in order from south to north (mean y {[round(um(m, dbu), 1) for m in means]})")
    for key, wanted in (("MAX_ROUTING_LAYER", f"M{TOP_SIGNAL_LAYER}"),):
        if settings.get(key) != wanted:
            fail("layers", f"{key} = {settings.get(key)}, expected {wanted}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for shape in net.getWire().getShapes() if hasattr(net.getWire(), "getShapes") else []:
            if shape.getTechLayer() is not None and shape.getTechLayer().getRoutingLevel() > TOP_SIGNAL_LAYER:
                fail("layers", f"net {net.getName()} has wire on {shape.getTechLayer().getName()}")
                break


# Scan: chains traced in the netlist
def driver_of(net):
    if net is None:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm.getName())
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT" and iterm.getSigType() == "SIGNAL":
            return ("inst", iterm.getInst())
    return None


def through_buffers(net):
    # The flow buffers scan_en for slew in long chains, so follow up to a
    # thousand buffers before giving up.
    for _ in range(1000):
        source = driver_of(net)
        if source is None or source[0] == "port":
            return source
        inst = source[1]
        master = inst.getMaster()
        if master.isSequential():
            return source
        inputs = [iterm for iterm in inst.getITerms()
                  if iterm.getIoType() == "INPUT" and iterm.getSigType() == "SIGNAL"]
        if len(inputs) != 1:
            return source
        net = inputs[0].getNet()
    return None


def clock_domain(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        source = driver_of(net)
        if source is None:
            return None
        if source[0] == "port":
            return source[1]
        driver = source[1]
        pin = driver.findITerm("CLK") or driver.findITerm("A")
        if pin is None:
            return None
        net = pin.getNet()
    return None


def is_flop(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.isSequential() and not master.getName().startswith("ICG")


def check_scan(block):
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    plain = [inst.getName() for inst in flops if inst.findITerm("SI") is None]
    if plain:
        fail("scan", f"{len(plain)} flops without scan, first {plain[0]}")
    domains = {inst.getName(): clock_domain(inst) for inst in flops}
    successor = {}
    for inst in flops:
        si = inst.findITerm("SI")
        if si is None:
            continue
        source = through_buffers(si.getNet())
        if source is None:
            continue
        key = source[1] if source[0] == "port" else source[1].getName()
        if key in successor:
            fail("scan", f"{key} feeds the scan inputs of both {successor[key].getName()} and {inst.getName()}")
        successor[key] = inst
    on_chain = set()
    lengths = []
    for index in range(CORE_CHAINS + 1):
        wanted = "clk_core" if index < CORE_CHAINS else "clk_ring"
        port = f"scan_in[{index}]"
        chain = []
        key = port
        while key in successor and len(chain) <= len(flops):
            inst = successor[key]
            chain.append(inst)
            key = inst.getName()
        out_port = block.findBTerm(f"scan_out[{index}]")
        last = through_buffers(out_port.getNet()) if out_port else None
        if not chain:
            fail("scan", f"chain {index} from {port} reaches no flop")
            lengths.append(0)
            continue
        if last is None or last[0] != "inst" or last[1].getName() != chain[-1].getName():
            fail("scan", f"chain {index} does not end on scan_out[{index}] (last flop {chain[-1].getName()})")
        foreign = [inst.getName() for inst in chain if domains[inst.getName()] != wanted]
        if foreign:
            fail("scan", f"chain {index} on {wanted} holds {len(foreign)} flops of another domain, first {foreign[0]}")
        end = chain[-1]
        data = through_buffers(end.findITerm("D").getNet())
        first_stage = "sync.stage1_q" in end.getName() or (
            data is not None and ((data[0] == "port" and data[1].startswith("rst_"))
                                  or (data[0] == "inst" and domains.get(data[1].getName()) not in (None, wanted))))
        if first_stage:
            fail("scan", f"chain {index} ends on the synchroniser first stage {end.getName()}")
        for inst in chain:
            se_source = through_buffers(inst.findITerm("SE").getNet())
            if se_source != ("port", "scan_en"):
                fail("scan", f"{inst.getName()} has SE from {se_source}, not scan_en")
                break
        on_chain.update(inst.getName() for inst in chain)
        lengths.append(len(chain))
    missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    if missing:
        fail("scan", f"{len(missing)} of {len(flops)} flops on no chain, first {missing[0]}")
    core_lengths = lengths[:CORE_CHAINS]
    if core_lengths and max(core_lengths) - min(core_lengths) > max(2, 0.02 * max(core_lengths)):
        fail("scan", f"clk_core chains are unbalanced, {min(core_lengths)} to {max(core_lengths)} flops")
    print(f"scan: {len(flops)} flops, {len(lengths)} chains, clk_core lengths {min(core_lengths)} to {max(core_lengths)}, "
          f"clk_ring length {lengths[-1]}")


# Spares: share and reach
def check_spares(block, macros):
    dbu = block.getDbUnitsPerMicron()
    reach = SPARE_REACH_UM * dbu
    logic = [inst for inst in block.getInsts() if is_std_cell(inst) and not is_physical(inst)]
    spares = [inst for inst in logic if inst.getName().startswith(SPARE_PREFIX)
              and not inst.getMaster().getName().startswith("TIE")]
    share = 100.0 * len(spares) / len(logic) if logic else 0
    kinds = {kind for kind in SPARE_TYPES for inst in spares if inst.getMaster().getName().startswith(kind)}
    if set(SPARE_TYPES) - kinds:
        fail("spares", f"no spare of type {sorted(set(SPARE_TYPES) - kinds)}")
    if not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
        fail("spares", f"{len(spares)} spare cells are {share:.2f}% of {len(logic)}, target {SPARE_SHARE[0]} to {SPARE_SHARE[1]}%")
    for inst in spares:
        clock = inst.findITerm("CLK")
        if clock is not None and clock_domain(inst) != "clk_core":
            fail("spares", f"spare flop {inst.getName()} is not clocked by clk_core")
    bucket = reach
    grid = {}
    for inst in spares:
        x, y = centre(inst.getBBox())
        grid.setdefault((int(x // bucket), int(y // bucket)), []).append((x, y))

    def distance(x, y):
        best = math.inf
        gx, gy = int(x // bucket), int(y // bucket)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for sx, sy in grid.get((gx + dx, gy + dy), []):
                    best = min(best, math.hypot(x - sx, y - sy))
        return best

    worst = 0.0
    far = []
    for inst in logic:
        d = distance(*centre(inst.getBBox()))
        worst = max(worst, d)
        if d > reach:
            far.append(inst.getName())
    if far:
        fail("spares", f"{len(far)} cells beyond {SPARE_REACH_UM} um of a spare cell, first {far[0]}")
    edge_worst = 0.0
    for inst in macros:
        side = pin_side(inst)
        box = inst.getBBox()
        ys = [centre(iterm.getBBox())[1] for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
        x = box.xMax() if side == "east" else box.xMin()
        y = min(ys)
        while y <= max(ys):
            d = distance(x, y)
            edge_worst = max(edge_worst, d)
            if d > reach:
                fail("spares", f"pin edge of {inst.getName()} at y {um(y, dbu):.1f} um is {um(d, dbu):.1f} um from a spare cell")
                break
            y += dbu
    print(f"spares: {len(spares)} cells, {share:.2f}% of {len(logic)}, farthest cell {um(worst, dbu):.1f} um, "
          f"farthest SRAM pin edge point {um(edge_worst, dbu):.1f} um")


# SLVT share of the standard cells, physical-only cells aside
def check_slvt(block):
    cells = [inst for inst in block.getInsts() if is_std_cell(inst) and not is_physical(inst)]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))
    if not cells:
        fail("slvt", "no standard cells")
        return
    share = 100.0 * slvt / len(cells)
    print(f"slvt: {slvt} of {len(cells)} standard cells, {share:.1f}%")
    if share > SLVT_SHARE_MAX:
        fail("slvt", f"{share:.1f}% of standard cells are SLVT, limit {SLVT_SHARE_MAX}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="flow configuration (config.mk)")
    parser.add_argument("--floorplan", required=True, help="database after the floorplan")
    parser.add_argument("--placed", required=True, help="database after placement, spares and stitching")
    args = parser.parse_args()

    for path in (args.config, args.floorplan, args.placed):
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
    settings = read_settings(args.config)
    _, floorplan = load(args.floorplan)
    check_outline(floorplan, settings)
    _, block = load(args.placed)
    macros = check_macros(block)
    check_pins(block, macros, settings)
    check_scan(block)
    check_spares(block, macros)
    check_slvt(block)

    for line in failures:
        print(f"FAIL {line}")
    if failures:
        print(f"check_floorplan: {len(failures)} misses")
        sys.stdout.flush()
        os._exit(1)
    print("check_floorplan: all targets met")
    sys.stdout.flush()
    os._exit(0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"check_floorplan: could not run: {error!r}")
        sys.stdout.flush()
        os._exit(2)
