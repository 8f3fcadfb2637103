#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("pending", nargs="?", type=Path, default=Path(__file__).resolve().parent.parent / "signoff" / "pending")
parser.add_argument("--steps", default="", help="every step that must have a line, comma-separated")
args = parser.parse_args()
steps = [name for name in args.steps.split(",") if name]

# a failed step stays open, and fails nothing, while the pending list names it as ci_STEP
pending = set()
if args.pending.exists():
    for line in args.pending.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            pending.add(words[0])

# a step's line is its name, passed or FAILED, and its time in seconds; the tail of a failed step's log follows it
results = {}
twice = []
with open(args.log) as log:
    for line in log:
        words = line.split()
        if len(words) not in (2, 4) or words[1] not in ("passed", "FAILED"):
            continue
        if steps and words[0] not in steps:
            continue
        if words[0] in results:
            twice.append(words[0])
        results[words[0]] = words[1]

passed = [name for name, status in results.items() if status == "passed"]
listed = [name for name, status in results.items() if status == "FAILED" and f"ci_{name}" in pending]
failed = [name for name, status in results.items() if status == "FAILED" and f"ci_{name}" not in pending]
missing = [name for name in steps if name not in results]

for name in listed:
    print(f"open, listed as ci_{name}: {name}")
for name in failed:
    print(f"failed: {name}")
for name in missing:
    print(f"not run: {name}")
for name in twice:
    print(f"ran twice: {name}")
if not results:
    print("no step ran")
    sys.exit(1)
print(f"{len(passed)} passed, {len(failed)} failed" + (f", {len(missing)} not run" if missing else ""))
sys.exit(1 if failed or missing or twice else 0)
