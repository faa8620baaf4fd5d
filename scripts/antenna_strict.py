"""Antenna check of a level's GDS with a stricter reading of the kit's deck.

The kit's antenna deck gives a net the ratios of a net with a protection
diode as soon as any diffusion joins it, on whatever layer. A gate whose
wire climbs to a higher metal before it meets its driver, such as a gate of
the top that a slice output reaches over TopMetal2, then passes although
its lower metals charge it with no diode until that higher metal is made.
This check writes a copy of the deck, at run time and outside the
repository, in which:

- no net counts as protected by a diode, and
- a layer's area counts into a net's ratio only while no diffusion is
  joined to the net up to that layer,

and in which the limit of the cumulative metal rule (Ant.b) is LIMIT (220,
the project's allowance over the kit's 200 for this reading). The check
fails on any marker of the copy, and when the deck does not hold the text
that the copy replaces.

python3 antenna_strict.py DECK GDS TOPCELL OUT_DIR [--limit 220]
"""

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# Each replacement must match exactly once in the kit's deck, or the copy
# would not be the reading described above.
REPLACEMENTS = [
    # the diode flag of every net is 0
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    # each layer's ratio is evaluated with the net's diffusion in view ...
    ("{ var => eval(layer.to_s) },", "{ 'd' => diode, var => eval(layer.to_s) },"),
    # ... and counts only while no diffusion is joined up to that layer
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]


def write_deck(deck, out_deck, limit):
    with open(deck) as handle:
        text = handle.read()
    for old, new in REPLACEMENTS:
        count = text.count(old)
        if count != 1:
            sys.exit(f"FAIL antenna_strict: the deck holds {count} copies of {old!r}, expected 1")
        text = text.replace(old, new)
    # The limit of Ant.b, and the deck's own folder for its includes and rule
    # values.
    old_limit = "ant_b_ratio = drc_rules['Ant_b'].to_f"
    if text.count(old_limit) != 1:
        sys.exit(f"FAIL antenna_strict: the deck does not set Ant.b's limit as {old_limit!r}")
    text = text.replace(old_limit, f"ant_b_ratio = {float(limit)}")
    old_dir = "script_dir = File.expand_path(File.dirname(__FILE__))"
    count = text.count(old_dir)
    if count < 1:
        sys.exit("FAIL antenna_strict: the deck does not name its own folder")
    text = text.replace(old_dir, f"script_dir = {os.path.dirname(os.path.abspath(deck))!r}")
    with open(out_deck, "w") as handle:
        handle.write(text)


def read_markers(report):
    tree = ElementTree.parse(report)
    root = tree.getroot()
    descriptions = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        descriptions[name] = category.findtext("description") or ""
    counts = {}
    items = root.find("items")
    if items is None:
        sys.exit(f"FAIL antenna_strict: {report} has no items section")
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts, descriptions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("deck")
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("out_dir")
    parser.add_argument("--limit", type=float, default=220.0)
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    # KLayout reads a relative report path from the deck's folder
    args.gds = os.path.abspath(args.gds)
    args.out_dir = os.path.abspath(args.out_dir)
    os.makedirs(args.out_dir, exist_ok=True)
    out_deck = os.path.join(args.out_dir, "antenna_strict.drc")
    report = os.path.join(args.out_dir, "antenna_strict.lyrdb")
    log = os.path.join(args.out_dir, "antenna_strict.log")
    if os.path.exists(report):
        os.remove(report)
    if not os.path.exists(args.gds):
        sys.exit(f"FAIL antenna_strict: no GDS {args.gds}")
    write_deck(args.deck, out_deck, args.limit)

    command = [args.klayout, "-b", "-r", out_deck, "-rd", f"input={args.gds}",
               "-rd", f"topcell={args.topcell}", "-rd", f"report={report}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(report):
        sys.exit(f"FAIL antenna_strict {args.topcell}: KLayout exited with {result.returncode}"
                 f" and {'a' if os.path.exists(report) else 'no'} report; see {log}")

    counts, descriptions = read_markers(report)
    total = sum(counts.values())
    if total:
        worst = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
        print(f"FAIL antenna_strict {args.topcell}: {total} markers ({worst}); Ant.b at {args.limit:g}, "
              f"no net counted as protected, see {report}")
        sys.exit(1)
    print(f"PASS antenna_strict {args.topcell}: no marker in {len(descriptions)} rules; Ant.b at "
          f"{args.limit:g}, no net counted as protected, see {report}")


if __name__ == "__main__":
    main()
