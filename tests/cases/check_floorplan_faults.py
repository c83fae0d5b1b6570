#!/usr/bin/env python3
# Damaged copies of a good placed database that check_floorplan.py must refuse (run with openroad -python)
import os
import subprocess
import sys

import odb

CHECK = "scripts/check_floorplan.py"


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def move_macro(block):
    inst = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x, y + 5 * block.getDbUnitsPerMicron())
    inst.setPlacementStatus("FIRM")


def lane_pin_east(block):
    die = block.getDieArea()
    bpin = block.findBTerm("lane0_valid").getBPins()[0]
    box = bpin.getBoxes()[0]
    layer, width, height = box.getTechLayer(), box.getDX(), box.getDY()
    odb.dbBox.destroy(box)
    odb.dbBox_create(bpin, layer, die.xMax() - width, die.yMax() // 2, die.xMax(), die.yMax() // 2 + height)


def pin_on_m8(block):
    bpin = block.findBTerm("ring_in_valid").getBPins()[0]
    box = bpin.getBoxes()[0]
    corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    odb.dbBox.destroy(box)
    odb.dbBox_create(bpin, block.getTech().findLayer("M8"), *corners)


def break_chain(block):
    flops = sorted(inst.getName() for inst in block.getInsts() if inst.findITerm("SI") is not None)
    block.findInst(flops[len(flops) // 2]).findITerm("SI").disconnect()


def hide_islands(block):
    # two neighbouring islands lose their spare names, so they count as logic
    core = block.getCoreArea()
    islands = {}
    for inst in block.getInsts():
        if inst.getName().startswith("spare_"):
            islands.setdefault(inst.getName()[:8], []).append(inst)
    target = (core.xMin() + core.dx() // 3, core.yMin() + core.dy() // 2)

    def offset(insts):
        x, y = insts[0].getLocation()
        return abs(x - target[0]) + abs(y - target[1])
    for island in sorted(islands.values(), key=offset)[:2]:
        for inst in island:
            inst.rename("hidden_" + inst.getName())


def ring_flop_on_core_chain(block):
    ring = [inst for inst in block.getInsts() if inst.findITerm("SI") is not None
            and inst.getName().startswith("u_ring")]
    core = block.findBTerm("scan_in[0]").getNet()
    si = ring[0].findITerm("SI")
    si.disconnect()
    si.connect(core)


def spares_thinned(block):
    # two in three spare cells lose their names, so they count as logic
    spares = sorted(inst.getName() for inst in block.getInsts() if inst.getName().startswith("spare_"))
    for name in spares[: 2 * len(spares) // 3]:
        block.findInst(name).rename("hidden_" + name)


def slvt_swap(block):
    # two in five LVT cells take their SLVT twin
    db = block.getDataBase()
    lvt = sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().getName().endswith("_ASAP7_75t_L"))
    for name in lvt[::2][: int(0.8 * len(lvt) // 2)]:
        inst = block.findInst(name)
        twin = db.findMaster(inst.getMaster().getName()[:-1] + "SL")
        if twin is not None:
            inst.swapMaster(twin)


FAULTS = [
    ("macro_off_edge", move_macro, "flush with neither"),
    ("lane_pin_east", lane_pin_east, "lane0_valid is on the east edge"),
    ("pin_above_m7", pin_on_m8, "above M7"),
    ("chain_broken", break_chain, "on no chain"),
    ("islands_hidden", hide_islands, "um of a spare cell"),
    ("domain_crossing", ring_flop_on_core_chain, "feeds the scan inputs of both"),
    ("slvt_share", slvt_swap, "are SLVT"),
    ("spares_thinned", spares_thinned, "spare cells are"),
]


def run(config, floorplan, placed):
    result = subprocess.run(["openroad", "-python", CHECK, "--config", config, "--floorplan", floorplan,
                             "--placed", placed], capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    config, floorplan, placed, work = sys.argv[1:5]
    os.makedirs(work, exist_ok=True)
    misses = 0

    code, output = run(config, floorplan, placed)
    print(f"clean: exit {code}")
    if code != 0:
        print(output)
        misses += 1

    for name, damage, message in FAULTS:
        db, block = load(placed)
        damage(block)
        path = os.path.join(work, f"{name}.odb")
        odb.write_db(db, path)
        code, output = run(config, floorplan, path)
        lines = [line for line in output.splitlines() if line.startswith("FAIL")]
        caught = code == 1 and any(message in line for line in lines)
        print(f"{name}: exit {code}, {'caught' if caught else 'MISSED'}: {lines[0] if lines else output[-200:]}")
        misses += not caught

    # a floorplan whose core is a tenth shorter, so utilization is too high
    db, block = load(floorplan)
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + core.dy() * 9 // 10))
    path = os.path.join(work, "floorplan_short.odb")
    odb.write_db(db, path)
    code, output = run(config, path, placed)
    caught = code == 1 and "FAIL utilisation" in output
    print(f"floorplan_short: exit {code}, {'caught' if caught else 'MISSED'}")
    misses += not caught

    # a flow setting off target
    bad_config = os.path.join(work, "config_aspect.mk")
    with open(config) as source, open(bad_config, "w") as target:
        target.write(source.read().replace("CORE_ASPECT = 1.3", "CORE_ASPECT = 1.0"))
    code, output = run(bad_config, floorplan, placed)
    caught = code == 1 and "CORE_ASPECT" in output
    print(f"config_aspect: exit {code}, {'caught' if caught else 'MISSED'}")
    misses += not caught

    print(f"check_floorplan faults: {misses} missed")
    sys.stdout.flush()
    os._exit(1 if misses else 0)


if __name__ == "__main__":
    main()
