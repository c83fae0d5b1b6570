#!/usr/bin/env python3
# Damaged copies of a routed database that clock_rule_spacing.py must refuse (run with openroad -python)
import os
import subprocess
import sys

import odb

CHECK = "scripts/clock_rule_spacing.py"


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def run(base, database):
    result = subprocess.run(["openroad", "-python", "-no_init", "-exit", CHECK, "--base", base, database],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def trunk_segment(block, layer):
    # the longest straight M3 segment of a net with the rule
    best = None
    for net in block.getNets():
        if net.getNonDefaultRule() is None or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        paths.begin(net.getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia() or shape.getTechLayer().getName() != layer.getName():
                    continue
                if shape.getDX() == layer.getWidth() and (best is None or shape.getDY() > best[1].dy()):
                    best = (net, odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return best


def wire_beside_trunk(block):
    # A vertical M3 wire of a signal net at the minimum spacing to the right
    # of a trunk wire, two microns long, appended to the net's own wire
    layer = block.getTech().findLayer("M3")
    trunk, box = trunk_segment(block, layer)
    victim = next(net for net in block.getNets()
                  if net.getNonDefaultRule() is None and net.getSigType() == "SIGNAL" and net.getWire() is not None)
    x = box.xMax() + layer.getSpacing() + layer.getWidth() // 2
    y = (box.yMin() + box.yMax()) // 2
    encoder = odb.dbWireEncoder()
    encoder.append(victim.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y - 1000)
    encoder.addPoint(x, y + 1000)
    encoder.end()
    return victim.getName(), trunk.getName()


def rule_taken_off(block):
    for net in block.getNets():
        if net.getNonDefaultRule() is not None:
            net.setNonDefaultRule(None)


def main():
    database, work = sys.argv[1:3]
    os.makedirs(work, exist_ok=True)
    misses = 0

    code, output = run(database, database)
    print(f"same database: exit {code}")
    if code != 0 or "clock_rule_spacing: PASS" not in output:
        print(output)
        misses += 1

    db, block = load(database)
    victim, trunk = wire_beside_trunk(block)
    path = os.path.join(work, "wire_beside_trunk.odb")
    odb.write_db(db, path)
    odb.dbDatabase.destroy(db)
    code, output = run(database, path)
    named = [line for line in output.splitlines() if victim in line and trunk in line]
    caught = code == 1 and "FAIL" in output and named != []
    print(f"wire_beside_trunk ({victim} against {trunk}): exit {code}, {'caught' if caught else 'MISSED'}")
    print("\n".join(line for line in output.splitlines() if "new places" in line or "FAIL" in line or line in named))
    misses += not caught

    db, block = load(database)
    rule_taken_off(block)
    path = os.path.join(work, "rule_taken_off.odb")
    odb.write_db(db, path)
    odb.dbDatabase.destroy(db)
    code, output = run(database, path)
    caught = code == 1 and "no net carries a non-default rule" in output
    print(f"rule_taken_off: exit {code}, {'caught' if caught else 'MISSED'}")
    misses += not caught

    code, output = run(database, os.path.join(work, "missing.odb"))
    caught = code == 1 and "no database" in output
    print(f"missing_database: exit {code}, {'caught' if caught else 'MISSED'}")
    misses += not caught

    print(f"clock_rule_spacing faults: {misses} missed")
    sys.stdout.flush()
    os._exit(1 if misses else 0)


if __name__ == "__main__":
    main()
