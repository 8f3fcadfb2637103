#!/usr/bin/env python3
"""Hold the core clock's arrivals across both levels to the plan: partitions balanced to the top, SRAM clocks ahead of their
registers by the planned lead, and registers on the partition boundary near the mean arrival; exit 1 on a miss, 2 on a missing input."""
import argparse
import csv
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("slow", "fast")
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")

# SRAM clock lead on the mean of the registers around it, from the plan's memory section; the lead is a delay, so it
# shrinks with the cells at the fast corner, where it is only printed and hold itself is left to the flat timing
SRAM_LEAD = (0.3, 0.5)
LEAD_CORNER = "slow"

# sign-off's clock check lets a port register lie 2% of the period or 300 ps from the mean arrival,
# and the port budgets of the constraints chapter count on the 300 ps
SKEW_SHARE = 0.02
SKEW_FLOOR = 0.3


class InputError(Exception):
    pass


def core_period(limits):
    for clock in tomllib.loads(limits.read_text()).get("timing", {}).get("clock", []):
        if clock.get("name") == "clk_core" and "func" in clock.get("modes", []):
            return float(clock["period_ns"])
    raise InputError(f"{limits}: no period for clk_core in func")


def read_table(path):
    if not path.exists():
        raise InputError(f"{path}: no table")
    table = {"register": [], "partition_pin": [], "sram": [], "port_register": []}
    with open(path) as lines:
        for row in csv.DictReader(lines, delimiter="\t"):
            if row["kind"] not in table:
                raise InputError(f"{path}: unknown row {row['kind']}")
            table[row["kind"]].append(row)
    empty = [kind for kind, rows in table.items() if not rows]
    if empty:
        raise InputError(f"{path}: no {', '.join(empty)} rows")
    return table


def mean(values):
    return sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the tables clock_CORNER.tsv")
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "brolga_kf.limits.toml"))
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    parser.add_argument("--estimated", action="store_true", help="the top's parasitics are estimated, not extracted")
    arguments = parser.parse_args()

    pending = set()
    if Path(arguments.pending).exists():
        pending = {words[0] for words in map(str.split, Path(arguments.pending).read_text().splitlines())
                   if words and ":" not in words[0]}
    misses = 0
    errors = 0

    def check(passed, key, figure):
        nonlocal misses
        if passed:
            print(f"PASS {key}: {figure}")
        elif key in pending:
            print(f"OPEN {key}: {figure}; listed in the pending list")
        else:
            print(f"MISS {key}: {figure}")
            misses += 1

    try:
        period = core_period(Path(arguments.limits))
    except (OSError, InputError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR {error}")
        return 2
    allowance = max(SKEW_SHARE * period, SKEW_FLOOR)

    for corner in CORNERS:
        try:
            table = read_table(Path(arguments.dir) / f"clock_{corner}.tsv")
        except (OSError, InputError, KeyError) as error:
            print(f"ERROR {error}")
            errors += 1
            continue
        arrivals = {}
        for row in table["register"]:
            arrivals.setdefault(row["level"], []).append(float(row["arrival_ns"]))
        if "top" not in arrivals or any(partition not in arrivals for partition in PARTITIONS):
            print(f"ERROR clock_{corner}.tsv: registers of the top or of a partition are missing")
            errors += 1
            continue
        top_mean = mean(arrivals["top"])
        overall = mean([value for values in arrivals.values() for value in values])
        print(f"{corner}: {sum(map(len, arrivals.values()))} registers, mean arrival {overall:.3f} ns, "
              f"top registers {top_mean:.3f} ns")

        # the top tree to each partition's clock pin, against the partition's own insertion delay
        pins = {row["level"]: float(row["arrival_ns"]) for row in table["partition_pin"]}
        for partition in PARTITIONS:
            if partition not in pins:
                print(f"ERROR clock_{corner}.tsv: no clock pin arrival for {partition}")
                errors += 1
                continue
            inside = mean(arrivals[partition]) - pins[partition]
            target = top_mean - inside
            offset = mean(arrivals[partition]) - top_mean
            check(abs(offset) <= allowance, f"clock_balance_{partition}_{corner}",
                  f"clock pin at {pins[partition]:.3f} ns against {target:.3f} ns for an insertion delay of {inside:.3f} ns "
                  f"inside, so its registers are {offset:+.3f} ns from the top's, against {allowance:.3f} ns")

        # SRAM clocks ahead of the registers around them
        for row in table["sram"]:
            around, count = row["figure"].split()
            if int(count) == 0:
                print(f"ERROR clock_{corner}.tsv: no registers found around {row['name']}")
                errors += 1
                continue
            lead = float(around) - float(row["arrival_ns"])
            figure = (f"clock {float(row['arrival_ns']):.3f} ns, {count} registers around it at {float(around):.3f} ns, "
                      f"lead {lead:.3f} ns")
            if corner == LEAD_CORNER:
                check(SRAM_LEAD[0] <= lead <= SRAM_LEAD[1], f"sram_lead_{row['name']}",
                      f"{figure} against {SRAM_LEAD[0]} to {SRAM_LEAD[1]} ns")
            else:
                print(f"INFO sram_lead_{row['name']}_{corner}: {figure}")

        # registers at either end of a path across the partition boundary
        by_level = {}
        for row in table["port_register"]:
            by_level.setdefault(row["level"], []).append((abs(float(row["arrival_ns"]) - overall), row["name"],
                                                          float(row["arrival_ns"])))
        for level in ["top", *PARTITIONS]:
            entries = by_level.get(level, [])
            if not entries:
                print(f"ERROR clock_{corner}.tsv: no boundary registers of {level}")
                errors += 1
                continue
            outside = [entry for entry in entries if entry[0] > allowance]
            worst = max(entries)
            check(not outside, f"port_registers_{level}_{corner}",
                  f"{len(outside)} of {len(entries)} boundary registers beyond {allowance:.3f} ns of the mean arrival, "
                  f"farthest {worst[1]} at {worst[2]:.3f} ns")

    if arguments.estimated:
        print("note: the top's parasitics are estimated from its placement, so these arrivals are estimates")
    if errors:
        return 2
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
