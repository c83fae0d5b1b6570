#!/usr/bin/env python3
# Damaged copies of a good netlist or chain file that the scan shift simulation must refuse
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import scan_shift_sim  # noqa: E402

CHECK = os.path.join(ROOT, "scripts", "scan_shift_sim.py")


def instance_statement(text, name):
    pattern = re.compile(r"^\s*SDFH\w+\s+" + re.escape(scan_shift_sim.verilog_name(name).strip()) + r"\s+\(.*?\);",
                         re.S | re.M)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"{name} not found in the netlist")
    return match


def scan_input(statement):
    match = re.search(r"\.SI\((\\\S+ |[^)]*)\)", statement)
    if match is None:
        sys.exit(f"no SI pin in {statement[:80]}")
    return match


def swap_scan_inputs(text, first, second):
    # Exchange the SI nets of two neighbours, so that the first loops on itself
    # and the chain skips it
    edits = []
    for name in (first, second):
        statement = instance_statement(text, name)
        pin = scan_input(statement.group(0))
        edits.append([statement.start() + pin.start(1), statement.start() + pin.end(1), pin.group(1)])
    edits[0][2], edits[1][2] = edits[1][2], edits[0][2]
    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--kind", choices=("si-swap", "order"), default="si-swap")
    parser.add_argument("--chain", type=int, default=5)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    chain = scan_shift_sim.read_chains(args.chains)[args.chain]
    position = chain["length"] // 2
    first, second = chain["members"][position], chain["members"][position + 1]
    netlist = args.netlist
    chains = args.chains

    # si-swap: the netlist is wrong and the chain file right
    # order: the netlist is right and the chain file lists two flops the wrong way round
    if args.kind == "si-swap":
        with open(args.netlist) as handle:
            text = handle.read()
        netlist = os.path.join(args.out, "fault.v")
        with open(netlist, "w") as handle:
            handle.write(swap_scan_inputs(text, first, second))
        expected = [f"SI of {first} comes from flop {first}",
                    f"scan_out matches a chain of {chain['length'] - 1} flops with inverted polarity"]
    else:
        with open(args.chains) as handle:
            lines = handle.readlines()
        escaped = [re.sub(r"([\[\]])", r"\\\1", name) for name in (first, second)]
        index_a = lines.index(f"  {escaped[0]}\n")
        index_b = lines.index(f"  {escaped[1]}\n")
        lines[index_a], lines[index_b] = lines[index_b], lines[index_a]
        chains = os.path.join(args.out, "fault_chains.txt")
        with open(chains, "w") as handle:
            handle.writelines(lines)
        expected = [f"SI of {second} comes from flop {first}", "flops hold values of another position"]
    print(f"{args.kind}: {first} and {second}, positions {position} and {position + 1} of chain {args.chain}")

    command = [sys.executable, CHECK, "--netlist", netlist, "--chains", chains, "--out", os.path.join(args.out, "sim")]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")

    # Only the damaged chain may fail, for the reasons above
    verdicts = dict(re.findall(r"^chain\s+(\d+) .* (PASS|FAIL)$", result.stdout, re.M))
    block = re.search(rf"^chain\s+{args.chain} .*?(?=^chain|^\d+ s in all)", result.stdout, re.M | re.S)
    problems = []
    if result.returncode == 0 or "SCAN SHIFT FAIL" not in result.stdout:
        problems.append(f"check exited with {result.returncode} and did not report SCAN SHIFT FAIL")
    if len(verdicts) != scan_shift_sim.CHAINS:
        problems.append(f"{len(verdicts)} chain verdicts, expected {scan_shift_sim.CHAINS}")
    for index, verdict in verdicts.items():
        if verdict != ("FAIL" if int(index) == args.chain else "PASS"):
            problems.append(f"chain {index} {verdict}")
    for reason in expected:
        if block is None or reason not in block.group(0):
            problems.append(f"missing reason: {reason}")
    if problems:
        print("scan shift check did not fail as it must: " + "; ".join(problems))
        return 1
    print("scan shift check failed on the damaged chain, as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
