#!/usr/bin/env python3
# The XOR of two revisions with --may-differ must list the layers that
# differ and fail on a copy with one box added on a layer outside the list
# (M8, which carries power from the top) (run with $PYTHON_EXE)
import argparse
import os
import subprocess
import sys

import klayout.db as kdb

XOR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "gds_xor.py")
M8 = (80, 0)
BOX_UM = (1.0, 0.1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--may-differ", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layer = layout.find_layer(*M8)
    if layer is None:
        raise SystemExit("xor layers fault: the layout has no M8")

    # A box in the middle of the die, clear of the M8 straps' edges or not:
    # either way it adds area on M8
    die = top.dbbox()
    centre = die.center()
    box = kdb.DBox(centre.x, centre.y, centre.x + BOX_UM[0], centre.y + BOX_UM[1])
    top.shapes(layer).insert(box)
    faulty = os.path.join(args.out, "fault.gds")
    layout.write(faulty)
    print(f"M8 box {box} added")

    report = os.path.join(args.out, "report.txt")
    result = subprocess.run([sys.executable, XOR, args.gds, faulty, "--report", report,
                             "--threads", str(args.threads), "--may-differ", args.may_differ],
                            capture_output=True, text=True, timeout=3600)
    print(result.stdout[-3000:] + result.stderr[-3000:])
    listed = any(line.startswith("XOR LAYERS:") and "M8" in line for line in result.stdout.splitlines())
    failed_on_m8 = "XOR FAIL on 80/0 (M8)" in result.stdout
    if result.returncode != 0 and listed and failed_on_m8:
        print("XOR LAYERS FAULT PASS: the added M8 box was listed and failed the XOR, as it must")
        return 0
    print("XOR LAYERS FAULT FAIL: the added M8 box was not listed and failed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
