#!/usr/bin/env python3
"""Copy a stitched netlist with a fault in its chains.

swap: the scan data of the first two scan flops are exchanged.
lockups: every lockup latch becomes a buffer, so a bit can pass through it in the same edge.
scan-enable: every scan flop has its scan enable tied high, so it shifts in the capture cycle.
"""
import re
import sys

fault, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

if fault == "swap":
    scan_data = list(re.finditer(r"\.SCD\(([^()]*)\)", text))
    if len(scan_data) < 2:
        sys.exit(f"{source}: fewer than two scan flops")
    first, second = scan_data[0], scan_data[1]
    text = (text[:first.start(1)] + second[1] + text[first.end(1):second.start(1)]
            + first[1] + text[second.end(1):])
    print(f"scan data {first[1].strip()} and {second[1].strip()} swapped")
elif fault == "lockups":
    def buffer(match):
        pins = dict((pin, net.lstrip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match[2]))
        return f"sg13g2_buf_1 {match[1]} (.A({pins['D']}), .X({pins['Q']}));"
    text, count = re.subn(r"sg13g2_dllrq_1\s+(\S+)\s*\((.*?)\);", buffer, text, flags=re.S)
    if count == 0:
        sys.exit(f"{source}: no lockup latch")
    print(f"{count} lockup latches made buffers")
elif fault == "scan-enable":
    text, count = re.subn(r"\.SCE\([^()]*\)", ".SCE(1'b1)", text)
    if count == 0:
        sys.exit(f"{source}: no scan flop")
    print(f"{count} scan enables tied high")
else:
    sys.exit(f"unknown fault {fault}")

open(target, "w").write(text)
