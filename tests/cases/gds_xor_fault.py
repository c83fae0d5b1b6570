#!/usr/bin/env python3
# The GDS XOR must pass a layout against itself and fail on a copy with a
# moved cell and a changed M1 shape (run with $PYTHON_EXE)
import argparse
import os
import re
import subprocess
import sys

import klayout.db as kdb

XOR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "gds_xor.py")
M1 = (19, 0)
CELL = "NAND2x1_ASAP7_75t_L"
# A move off the gate pitch and the row grid, so that no layer lines up again
MOVE_UM = (0.5, 0.1)
TAB_UM = (0.5, 0.036)


def run_xor(a_gds, b_gds, report, threads):
    result = subprocess.run([sys.executable, XOR, a_gds, b_gds, "--report", report, "--threads", str(threads)],
                            capture_output=True, text=True, timeout=3600)
    print(result.stdout[-3000:] + result.stderr[-3000:])
    return result.returncode


def places(report):
    found = []
    with open(report) as text:
        for line in text:
            match = re.match(r"\s*diff (\d+)/(\d+) (\S+) (\S+) (\S+) (\S+)", line)
            if match:
                layer = (int(match.group(1)), int(match.group(2)))
                found.append((layer, kdb.DBox(*map(float, match.group(3, 4, 5, 6)))))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    # One M1 rail of the top cell gets a tab at its east end. Cell rails lie
    # under the top cell's rails, so a shortened rail would show no difference.
    rails = sorted((shape for shape in top.shapes(layout.find_layer(*M1)).each()),
                   key=lambda shape: (shape.dbbox().bottom, shape.dbbox().left))
    if not rails:
        raise SystemExit("xor fault: the top cell has no M1 shape")
    rail = rails[len(rails) // 2]
    rail_box = rail.dbbox()
    tab = kdb.DBox(rail_box.right - TAB_UM[0], rail_box.top, rail_box.right, rail_box.top + TAB_UM[1])
    outline = [kdb.DPoint(rail_box.left, rail_box.bottom), kdb.DPoint(rail_box.right, rail_box.bottom),
               kdb.DPoint(tab.right, tab.top), kdb.DPoint(tab.left, tab.top), kdb.DPoint(tab.left, tab.bottom),
               kdb.DPoint(rail_box.left, rail_box.top)]
    top.shapes(layout.find_layer(*M1)).insert(kdb.DPolygon(outline))
    top.shapes(layout.find_layer(*M1)).erase(rail)
    print(f"M1 rail {rail_box} given a tab {tab}")

    # Move one logic cell well away from that rail
    moved = None
    for instance in top.each_inst():
        if instance.cell.name == CELL and not instance.dbbox().enlarged(5.0, 5.0).overlaps(rail_box):
            moved = instance
            break
    if moved is None:
        raise SystemExit(f"xor fault: no {CELL} to move")
    old_box = moved.dbbox()
    moved.transform(kdb.DTrans(*MOVE_UM))
    cell_box = old_box + moved.dbbox()
    print(f"{CELL} at {old_box} moved by {MOVE_UM} um")

    faulty = os.path.join(args.out, "fault.gds")
    layout.write(faulty)

    # Against itself, then against the faulty copy
    misses = 0
    code = run_xor(args.gds, args.gds, os.path.join(args.out, "self.txt"), args.threads)
    print(f"self XOR: exit {code}, {'passed' if code == 0 else 'FAILED'}")
    misses += code != 0

    report = os.path.join(args.out, "fault.txt")
    code = run_xor(args.gds, faulty, report, args.threads)
    print(f"fault XOR: exit {code}, {'failed as it must' if code == 1 else 'MISSED'}")
    misses += code != 1
    found = places(report) if os.path.isfile(report) else []
    rail_caught = any(layer == M1 and box.overlaps(tab) for layer, box in found)
    cell_caught = any(layer != M1 and box.overlaps(cell_box) for layer, box in found)
    print(f"changed M1 shape: {'caught' if rail_caught else 'MISSED'}")
    print(f"moved cell: {'caught' if cell_caught else 'MISSED'}")
    misses += (not rail_caught) + (not cell_caught)

    os.remove(faulty)
    print(f"xor faults: {misses} missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
