#!/usr/bin/env python3
"""Add each partition's worst static drop to the top's drop at that partition's supply pins, and hold the sum on every rail
to the whole limit; exit 1 on a miss, 2 on a missing input."""
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
NETS = ("VDD", "VSS")
ITEM = re.compile(r"^([\d.]+) % .*?, ([\d.]+) mV at (\S+) ")


class InputError(Exception):
    pass


def drop_limit(path):
    limits = tomllib.loads(path.read_text()).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise InputError(f"{path}: no ir_drop_pct")
    return float(limits["ir_drop_pct"])


def supply_volts(folder, net):
    # The supply that sign-off's percentage refers to. The worst instance's voltage from the table and sign-off's
    # percentage give it to the microvolt, where the rounded millivolts of the report are a thousandth off.
    path = folder / "report.json"
    if not path.exists():
        raise InputError(f"{path}: no sign-off report")
    items = json.loads(path.read_text()).get("checks", {}).get("ir", {}).get("items", [])
    for item in items:
        if item.get("name") == f"drop/{net}":
            match = ITEM.match(item.get("text", ""))
            if match and float(match.group(1)) > 0:
                share = float(match.group(1)) / 100
                worst = [volts for instance, _, volts in read_voltages(folder, net) if instance == match.group(3)]
                if not worst:
                    raise InputError(f"{path}: the worst instance {match.group(3)} of drop/{net} is not in the voltage table")
                if net == "VSS":
                    return max(worst) / share
                return min(worst) / (1 - share)
    raise InputError(f"{path}: no ir item drop/{net} with a figure")


def read_voltages(folder, net):
    path = folder / "ir" / f"{net}.voltage.csv"
    if not path.exists():
        raise InputError(f"{path}: no voltage table")
    with open(path) as lines:
        rows = [(row["Instance"], row["Terminal"], float(row["Voltage"])) for row in csv.DictReader(lines)]
    if not rows:
        raise InputError(f"{path}: empty")
    return rows


def drop(volts, supply, net):
    return supply - volts if net != "VSS" else volts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="sign-off folder of the top")
    parser.add_argument("--partition", required=True, help="sign-off folder of the partition")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    arguments = parser.parse_args()

    pending = set()
    if Path(arguments.pending).exists():
        pending = {words[0] for words in map(str.split, Path(arguments.pending).read_text().splitlines())
                   if words and ":" not in words[0]}
    top = Path(arguments.top)
    partition = Path(arguments.partition)
    misses = 0

    # the levels' shares add up to the whole drop allowed at the workload's power
    try:
        top_limit = drop_limit(ROOT / "signoff" / "brolga_kf.limits.toml")
        partition_limit = drop_limit(ROOT / "signoff" / "kf_partition.limits.toml")
    except (OSError, InputError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR {error}")
        return 2
    limit = top_limit + partition_limit

    print(f"{'rail':<5} {'copy':<8} {'partition %':>12} {'top at pins %':>14} {'sum %':>8} {'limit %':>8}")
    lines = []
    for net in NETS:
        try:
            partition_supply = supply_volts(partition, net)
            top_supply = supply_volts(top, net)
            inside = max(drop(volts, partition_supply, net) for _, _, volts in read_voltages(partition, net))
            top_rows = read_voltages(top, net)
        except (OSError, InputError, KeyError, ValueError) as error:
            print(f"ERROR {error}")
            return 2
        inside_pct = 100 * inside / partition_supply
        for copy in PARTITIONS:
            at_pins = [drop(volts, top_supply, net) for instance, terminal, volts in top_rows
                       if instance == copy and terminal == net]
            if not at_pins:
                print(f"ERROR {top}/ir/{net}.voltage.csv: no voltage at the supply pins of {copy}")
                return 2
            outside_pct = 100 * max(at_pins) / top_supply
            total = inside_pct + outside_pct
            print(f"{net:<5} {copy:<8} {inside_pct:>12.4f} {outside_pct:>14.4f} {total:>8.4f} {limit:>8.2f}")
            lines.append((total <= limit, f"ir_split_{copy}_{net}",
                          f"{inside_pct:.4f}% inside and {outside_pct:.4f}% at its pins, {total:.4f}% against {limit:.2f}%"))

    for passed, key, figure in lines:
        if passed:
            print(f"PASS {key}: {figure}")
        elif key in pending:
            print(f"OPEN {key}: {figure}; listed in the pending list")
        else:
            print(f"MISS {key}: {figure}")
            misses += 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
