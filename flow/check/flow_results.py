#!/usr/bin/env python3
"""Hold each level's routed database to zero router violations and
non-negative setup and hold slack, unless signoff/pending lists the miss."""
import argparse
import pathlib
import re
import sys

# the last routed stage of each level: the engine closes in an ECO stage and
# its final stage, which repairs antennas on the routed wires
LEVELS = {"ide_engine": "5_final", "ide_tx": "4_route"}

parser = argparse.ArgumentParser()
parser.add_argument("--layout", default="build/layout")
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--stage", help="read this stage at every level")
args = parser.parse_args()

pending = set()
pending_path = pathlib.Path(args.pending)
if pending_path.exists():
    for line in pending_path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])

misses = []
errors = []
for level, last_stage in LEVELS.items():
    stage = args.stage or last_stage
    reports = pathlib.Path(args.layout) / level / "reports"
    figures_path = reports / f"{stage}.figures"
    drc_path = reports / f"{stage}.drc.rpt"
    if not figures_path.exists() or not drc_path.exists():
        errors.append(f"{level}: missing {figures_path} or {drc_path}")
        continue

    figures = {}
    for line in figures_path.read_text().splitlines():
        match = re.fullmatch(r"(\w+) (\S+)", line.strip())
        if not match:
            errors.append(f"{level}: unparsed line in {figures_path}: {line!r}")
            continue
        figures[match.group(1)] = match.group(2)
    for key in ("wns", "hold"):
        if key not in figures:
            errors.append(f"{level}: no {key} in {figures_path}")

    violations = sum(1 for line in drc_path.read_text().splitlines()
                     if line.startswith("violation type"))

    checks = [
        (f"flow_{level}_setup", "wns", float(figures.get("wns", "nan")) >= 0.0),
        (f"flow_{level}_hold", "hold", float(figures.get("hold", "nan")) >= 0.0),
        (f"flow_{level}_drc", "router violations", violations == 0),
    ]
    for key, name, passed in checks:
        value = violations if name == "router violations" else figures.get(name)
        if passed:
            print(f"pass {key}: {name} {value}")
        elif key in pending:
            print(f"open {key}: {name} {value} (listed in {args.pending})")
        else:
            misses.append(f"{key}: {name} {value}")

for error in errors:
    print(f"error {error}")
for miss in misses:
    print(f"fail {miss}")
if errors or misses:
    print("FLOW RESULTS FAIL")
    sys.exit(1)
print("FLOW RESULTS PASS")
