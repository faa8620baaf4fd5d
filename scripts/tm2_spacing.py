import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0


def fail(name, message):
    print(f"FAIL tm2_spacing {name}: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (2, 3):
        fail("-", "usage: tm2_spacing.py GDS [TOPCELL]")
    path = sys.argv[1]
    name = path.rsplit("/", 1)[-1]
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(name, f"cannot read {path}: {error}")

    if len(sys.argv) == 3:
        top = layout.cell(sys.argv[2])
        if top is None:
            fail(name, f"no cell {sys.argv[2]}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(name, f"{len(tops)} top cells, name one")
        top = tops[0]

    # SHAPES
    dbu = layout.dbu
    index = layout.find_layer(*TOPMETAL2)
    metal = db.Region()
    if index is not None:
        metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()

    # WIDE PARTS
    # Shrinking by half the width and growing back keeps exactly the parts
    # wider than 5 um, so a strap that narrows is judged where it is wide.
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half)

    # SPACING OVER LONG RUNS
    # The run must exceed 50 um, so the projection bound is one grid step
    # over. Shielding stays off because each wide part lies on its own line,
    # which would otherwise hide it. Two wide lines give two edge pairs.
    run = round(RUN_UM / dbu) + 1
    errors = metal.separation_check(wide, round(SPACE_UM / dbu), False, db.Region.Projection,
                                    None, run, None, False)

    count = errors.count()
    for pair in list(errors.each())[:10]:
        box = pair.bbox()
        distance = pair.distance() * dbu
        print(f"  {distance:.2f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
              f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    summary = (f"{top.name}, {metal.count()} TopMetal2 shapes, {wide.count()} wider than {WIDE_UM:g} um, "
               f"{count} edge pairs closer than {SPACE_UM:g} um over a run of more than {RUN_UM:g} um")
    if count > 0:
        fail(name, summary)
    print(f"PASS tm2_spacing {name}: {summary}")


main()
