#!/usr/bin/env python3
"""Copy a stitched netlist with the scan data of its first two scan flops swapped."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
scan_data = list(re.finditer(r"\.SCD\(([^()]*)\)", text))
if len(scan_data) < 2:
    sys.exit(f"{source}: fewer than two scan flops")
first, second = scan_data[0], scan_data[1]
text = (text[:first.start(1)] + second[1] + text[first.end(1):second.start(1)]
        + first[1] + text[second.end(1):])
open(target, "w").write(text)
print(f"scan data {first[1].strip()} and {second[1].strip()} swapped")
