import heapq
import os
import re
import subprocess
import sys

import numpy

if len(sys.argv) != 2:
    sys.exit("usage: wire_fit.py LEVEL")
level = sys.argv[1]
root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "../.."))
layout = f"{root}/build/flow/{level}"
nets_file = f"{root}/build/checks/correlation_{level}/compared_nets.tsv"
out_dir = f"{root}/build/tech/wire_fit"
os.makedirs(out_dir, exist_ok=True)
signal_layers = ["Metal2", "Metal3", "Metal4", "Metal5"]
path_slack = 1.3        # ns, paths of the routed stage whose nets the timing fit reads
path_shortest = 100.0   # um, shorter nets are mostly pin capacitance


def plain(name):
    return name.replace("\\", "")


# LAYER VALUES OF THE TECHNOLOGY SET-UP
layers = {}
for line in open(f"{root}/build/tech/layer_rc.txt"):
    fields = line.split()
    if len(fields) == 7 and fields[0] != "layer":
        layers[fields[0]] = dict(resistance=float(fields[3]), near=float(fields[5]), far=float(fields[6]))
via_ohms = {}
text = open(f"{root}/build/tech/layer_rc.tcl").read()
for via, value in re.findall(r"^\s+((?:Top)?Via\d)\s+(\S+)$", text, re.M):
    via_ohms[via] = 1000.0 * float(value)
if not layers or not via_ohms:
    sys.exit("wire_fit: no layer values in build/tech")


def layer_capacitance(layer, share):
    values = layers[layer]
    return 2.0 * (share * values["near"] + (1.0 - share) * values["far"])


# NETS AND THEIR ESTIMATED LENGTHS
# The session runs in the layout tool that LAYOUT_ROUTER names, as make does.
if "LAYOUT_ROUTER" not in os.environ:
    sys.exit("wire_fit: LAYOUT_ROUTER must name the layout tool")
half_perimeter = {}
for line in open(nets_file).read().splitlines()[1:]:
    fields = line.split("\t")
    half_perimeter[plain(fields[0])] = float(fields[1])
lengths_file = f"{out_dir}/{level}_lengths.tsv"
path_nets_file = f"{out_dir}/{level}_path_nets.txt"
threads = os.environ.get("FLOW_THREADS", "2")
command = os.environ["LAYOUT_ROUTER"].split() + ["-threads", threads, "-exit", f"{root}/flow/tech/wire_lengths.tcl"]
environment = dict(os.environ, FLOW_LEVEL=level, FLOW_THREADS=threads)
subprocess.run(command, env=dict(environment, WIRE_FIT_PATHS=path_nets_file, WIRE_FIT_SLACK=str(path_slack)),
               check=True, stdout=subprocess.DEVNULL, cwd=root)
subprocess.run(command, env=dict(environment, WIRE_FIT_NETS=nets_file, WIRE_FIT_PATH_NETS=path_nets_file,
                                 WIRE_FIT_LENGTHS=lengths_file),
               check=True, stdout=subprocess.DEVNULL, cwd=root)

# A net that the estimate prices far shorter than its half-perimeter runs on
# layers of its own (the backbone hops on TopMetal2), so it is left out.
# Nets on the timing paths are kept apart from the compared ones.
nets = {}
for line in open(lengths_file):
    name, length, kind = line.rstrip("\n").split("\t")
    net = nets.setdefault(plain(name), dict(steiner=float(length), fixed=False, compared=False, path=False,
                                            wire={}, cuts={}, pins=0))
    net[kind] = True
    if kind == "compared":
        net["fixed"] = float(length) < 0.5 * half_perimeter[plain(name)]

# ROUTED WIRES AND CUTS
# A segment runs along x or y, and a cut is a via at the end of a point.
segment = re.compile(r"((?:Top)?Metal\d) \( (-?\d+) (-?\d+)(?: -?\d+)? \)(?: \( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \))?(?: ((?:Top)?Via\d)\w*)?")
units = None
current = None
text = []
in_nets = False
for line in open(f"{layout}/10_route.def"):
    if units is None and line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    if line.startswith("NETS"):
        in_nets = True
        continue
    if not in_nets:
        continue
    if line.startswith("END NETS"):
        break
    stripped = line.strip()
    if stripped.startswith("- "):
        name = plain(stripped.split()[1])
        current = nets.get(name)
        text = [stripped]
    elif current is not None:
        text.append(stripped)
    if current is not None and stripped.endswith(";"):
        joined = " ".join(text)
        current["pins"] = joined.split("+")[0].count("(")
        for layer, x1, y1, x2, y2, via in segment.findall(joined):
            if x2:
                dx = 0 if x2 == "*" else abs(int(x2) - int(x1))
                dy = 0 if y2 == "*" else abs(int(y2) - int(y1))
                key = (layer, "h" if dx >= dy else "v")
                current["wire"][key] = current["wire"].get(key, 0.0) + (dx + dy) / units
            if via:
                current["cuts"][via] = current["cuts"].get(via, 0) + 1
        current = None

# EXTRACTED TOTALS
# Nominal SPEF: total capacitance, the sum of the resistors of each net, and
# the resistance from the driver to the farthest load.
name_map = {}
current = None
section = None
for line in open(f"{layout}/10_route.spef"):
    if line.startswith("*NAME_MAP"):
        section = "map"
        continue
    if section == "map":
        if line.startswith("*") and line[1:2].isdigit():
            key, value = line.split(None, 1)
            name_map[key] = plain(value.strip())
            continue
        if line.strip():
            section = None
    if line.startswith("*D_NET"):
        fields = line.split()
        current = nets.get(name_map.get(fields[1], plain(fields[1])))
        if current is not None:
            current["capacitance"] = float(fields[2])
            current["resistance"] = 0.0
            current["resistors"] = []
            current["connections"] = []
            reading = None
        continue
    if current is None:
        continue
    if line.startswith("*RES"):
        reading = "res"
    elif line.startswith("*CONN"):
        reading = "conn"
    elif line.startswith("*CAP"):
        reading = None
    elif line.startswith("*END"):
        current = None
    elif reading == "res":
        fields = line.split()
        if len(fields) == 4:
            current["resistance"] += float(fields[3])
            current["resistors"].append((fields[1], fields[2], float(fields[3])))
    elif reading == "conn":
        fields = line.split()
        if len(fields) >= 3 and fields[0] in ("*I", "*P"):
            current["connections"].append((fields[1], fields[2]))


def farthest_load(net):
    neighbours = {}
    for node_a, node_b, ohms in net["resistors"]:
        neighbours.setdefault(node_a, []).append((node_b, ohms))
        neighbours.setdefault(node_b, []).append((node_a, ohms))
    drivers = [node for node, direction in net["connections"] if direction == "O"]
    loads = [node for node, direction in net["connections"] if direction == "I"]
    if len(drivers) != 1:
        return None
    distance = {drivers[0]: 0.0}
    queue = [(0.0, drivers[0])]
    while queue:
        ohms, node = heapq.heappop(queue)
        if ohms > distance[node]:
            continue
        for other, step in neighbours.get(node, []):
            if ohms + step < distance.get(other, float("inf")):
                distance[other] = ohms + step
                heapq.heappush(queue, (ohms + step, other))
    reached = [distance[load] for load in loads if load in distance]
    return max(reached) if reached else None


for net in nets.values():
    if "resistors" in net:
        net["path_resistance"] = farthest_load(net)

fitted = [net for net in nets.values() if net["compared"] and not net["fixed"] and net["wire"] and "capacitance" in net]
if len(fitted) < 100:
    sys.exit(f"wire_fit: only {len(fitted)} nets of {level} have wires and parasitics")


def wire(net, layer=None, direction=None):
    return sum(length for (name, way), length in net["wire"].items()
               if (layer is None or name == layer) and (direction is None or way == direction)
               and (layer is not None or name in signal_layers))


# SHARES, DETOUR, CUTS
routed = sum(sum(net["wire"].values()) for net in fitted)
share = {(layer, way): sum(wire(net, layer, way) for net in fitted) / routed
         for layer in signal_layers for way in "hv"}
detour = routed / sum(net["steiner"] for net in fitted)
cut_count = {via: sum(net["cuts"].get(via, 0) for net in fitted) for via in via_ohms}
cut_ohms = sum(cut_count[via] * via_ohms[via] for via in via_ohms) / sum(cut_count.values())

cuts = numpy.array([sum(net["cuts"].values()) for net in fitted], float)
columns = numpy.array([[net["pins"], wire(net, direction="h") / 1000.0, wire(net, direction="v") / 1000.0]
                       for net in fitted])
per_pin, per_mm_h, per_mm_v = numpy.linalg.lstsq(columns, cuts, rcond=None)[0]
if per_pin < 0.0:
    per_pin = 0.0
    per_mm_h, per_mm_v = numpy.linalg.lstsq(columns[:, 1:], cuts, rcond=None)[0]

# Resistance against wire and cuts, as a check of the layer and cut values
totals = numpy.array([[sum(net["wire"].values()), sum(net["cuts"].values())] for net in fitted])
ohms_per_um, ohms_per_cut = numpy.linalg.lstsq(totals, numpy.array([net["resistance"] for net in fitted]),
                                               rcond=None)[0]

# NEIGHBOUR SHARE
# Capacitance per routed um of each layer, fitted over the nets, gives the
# share of length with the next track taken. The level takes the mean over
# the signal layers by length.
used = [layer for layer in layers if sum(wire(net, layer) for net in fitted) > 0.01 * routed]
per_layer = numpy.linalg.lstsq(numpy.array([[wire(net, layer) for layer in used] for net in fitted]),
                               numpy.array([net["capacitance"] for net in fitted]), rcond=None)[0]
layer_share = {}
for layer, value in zip(used, per_layer):
    near, far = layers[layer]["near"], layers[layer]["far"]
    layer_share[layer] = min(1.0, max(0.0, (value / 2.0 - far) / (near - far)))
weights = {layer: sum(share[(layer, way)] for way in "hv") for layer in signal_layers if layer in layer_share}
neighbour_share = sum(weights[layer] * layer_share[layer] for layer in weights) / sum(weights.values())

# VALUES
# Per um of estimated wire (kilohm, pF) for placement, by direction.
resistance = detour * sum(weights[layer] * layers[layer]["resistance"] for layer in weights) / sum(weights.values())
capacitance = {}
for way in "hv":
    total = sum(share[(layer, way)] for layer in signal_layers)
    capacitance[way] = detour * sum(share[(layer, way)] * layer_capacitance(layer, neighbour_share)
                                    for layer in signal_layers) / total
cut_resistance = {"h": 1e-6 * per_mm_h * cut_ohms, "v": 1e-6 * per_mm_v * cut_ohms}

# TIMING PATHS
# The nets of 100 um or more on the paths within path_slack of failing,
# priced by their extracted capacitance and driver-to-farthest-load
# resistance over their estimated length. Every um counts once, as a path's
# delay adds over its nets. Nets routed mostly on the top metals are left out.
timed = [net for net in nets.values() if net["path"] and not net["fixed"] and net["steiner"] >= path_shortest
         and net.get("path_resistance") is not None and wire(net) > 0.5 * sum(net["wire"].values())]
if len(timed) < 50:
    sys.exit(f"wire_fit: only {len(timed)} nets of {level} on timing paths are {path_shortest:.0f} um or longer")
timed_length = sum(net["steiner"] for net in timed)
timed_routed = sum(sum(net["wire"].values()) for net in timed)
timed_resistance = 1e-3 * sum(net["path_resistance"] for net in timed) / timed_length
timed_capacitance = sum(net["capacitance"] for net in timed) / timed_length
timed_cuts = 1000.0 * sum(sum(net["cuts"].values()) for net in timed) / timed_routed


def settings(path, body):
    with open(path, "w") as channel:
        channel.write(f"# Generated by flow/tech/wire_fit.py from the routed {level}.\n")
        channel.write("foreach corner $::corners {\n  set scale $::tech_rc_scale($corner)\n")
        channel.write(body)
        channel.write("}\n")


def wire_values(extra):
    return ("  set_wire_rc -corner $corner -signal"
            f" -h_resistance {resistance + extra['h']:.4e} -v_resistance {resistance + extra['v']:.4e}"
            f" -h_capacitance [expr {{$scale * {capacitance['h']:.4e}}}]"
            f" -v_capacitance [expr {{$scale * {capacitance['v']:.4e}}}]\n")


settings(f"{out_dir}/{level}_layers.tcl", wire_values({"h": 0.0, "v": 0.0}))
settings(f"{out_dir}/{level}_layers_cuts.tcl", wire_values(cut_resistance))
settings(f"{out_dir}/{level}_paths.tcl",
         "  set_wire_rc -corner $corner -signal"
         f" -resistance {timed_resistance:.4e} -capacitance [expr {{$scale * {timed_capacitance:.4e}}}]\n")
settings(f"{out_dir}/{level}_global_routes.tcl", "".join(
    f"  set_layer_rc -corner $corner -layer {layer} -resistance {values['resistance']:.4e}"
    f" -capacitance [expr {{$scale * {layer_capacitance(layer, neighbour_share):.4e}}}]\n"
    for layer, values in layers.items()))

# REPORT
lines = [f"{level}: {len(fitted)} nets, {routed / 1000.0:.1f} mm routed ({sum(net['fixed'] for net in nets.values())} nets on layers of their own left out)"]
lines.append("share of routed length: " + ", ".join(
    f"{layer} {way} {share[(layer, way)]:.3f}" for layer in signal_layers for way in "hv" if share[(layer, way)] >= 0.005))
lines.append(f"routed length over the estimate's: {detour:.3f}")
lines.append(f"cuts: {per_pin:.2f} a pin, {per_mm_h:.1f} per mm horizontal, {per_mm_v:.1f} per mm vertical, {cut_ohms:.1f} ohm a cut on average")
lines.append(f"extracted resistance: {ohms_per_um:.3f} ohm/um of wire and {ohms_per_cut:.1f} ohm a cut")
lines.append("capacitance per routed um (nominal), next track taken: " + ", ".join(
    f"{layer} {1e3 * value:.4f} fF, {layer_share[layer]:.2f}" for layer, value in zip(used, per_layer)))
lines.append(f"neighbour share: {neighbour_share:.2f}")
lines.append(f"placement, layers: {1e3 * resistance:.3f} ohm/um, {1e3 * capacitance['h']:.4f} fF/um horizontal, {1e3 * capacitance['v']:.4f} fF/um vertical")
lines.append(f"placement, layers and cuts: {1e3 * (resistance + cut_resistance['h']):.3f} ohm/um horizontal, {1e3 * (resistance + cut_resistance['v']):.3f} vertical")
path_count = sum(1 for net in nets.values() if net["path"])
path_listed = sum(1 for line in open(path_nets_file) if line.strip())
lines.append(f"timing paths: {path_listed} nets within {path_slack} ns of failing, {path_listed - path_count} of them not in"
             f" 10_pre_route, {len(timed)} of {path_shortest:.0f} um or more ({timed_length / 1000.0:.1f} mm estimated)")
lines.append(f"timing paths: routed length over the estimate's {timed_routed / timed_length:.3f},"
             f" {timed_cuts:.1f} cuts per routed mm")
lines.append(f"placement, timing paths: {1e3 * timed_resistance:.3f} ohm/um, {1e3 * timed_capacitance:.4f} fF/um")
report = "\n".join(lines) + "\n"
open(f"{out_dir}/{level}.txt", "w").write(report)
print(report, end="")
