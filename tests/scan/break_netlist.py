#!/usr/bin/env python3
"""Copy a stitched netlist with a fault in its chains.

swap: the scan data of the first two scan flops are exchanged.
lockups: every lockup latch becomes a buffer, so a bit can pass through it in the same edge.
scan-enable: every scan flop has its scan enable tied high, so it shifts in the capture cycle.
scan-enable FLOP: the same for the one scan flop FLOP, named as in the chain report.
"""
import re
import sys

fault, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
flop = sys.argv[4] if len(sys.argv) > 4 else None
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
elif fault == "scan-enable" and flop:
    instance = re.search(r"\\" + re.escape(flop) + r"\s+\((.*?)\);", text, flags=re.S)
    if not instance:
        sys.exit(f"{source}: no instance {flop}")
    pins, count = re.subn(r"\.SCE\([^()]*\)", ".SCE(1'b1)", instance[1])
    if count != 1:
        sys.exit(f"{source}: {flop} is not a scan flop")
    text = text[:instance.start(1)] + pins + text[instance.end(1):]
    print(f"scan enable of {flop} tied high")
elif fault == "scan-enable":
    text, count = re.subn(r"\.SCE\([^()]*\)", ".SCE(1'b1)", text)
    if count == 0:
        sys.exit(f"{source}: no scan flop")
    print(f"{count} scan enables tied high")
else:
    sys.exit(f"unknown fault {fault}")

open(target, "w").write(text)
