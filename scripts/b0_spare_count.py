#!/usr/bin/env python3
# Spare cells taken by each change of B0 and B1, from the ECOs' lists and, with
# --odb, the database (plain python3 for the lists alone; openroad -python with --odb)
import argparse
import collections
import os
import re
import sys

CHANGE_LIMITS = {1: 30, 3: 30}
SPARE_KINDS = ("nand2x1", "nor2x1", "invx1", "aoi21x1", "oai21x1", "ao22x1", "xor2x1", "bufx2", "sdfhx1")
SPARE_NAME = re.compile(r"^(spare_\d+)_(" + "|".join(SPARE_KINDS) + r")_\d+$")
TIE_NAME = re.compile(r"^(spare_\d+)_tie$")

failures = []


def fail(message):
    failures.append(message)


def read_changes(path):
    changes = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 3 or not fields[0].isdigit():
                fail(f"{path} line {number} is not 'change cell master': {line.strip()}")
                continue
            changes.append((int(fields[0]), fields[1], fields[2]))
    return changes


def check_list(changes):
    seen = set()
    for change, cell, master in changes:
        if cell in seen:
            fail(f"{cell} is listed twice")
        seen.add(cell)
        match = SPARE_NAME.match(cell)
        if not match:
            fail(f"{cell} (change {change}) is not a spare cell")
        elif not master.lower().startswith(match.group(2) + "_asap7_75t_"):
            fail(f"{cell} (change {change}) is listed as {master}, which is not its spare type")

    # A revision carries every change before its own, so each limited change
    # up to the last one listed must have cells
    last = max((item[0] for item in changes), default=0)
    for change in sorted(CHANGE_LIMITS):
        if change <= last and not any(item[0] == change for item in changes):
            fail(f"no cell is listed for change {change}")


def report(changes):
    by_change = collections.defaultdict(collections.Counter)
    for change, _, master in changes:
        by_change[change][master.split("_ASAP7")[0]] += 1
    for change in sorted(by_change):
        count = sum(by_change[change].values())
        kinds = ", ".join(f"{kind} {number}" for kind, number in sorted(by_change[change].items()))
        limit = CHANGE_LIMITS.get(change)
        bound = f", limit {limit}" if limit else ""
        print(f"change {change}: {count} spare cells ({kinds}){bound}")
        if limit is not None and count > limit:
            fail(f"change {change} uses {count} spare cells, over its limit of {limit}")


# A spare gate is in use once an input leaves its island's tie net or its
# output is connected, and a spare flop once its D leaves the tie net.
def used_spares(block):
    ties = {}
    for inst in block.getInsts():
        match = TIE_NAME.match(inst.getName())
        if match:
            ties[match.group(1)] = inst.findITerm("L").getNet()
    if not ties:
        fail("the database has no spare island")
    used = {}
    for inst in block.getInsts():
        match = SPARE_NAME.match(inst.getName())
        if not match:
            continue
        tie = ties.get(match.group(1))
        in_use = False
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if match.group(2) == "sdfhx1":
                in_use |= pin == "D" and (net is None or tie is None or net.getName() != tie.getName())
            elif iterm.isInputSignal():
                in_use |= net is None or tie is None or net.getName() != tie.getName()
            elif iterm.isOutputSignal():
                in_use |= net is not None
        if in_use:
            used[inst.getName()] = inst.getMaster().getName()
    return used


def check_database(changes, path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    used = used_spares(block)
    listed = {cell: (change, master) for change, cell, master in changes}
    for cell, (change, master) in sorted(listed.items()):
        inst = block.findInst(cell)
        if inst is None:
            fail(f"{cell} (change {change}) is not in the database")
            continue
        if inst.getMaster().getName() != master:
            fail(f"{cell} (change {change}) is {inst.getMaster().getName()} in the database, not {master}")
        if SPARE_NAME.match(cell) and cell not in used:
            fail(f"{cell} (change {change}) is not used in the database")
    for cell in sorted(set(used) - set(listed)):
        fail(f"{cell} is used in the database but belongs to no change")
    print(f"database: {len(used)} spare cells in use")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes", nargs="+", help="b0_changes.txt, and b1_changes.txt for B1, from the ECO's results")
    parser.add_argument("--odb", help="database whose spare cells are held against the list")
    arguments = parser.parse_args()

    changes = []
    for path in arguments.changes:
        listed = read_changes(path)
        if not listed:
            fail(f"{path} lists no cell")
        changes += listed
    check_list(changes)
    report(changes)
    if arguments.odb:
        check_database(changes, arguments.odb)

    for line in failures:
        print(f"FAIL {line}")
    if failures:
        print(f"b0_spare_count: {len(failures)} misses")
        sys.stdout.flush()
        os._exit(1)
    print("b0_spare_count: every change within its spare cells")
    sys.stdout.flush()
    os._exit(0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"b0_spare_count: could not run: {error!r}")
        sys.stdout.flush()
        os._exit(2)
