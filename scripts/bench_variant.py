#!/usr/bin/env python3
"""Design list of a revision with its sources moved to another folder and the bench runs replaced."""
import json
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: bench_variant.py DESIGN_JSON SOURCE_FOLDER PLUSARGS...")
    design_path, folder, plusargs = sys.argv[1], sys.argv[2].rstrip("/"), sys.argv[3:]
    with open(design_path) as handle:
        design = json.load(handle)

    def moved(path):
        match = re.match(r".*/src/((rtl|tb)/.+)$", path)
        if not match:
            sys.exit(f"bench_variant: {path} is not under a patched source folder")
        return f"{folder}/{match.group(1)}"

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["plusargs"] = plusargs
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
