#!/usr/bin/env python3
# routed layout of a level: router violations, antennas, unrouted nets and slack on extracted wires

import argparse
import re
import sys
from pathlib import Path


class InputError(Exception):
    pass


def last_match(pattern, text, what):
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        raise InputError(f"no {what} in the route log")
    return found[-1]


def unrouted_nets(def_text):
    """Signal nets with two or more connections and no routed wire."""
    start = def_text.find("\nNETS ")
    end = def_text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise InputError("no NETS section in the DEF")
    names = []
    for record in def_text[start:end].split("\n    - ")[1:]:
        name = record.split()[0]
        connections = len(re.findall(r"\( (\S+) (\S+) \)", record.split("+")[0]))
        if connections >= 2 and "+ ROUTED" not in record:
            names.append(name)
    return names


def line(status, name, figure):
    print(f"{status} {name}: {figure}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True, help="log of the level's last routing stage")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that the stage wrote")
    parser.add_argument("--label", required=True, help="label of the stage's extracted slack lines")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    try:
        log = Path(arguments.log).read_text()
        def_text = Path(arguments.def_file).read_text()
        violations = int(last_match(r"Number of violations = (\d+)\.", log, "violation count"))
        net_antennas = int(last_match(r"Found (\d+) net violations", log, "antenna count"))
        pin_antennas = int(last_match(r"Found (\d+) pin violations", log, "antenna pin count"))
        label = re.escape(arguments.label)
        slack = {}
        for corner in ("slow", "fast"):
            setup, hold = last_match(
                rf"^{label}, extracted: {corner} setup wns ([-\d.]+) ns, tns [-\d.]+ ns, hold wns ([-\d.]+) ns",
                log, f"extracted slack of the {corner} corner")
            slack[corner] = (float(setup), float(hold))
        unrouted = unrouted_nets(def_text)
    except (OSError, InputError, ValueError) as error:
        print(f"ERROR {error}")
        return 2

    pending = set()
    if Path(arguments.pending).exists():
        pending = {words[0] for words in map(str.split, Path(arguments.pending).read_text().splitlines())
                   if words and ":" not in words[0]}
    misses = 0

    def check(passed, name, figure):
        nonlocal misses
        key = f"{name}_{arguments.level}"
        if passed:
            line("PASS", name, figure)
        elif key in pending:
            line("OPEN", name, f"{figure}; listed as {key}")
        else:
            line("MISS", name, figure)
            misses += 1

    check(violations == 0, "router_violations", f"{violations} left by the router")
    check(net_antennas == 0 and pin_antennas == 0, "antennas",
          f"{net_antennas} nets and {pin_antennas} pins over the antenna ratio")
    shown = ", ".join(unrouted[:5]) + (" and more" if len(unrouted) > 5 else "")
    check(not unrouted, "unrouted_nets", f"{len(unrouted)} nets with two or more pins and no wire" + (f" ({shown})" if unrouted else ""))
    for corner, (setup, hold) in slack.items():
        check(setup >= 0, f"setup_{corner}", f"{setup:+.3f} ns on extracted wires")
        check(hold >= 0, f"hold_{corner}", f"{hold:+.3f} ns on extracted wires")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
