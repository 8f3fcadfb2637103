#!/usr/bin/env python3
"""Compare the worst setup and hold slack of each hand-off SDC with sign-off's own reports; exit 1 on a mismatch, 2 on a
report that cannot be read."""
import argparse
import re
import sys
from pathlib import Path

TOLERANCE = 0.001
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


class InputError(Exception):
    pass


def read_handoff(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in ("setup", "hold"):
            figures[words[0]] = float(words[1])
    if set(figures) != {"setup", "hold"}:
        raise InputError(f"{path}: no setup or no hold slack")
    return figures


def read_signoff(path):
    slacks = [float(match.group(1)) for match in map(SLACK.match, path.read_text().splitlines()) if match]
    if not slacks:
        raise InputError(f"{path}: no path slack")
    return min(slacks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of the hand-off sessions' reports, LEVEL_MODE_CORNER.txt")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder")
    parser.add_argument("--levels", nargs="+", default=["kf_partition", "brolga_kf"])
    parser.add_argument("--modes", nargs="+", default=["func", "scan_shift", "mbist"])
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--table", help="write the comparison as a table to this file")
    arguments = parser.parse_args()

    rows = []
    misses = 0
    try:
        for level in arguments.levels:
            for mode in arguments.modes:
                for corner in arguments.corners:
                    handoff = read_handoff(Path(arguments.reports) / f"{level}_{mode}_{corner}.txt")
                    timing = Path(arguments.signoff) / level / "timing" / mode / CORNERS[corner]
                    for check in ("setup", "hold"):
                        signoff = read_signoff(timing / f"{check}.rpt")
                        difference = handoff[check] - signoff
                        verdict = "PASS" if abs(difference) <= TOLERANCE else "MISS"
                        misses += verdict == "MISS"
                        rows.append((level, mode, corner, check, handoff[check], signoff, difference))
                        print(f"{verdict} {level} {mode} {corner} {check}: hand-off {handoff[check]:+.4f} ns, "
                              f"sign-off {signoff:+.4f} ns, difference {1000 * difference:+.1f} ps, against {1000 * TOLERANCE:.0f} ps")
    except (OSError, InputError, ValueError, KeyError) as error:
        print(f"ERROR {error}")
        return 2

    if arguments.table:
        lines = [f"{'level':14} {'mode':10} {'corner':6} {'check':6} {'hand-off':>9} {'sign-off':>9} {'diff_ps':>8}"]
        lines += [f"{level:14} {mode:10} {corner:6} {check:6} {handoff:+9.4f} {signoff:+9.4f} {1000 * difference:+8.1f}"
                  for level, mode, corner, check, handoff, signoff, difference in rows]
        Path(arguments.table).write_text("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
