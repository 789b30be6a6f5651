#!/usr/bin/env python3
"""Write a level's rows of runs/signoff.csv from the figures of its sign-off
run, keeping the figures that the file already records for that level."""
import csv
import json
import pathlib
import sys

level = sys.argv[1]
report = pathlib.Path(sys.argv[2] if len(sys.argv) > 2 else f"build/signoff/{level}/report.json")
record = pathlib.Path("runs/signoff.csv")

figures = json.loads(report.read_text())["figures"]
rows = list(csv.DictReader(record.open()))
names = [row["figure"] for row in rows if row["name"] == level]
missing = [name for name in names if name not in figures]
if missing:
    sys.exit(f"{report} has no figure {', '.join(missing)}")

with record.open("w", newline="") as out:
    writer = csv.DictWriter(out, fieldnames=["name", "figure", "value"], lineterminator="\n")
    writer.writeheader()
    for row in rows:
        if row["name"] == level:
            value = figures[row["figure"]]
            row["value"] = f"{value:.6g}" if isinstance(value, float) else str(value)
        writer.writerow(row)
print(f"{level}: {len(names)} figures recorded from {report}")
