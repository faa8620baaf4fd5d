import argparse
import itertools
import re
import sys

# Spare gates by master: input pins and the function of the output
SPARE_FUNCTIONS = {
    "sg13g2_mux2_1": (("A0", "A1", "S"), lambda a0, a1, s: a1 if s else a0),
    "sg13g2_a21oi_1": (("A1", "A2", "B1"), lambda a1, a2, b1: 1 - ((a1 & a2) | b1)),
    "sg13g2_o21ai_1": (("A1", "A2", "B1"), lambda a1, a2, b1: 1 - ((a1 | a2) & b1)),
    "sg13g2_a22oi_1": (("A1", "A2", "B1", "B2"), lambda a1, a2, b1, b2: 1 - ((a1 & a2) | (b1 & b2))),
    "sg13g2_inv_2": (("A",), lambda a: 1 - a),
    "sg13g2_buf_2": (("A",), lambda a: a),
}


def majority_patch(inputs):
    live_i, ahead, live_j = inputs
    return int(live_i + ahead + (1 - live_j) >= 2)


PATCHES = {
    # Revision C's ranking term of one stored pair (i, j), i < j: link i ranks
    # ahead of j when i is live and j is not, behind it when j is live and i is
    # not, and as stored otherwise.
    "rank_pair": (("live_i", "upper", "live_j"), majority_patch),
}


def single_cell_matches(names, function):
    literals = [(name, False) for name in names] + [(name, True) for name in names] + [("0", None), ("1", None)]
    matches = []
    for master, (pins, cell) in SPARE_FUNCTIONS.items():
        for choice in itertools.product(literals, repeat=len(pins)):
            good = True
            for values in itertools.product((0, 1), repeat=len(names)):
                assignment = dict(zip(names, values))
                pin_values = []
                for name, inverted in choice:
                    if inverted is None:
                        pin_values.append(int(name))
                    else:
                        pin_values.append(assignment[name] ^ int(inverted))
                if cell(*pin_values) != function(values):
                    good = False
                    break
            if good:
                matches.append((master, choice))
    return matches


def read_def(path, patterns):
    scale = None
    places = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            match = component.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if any(pattern.search(name) for pattern in patterns):
                    places[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if scale is None:
        sys.exit(f"eco_spare_reach: {path} has no UNITS line")
    return {name: (master, x / scale, y / scale) for name, (master, x, y) in places.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spares")
    parser.add_argument("--registers", required=True, help="regular expression of the patched registers")
    parser.add_argument("--patch", required=True, choices=sorted(PATCHES))
    parser.add_argument("--reach", type=float, help="um, Manhattan; default: the spare file's")
    args = parser.parse_args()

    names, function = PATCHES[args.patch]
    matches = single_cell_matches(names, lambda values: function(values))
    cells_per_patch = 1 if matches else 2
    print(f"patch {args.patch}: {len(matches)} single spare cells compute it; "
          f"{cells_per_patch} cell(s) per register at least")

    reach = None
    groups = {}
    with open(args.spares) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["reach"]:
                reach = float(words[1])
            elif words[:1] == ["group"]:
                groups[words[1]] = (float(words[3]), float(words[4]))
    if args.reach is not None:
        reach = args.reach
    if reach is None or not groups:
        sys.exit(f"eco_spare_reach: {args.spares} gives no reach or no groups")

    register_pattern = re.compile(args.registers)
    places = read_def(args.def_file, [register_pattern, re.compile(r"^spare_\d+_")])
    registers = {name: place for name, place in places.items() if register_pattern.search(name)}
    gates = {name: place for name, place in places.items()
             if name.startswith("spare_") and place[0] in SPARE_FUNCTIONS}
    if not registers:
        sys.exit(f"eco_spare_reach: no register matches {args.registers}")

    def group_of(name):
        return "_".join(name.split("_")[:2])

    in_reach = set()
    near_groups = set()
    for name, (master, x, y) in registers.items():
        for group, (gx, gy) in groups.items():
            if abs(gx - x) + abs(gy - y) <= reach:
                near_groups.add(group)
    for name, place in gates.items():
        if group_of(name) in near_groups:
            in_reach.add(name)

    xs = [x for _, x, _ in registers.values()]
    ys = [y for _, _, y in registers.values()]
    needed = cells_per_patch * len(registers)
    by_master = {}
    for name in in_reach:
        by_master[gates[name][0]] = by_master.get(gates[name][0], 0) + 1
    total_by_master = {}
    for name, place in gates.items():
        total_by_master[place[0]] = total_by_master.get(place[0], 0) + 1
    print(f"registers: {len(registers)} in x {min(xs):.1f} to {max(xs):.1f}, y {min(ys):.1f} to {max(ys):.1f} um")
    print(f"reach: {reach:g} um; groups within reach of a register: {len(near_groups)} of {len(groups)}")
    print("spare logic cells within reach / in the level:")
    for master in sorted(total_by_master):
        print(f"  {master} {by_master.get(master, 0)} / {total_by_master[master]}")
    print(f"needed: {needed} cells; within reach: {len(in_reach)}; in the level: {len(gates)}")
    print(f"shortfall within reach: {max(0, needed - len(in_reach))}")


if __name__ == "__main__":
    main()
