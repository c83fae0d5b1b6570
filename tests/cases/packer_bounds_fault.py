#!/usr/bin/env python3
# The packer bounds must fail on a copy of the RTL whose idle marker is 120 bytes long
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECKS = ("packer_window_end", "packer_low_fill_end")

out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "docs", "packer_bounds_fault")
command = [sys.executable, os.path.join(ROOT, "scripts", "packer_bounds.py"), "--out", out, "--idle-marker-bytes", "120"]
result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
print(result.stdout, end="")

missing = [check for check in CHECKS if f"{check}:" not in result.stdout]
if result.returncode == 0 or missing:
    print(f"packer bounds did not fail as they must (exit {result.returncode}, silent: {', '.join(missing) or 'none'})")
    sys.exit(1)
print("packer bounds failed on the long idle marker, as they must")
