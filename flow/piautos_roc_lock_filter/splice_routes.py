"""Puts the routes that the ECO's routing stage drew into the patched DEF."""
import sys


def net_entries(lines):
    """Yields (start, end, name) of each entry of the NETS section."""
    inside = False
    start = None
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if text == "END NETS":
            return
        if text.startswith("- ") and start is None:
            start = index
        if start is not None and text.endswith(";"):
            yield start, index + 1, lines[start].split()[1]
            start = None


def read_names(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def routing(entry):
    """The routing statements of an entry, each path starting with NEW."""
    text = "".join(entry)
    start = text.find("+ ROUTED")
    if start < 0:
        return ""
    body = text[start:].rstrip().rstrip(";").rstrip()
    return "      NEW" + body[len("+ ROUTED"):] + "\n"


def main():
    patched_path, scratch_path, nets_path, neighbours_path, taps_path, output_path = sys.argv[1:7]
    whole = {fields[0] for fields in read_names(nets_path) + read_names(neighbours_path)}
    branches = {fields[0]: fields[1] for fields in read_names(taps_path)}

    with open(scratch_path) as handle:
        scratch = handle.readlines()
    routed = {}
    for start, end, name in net_entries(scratch):
        if name in whole or name in branches:
            routed[name] = scratch[start:end]
    missing = (whole | set(branches)) - set(routed)
    if missing:
        sys.exit(f"splice: {len(missing)} nets are not in the routed DEF, e.g. {sorted(missing)[:5]}")
    bare = [name for name in routed if not routing(routed[name]) and len(routed[name]) > 1]
    added = {}
    for branch, net in branches.items():
        added[net] = added.get(net, "") + routing(routed[branch])
        if not routing(routed[branch]):
            sys.exit(f"splice: the branch to {net} has no route")

    with open(patched_path) as handle:
        patched = handle.readlines()
    output = []
    last = 0
    replaced = 0
    extended = 0
    for start, end, name in net_entries(patched):
        if name in whole:
            output.extend(patched[last:start])
            output.extend(routed[name])
            last = end
            replaced += 1
        elif name in added:
            entry = patched[start:end]
            closing = entry[-1].rstrip()
            if closing.strip() == ";":
                body = entry[:-1]
            else:
                body = entry[:-1] + [closing[:-1].rstrip() + "\n"]
            output.extend(patched[last:start])
            output.extend(body)
            output.append(added[name])
            output.append("    ;\n")
            last = end
            extended += 1
    output.extend(patched[last:])
    if replaced != len(whole) or extended != len(added):
        sys.exit(f"splice: {replaced} of {len(whole)} routed nets and {extended} of {len(added)} tapped nets found in the patched DEF")
    with open(output_path, "w") as handle:
        handle.writelines(output)
    print(f"splice: {replaced} nets take new routes, {extended} nets gain branches; {len(bare)} routed nets have no wires: {bare[:10]}")


main()
