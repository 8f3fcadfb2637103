#!/usr/bin/env python3
import sys

passed = []
failed = []
with open(sys.argv[1]) as log:
    for line in log:
        words = line.split()
        if len(words) == 2 and words[1] == "passed":
            passed.append(words[0])
        elif len(words) == 2 and words[1] == "FAILED":
            failed.append(words[0])

for name in failed:
    print(f"failed: {name}")
if not passed and not failed:
    print("no step ran")
    sys.exit(1)
print(f"{len(passed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
