"""Wire that the patch added, per link and per net, from release 1.1's DEF and the changed one."""
import re
import sys


def net_routes(path, names):
    """Routing text of the named nets in a DEF's NETS section."""
    routes = {}
    inside = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if stripped == "END NETS":
                break
            if stripped.startswith("- ") and name is None:
                name = stripped.split()[1]
                text = [line]
            elif name is not None:
                text.append(line)
            if name is not None and stripped.endswith(";"):
                if name in names:
                    body = "".join(text)
                    start = body.find("+ ROUTED")
                    routes[name] = body[start:] if start >= 0 else ""
                name = None
    return routes


def length_by_layer(route, scale):
    """Wire length in um on each layer, from the points of each path."""
    lengths = {}
    for path in re.split(r"\+ ROUTED|\bNEW\b", route):
        tokens = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|^\s*(\w+)", path)
        layer = path.split()[0] if path.split() else None
        previous = None
        for x, y, _ in tokens:
            if not x:
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)) if previous else (int(x), int(y))
            if previous:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / scale
            previous = point
    return lengths


def main():
    base_def, changed_def, mapping_path, routed_path, neighbours_path, taps_path, output = sys.argv[1:8]
    scale = 1000.0
    read = lambda path: [line.split() for line in open(path) if line.strip()]
    routed = [fields[0] for fields in read(routed_path)]
    neighbours = [fields[0] for fields in read(neighbours_path)]
    taps = [fields[1] for fields in read(taps_path)]
    mapping = read(mapping_path)[1:]
    kinds = {}
    for name in routed:
        kinds[name] = "routed"
    for name in neighbours:
        kinds[name] = "neighbour"
    for name in taps:
        kinds[name] = "branch"
    names = set(kinds)
    before = net_routes(base_def, names)
    after = net_routes(changed_def, names)
    missing = names - set(after)
    if missing:
        sys.exit(f"wire report: {len(missing)} nets are not in the changed DEF, e.g. {sorted(missing)[:5]}")

    rows = []
    totals = {}
    for name in sorted(names):
        old = length_by_layer(before.get(name, ""), scale)
        new = length_by_layer(after[name], scale)
        added = sum(new.values()) - sum(old.values())
        totals[kinds[name]] = totals.get(kinds[name], 0.0) + added
        layers = ",".join(sorted(set(old) | set(new)))
        rows.append((name, kinds[name], sum(old.values()), sum(new.values()), added, layers))
    by_name = {row[0]: row for row in rows}

    with open(output, "w") as handle:
        handle.write("link group flop or_cells source_um loads_um new_nets_um lock_branch_um\n")
        for fields in mapping:
            link, group, flop, or_cells, lock_net = fields[:5]
            source, loads = fields[7:9]
            own = sum(row[3] for name, row in by_name.items()
                      if re.fullmatch(r"lock_filter_(d|nor|q|q_n)_%s" % link, name))
            branch = by_name[lock_net][4] if lock_net in by_name else 0.0
            handle.write(f"{link} {group} {flop} {or_cells} {source} {loads} {own:.1f} {branch:.1f}\n")
        handle.write("\nnet kind old_um new_um added_um layers\n")
        for row in rows:
            handle.write("%s %s %.1f %.1f %.1f %s\n" % row)
        handle.write("\n" + " ".join(f"{kind} {value:.1f}" for kind, value in sorted(totals.items())) + "\n")
    print("wire report: %d nets, %.0f um added (%s)" % (len(rows), sum(totals.values()),
          ", ".join(f"{kind} {value:.0f}" for kind, value in sorted(totals.items()))))


main()
