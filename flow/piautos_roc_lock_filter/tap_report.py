"""Tabulates the load, arrival and skew changes on the nets that the patch tapped.

Skew is taken over the register pins that the net drove in release 1.1; the
lead is how far the patch's new sinks are ahead of the earliest of them.
"""
import sys


def read(path):
    loads, arrivals = {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "load":
                loads[fields[1]] = float(fields[2])
            elif fields[0] == "arrival":
                arrivals.setdefault(fields[1], {})[fields[2]] = (float(fields[3]), float(fields[4]))
    return loads, arrivals


def main():
    output = sys.argv[1]
    rows = []
    for mode, base_path, changed_path in zip(sys.argv[2::3], sys.argv[3::3], sys.argv[4::3]):
        base_loads, base_arrivals = read(base_path)
        loads, arrivals = read(changed_path)
        for net in sorted(loads):
            if net not in base_loads:
                sys.exit(f"tap report: {net} is missing from the base's {mode} reading")
            before = base_arrivals.get(net, {})
            after = arrivals.get(net, {})
            common = sorted(set(before) & set(after))
            added = sorted(set(after) - set(before))
            if not common:
                sys.exit(f"tap report: {net} has no register pins in both readings")
            shift = [tuple(after[pin][corner] - before[pin][corner] for corner in (0, 1)) for pin in common]
            skew_before = [max(before[pin][corner] for pin in common) - min(before[pin][corner] for pin in common) for corner in (0, 1)]
            skew_after = [max(after[pin][corner] for pin in common) - min(after[pin][corner] for pin in common) for corner in (0, 1)]
            # How far the new sinks lead the earliest of the old ones (negative: they lag)
            lead = [min(after[pin][corner] for pin in common) - min(after[pin][corner] for pin in added) if added else 0.0
                    for corner in (0, 1)]
            rows.append((mode, net, 1000 * (loads[net] - base_loads[net]), len(common), len(added),
                         1000 * max(abs(value[0]) for value in shift), 1000 * max(abs(value[1]) for value in shift),
                         1000 * skew_before[0], 1000 * skew_after[0], 1000 * skew_before[1], 1000 * skew_after[1],
                         1000 * lead[0], 1000 * lead[1]))
    with open(output, "w") as handle:
        handle.write("mode net added_load_ff sinks new_sinks arrival_change_slow_ps arrival_change_fast_ps "
                     "skew_slow_before_ps skew_slow_after_ps skew_fast_before_ps skew_fast_after_ps "
                     "new_sink_lead_slow_ps new_sink_lead_fast_ps\n")
        for row in rows:
            handle.write("%s %s %.2f %d %d %.1f %.1f %.1f %.1f %.1f %.1f %.1f %.1f\n" % row)
    worst = max(rows, key=lambda row: max(row[5], row[6]))
    print(f"tap report: {len(rows)} readings; largest arrival change {max(worst[5], worst[6]):.1f} ps on {worst[1]} ({worst[0]})")


main()
