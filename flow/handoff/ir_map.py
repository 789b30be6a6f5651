import csv
import datetime
import json
import os
import re
import struct
import sys
import zlib

# python3 flow/handoff/ir_map.py RUN NET MAP.png
# The drop at each supply pin of a sign-off run's static analysis over the
# die, worst pin of each pixel, from blue (none) to red (the net's worst
# drop). The run analyses the workload's power, and static drop grows in
# proportion to the current, so every figure is scaled to the 1.25 times
# that the limits are set at. The title gives the level, the net, the
# scaled worst drop in mV and in percent of the supply, and the run.
POWER_SCALE = 1.25
NOMINAL_SUPPLY = 1.2

WIDTH = 960
MARGIN = 24
BAR = 24
BACKGROUND = (40, 40, 40)
OUTLINE = (110, 110, 110)
TEXT = (235, 235, 235)

# glyphs five rows high, one string of bits per row
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"],
    "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"],
    "9": ["111", "101", "111", "001", "111"],
    ".": ["0", "0", "0", "0", "1"],
    ",": ["00", "00", "00", "01", "10"],
    ":": ["0", "1", "0", "1", "0"],
    "-": ["000", "000", "111", "000", "000"],
    "%": ["101", "001", "010", "100", "101"],
    "_": ["000", "000", "000", "000", "111"],
    "/": ["001", "001", "010", "100", "100"],
    " ": ["00", "00", "00", "00", "00"],
    "m": ["00000", "11010", "10101", "10101", "10101"],
    "x": ["000", "101", "010", "101", "101"],
    "A": ["010", "101", "111", "101", "101"],
    "B": ["110", "101", "110", "101", "110"],
    "C": ["011", "100", "100", "100", "011"],
    "D": ["110", "101", "101", "101", "110"],
    "E": ["111", "100", "110", "100", "111"],
    "F": ["111", "100", "110", "100", "100"],
    "G": ["011", "100", "101", "101", "011"],
    "H": ["101", "101", "111", "101", "101"],
    "I": ["111", "010", "010", "010", "111"],
    "J": ["001", "001", "001", "101", "010"],
    "K": ["101", "101", "110", "101", "101"],
    "L": ["100", "100", "100", "100", "111"],
    "M": ["10001", "11011", "10101", "10001", "10001"],
    "N": ["1001", "1101", "1011", "1001", "1001"],
    "O": ["010", "101", "101", "101", "010"],
    "P": ["110", "101", "110", "100", "100"],
    "Q": ["010", "101", "101", "110", "011"],
    "R": ["110", "101", "110", "101", "101"],
    "S": ["011", "100", "010", "001", "110"],
    "T": ["111", "010", "010", "010", "010"],
    "U": ["101", "101", "101", "101", "111"],
    "V": ["101", "101", "101", "101", "010"],
    "W": ["10001", "10001", "10101", "10101", "01010"],
    "X": ["101", "101", "010", "101", "101"],
    "Y": ["101", "101", "010", "010", "010"],
    "Z": ["111", "001", "010", "100", "111"],
}
SCALE = 3


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 255), (0, 255, 255), (0, 255, 0), (255, 255, 0), (255, 0, 0)]
    position = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    part = position - index
    low, high = stops[index], stops[index + 1]
    return tuple(round(a + (b - a) * part) for a, b in zip(low, high))


def draw_text(pixels, text, left, top):
    offset = 0
    for character in text:
        glyph = GLYPHS.get(character) or GLYPHS.get(character.upper(), GLYPHS[" "])
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(SCALE):
                        for dx in range(SCALE):
                            x = left + (offset + column) * SCALE + dx
                            y = top + row * SCALE + dy
                            if 0 <= y < len(pixels) and 0 <= x < len(pixels[0]):
                                pixels[y][x] = TEXT
        offset += len(glyph[0]) + 1


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def report_figure(text, name):
    found = re.search(rf"^{name}\s*:\s*([-+0-9.eE]+)", text, re.MULTILINE)
    if not found:
        raise ValueError(f"the IR log gives no '{name}'")
    return float(found.group(1))


def die_area(path):
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA") and units:
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                return min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])
            elif line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path} gives no die area")


def run_identity(run):
    path = os.path.join(run, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return report["name"], report.get("version", "unknown"), written.strftime("%Y-%m-%d %H:%M UTC")


def main():
    run, net_name, png = sys.argv[1:4]
    level, version, written = run_identity(run)
    with open(os.path.join(run, "ir", f"{net_name}.log")) as handle:
        report = handle.read()
    net = re.search(r"^Net\s*:\s*(\S+)", report, re.MULTILINE).group(1)
    if net != net_name:
        raise ValueError(f"{run}/ir/{net_name}.log reports the net {net}")
    supply = report_figure(report, "Supply voltage")
    analysed = report_figure(report, "Worstcase IR drop")
    worst = POWER_SCALE * analysed
    # VSS's drop is given in percent of the 1.2 V supply
    percent = 100.0 * worst / (supply if supply > 0 else NOMINAL_SUPPLY)

    points = []
    with open(os.path.join(run, "ir", f"{net}.voltage.csv"), newline="") as handle:
        for row in csv.DictReader(handle):
            drop = POWER_SCALE * abs(float(row["Voltage"]) - supply)
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        raise ValueError(f"{run}/ir/{net}.voltage.csv holds no supply pins")

    left, bottom, right, top = die_area(os.path.join(run, "layout", "final.def"))
    map_width = WIDTH - 3 * MARGIN - BAR
    scale = (map_width - 1) / (right - left)
    map_height = round((top - bottom) * scale) + 1
    line_height = 5 * SCALE + MARGIN // 2
    title_height = 2 * line_height + MARGIN // 2
    height = title_height + map_height + MARGIN

    drop = [[None] * map_width for _ in range(map_height)]
    # each pin covers two pixels square, so that rows of cells read as one area
    for x, y, value in points:
        column = min(map_width - 2, max(0, round((x - left) * scale)))
        row = min(map_height - 2, max(0, round((top - y) * scale)))
        for cell_row in (row, row + 1):
            for cell_column in (column, column + 1):
                if drop[cell_row][cell_column] is None or value > drop[cell_row][cell_column]:
                    drop[cell_row][cell_column] = value

    full = max(worst, max(value for _, _, value in points), 1e-12)
    pixels = [[BACKGROUND] * WIDTH for _ in range(height)]
    for row in range(map_height):
        for column in range(map_width):
            if drop[row][column] is not None:
                pixels[title_height + row][MARGIN + column] = colour(drop[row][column] / full)

    # die outline
    for column in range(map_width):
        for row in (0, map_height - 1):
            if drop[row][column] is None:
                pixels[title_height + row][MARGIN + column] = OUTLINE
    for row in range(map_height):
        for column in (0, map_width - 1):
            if drop[row][column] is None:
                pixels[title_height + row][MARGIN + column] = OUTLINE

    # colour bar, worst drop at its top
    bar_left = 2 * MARGIN + map_width
    for row in range(map_height):
        shade = colour(1.0 - row / max(map_height - 1, 1))
        for column in range(BAR):
            pixels[title_height + row][bar_left + column] = shade

    draw_text(pixels, f"{level.upper()} {net} AT 1.25x POWER: {worst * 1000:.2f} mV, {percent:.2f}%", MARGIN, MARGIN // 2)
    draw_text(pixels, f"RUN {run.upper()}, SIGNOFF {version.upper()}, {written.upper()}", MARGIN, MARGIN // 2 + line_height)
    draw_text(pixels, "0", bar_left, title_height + map_height + 4)
    write_png(png, pixels)
    print(f"{level} {net}: worst drop {worst * 1000:.3f} mV ({percent:.3f}%) at 1.25 times, "
          f"{analysed * 1000:.3f} mV as analysed, {len(points)} pins, run {run} ({version}, {written})")




if __name__ == "__main__":
    main()
