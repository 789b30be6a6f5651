import re
import sys

# python3 tests/cases/handoff_scaled_arc.py VIEW.lib COPY.lib
# A copy of a timing view whose setup arc at tl_valid is 20% longer, which
# the boundary check must reject.
FACTOR = 1.2
source, target = sys.argv[1:3]

with open(source) as stream:
    lines = stream.read().split("\n")

in_pin = False
in_arc = False
depth = 0
scaled = 0
for number, line in enumerate(lines):
    if re.match(r'\s*pin\("tl_valid"\)', line):
        in_pin = True
        continue
    if in_pin and re.match(r"\s*timing_type\s*:\s*setup_rising\s*;", line):
        in_arc = True
        depth = 0
        continue
    if in_arc:
        depth += line.count("{") - line.count("}")
        if depth < 0:
            break
        if "values" in line or line.lstrip().startswith('"'):
            lines[number] = re.sub(r"-?\d+\.\d+(?:e[-+]?\d+)?", lambda found: f"{float(found.group(0)) * FACTOR:.5f}", line)
            scaled += 1

if scaled == 0:
    sys.exit(f"{source}: no setup arc at tl_valid")
with open(target, "w") as stream:
    stream.write("\n".join(lines))
print(f"{target}: {scaled} rows of the setup arc at tl_valid scaled by {FACTOR}")
