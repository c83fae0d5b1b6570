#!/usr/bin/env python3
# Copies of the RTL with resets removed, on which reset_x_check.py must fail
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "reset_x_check.py")
OUT = os.path.join(ROOT, "build", "resetx", "fault")

# Each fault names the registers that lose their reset and a name that the
# check must report. With idle inputs a lone credit count hides behind the
# zero commit distance, so it shows only among the registers. Without the
# read pointer as well, the read request itself goes unknown and reaches
# trace_valid.
FAULTS = {
    "credits": {
        "file": "dtf_spec_store.sv",
        "registers": ["credits_q"],
        "expect": "u_spec_store.credits_q",
    },
    "read_pointer": {
        "file": "dtf_spec_store.sv",
        "registers": ["credits_q", "read_seq_q"],
        "expect": "signal=trace_valid",
    },
}


def remove_reset(text, register):
    pattern = re.compile(rf"if \(!rst_n\) begin\s*{register} <= [^;]*;\s*end else\s*")
    if len(pattern.findall(text)) != 1:
        raise SystemExit(f"reset of {register} not found exactly once")
    return pattern.sub("", text)


def main():
    broken = []
    for name, fault in FAULTS.items():
        rtl = os.path.join(OUT, name, "rtl")
        shutil.rmtree(rtl, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
        path = os.path.join(rtl, fault["file"])
        with open(path) as handle:
            text = handle.read()
        for register in fault["registers"]:
            text = remove_reset(text, register)
        with open(path, "w") as handle:
            handle.write(text)

        result = subprocess.run([sys.executable, CHECK, "--rtl", rtl, "--out", os.path.join(OUT, name)],
                                capture_output=True, text=True)
        with open(os.path.join(OUT, name, "check.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        reported = [line.strip() for line in lines if line.startswith("  UNKNOWN")]
        for line in reported[:3] + [line for line in lines if line.startswith("FAIL")]:
            print(f"{name}: {line}")
        caught = (result.returncode != 0 and "RESET X FAIL" in lines
                  and any(fault["expect"] in line for line in lines if "UNKNOWN" in line))
        if caught:
            print(f"{name}: reset check failed on {fault['expect']}, as it must")
        else:
            print(f"{name}: reset check did not fail on {fault['expect']} (exit {result.returncode})")
            broken.append(name)

    if broken:
        print("reset check missed: " + ", ".join(broken))
        return 1
    print("reset check caught every fault")
    return 0


if __name__ == "__main__":
    sys.exit(main())
