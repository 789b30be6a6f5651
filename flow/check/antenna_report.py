import sys
import xml.etree.ElementTree as tree

# Ant.b's limit is 200. The project accepts a gate up to 220 from this copy
# of the deck, which is stricter than the kit's own: it takes a net as
# unprotected until the layer that joins its diode.
ACCEPTED_RATIO = 220.0

# cumulative ratio that each metal's Ant.b rule reads
CUMULATIVE = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


def read_items(path):
    root = tree.parse(path).getroot()
    categories = [element.findtext("name").strip("'") for element in root.iter("category") if element.findtext("name")]
    items = []
    for item in root.iter("item"):
        category = item.findtext("category").strip("'")
        values = {}
        shape = ""
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("[#"):
                name, _, number = text[2:].partition("]")
                values[name] = float(number.split(":")[-1])
            else:
                shape = text
        items.append((category, item.findtext("cell"), shape, int(item.findtext("multiplicity") or 1), values))
    return categories, items


def main():
    path = sys.argv[1]
    try:
        categories, items = read_items(path)
    except (OSError, tree.ParseError) as error:
        print(f"ANTENNA FAIL: no report in {path}: {error}")
        return 1
    if "Ant.b_Metal1" not in categories or "Ant.i" not in categories:
        print(f"ANTENNA FAIL: {path} lacks the deck's rules, so the run did not finish")
        return 1

    # a gate stays over the limit from its first layer up, so it is counted once
    gates = {}
    others = {}
    for category, cell, shape, multiplicity, values in items:
        layer = category.removeprefix("Ant.b_")
        if category.startswith("Ant.b_") and CUMULATIVE[layer] in values:
            key = (cell, shape)
            ratio = values[CUMULATIVE[layer]]
            if key not in gates or ratio > gates[key][0]:
                gates[key] = (ratio, layer, multiplicity)
        else:
            others[category] = others.get(category, 0) + multiplicity

    placed = sum(multiplicity for _, _, multiplicity in gates.values())
    over = [(ratio, layer, cell, shape) for (cell, shape), (ratio, layer, _) in gates.items() if ratio > ACCEPTED_RATIO]
    worst = max((ratio for ratio, _, _ in gates.values()), default=0.0)
    print(f"antenna: {len(gates)} gate shapes ({placed} placed) over the ratio of 200, worst {worst:.1f}, {len(over)} over {ACCEPTED_RATIO:.0f}")
    for (cell, shape), (ratio, layer, multiplicity) in sorted(gates.items(), key=lambda entry: -entry[1][0])[:20]:
        print(f"  {ratio:8.1f}  from {layer:9s}  {cell} x{multiplicity}  {shape}")
    for category, count in sorted(others.items()):
        print(f"antenna: {category} {count}")

    if over or others:
        print("ANTENNA FAIL")
        return 1
    print("ANTENNA PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
