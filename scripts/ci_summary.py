#!/usr/bin/env python3
import sys
from pathlib import Path

# a failed step stays open, and fails nothing, while the pending list names it as ci_STEP
pending = set()
pending_path = Path(sys.argv[2]) if len(sys.argv) > 2 else Path(__file__).resolve().parent.parent / "signoff" / "pending"
if pending_path.exists():
    for line in pending_path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            pending.add(words[0])

passed = []
failed = []
listed = []
with open(sys.argv[1]) as log:
    for line in log:
        words = line.split()
        if len(words) == 2 and words[1] == "passed":
            passed.append(words[0])
        elif len(words) == 2 and words[1] == "FAILED":
            if f"ci_{words[0]}" in pending:
                listed.append(words[0])
            else:
                failed.append(words[0])

for name in listed:
    print(f"open, listed as ci_{name}: {name}")
for name in failed:
    print(f"failed: {name}")
if not passed and not failed and not listed:
    print("no step ran")
    sys.exit(1)
print(f"{len(passed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
