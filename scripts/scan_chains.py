#!/usr/bin/env python3
"""Hold the stitched scan chains of every level to one balance limit.

Each argument is a chain report of the stitching, optionally with the number of times that
its level is placed (REPORT*4 for the partitions). With --lengths the chain lengths are written
one a line in the order of the design's scan outputs, which is the order of the arguments and,
within a report, of its scan outputs. Exit 1 on a miss, 2 on a report that cannot be read.
"""
import argparse
import re
import sys
from pathlib import Path

CHAIN_BALANCE = 0.10

HEADER = re.compile(r"^chain (\d+) in (\S+) out (\S+\[(\d+)\]) flops (\d+) lockups (\d+)$")
FLOP = re.compile(r"^  flop (\S+) (\S+) (rise|fall)( first)?$")
LOCKUP = re.compile(r"^  lockup (\S+) (\S+)$")


class ReportError(Exception):
    pass


def read_report(path):
    """Chains of one report as dicts, in the order of their scan outputs."""
    chains = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if match := HEADER.match(line):
            chains.append({"out": match[3], "index": int(match[4]), "stated": int(match[5]),
                           "lockups": int(match[6]), "flops": [], "first": [], "latches": 0})
        elif match := FLOP.match(line):
            if not chains:
                raise ReportError(f"{path}:{number}: a flop ahead of the first chain")
            chains[-1]["flops"].append(match[1])
            chains[-1]["first"].append(bool(match[4]))
        elif match := LOCKUP.match(line):
            if not chains:
                raise ReportError(f"{path}:{number}: a lockup ahead of the first chain")
            chains[-1]["latches"] += 1
        elif line.strip():
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
    if not chains:
        raise ReportError(f"{path}: no chains")
    return sorted(chains, key=lambda chain: chain["index"])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", metavar="REPORT[*COUNT]")
    parser.add_argument("--lengths", help="write the lengths in scan output order to this file")
    parser.add_argument("--limit", type=float, default=CHAIN_BALANCE,
                        help="largest distance from the mean, as a fraction (default %(default)s)")
    options = parser.parse_args()

    misses = []
    lengths = []
    rows = []
    try:
        for argument in options.reports:
            path, _, count = argument.partition("*")
            chains = read_report(path)
            for chain in chains:
                length = len(chain["flops"])
                if length != chain["stated"]:
                    misses.append(f"{path} {chain['out']}: {length} flops listed, {chain['stated']} stated")
                if chain["latches"] != chain["lockups"]:
                    misses.append(f"{path} {chain['out']}: {chain['latches']} lockups listed, {chain['lockups']} stated")
                if chain["first"] and chain["first"][-1]:
                    misses.append(f"{path} {chain['out']}: ends on the synchroniser stage {chain['flops'][-1]}")
                rows.append((path, chain["out"], length, chain["lockups"], int(count or 1)))
            lengths.extend([len(chain["flops"]) for chain in chains] * int(count or 1))
    except (ReportError, ValueError) as error:
        print(f"ERROR {error}")
        return 2

    mean = sum(lengths) / len(lengths)
    worst = max(abs(length - mean) / mean for length in lengths)
    print(f"{'report':40} {'output':14} {'flops':>6} {'lockups':>7} {'placed':>6} {'from mean':>9}")
    for path, out, length, lockups, count in rows:
        print(f"{path:40} {out:14} {length:6d} {lockups:7d} {count:6d} {100 * (length - mean) / mean:+8.2f}%")
    print(f"{len(lengths)} chains, {sum(lengths)} flops, mean {mean:.1f}, worst {100 * worst:.2f}% from the mean")
    if worst > options.limit:
        misses.append(f"a chain is {100 * worst:.2f}% from the mean, over the limit of {100 * options.limit:g}%")

    if options.lengths:
        Path(options.lengths).write_text("".join(f"{length}\n" for length in lengths))
    for miss in misses:
        print(f"MISS {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
