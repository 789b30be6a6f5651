import datetime
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "check"))
import scan_chains  # noqa: E402

# python3 flow/handoff/integration_tables.py RUNS WORK OUTPUT.rst
# WORK holds each mode's SDC as written by flow/handoff/views.tcl and the
# clock and chain records of flow/handoff/clock_latency.tcl.
MODES = ["func_on", "func_off", "scan_shift"]
SUPPLIES = ["VDD", "VDD_SW", "VSS"]
CHAINS = 7
TAPS_PER_EDGE = 5
TAP_DEPTH_UM = 5.0


class Missing(Exception):
    pass


def need(path):
    if not os.path.exists(path):
        raise Missing(path)
    return path


def read_pins(path):
    units = None
    die = None
    pins = {}
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    numbers = [float(value) / units for value in re.search(r"^DIEAREA (.*);", text, re.M).group(1).replace("(", " ").replace(")", " ").split()]
    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not found:
            continue
        name, net = found.groups()
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement).group(1)
        shapes = []
        for port in re.split(r"\+\s+PORT", statement)[1:]:
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            x, y, orientation = float(placed.group(1)) / units, float(placed.group(2)) / units, placed.group(3)
            if orientation != "N":
                raise ValueError(f"pin {name}: orientation {orientation} not read")
            for layer, x1, y1, x2, y2 in re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                shapes.append((layer, x + float(x1) / units, y + float(y1) / units, x + float(x2) / units, y + float(y2) / units))
        pins[name] = {"net": net, "direction": direction.lower(), "shapes": shapes}
    return die, pins


def edge_of(die, shape):
    _, x1, y1, x2, y2 = shape
    left, bottom, right, top = die
    gaps = {"west": x1 - left, "east": right - x2, "south": y1 - bottom, "north": top - y2}
    return min(gaps, key=gaps.get)


def read_budgets(path):
    budgets = defaultdict(dict)
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    for line in text.split("\n"):
        found = re.match(r"set_(input|output)_delay\s+(-?[\d.]+)\s+.*-clock \[get_clocks \{(\w+)\}\].*-(max|min)\b.*\[get_ports \{([^}]+)\}\]\s*$", line)
        if found:
            kind, value, clock, bound, ports = found.groups()
            for port in ports.split():
                budgets[port].setdefault("clock", clock)
                budgets[port][bound] = float(value)
            continue
        found = re.match(r"set_max_delay\s.*-from\s+(.*)\s(-?[\d.]+)\s*$", line)
        if found and "-to" not in line:
            for port in re.findall(r"get_ports \{([^}]+)\}", found.group(1)):
                for name in port.split():
                    budgets[name]["wire"] = float(found.group(2))
            continue
        found = re.match(r"set_case_analysis\s+(\d)\s+\[get_ports \{([^}]+)\}\]", line)
        if found:
            budgets[found.group(2)]["held"] = found.group(1)
            continue
        found = re.match(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+).*\[get_ports \{([^}]+)\}\]", line)
        if found:
            budgets[found.group(3)]["period"] = float(found.group(2))
    return budgets


def budget_text(entry):
    if not entry:
        return "none"
    if "period" in entry:
        return f"clock, {entry['period']:g} period"
    if "held" in entry:
        return f"held at {entry['held']}"
    if "wire" in entry:
        return f"asynchronous, wire at most {entry['wire']:g}"
    return f"{entry['clock']} {entry.get('min', 0):g} to {entry.get('max', 0):g}"


def read_record(path):
    record = {"sinks": {}, "pins": {}, "chains": defaultdict(dict)}
    with open(need(path)) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "sinks":
                clock, level, count, low, mean, high = fields[1:]
                record["sinks"][(clock, level)] = (int(count), float(low), float(mean), float(high))
            elif fields[0] == "pin":
                record["pins"][fields[1]] = (fields[2], float(fields[3]))
            elif fields[0] == "chain":
                chain, end, clock, level, instance = fields[1:]
                record["chains"][int(chain)][end] = (clock, level, instance)
    return record


def run_identity(runs, level):
    path = need(os.path.join(runs, level, "report.json"))
    with open(path) as stream:
        report = json.load(stream)
    written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return f"``{os.path.join(runs, level)}`` (signoff {report.get('version', 'unknown')}, {report.get('verdict')}, {written:%Y-%m-%d %H:%M} UTC)"


def table(lines, header, rows, widths):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    lines.append("")


def group_ports(pins):
    groups = {}
    for name, pin in pins.items():
        if pin["net"] in SUPPLIES:
            continue
        found = re.match(r"(.+)\[(\d+)\]$", name)
        bus, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        groups.setdefault(bus, []).append((bit, name, pin))
    return groups


def main():
    runs, work, output = sys.argv[1:4]
    top_run = os.path.join(runs, "ide_tx")
    die, pins = read_pins(need(os.path.join(top_run, "layout", "final.def")))
    budgets = {mode: read_budgets(need(os.path.join(work, f"ide_tx_{mode}.sdc"))) for mode in MODES}
    slow = read_record(os.path.join(work, "clocks_func_on_slow.txt"))
    fast = read_record(os.path.join(work, "clocks_func_on_fast.txt"))
    shift = read_record(os.path.join(work, "clocks_scan_shift_slow.txt"))
    problems = []

    # chain lengths from the final netlists
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    directions = scan_chains.liberty_directions(os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"))
    for macro in ("64x64", "256x64", "512x64"):
        directions.update(scan_chains.liberty_directions(
            os.path.join(kit, "sg13g2_sram", "lib", f"RM_IHPSG13_1P_{macro}_c2_bm_bist_typ_1p20V_25C.lib")))
    modules = scan_chains.read_modules(need(os.path.join(runs, "ide_engine", "layout", "final.v")))
    modules.update(scan_chains.read_modules(need(os.path.join(top_run, "layout", "final.v"))))
    design = scan_chains.Design(modules, directions, "ide_tx")
    design.settle()
    lengths, problem = scan_chains.trace(design, CHAINS)
    if problem:
        problems.append(f"scan chains: {problem}")

    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True, check=True).stdout.strip()
    lines = [
        ".. Generated by flow/handoff/integration_tables.py (make integration-tables). Do not edit.",
        "",
        f"The tables below were generated by ``make integration-tables`` at commit {head}"
        f"{' with local changes' if dirty else ''} from the final layout and the sign-off runs "
        f"{run_identity(runs, 'ide_tx')} and {run_identity(runs, 'ide_engine')}. "
        "Coordinates are in micrometres from the block's lower left corner, and times in nanoseconds.",
        "",
    ]

    # supply taps
    lines += ["Supply taps", "~~~~~~~~~~~", ""]
    rows = []
    for net in SUPPLIES:
        taps = defaultdict(list)
        for pin in pins.values():
            if pin["net"] != net:
                continue
            for shape in pin["shapes"]:
                layer, x1, y1, x2, y2 = shape
                edge = edge_of(die, shape)
                depth = (y2 - y1) if edge in ("north", "south") else (x2 - x1)
                touching = min(abs(y1 - die[1]), abs(die[3] - y2)) < 0.01 if edge in ("north", "south") else False
                if touching and depth < TAP_DEPTH_UM:
                    taps[edge].append(shape)
        for edge in ("north", "south"):
            found = sorted(taps[edge], key=lambda shape: shape[1])
            if len(found) != TAPS_PER_EDGE:
                problems.append(f"{net}: {len(found)} taps on the {edge} edge, not {TAPS_PER_EDGE}")
            if not found:
                continue
            layers = sorted({shape[0] for shape in found})
            widths = sorted({f"{shape[3] - shape[1]:.2f}" for shape in found})
            spans = sorted({f"{shape[2]:.2f} to {shape[4]:.2f}" for shape in found})
            centres = ", ".join(f"{(shape[1] + shape[3]) / 2:.2f}" for shape in found)
            rows.append([f"``{net}``", edge, ", ".join(layers), ", ".join(widths), ", ".join(spans), centres])
    table(lines, ["net", "edge", "layer", "width", "y", "x centres"], rows, [10, 8, 12, 8, 18, 44])

    # pins
    lines += ["Signal pins", "~~~~~~~~~~~", ""]
    rows = []
    groups = group_ports(pins)
    for bus in sorted(groups, key=lambda name: (edge_of(die, groups[name][0][2]["shapes"][0]), name)):
        members = sorted(groups[bus], key=lambda member: member[0] if member[0] is not None else -1)
        shapes = [member[2]["shapes"][0] for member in members]
        edges = sorted({edge_of(die, shape) for shape in shapes})
        layers = sorted({shape[0] for shape in shapes})
        along = [((shape[1] + shape[3]) / 2 if edge_of(die, shape) in ("north", "south") else (shape[2] + shape[4]) / 2) for shape in shapes]
        axis = "x" if edges[0] in ("north", "south") else "y"
        place = f"{axis} {min(along):.2f}" if len(along) == 1 else f"{axis} {min(along):.2f} to {max(along):.2f}"
        name = bus if members[0][0] is None else f"{bus}[{members[-1][0]}:{members[0][0]}]"
        cells = [f"``{name}``", members[0][2]["direction"], ", ".join(edges), ", ".join(layers), place]
        for mode in MODES:
            texts = sorted({budget_text(budgets[mode].get(member[1], {})) for member in members})
            cells.append("; ".join(texts))
        rows.append(cells)
    table(lines, ["port", "direction", "edge", "layer", "position", "func_on", "func_off", "scan_shift"], rows,
          [16, 8, 7, 8, 17, 15, 15, 14])
    lines.append("A budget gives the clock and the minimum and maximum external delay of an input, or the "
                 "external delay at an output, each counted from the mean clock arrival at the top's own "
                 "registers. An asynchronous input is bounded only in its wire to the synchronizer.")
    lines.append("")

    # clock latency
    lines += ["Clock arrivals", "~~~~~~~~~~~~~~", ""]
    rows = []
    for label, key in (("tx_clk at the top's registers and SRAMs", ("tx_clk", "top")),
                       ("tx_clk at the engine's registers and SRAMs", ("tx_clk", "engine")),
                       ("reg_clk at its registers", ("reg_clk", "top"))):
        cells = [label]
        for record in (slow, fast):
            if key not in record["sinks"]:
                problems.append(f"no sinks of {key[0]} in the {key[1]}")
                cells.append("none")
                continue
            count, low, mean, high = record["sinks"][key]
            cells.append(f"{low:.3f} / {mean:.3f} / {high:.3f} ({count} pins)")
        rows.append(cells)
    for label, key in (("tx_clk at the engine clock gate's input", "gate_input"),
                       ("tx_clk at the engine clock gate's output", "gate_output"),
                       ("tx_clk at the engine's clock pin", "engine_input")):
        cells = [label]
        for record in (slow, fast):
            if key not in record["pins"]:
                problems.append(f"no arrival at {key}")
                cells.append("none")
            else:
                cells.append(f"{record['pins'][key][1]:.3f}")
        rows.append(cells)
    table(lines, ["point", "slow, 1.08 V 125 C: min / mean / max", "fast, 1.32 V -40 C: min / mean / max"], rows, [40, 30, 30])
    gate = os.path.dirname(slow["pins"].get("gate_input", ("none", 0))[0])
    lines.append(f"Arrivals are late ones from the ``tx_clk`` or ``reg_clk`` port, in ``func_on`` with the "
                 f"sign-off parasitics and 5% OCV, both levels linked flat. The engine clock gate is ``{gate}``.")
    lines.append("")

    # scan chains
    lines += ["Scan chains", "~~~~~~~~~~~", ""]
    rows = []
    for chain, length, inverted in lengths:
        ends = shift["chains"].get(chain, {})
        if "first" not in ends or "last" not in ends:
            problems.append(f"chain {chain}: no ends in the scan_shift record")
            continue
        clocks = {ends["first"][0], ends["last"][0]}
        levels = {ends["first"][1], ends["last"][1]}
        if len(clocks) != 1 or len(levels) != 1:
            problems.append(f"chain {chain} starts and ends in different clocks or levels")
        port_places = []
        for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            shape = pins[port]["shapes"][0]
            port_places.append(f"``{port}`` {edge_of(die, shape)} x {(shape[1] + shape[3]) / 2:.2f}")
        rows.append([str(chain), str(length), ", ".join(sorted(clocks)), ", ".join(sorted(levels)),
                     port_places[0], port_places[1], "yes" if inverted else "no"])
    table(lines, ["chain", "flops", "clock", "level", "input", "output", "inverting"], rows, [8, 10, 10, 10, 24, 24, 14])
    lines.append("Lengths are traced through the final netlists of both levels, and clocks are those of "
                 "each chain's first and last flop in ``scan_shift``.")
    lines.append("")

    if problems:
        for problem in problems:
            print(f"TABLES FAIL: {problem}")
        return 1
    with open(output, "w") as stream:
        stream.write("\n".join(lines))
    print(f"tables: {output} written, {len(groups)} signal ports, {len(lengths)} chains")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Missing as missing:
        print(f"TABLES FAIL: missing {missing}")
        sys.exit(1)
