import sys

import klayout.db as db

TOPMETAL1 = 126
TOPVIA2 = 133
TOPMETAL2 = 134

# wide-line spacing of the kit's rule TM2.bR, measured on TopMetal1 as well
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def layer_region(layout, top, number, datatypes=None):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and (datatypes is None or info.datatype in datatypes):
            region.insert(top.begin_shapes_rec(index))
    return region


def wide_line_spacing(lines, dbu):
    lines = lines.merged()
    half = round(WIDE_UM / 2 / dbu)
    wide = lines.sized(-half).sized(half) & lines
    space = round(SPACE_UM / dbu)
    run = round(RUN_UM / dbu) + 1
    pairs = wide.space_check(space, min_projection=run)
    narrow = lines.not_interacting(wide)
    pairs += wide.separation_check(narrow, space, min_projection=run)
    return wide, pairs


def check(path):
    layout = db.Layout()
    layout.read(path)
    if layout.top_cells() == [] or len(layout.top_cells()) != 1:
        print(f"{path}: expected one top cell, found {len(layout.top_cells())}")
        return None
    top = layout.top_cell()
    dbu = layout.dbu
    misses = 0

    # topmetal2 and its vias
    for name, number in (("TopMetal2", TOPMETAL2), ("TopVia2", TOPVIA2)):
        shapes = layer_region(layout, top, number)
        count = shapes.count()
        print(f"{path}: {name} shapes {count}")
        if count:
            box = shapes.bbox()
            print(f"  first at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})")
            misses += 1

    # wide topmetal1 lines side by side
    lines = layer_region(layout, top, TOPMETAL1, (0, 2))
    wide, pairs = wide_line_spacing(lines, dbu)
    print(f"{path}: TopMetal1 polygons {lines.merged().count()}, wider than {WIDE_UM:g} um {wide.count()}, "
          f"closer than {SPACE_UM:g} um over {RUN_UM:g} um {pairs.count()}")
    for pair in list(pairs.each())[:5]:
        box = pair.bbox()
        print(f"  at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f}), "
              f"{pair.distance() * dbu:.2f} um")
    if pairs.count():
        misses += 1
    if lines.count() == 0:
        print(f"{path}: no TopMetal1 at all, so the supply straps are missing")
        misses += 1
    return misses


def main(paths):
    if not paths:
        print("usage: topmetal.py GDS...")
        return 2
    misses = 0
    for path in paths:
        try:
            found = check(path)
        except Exception as error:
            print(f"{path}: cannot read: {error}")
            found = None
        if found is None:
            print("TOPMETAL FAIL")
            return 2
        misses += found
    print("TOPMETAL FAIL" if misses else "TOPMETAL PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
