#!/usr/bin/env python3
"""Write the probes of the scan capture check for one level.

Each argument is a chain report of the stitching, optionally with the instance paths under
the bench's dut that it stands for (REPORT=u_part0,u_part1 for the partitions at the top).
The flops are numbered chain by chain in scan output order, from the scan input onwards, each
with its edge and whether a lockup latch sits between it and the flop before it.
"""
import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^chain (\d+) in \S+ out \S+\[(\d+)\] flops (\d+) lockups \d+$")
FLOP = re.compile(r"^  flop (\S+) \S+ (rise|fall)( first)?$")
LOCKUP = re.compile(r"^  lockup (\S+) \S+$")


def read_chains(path):
    chains = {}
    current = None
    lockup = None
    for line in Path(path).read_text().splitlines():
        if match := HEADER.match(line):
            if lockup:
                sys.exit(f"{path}: lockup {lockup} ends a chain")
            current = chains.setdefault(int(match[2]), [])
        elif match := FLOP.match(line):
            current.append((match[1].replace("\\", ""), match[2] == "fall", lockup is not None))
            lockup = None
        elif match := LOCKUP.match(line):
            if not current:
                sys.exit(f"{path}: lockup {match[1]} has no flop ahead of it")
            lockup = match[1]
    if lockup:
        sys.exit(f"{path}: lockup {lockup} ends a chain")
    if not chains:
        sys.exit(f"{path}: no chains")
    return [chains[index] for index in sorted(chains)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", metavar="REPORT[=PATH,...]")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    flops = []
    bases = []
    for argument in options.reports:
        report, _, scopes = argument.partition("=")
        chains = read_chains(report)
        for scope in scopes.split(",") if scopes else [""]:
            prefix = f"dut.{scope}." if scope else "dut."
            for chain in chains:
                bases.append(len(flops))
                flops.extend((f"{prefix}\\{name} ", falling, lockup) for name, falling, lockup in chain)

    lines = [f"localparam int PROBE_FLOPS = {len(flops)};",
             f"localparam int PROBE_CHAINS = {len(bases)};",
             "localparam int PROBE_BASE [PROBE_CHAINS] = '{" + ", ".join(map(str, bases)) + "};",
             "logic probe_loaded [PROBE_FLOPS];",
             "logic probe_expected [PROBE_FLOPS];",
             "bit probe_clocked [PROBE_FLOPS];",
             "bit probe_falling [PROBE_FLOPS];",
             "bit probe_lockup [PROBE_FLOPS];",
             "",
             "initial begin"]
    lines += [f"  probe_falling[{index}] = 1'b1;" for index, (_, falling, _) in enumerate(flops) if falling]
    lines += [f"  probe_lockup[{index}] = 1'b1;" for index, (_, _, lockup) in enumerate(flops) if lockup]
    lines += ["end", "", "task automatic probe_sample_loaded();"]
    lines += [f"  probe_loaded[{index}] = {flop}.Q;" for index, (flop, _, _) in enumerate(flops)]
    lines += ["endtask", ""]
    # D is taken in the instant of the flop's own clock edge, before any Q has moved
    lines += [f"always @(posedge {flop}.CLK) if (capturing) begin probe_expected[{index}] = {flop}.D; "
              f"probe_clocked[{index}] = 1'b1; end" for index, (flop, _, _) in enumerate(flops)]
    Path(options.output).write_text("\n".join(lines) + "\n")
    falling = sum(flop[1] for flop in flops)
    lockups = sum(flop[2] for flop in flops)
    print(f"{len(flops)} flops in {len(bases)} chains, {falling} on the falling edge, {lockups} behind a lockup latch")


if __name__ == "__main__":
    main()
