#!/usr/bin/env python3
"""Track use of the detailed routes per layer and routing cell, against the global route's overflow."""
import argparse
import collections
import re
import sys

DIRECTIONS = {'Metal2': 'V', 'Metal3': 'H', 'Metal4': 'V', 'Metal5': 'H', 'TopMetal1': 'V', 'TopMetal2': 'H'}


def fail(message):
    print(f"FAIL routed usage: {message}")
    sys.exit(1)


def read_def(path):
    tracks = {}
    grid = {}
    usage = collections.defaultdict(float)
    units = None
    in_nets = False
    layer = None
    last = None
    with open(path) as channel:
        for line in channel:
            if units is None and line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('TRACKS'):
                words = line.split()
                if (words[1] == 'Y') == (DIRECTIONS.get(words[-2]) == 'H'):
                    tracks[words[-2]] = int(words[6]) / units
            elif line.startswith('GCELLGRID'):
                words = line.split()
                grid[words[1]] = int(words[6]) / units
            elif line.startswith('NETS '):
                in_nets = True
            elif line.startswith('END NETS'):
                break
            elif in_nets:
                if line.lstrip().startswith('- '):
                    layer = None
                    continue
                found = re.match(r'\s*(?:\+ ROUTED|NEW)\s+(\S+)', line)
                if found:
                    layer = found.group(1)
                    last = None
                elif not line.lstrip().startswith('('):
                    if line.strip().endswith(';'):
                        layer = None
                    continue
                if layer not in DIRECTIONS:
                    continue
                for x_text, y_text in re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', line):
                    if last is None:
                        last = (int(x_text), int(y_text))
                        continue
                    point = (last[0] if x_text == '*' else int(x_text), last[1] if y_text == '*' else int(y_text))
                    add_segment(usage, grid, layer, last, point, units)
                    last = point
    if units is None or len(grid) != 2:
        fail(f"{path} has no units or routing cell grid")
    missing = [layer for layer in DIRECTIONS if layer not in tracks]
    if missing:
        fail(f"{path} has no tracks for {' '.join(missing)}")
    return usage, grid, tracks


def add_segment(usage, grid, layer, start, end, units):
    (x1, y1), (x2, y2) = start, end
    if x1 != x2 and y1 != y2:
        return
    horizontal = y1 == y2
    if horizontal != (DIRECTIONS[layer] == 'H'):
        return
    low, high = sorted((x1, x2) if horizontal else (y1, y2))
    step = grid['X' if horizontal else 'Y'] * units
    across = int((y1 if horizontal else x1) // (grid['Y' if horizontal else 'X'] * units))
    position = low
    while position < high:
        cell = int(position // step)
        stop = min(high, (cell + 1) * step)
        key = (layer, cell, across) if horizontal else (layer, across, cell)
        usage[key] += (stop - position) / units
        position = stop


def read_overflow(path):
    cells = []
    kind = None
    with open(path) as channel:
        for line in channel:
            if line.startswith('violation type:'):
                kind = 'H' if 'Horizontal' in line else 'V'
            found = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', line)
            if found:
                cells.append((kind, *[float(value) for value in found.groups()]))
    return cells


def percentile(values, share):
    if not values:
        return float('nan')
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('congestion_report')
    parser.add_argument('--strip-bottom', type=float, required=True, help='um; cells below are left out')
    arguments = parser.parse_args()
    usage, grid, pitches = read_def(arguments.def_file)
    overflow = read_overflow(arguments.congestion_report)
    hot = set()
    for kind, x1, y1, x2, y2 in overflow:
        hot.add((kind, int((x1 + x2) / 2 // grid['X']), int((y1 + y2) / 2 // grid['Y'])))

    print(f"routing cells {grid['X']:.1f} x {grid['Y']:.1f} um, {len(overflow)} cells over capacity in the global route")
    print(f"{'layer':10} {'tracks':>6} {'mean':>6} {'p90':>6} {'p99':>6} {'max':>6} {'hot mean':>9} {'hot p99':>8} {'hot max':>8}")
    for layer, direction in DIRECTIONS.items():
        length = grid['X'] if direction == 'H' else grid['Y']
        tracks = (grid['Y'] if direction == 'H' else grid['X']) / pitches[layer]
        shares = []
        hot_shares = []
        for (name, column, row), wire in usage.items():
            if name != layer or (row + 0.5) * grid['Y'] < arguments.strip_bottom:
                continue
            share = wire / length / tracks
            shares.append(share)
            if (direction, column, row) in hot:
                hot_shares.append(share)
        if not shares:
            fail(f"no routed wire on {layer} in the strip")
        mean = sum(shares) / len(shares)
        hot_mean = sum(hot_shares) / len(hot_shares) if hot_shares else float('nan')
        print(f"{layer:10} {tracks:6.1f} {mean:6.2f} {percentile(shares, 0.90):6.2f} {percentile(shares, 0.99):6.2f} "
              f"{max(shares):6.2f} {hot_mean:9.2f} {percentile(hot_shares, 0.99):8.2f} "
              f"{max(hot_shares) if hot_shares else float('nan'):8.2f}")


if __name__ == '__main__':
    main()
