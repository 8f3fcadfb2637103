#!/usr/bin/env python3
"""Compare built files with a list of recorded SHA-256 checksums; exit 1 on a mismatch, 2 on a list or file that
cannot be read."""
import argparse
import hashlib
import re
import sys
from pathlib import Path

LINE = re.compile(r"^([0-9a-f]{64})  (\S+)$")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_list(path):
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: not a checksum line: {line}")
        entries.append((match.group(2), match.group(1)))
    if not entries:
        raise ValueError(f"{path}: no checksum")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, type=Path, help="recorded checksums, one 'HASH  PATH' a line")
    parser.add_argument("--root", required=True, type=Path, help="folder that the paths count from")
    args = parser.parse_args()

    try:
        entries = read_list(args.list)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 2

    missing = [name for name, _ in entries if not (args.root / name).is_file()]
    if missing:
        for name in missing:
            print(f"ERROR {args.root / name}: missing")
        return 2

    misses = 0
    for name, recorded in entries:
        built = digest(args.root / name)
        if built == recorded:
            print(f"match {name} {built[:16]}")
        else:
            print(f"MISS {name}: built {built[:16]}, recorded {recorded[:16]}")
            misses += 1
    print(f"checksums: {len(entries) - misses} of {len(entries)} files match {args.list}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
