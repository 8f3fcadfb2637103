#!/usr/bin/env python3
"""Print the first table value of some port arcs in two timing views of a level, side by side."""
import argparse
import re
import sys

PORTS = ["trk_valid", "seed_ready", "hit0_ready", "seed_valid", "hit0_valid", "ahb_hreadyout", "tap_tdo"]
TIMING = re.compile(r"timing\s*\(\s*\)\s*\{(.*?)\n      \}", re.S)
TYPE = re.compile(r'timing_type\s*:\s*"?(\w+)')
RELATED = re.compile(r'related_pin\s*:\s*"([^"]+)"')
FIRST = re.compile(r'(rise_constraint|cell_rise)\s*\([^)]*\)\s*\{.*?values\s*\(\s*"([^"]*)"', re.S)


def arcs(path, ports):
    text = open(path).read()
    found = {}
    for port in ports:
        start = text.find(f'pin("{port}")')
        if start < 0:
            raise SystemExit(f"{path}: no pin {port}")
        end = text.find("    pin(", start + 1)
        for timing in TIMING.finditer(text[start:end if end > 0 else len(text)]):
            body = timing.group(1)
            kind, related, table = TYPE.search(body), RELATED.search(body), FIRST.search(body)
            if kind and related and table:
                found[(port, related.group(1), kind.group(1), table.group(1))] = float(table.group(2).split(",")[0])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--ports", nargs="+", default=PORTS)
    args = parser.parse_args()
    before, after = arcs(args.before, args.ports), arcs(args.after, args.ports)
    if not before or set(before) != set(after):
        print("the two views hold other arcs")
        return 2
    print(f"{'port':14} {'clock':10} {'arc':14} {'table':16} {'before':>8} {'after':>8} {'change':>8}")
    for key, value in before.items():
        print(f"{key[0]:14} {key[1]:10} {key[2]:14} {key[3]:16} {value:8.4f} {after[key]:8.4f} {after[key] - value:+8.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
