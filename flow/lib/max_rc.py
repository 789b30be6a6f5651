#!/usr/bin/env python3
"""Write a copy of the kit's extraction rules with every capacitance scaled.

The rules are nominal. Sign-off reads the slow corner with the maximum RC,
whose capacitance is the nominal one times 1.12, so the routed repairs time
the slow corner on a copy scaled so. In the tables of a pattern (OVER, UNDER,
DIAGUNDER, OVERUNDER) a row holds a distance, two capacitances and a
resistance; the resistance tables (RESOVER) are copied as they are."""
import sys

source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
scaled = 0
out = []
kind = None
rows_left = 0
for line in open(source):
    fields = line.split()
    if rows_left > 0:
        rows_left -= 1
        if kind != "RESOVER":
            try:
                values = [float(field) for field in fields]
            except ValueError:
                values = []
            if len(values) != 4:
                sys.exit(f"max_rc: unparsed row {line.strip()!r} in {source}")
            values[1] *= factor
            values[2] *= factor
            line = " ".join(f"{value:g}" for value in values) + "\n"
            scaled += 1
    elif fields[:1] == ["Metal"] and len(fields) >= 3:
        kind = fields[2]
    elif fields[:2] == ["DIST", "count"]:
        rows_left = int(fields[2])
    out.append(line)
if rows_left:
    sys.exit(f"max_rc: {source} ends inside a table")
if scaled == 0:
    sys.exit(f"max_rc: no capacitance rows found in {source}")
with open(target, "w") as handle:
    handle.writelines(out)
print(f"max_rc: {scaled} rows scaled by {factor} into {target}")
