#!/usr/bin/env python3
"""Hold the flat timing of both levels to no negative slack in every mode at both corners; exit 1 on a miss, 2 on a missing report."""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func", "scan_shift", "mbist")
CORNERS = ("slow", "fast")

SECTIONS = {
    "annotation": re.compile(r"^annotation: (\d+) loaded nets without parasitics"),
    "setup": re.compile(r"^setup: wns (-?[\d.]+) ns tns (-?[\d.]+) ns"),
    "hold": re.compile(r"^hold: wns (-?[\d.]+) ns tns (-?[\d.]+) ns"),
    "boundary setup": re.compile(r"^boundary setup: wns (-?[\d.]+|none) ns"),
    "boundary hold": re.compile(r"^boundary hold: wns (-?[\d.]+|none) ns"),
}


class InputError(Exception):
    pass


def read_report(path):
    if not path.exists():
        raise InputError(f"{path}: no report")
    found = {}
    for text in path.read_text().splitlines():
        for section, pattern in SECTIONS.items():
            match = pattern.match(text)
            if match:
                found[section] = match.groups()
    missing = [section for section in SECTIONS if section not in found]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)} line")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the reports MODE_CORNER.txt")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    parser.add_argument("--estimated", action="store_true", help="the top's parasitics are estimated, not extracted")
    arguments = parser.parse_args()

    pending = set()
    if Path(arguments.pending).exists():
        pending = {words[0] for words in map(str.split, Path(arguments.pending).read_text().splitlines())
                   if words and ":" not in words[0]}
    misses = 0
    errors = 0
    rows = []

    def check(passed, key, figure):
        nonlocal misses
        if passed:
            print(f"PASS {key}: {figure}")
        elif key in pending:
            print(f"OPEN {key}: {figure}; listed in the pending list")
        else:
            print(f"MISS {key}: {figure}")
            misses += 1

    for mode in MODES:
        for corner in CORNERS:
            try:
                found = read_report(Path(arguments.dir) / f"{mode}_{corner}.txt")
            except InputError as error:
                print(f"ERROR {error}")
                errors += 1
                continue
            unannotated = int(found["annotation"][0])
            setup, setup_total = (float(value) for value in found["setup"])
            hold, hold_total = (float(value) for value in found["hold"])
            boundary_setup = found["boundary setup"][0]
            boundary_hold = found["boundary hold"][0]
            rows.append((mode, corner, setup, setup_total, hold, hold_total, boundary_setup, boundary_hold))
            check(unannotated == 0, f"flat_parasitics_{mode}_{corner}",
                  f"{unannotated} loaded nets without parasitics")
            check(setup >= 0 and hold >= 0, f"flat_slack_{mode}_{corner}",
                  f"setup {setup:+.3f} ns (total {setup_total:.3f}), hold {hold:+.3f} ns (total {hold_total:.3f}), "
                  f"across the partition boundary setup {boundary_setup} ns and hold {boundary_hold} ns")

    if rows:
        print()
        print(f"{'mode':<11} {'corner':<6} {'setup':>8} {'tns':>9} {'hold':>8} {'tns':>9} {'edge setup':>11} {'edge hold':>10}")
        for mode, corner, setup, setup_total, hold, hold_total, boundary_setup, boundary_hold in rows:
            print(f"{mode:<11} {corner:<6} {setup:>8.3f} {setup_total:>9.3f} {hold:>8.3f} {hold_total:>9.3f} "
                  f"{boundary_setup:>11} {boundary_hold:>10}")
    if arguments.estimated:
        print("note: the top's parasitics are estimated from its placement, so these figures are estimates")
    if errors:
        return 2
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
