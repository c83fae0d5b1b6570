#!/usr/bin/env python3
# The views check must fail on a copy of the views with planted faults
import argparse
import os
import re
import shutil
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_views.py")

# Each fault, and a line that the check must print for it
FAULTS = {
    "netlist port renamed": "port credit_return: in the LEF, missing from the netlist",
    "Liberty direction flipped": "port txn_abort: LEF input, awka_dtf_tt.lib output",
    "Liberty bus widened": "bus lane1_size: LEF [1:0] (2 bits), awka_dtf_ff.lib [2:0] (3 bits)",
    "pin moved, against the LEF": "pin table: clk_core at ({moved}), the LEF has it at",
    "pin moved, against the database": "pin table: clk_core at ({moved}), the database has it at",
}


def edit(path, pattern, replacement, count=0):
    with open(path) as source:
        text = source.read()
    changed, found = re.subn(pattern, replacement, text, count=count, flags=re.S)
    if not found:
        raise SystemExit(f"views fault: {pattern!r} not found in {path}")
    with open(path, "w") as target:
        target.write(changed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Copy of the views; the large layout files are linked
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    for name in os.listdir(args.views):
        source = os.path.abspath(os.path.join(args.views, name))
        if not os.path.isfile(source):
            continue
        if name.endswith((".gds", ".spef")):
            os.symlink(source, os.path.join(args.out, name))
        else:
            shutil.copy(source, args.out)

    def view(name):
        return os.path.join(args.out, name)

    # Faults
    edit(view("awka_dtf.v"), r"\bcredit_return\b", "credit_retrn")
    edit(view("awka_dtf_tt.lib"), r'(pin\("txn_abort"\) \{\s*direction : )input', r"\1output", count=1)
    edit(view("awka_dtf_ff.lib"), r'(type \("lane1_size"\) \{.*?bit_width : )2(;\s*bit_from : )1', r"\g<1>3\g<2>2",
         count=1)

    # clk_core one micron east; it keeps its order, so only the position gives it away
    with open(view("awka_dtf_pins.csv")) as table:
        rows = table.read().splitlines()
    for number, row in enumerate(rows):
        fields = row.split(",")
        if fields[0] == "clk_core":
            fields[5] = f"{float(fields[5]) + 1.0:.4f}"
            moved = f"{fields[5]}, {fields[6]}"
            rows[number] = ",".join(fields)
            break
    else:
        raise SystemExit("views fault: clk_core is not in the pin table")
    with open(view("awka_dtf_pins.csv"), "w") as table:
        table.write("\n".join(rows) + "\n")

    result = subprocess.run(["openroad", "-python", CHECK, "--views", args.out, "--odb", args.odb],
                            capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    print(output)
    misses = 0
    if result.returncode != 1:
        print(f"views fault: the check exited with {result.returncode}, expected 1")
        misses += 1
    for fault, line in FAULTS.items():
        caught = line.format(moved=moved) in output
        print(f"{fault}: {'caught' if caught else 'MISSED'}")
        misses += not caught
    print(f"views faults: {misses} missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
