#!/usr/bin/env python3
"""Check the printed results of a netlist simulation and print one result line.

bist LOG EXPECT: the memory BIST run must end done, with every SRAM read back through the TAP
and exactly the SRAMs listed in EXPECT (one name a line, # starts a comment) failing.
scan LOG CHAINS: every chain must shift and capture intact.
Exit 0 on a pass, 1 on a miss, 2 on a log or list that cannot be read.
"""
import re
import sys
from pathlib import Path

SRAMS = [f"hit_buffer.bank{bank}" for bank in range(8)] + \
    [f"part{part}.map_bank{bank}" for part in range(4) for bank in range(4)]
# March C- is 1,280 writes and 1,280 reads, and the address walk 18 of each
OPERATIONS = 1298


def model_name(path):
    if match := re.search(r"u_hit_buffer\.g_bank\[(\d)\]", path):
        return f"hit_buffer.bank{match[1]}"
    if match := re.search(r"u_part(\d)\.u_map\.g_bank\[(\d)\]", path):
        return f"part{match[1]}.map_bank{match[2]}"
    return path


def check_bist(text, expect_path):
    misses = []
    expected = set()
    for line in Path(expect_path).read_text().splitlines():
        name = line.split("#")[0].strip()
        if name:
            if name not in SRAMS:
                raise ValueError(f"{expect_path}: no SRAM named {name}")
            expected.add(name)

    if not re.search(r"^idcode: 1b0af001$", text, re.M):
        misses.append("IDCODE not read back")
    if not re.search(r"^mbist: done 1 running 0 refused 0 ", text, re.M):
        misses.append("BIST not read back as done")
    if not re.search(r"^mbist status \S+, 0 bench errors$", text, re.M):
        misses.append("the bench counted errors")

    verdicts = dict(re.findall(r"^sram (\S+): (\w+)$", text, re.M))
    if sorted(verdicts) != sorted(SRAMS):
        misses.append(f"{len(verdicts)} SRAM verdicts read back, expected {len(SRAMS)}")
    failing = {name for name, verdict in verdicts.items() if verdict != "pass"}
    for name in sorted(failing - expected):
        misses.append(f"{name} reads {verdicts[name]} but is not expected to fail")
    for name in sorted(expected - failing):
        misses.append(f"{name} reads pass but is expected to fail")

    models = re.findall(r"^sram model (\S+): (\d+) writes, (\d+) reads, (\d+) words differ", text, re.M)
    if len(models) != len(SRAMS):
        misses.append(f"{len(models)} SRAM models reported, expected {len(SRAMS)}")
    for path, writes, reads, differing in models:
        name = model_name(path)
        if int(writes) != OPERATIONS or int(reads) != OPERATIONS:
            misses.append(f"{name}: {writes} writes and {reads} reads, expected {OPERATIONS} each")
        if name not in expected and int(differing) != 0:
            misses.append(f"{name}: {differing} words differ from the image after a run")

    summary = f"{len(SRAMS) - len(failing)} pass, {len(failing)} fail"
    if failing:
        summary += " (" + ", ".join(sorted(failing)) + ")"
    return misses, summary


def check_scan(text, chains):
    misses = []
    shifted = re.findall(r"^chain (\d+): (\d+) flops, (\d+) bits checked, (\d+) wrong$", text, re.M)
    captured = re.findall(r"^capture chain (\d+): (\d+) flops, (\d+) loaded wrong, (\d+) clocked, "
                          r"(\d+) changed, (\d+) unknown$", text, re.M)
    if len(shifted) != chains:
        misses.append(f"{len(shifted)} chains shifted, expected {chains}")
    if len(captured) != chains:
        misses.append(f"{len(captured)} chains captured, expected {chains}")
    for chain, flops, checked, wrong in shifted:
        if int(wrong):
            misses.append(f"chain {chain}: {wrong} bits wrong")
    clocked = changed = flops_total = 0
    for chain, flops, loaded_wrong, chain_clocked, chain_changed, unknown in captured:
        if int(loaded_wrong):
            misses.append(f"chain {chain}: {loaded_wrong} flops not loaded")
        if not int(chain_clocked):
            misses.append(f"chain {chain}: no flop clocked in the capture cycle")
        clocked += int(chain_clocked)
        changed += int(chain_changed)
        flops_total += int(flops)
    if not changed:
        misses.append("the capture changed no flop")
    if re.search(r"^scan_out \S+ with scan_en low", text, re.M):
        misses.append("scan_out not held low outside shift")
    return misses, f"{len(shifted)} chains, {flops_total} flops, {clocked} clocked and {changed} changed by the capture"


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("bist", "scan"):
        print(__doc__.splitlines()[0])
        print("usage: check_netlist.py bist LOG EXPECT | scan LOG CHAINS")
        return 2
    kind, log = sys.argv[1], sys.argv[2]
    try:
        text = Path(log).read_text()
        if kind == "bist":
            misses, summary = check_bist(text, sys.argv[3])
        else:
            misses, summary = check_scan(text, int(sys.argv[3]))
    except (OSError, ValueError) as error:
        print(f"netlist {kind} ERROR {log}: {error}")
        return 2
    for miss in misses:
        print(f"MISS {miss}")
    print(f"netlist {kind} {'FAIL' if misses else 'PASS'} {Path(log).stem}: {summary}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
