#!/usr/bin/env python3
"""Repeater spacing of a long wire from the slow corner's cell tables and the layers' R and C."""
import argparse
import math
import re


def read_cells(path, names):
    text = open(path).read()
    cells = {}
    for name in names:
        found = re.search(r'\n\s*cell \("?' + name + r'"?\)', text)
        start = found.start() if found else -1
        if start < 0:
            raise SystemExit(f"{name} is not in {path}")
        following = re.search(r'\n\s*cell \(', text[start + 10:])
        end = start + 10 + following.start() if following else len(text)
        body = text[start:end]
        pin = re.search(r'pin \("?A"?\)\s*{.*?\bcapacitance : ([\d.eE+-]+);', body, re.S)
        tables = {}
        for kind in ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition'):
            found = re.search(kind + r' \("?\w+"?\)\s*{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);'
                              r'\s*values \(([^;]+)\);', body, re.S)
            if not found or not pin:
                raise SystemExit(f"no {kind} table or input capacitance for {name}")
            slews = [float(v) for v in found.group(1).split(',')]
            loads = [float(v) for v in found.group(2).split(',')]
            rows = [[float(v) for v in row.split(',')] for row in re.findall(r'"([^"]+)"', found.group(3))]
            tables[kind] = (slews, loads, rows)
        cells[name] = {'input': float(pin.group(1)), 'tables': tables}
    return cells


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        for i in range(len(axis) - 2):
            if value < axis[i + 1]:
                return i
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    u = (slew - slews[i]) / (slews[i + 1] - slews[i])
    v = (load - loads[j]) / (loads[j + 1] - loads[j])
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def stage(cell, length, resistance, capacitance):
    """Steady-state delay (ns) and far-end slew of one repeated stage of the given length (um)."""
    load = capacitance * length + cell['input']
    slew = 0.1
    for _ in range(50):
        delays = [lookup(cell['tables'][k], slew, load) for k in ('cell_rise', 'cell_fall')]
        slews = [lookup(cell['tables'][k], slew, load) for k in ('rise_transition', 'fall_transition')]
        elmore = resistance * length * (capacitance * length / 2 + cell['input'])
        wire = 0.38 * resistance * capacitance * length ** 2 + 0.69 * resistance * length * cell['input']
        far_slew = math.sqrt(max(slews) ** 2 + (2.2 * elmore) ** 2)
        if abs(far_slew - slew) < 1e-6:
            break
        slew = far_slew
    return max(delays) + wire, slew


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('liberty')
    parser.add_argument('--resistance', type=float, required=True, help='kilohm per um')
    parser.add_argument('--capacitance', type=float, required=True, help='pF per um')
    parser.add_argument('--cells', default='sg13g2_buf_2,sg13g2_buf_4,sg13g2_buf_8,sg13g2_buf_16')
    parser.add_argument('--within', type=float, default=0.05, help='share over the least delay per mm')
    arguments = parser.parse_args()
    cells = read_cells(arguments.liberty, arguments.cells.split(','))
    print(f"wire {arguments.resistance * 1e3:.3f} ohm/um, {arguments.capacitance * 1e3:.4f} fF/um")
    print(f"{'cell':16} {'best um':>8} {'ns/mm':>7} {'slew ns':>8} {'shortest um':>12} {'longest um':>11}")
    for name, cell in cells.items():
        lengths = range(50, 4001, 10)
        per_mm = {length: 1000 * stage(cell, length, arguments.resistance, arguments.capacitance)[0] / length
                  for length in lengths}
        best = min(per_mm, key=per_mm.get)
        near = [length for length in lengths if per_mm[length] <= (1 + arguments.within) * per_mm[best]]
        slew = stage(cell, best, arguments.resistance, arguments.capacitance)[1]
        print(f"{name:16} {best:8d} {per_mm[best]:7.3f} {slew:8.3f} {min(near):12d} {max(near):11d}")


if __name__ == '__main__':
    main()
