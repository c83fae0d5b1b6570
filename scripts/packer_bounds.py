#!/usr/bin/env python3
# Every testbench run with the packer window bounds bound into the RTL
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from reset_x_check import CheckError, cell_models, sram_model  # noqa: E402

BOUNDS = os.path.join(ROOT, "tb", "awka_dtf_packer_bounds.sv")
IDLE_MARKER = "assign length6 = idle_marker ? 7'(MARKER_BYTES) : bundle_len_q;"
RUN_SECONDS = 120


def copy_rtl(design, out, idle_marker_bytes):
    os.makedirs(os.path.join(out, "rtl"))
    files = []
    for path in design["files"]:
        with open(os.path.join(ROOT, path)) as handle:
            text = handle.read()

        # Fault cases give the idle marker another length
        if idle_marker_bytes is not None and os.path.basename(path) == "dtf_packer.sv":
            if text.count(IDLE_MARKER) != 1:
                raise CheckError(f"'{IDLE_MARKER}' not found once in {path}")
            text = text.replace(IDLE_MARKER, IDLE_MARKER.replace("MARKER_BYTES", str(idle_marker_bytes)))

        target = os.path.join(out, "rtl", os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(text)
        files.append(target)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "docs", "packer_bounds"))
    parser.add_argument("--idle-marker-bytes", type=int)
    args = parser.parse_args()

    with open(os.path.join(ROOT, "designs", "awka_dtf.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)

    try:
        rtl_files = copy_rtl(design, args.out, args.idle_marker_bytes)
        _, cell_file, _ = cell_models(rtl_files, args.out)
        sram_file = sram_model(args.out)
    except CheckError as error:
        print(f"packer_bounds: FAIL, {error}")
        return 1

    # Build
    build = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "2",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
        "--x-initial", "unique", "--x-assign", "unique",
        "--Mdir", os.path.join(args.out, "obj"), "--top-module", bench["top"], "-o", "bench",
        cell_file, sram_file, *rtl_files,
        *(os.path.join(ROOT, path) for path in bench["files"]), BOUNDS,
    ]
    with open(os.path.join(args.out, "build.log"), "w") as log:
        if subprocess.run(build, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"packer_bounds: FAIL, the bench did not build ({args.out}/build.log)")
            return 1

    # Runs
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    failed = []
    for plusargs in bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        command = [os.path.join(args.out, "obj", "bench"), *plusargs.split(), period]
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            output = f"timed out after {RUN_SECONDS} s"
        with open(os.path.join(args.out, f"run.{name}.log"), "w") as log:
            log.write(output)

        lines = output.splitlines()
        checked = sum(1 for line in lines if re.match(r"packer bounds: checking \S+u_packer", line))
        bounds = [line for line in lines if re.search(r"\bpacker_(window_end|low_fill_end):", line)]
        printed = [line for line in lines if line.startswith(("BENCH PASS", "BENCH FAIL"))]
        passed = bool(printed) and printed[-1] == "BENCH PASS" and not any(line.startswith("BENCH FAIL") for line in printed)
        if checked != 1:
            verdict = f"FAIL, the bounds are bound into {checked} packers instead of one"
        elif bounds:
            verdict = "FAIL, the packer bounds failed"
        elif not passed:
            verdict = "FAIL, the run did not end in BENCH PASS"
        else:
            verdict = "pass"
        for line in bounds[:2]:
            print(f"  {line}")
        widest = next((line for line in lines if line.startswith("packer bounds: largest")), "")
        print(f"{name}: {verdict}{widest.replace('packer bounds:', ',')}")
        if verdict != "pass":
            failed.append(name)

    if failed:
        print(f"packer_bounds: FAIL in {len(failed)} of {len(bench['plusargs'])} runs")
        return 1
    print(f"packer_bounds: all {len(bench['plusargs'])} runs pass with the bounds checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
