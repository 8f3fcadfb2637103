#!/usr/bin/env python3
# the top's TopMetal2 straps feed each partition where they cross its TopMetal1 pins of the same net

import argparse
import re
import sys


def strap_rows(def_path):
    """TopMetal2 stripes of each supply net: (centre y, half width, x from, x to) in um."""
    rows = {}
    net = None
    in_special = False
    with open(def_path) as lines:
        for line in lines:
            if line.startswith('SPECIALNETS'):
                in_special = True
                continue
            if line.startswith('END SPECIALNETS'):
                break
            if not in_special:
                continue
            start = re.match(r'\s*- (\S+)', line)
            if start:
                net = start.group(1)
            stripe = re.search(r'TopMetal2 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (?:\*|\3) \)', line)
            if stripe and net:
                width, x0, y, x1 = (int(value) / 1000 for value in stripe.groups())
                rows.setdefault(net, []).append((y, width / 2, min(x0, x1), max(x0, x1)))
    return rows


def block_origins(def_path, master):
    origins = []
    with open(def_path) as lines:
        for line in lines:
            placed = re.match(r'\s*- (\S+) %s \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)' % re.escape(master), line)
            if placed:
                if placed.group(4) != 'N':
                    sys.exit(f'{placed.group(1)} is placed {placed.group(4)}, and only R0 is handled')
                origins.append((placed.group(1), int(placed.group(2)) / 1000, int(placed.group(3)) / 1000))
    return origins


def supply_pins(lef_path, nets):
    pins = {}
    net = None
    layer = None
    with open(lef_path) as lines:
        for line in lines:
            start = re.match(r'\s*PIN (\S+)', line)
            if start:
                net = start.group(1) if start.group(1) in nets else None
                continue
            if net is None:
                continue
            if re.match(r'\s*END %s\b' % re.escape(net), line):
                net = None
                continue
            on_layer = re.match(r'\s*LAYER (\S+)', line)
            if on_layer:
                layer = on_layer.group(1)
            rect = re.match(r'\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)', line)
            if rect and layer == 'TopMetal1':
                pins.setdefault(net, []).append(tuple(float(value) for value in rect.groups()))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top-def', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--toml', required=True)
    parser.add_argument('--master', default='kf_partition')
    args = parser.parse_args()

    nets = ('VDD', 'VSS')
    rows = strap_rows(args.top_def)
    origins = block_origins(args.top_def, args.master)
    pins = supply_pins(args.lef, nets)
    if not origins:
        sys.exit(f'no {args.master} in {args.top_def}')
    for net in nets:
        if not rows.get(net) or not pins.get(net):
            sys.exit(f'no TopMetal2 straps or no TopMetal1 pins for {net}')

    # every copy sits at the same height, so one set of points serves all four
    heights = {round(y, 3) for _, _, y in origins}
    if len(heights) != 1:
        sys.exit(f'the partitions stand at different heights: {sorted(heights)}')
    sources = {}
    for net in nets:
        points = set()
        for name, origin_x, origin_y in origins:
            found = set()
            for x0, y0, x1, y1 in pins[net]:
                for y, half, strap_x0, strap_x1 in rows[net]:
                    low, high = y - half - origin_y, y + half - origin_y
                    centre_x = (x0 + x1) / 2 + origin_x
                    if low >= y0 and high <= y1 and strap_x0 <= centre_x <= strap_x1:
                        found.add((round((x0 + x1) / 2, 3), round(y - origin_y, 3)))
            if points and found != points:
                sys.exit(f'{name} gets other crossings than the first partition')
            points = found
        sources[net] = sorted(points, key=lambda point: (point[1], point[0]))

    text = open(args.toml).read()
    start = text.index('[power]\n') + len('[power]\n')
    end = text.index('\n]\n', text.index(f'sources.{nets[-1]} = [', start)) + 3
    block = ''
    for net in nets:
        block += f'sources.{net} = [\n'
        by_row = {}
        for x, y in sources[net]:
            by_row.setdefault(y, []).append(f'["TopMetal1", {x:.2f}, {y:.2f}]')
        block += ''.join('  ' + ', '.join(points) + ',\n' for _, points in sorted(by_row.items()))
        block += ']\n'
    with open(args.toml, 'w') as out:
        out.write(text[:start] + block + text[end:])
    print(' '.join(f'{net} {len(sources[net])} points' for net in nets))


if __name__ == '__main__':
    main()
