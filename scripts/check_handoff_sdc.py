#!/usr/bin/env python3
"""Compare the slack of every timed endpoint under each hand-off SDC with its slack under the project's own SDC, both
timed in one session; exit 1 on a difference or on an endpoint that only one of them times, 2 on a report that cannot
be read."""
import argparse
import re
import sys
from pathlib import Path

TOLERANCE = 0.001
SHOWN = 10
SECTION = re.compile(r"^== (project|handoff) (setup|hold)$")
GROUP = re.compile(r"^(?:max|min)_delay/(?:setup|hold) group (.+)$")
ENDPOINT = re.compile(r"^(\S+) \([^)]*\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((?:MET|VIOLATED)\)$")


class InputError(Exception):
    pass


def read_report(path):
    """{(sdc, check): {(group, endpoint): slack}} from one session's report."""
    sections = {}
    slacks = None
    group = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if line == "== end":
            ended = True
            break
        section = SECTION.match(line)
        if section:
            slacks = sections.setdefault(section.groups(), {})
            group = None
            continue
        heading = GROUP.match(line)
        if heading:
            group = heading.group(1)
            continue
        endpoint = ENDPOINT.match(line)
        if endpoint:
            if slacks is None or group is None:
                raise InputError(f"{path}:{number}: endpoint outside a section or path group")
            key = (group, endpoint.group(1))
            if key in slacks:
                raise InputError(f"{path}:{number}: {key[1]} twice in path group {group}")
            slacks[key] = float(endpoint.group(4))
        elif line.endswith("(MET)") or line.endswith("(VIOLATED)"):
            raise InputError(f"{path}:{number}: endpoint line not understood")
    if not ended:
        raise InputError(f"{path}: the report is incomplete")
    for sdc in ("project", "handoff"):
        for check in ("setup", "hold"):
            if not sections.get((sdc, check)):
                raise InputError(f"{path}: no {check} endpoint under the {sdc} SDC")
    return sections


def compare(project, handoff):
    common = project.keys() & handoff.keys()
    differences = sorted(((handoff[key] - project[key], key) for key in common), key=lambda item: -abs(item[0]))
    only = [("project", key) for key in sorted(project.keys() - handoff.keys())]
    only += [("hand-off", key) for key in sorted(handoff.keys() - project.keys())]
    return differences, only


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of the sessions' reports, LEVEL_MODE_CORNER.txt")
    parser.add_argument("--levels", nargs="+", default=["kf_partition", "brolga_kf"])
    parser.add_argument("--modes", nargs="+", default=["func", "scan_shift", "mbist"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--table", help="write one row for each level, mode and corner to this file")
    arguments = parser.parse_args()

    rows = []
    misses = 0
    try:
        for level in arguments.levels:
            for mode in arguments.modes:
                for corner in arguments.corners:
                    sections = read_report(Path(arguments.reports) / f"{level}_{mode}_{corner}.txt")
                    row = [level, mode, corner]
                    largest = 0.0
                    strays = 0
                    for check in ("setup", "hold"):
                        project = sections[("project", check)]
                        handoff = sections[("handoff", check)]
                        differences, only = compare(project, handoff)
                        worst = differences[0][0] if differences else 0.0
                        largest = max(largest, worst, key=abs)
                        strays += len(only)
                        failing = [item for item in differences if abs(item[0]) > TOLERANCE]
                        verdict = "MISS" if failing or only else "PASS"
                        misses += verdict == "MISS"
                        print(f"{verdict} {level} {mode} {corner} {check}: {len(project)} endpoints, worst project "
                              f"{min(project.values()):+.4f} ns, hand-off {min(handoff.values()):+.4f} ns, largest "
                              f"difference {1000 * worst:+.1f} ps, {len(failing)} over {1000 * TOLERANCE:.0f} ps, "
                              f"{len(only)} timed by one SDC only")
                        for difference, (group, name) in failing[:SHOWN]:
                            print(f"  {name} ({group}): project {project[(group, name)]:+.4f} ns, hand-off "
                                  f"{handoff[(group, name)]:+.4f} ns, difference {1000 * difference:+.1f} ps")
                        for sdc, (group, name) in only[:SHOWN]:
                            print(f"  {name} ({group}): timed only under the {sdc} SDC")
                        row += [len(project), min(project.values()), min(handoff.values())]
                    rows.append(row + [largest, strays])
    except (OSError, InputError, ValueError) as error:
        print(f"ERROR {error}")
        return 2

    if arguments.table:
        lines = [f"{'level':14} {'mode':10} {'corner':6} {'setup_ends':>10} {'project':>9} {'hand-off':>9} "
                 f"{'hold_ends':>9} {'project':>9} {'hand-off':>9} {'diff_ps':>8} {'one_sdc':>7}"]
        for level, mode, corner, setup_ends, setup_project, setup_handoff, hold_ends, hold_project, hold_handoff, \
                largest, strays in rows:
            lines.append(f"{level:14} {mode:10} {corner:6} {setup_ends:10d} {setup_project:+9.4f} {setup_handoff:+9.4f} "
                         f"{hold_ends:9d} {hold_project:+9.4f} {hold_handoff:+9.4f} {1000 * largest:+8.1f} {strays:7d}")
        Path(arguments.table).write_text("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
