import csv
import re
import sys
from collections import defaultdict

# currents at 1.25 times the workload's power, against 70% of the DC limit
POWER_SCALE = 1.25
SHARE_OF_LIMIT = 0.70
TILE_UM = 20.0
NEAR_UM = 0.01
VIA_REACH_UM = 3.0


class Unreadable(Exception):
    pass


# The kit's figures for cut layers are taken per cut. Read per square micron,
# as the LEF reference has it, a Via1 cut would carry 0.014 mA, far below
# any via limit, so the figure can only be meant per cut.
def technology_limits(path):
    limits = {}
    kinds = {}
    layer = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*TYPE\s+(\w+)", line)
            if found and layer:
                kinds[layer] = found.group(1)
            found = re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
            if found and layer:
                limits[layer] = float(found.group(1))
            elif re.match(r"\s*DCCURRENTDENSITY", line):
                raise Unreadable(f"{path}: current limit of {layer} not understood: {line.strip()}")
    return limits, kinds


def read_shapes(path, net):
    wires = defaultdict(list)
    vias = defaultdict(list)
    pins = defaultdict(list)
    with open(path) as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        for row in rows:
            if row["net"] != net:
                continue
            box = tuple(float(row[key]) for key in ("x_low", "y_low", "x_high", "y_high"))
            entry = (box, int(row["cuts"]))
            if row["kind"] == "pin":
                for tile in tiles(box):
                    pins[tile].append(entry)
                continue
            target = vias if row["kind"] == "via" else wires
            for tile in tiles(box):
                target[(row["layer"], tile)].append(entry)
    return wires, vias, pins


def tiles(box):
    for x in range(int(box[0] // TILE_UM), int(box[2] // TILE_UM) + 1):
        for y in range(int(box[1] // TILE_UM), int(box[3] // TILE_UM) + 1):
            yield (x, y)


def inside(point, box):
    return box[0] - NEAR_UM <= point[0] <= box[2] + NEAR_UM and box[1] - NEAR_UM <= point[1] <= box[3] + NEAR_UM


def wire_width(wires, layer, start, end):
    """Width of the widest wire of the layer that holds the whole segment."""
    best = None
    tile = (int(start[0] // TILE_UM), int(start[1] // TILE_UM))
    for box, _ in wires.get((layer, tile), []):
        if inside(start, box) and inside(end, box):
            across = box[3] - box[1] if abs(start[1] - end[1]) < abs(start[0] - end[0]) else box[2] - box[0]
            best = across if best is None else max(best, across)
    return best


def covered(pins, wires, layer, point):
    tile = (int(point[0] // TILE_UM), int(point[1] // TILE_UM))
    return any(inside(point, box) for box, _ in pins.get(tile, []) + wires.get((layer, tile), []))


def in_pins(pins, wires, layer, start, end):
    return covered(pins, wires, layer, start) and covered(pins, wires, layer, end)


def via_cuts(vias, cut_layer, points):
    """Cuts of the via nearest the segment's two nodes, which the solver may
    place up to a strap's width off the via itself."""
    best = None
    for point in points:
        tile_x, tile_y = int(point[0] // TILE_UM), int(point[1] // TILE_UM)
        for tile in ((tile_x + dx, tile_y + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)):
            for box, cuts in vias.get((cut_layer, tile), []):
                away = max(box[0] - point[0], point[0] - box[2], 0) + max(box[1] - point[1], point[1] - box[3], 0)
                if away <= VIA_REACH_UM and (best is None or away < best[0]):
                    best = (away, cuts)
    return None if best is None else best[1]


def cut_between(lower, upper, order):
    """The cut layer that joins two routing layers next to each other in the stack."""
    low, high = sorted((order.index(lower), order.index(upper)))
    if high - low != 2:
        raise Unreadable(f"a via from {lower} to {upper} skips a layer")
    return order[low + 1]


def layer_order(path):
    order = []
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                order.append(found.group(1))
    return order


def check(current_file, shapes_file, net, limits, kinds, order):
    wires, vias, pins = read_shapes(shapes_file, net)
    if not wires:
        raise Unreadable(f"{shapes_file} has no wire of {net}")
    worst = {}
    over = 0
    rows = 0
    unmatched = 0
    pin_links = 0
    pin_link_current = 0.0
    with open(current_file) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) != 7 or header[-1].strip() != "Current":
            raise Unreadable(f"{current_file}: unexpected header {header}")
        for line, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise Unreadable(f"{current_file}:{line}: {len(row)} fields")
            try:
                start = (float(row[1]), float(row[2]))
                end = (float(row[4]), float(row[5]))
                amperes = abs(float(row[6]))
            except ValueError:
                raise Unreadable(f"{current_file}:{line}: not a number in {row}")
            rows += 1
            milliamps = 1e3 * amperes * POWER_SCALE
            if row[0] == row[3]:
                layer = row[0]
                if start == end:
                    continue
                width = wire_width(wires, layer, start, end)
                # The solver runs short links inside each cell's supply pin,
                # which belong to the cell's own layout and no grid wire holds.
                if width is None and in_pins(pins, wires, layer, start, end):
                    pin_links += 1
                    pin_link_current = max(pin_link_current, milliamps)
                    continue
                if width is None:
                    unmatched += 1
                    if unmatched <= 5:
                        print(f"current {net}: no {layer} wire holds the segment {start} to {end}")
                    continue
                density = milliamps / width
                place = f"{layer} {width:g} um wide at ({start[0]:g}, {start[1]:g})"
            else:
                layer = cut_between(row[0], row[3], order)
                cuts = via_cuts(vias, layer, (start, end))
                if cuts is None:
                    unmatched += 1
                    if unmatched <= 5:
                        print(f"current {net}: no {layer} via at {start} or {end}")
                    continue
                density = milliamps / cuts
                place = f"{layer} of {cuts} cuts at ({start[0]:g}, {start[1]:g})"
            if layer not in limits:
                raise Unreadable(f"the technology LEF gives {layer} no current limit")
            share = density / (SHARE_OF_LIMIT * limits[layer])
            if share > 1.0:
                over += 1
            if layer not in worst or share > worst[layer][0]:
                worst[layer] = (share, density, place)
    if rows == 0:
        raise Unreadable(f"{current_file} holds no segment")
    for layer in sorted(worst, key=order.index):
        share, density, place = worst[layer]
        unit = "mA per cut" if kinds.get(layer) == "CUT" else "mA/um"
        print(f"current {net} {layer}: {density:.4f} {unit} at 1.25 times, {100 * share:.1f}% of the allowed "
              f"{SHARE_OF_LIMIT * limits[layer]:.3g}, {place}")
    print(f"current {net}: {rows} segments and vias, {over} over the limit, {unmatched} not found in the layout")
    print(f"current {net}: {pin_links} links into cell pins, not judged, at most {pin_link_current:.4f} mA at 1.25 times")
    return over + unmatched


def main(arguments):
    if len(arguments) < 4 or len(arguments) % 2:
        print("usage: current_density.py TECH.lef SHAPES.tsv NET CURRENT.csv [NET CURRENT.csv ...]")
        return 2
    lef, shapes = arguments[:2]
    pairs = list(zip(arguments[2::2], arguments[3::2]))
    misses = 0
    try:
        limits, kinds = technology_limits(lef)
        order = layer_order(lef)
        for net, current_file in pairs:
            misses += check(current_file, shapes, net, limits, kinds, order)
    except (OSError, Unreadable, StopIteration, KeyError, ValueError) as error:
        print(f"current: {error}")
        print("CURRENT FAIL")
        return 2
    print("CURRENT FAIL" if misses else "CURRENT PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
