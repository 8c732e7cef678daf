#!/usr/bin/env python3
# python3 scripts/abstract_check.py ABSTRACT_LEF LAYOUT_DEF TECH_LEF
import math
import re
import sys

SHOWN = 5
KEEPOUT_SIZE = 300.0
TRACK_PITCH = 0.42
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]
CLOCK_PORTS = ["clk", "apb_clk"]
CLOCK_LAYER = "Metal4"


def verdict(text, code):
    print(f"abstract check: {text}")
    sys.exit(code)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        verdict(f"FAIL, cannot read {path} ({error.strerror})", 1)


# metal5 width and spacing table of the technology LEF
def read_metal5(path):
    text = read_text(path)
    match = re.search(r"^LAYER\s+Metal5\s*$(.*?)^END\s+Metal5", text, re.S | re.M)
    if not match:
        verdict(f"FAIL, no Metal5 in {path}", 1)
    body = match.group(1)
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*);", body)
    if not width or not table:
        verdict(f"FAIL, no Metal5 width or spacing table in {path}", 1)
    words = table.group(1).split()
    first_width = words.index("WIDTH")
    runs = [float(value) for value in words[:first_width]]
    rows = []
    for row in " ".join(words[first_width:]).split("WIDTH")[1:]:
        values = [float(value) for value in row.split()]
        if len(values) != len(runs) + 1:
            verdict(f"FAIL, unreadable Metal5 spacing table in {path}", 1)
        rows.append((values[0], values[1:]))
    return float(width.group(1)), runs, rows


def spacing(width, run, runs, rows):
    row = [values for limit, values in rows if width > limit or limit == 0.0][-1]
    column = max([index for index, limit in enumerate(runs) if run > limit or limit == 0.0])
    return row[column]


# die, lowest row and clock pins of the layout
def read_layout(path):
    die = None
    dbu = None
    rows = []
    pins = {}
    entry = None
    in_pins = False
    try:
        stream = open(path)
    except OSError as error:
        verdict(f"FAIL, cannot read {path} ({error.strerror})", 1)
    with stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("ROW "):
                rows.append(int(line.split()[4]))
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                words = line.split()
                if words[:1] == ["-"]:
                    entry = words[1] if words[1] in CLOCK_PORTS else None
                    if entry:
                        pins[entry] = ""
                if entry:
                    pins[entry] += line
    if dbu is None or die is None or not rows:
        verdict(f"FAIL, no units, die area or rows in {path}", 1)
    die = [value / dbu for value in die]
    return die, min(rows) / dbu, {name: clock_pin(name, text, dbu, die, path) for name, text in pins.items()}


# The pin's shapes in um from the die's corner, as the abstract gives them.
# Only one port placed in orientation N is read, which is how the flow writes
# an edge pin.
def clock_pin(name, text, dbu, die, path):
    places = re.findall(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
    shapes = re.findall(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if len(places) != 1 or places[0][2] != "N" or not shapes or text.count("+ PORT") > 1:
        verdict(f"FAIL, pin {name} in {path} is not one port placed in orientation N", 1)
    x, y = (int(value) for value in places[0][:2])
    found = []
    for layer, x1, y1, x2, y2 in shapes:
        rect = (x + int(x1), y + int(y1), x + int(x2), y + int(y2))
        found.append((layer, tuple(round(value / dbu - die[index % 2], 3) for index, value in enumerate(rect))))
    return sorted(found)


# size, pin shapes and obstructions of the abstract
def read_abstract(path):
    shapes = []
    size = None
    owner = None
    layer = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            owner = f"pin {words[1]}"
        elif keyword == "OBS":
            owner = "obstruction"
        elif keyword == "END" and len(words) == 1 and owner == "obstruction":
            owner = None
        elif keyword == "LAYER" and owner and len(words) >= 2:
            layer = words[1]
        elif keyword == "RECT" and owner:
            try:
                rect = tuple(float(value) for value in words[1:5])
            except (ValueError, IndexError):
                verdict(f"FAIL, unread line {number} of {path}: {line.strip()}", 1)
            shapes.append((owner, layer, rect))
        elif keyword in ("POLYGON", "PATH", "VIA") and owner:
            verdict(f"FAIL, {keyword} at line {number} of {path} is not read by this check", 1)
    if size is None or not shapes:
        verdict(f"FAIL, no SIZE or no shapes in {path}", 1)
    return size, shapes


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def union_area(rects):
    edges = sorted({y for rect in rects for y in (rect[1], rect[3])})
    area = 0.0
    for low, high in zip(edges, edges[1:]):
        spans = sorted((rect[0], rect[2]) for rect in rects if rect[1] <= low and rect[3] >= high)
        covered = 0.0
        reach = -math.inf
        for x1, x2 in spans:
            if x2 > reach:
                covered += x2 - max(x1, reach)
                reach = x2
        area += covered * (high - low)
    return area


def main():
    if len(sys.argv) != 4:
        verdict("FAIL, usage: abstract_check.py ABSTRACT_LEF LAYOUT_DEF TECH_LEF", 2)
    lef_path, def_path, tech_path = sys.argv[1:]
    wire_width, runs, rows = read_metal5(tech_path)
    die, row_origin, layout_clocks = read_layout(def_path)
    size, shapes = read_abstract(lef_path)
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    if abs(size[0] - die_width) > 1e-3 or abs(size[1] - die_height) > 1e-3:
        verdict(f"FAIL, abstract size {size[0]} x {size[1]} differs from the layout's die {die_width} x {die_height}", 1)

    # reserved tracks
    # A minimum-width wire lies on every track k with k mod 9 of 3, 4 or 5,
    # counted from the lowest row. A shape keeps the table's spacing for its
    # width and its run along the track.
    half = wire_width / 2
    widest = max(max(values) for _, values in rows)
    reserved = []
    for owner, layer, rect in shapes:
        if layer != "Metal5":
            continue
        x1, y1, x2, y2 = rect
        needed = spacing(max(min(x2 - x1, y2 - y1), wire_width), x2 - x1, runs, rows)
        first = math.floor((y1 - needed - half - row_origin) / TRACK_PITCH)
        last = math.ceil((y2 + needed + half - row_origin) / TRACK_PITCH)
        for track in range(first, last + 1):
            centre = row_origin + track * TRACK_PITCH
            if track % 9 not in (3, 4, 5) or not die[1] <= centre <= die[3]:
                continue
            gap = max(y1 - centre - half, centre - half - y2)
            if gap < needed - 1e-6:
                distance = "overlaps" if gap < 0 else f"{gap:.3f} um from"
                reserved.append(f"{owner} Metal5 {rect}: {distance} track {track}, {needed:.2f} um needed")
                break

    # keep-out, exact square
    centre_x = die[0] + 0.6 * die_width
    centre_y = die[1] + 0.4 * die_height
    keepout = (centre_x - KEEPOUT_SIZE / 2, centre_y - KEEPOUT_SIZE / 2,
               centre_x + KEEPOUT_SIZE / 2, centre_y + KEEPOUT_SIZE / 2)
    in_keepout = [f"{owner} {layer} {rect}" for owner, layer, rect in shapes if overlaps(rect, keepout)]

    # the chip's layers
    on_chip_layers = [f"{owner} {layer} {rect}" for owner, layer, rect in shapes if layer in CHIP_LAYERS]

    # clock ports
    # The nets from clk and apb_clk to the tree roots are upper clock nets,
    # so each port is a Metal4 pin alone, with the layout's own shapes.
    clock_faults = []
    for name in CLOCK_PORTS:
        pin = sorted((layer, tuple(round(value, 3) for value in rect))
                     for owner, layer, rect in shapes if owner == f"pin {name}")
        elsewhere = [f"{layer} {rect}" for layer, rect in pin if layer != CLOCK_LAYER]
        if not pin:
            clock_faults.append(f"pin {name}: not in the abstract")
        elif elsewhere:
            clock_faults.append(f"pin {name}: {', '.join(elsewhere)}, not on {CLOCK_LAYER}")
        elif name not in layout_clocks:
            clock_faults.append(f"pin {name}: not in the layout")
        elif pin != layout_clocks[name]:
            clock_faults.append(f"pin {name}: {pin} differs from the layout's {layout_clocks[name]}")

    # Every layer of the block stays closed outside its clearances. The
    # allowance takes the keep-out one row wider all round, since the layout
    # widens it to its grid, and the strips at the table's widest spacing.
    margin = 9 * TRACK_PITCH
    allowance = (keepout[2] - keepout[0] + 2 * margin) * (keepout[3] - keepout[1] + 2 * margin)
    strips = sum(1 for track in range(-9, int(die_height / TRACK_PITCH) + 9)
                 if track % 9 == 4 and die[1] <= row_origin + track * TRACK_PITCH <= die[3])
    strip_area = strips * (2 * TRACK_PITCH + wire_width + 2 * widest) * die_width
    uncovered = []
    coverage = []
    for layer in BLOCK_LAYERS:
        rects = [rect for _, shape_layer, rect in shapes if shape_layer == layer]
        limit = die_width * die_height - allowance - (strip_area if layer == "Metal5" else 0.0)
        area = union_area(rects)
        coverage.append(f"{layer} {100 * area / (die_width * die_height):.1f}%")
        if area < limit - 1e-3:
            uncovered.append(f"{layer} closed over {area:.0f} um2, at least {limit:.0f} um2 needed")

    counts = []
    for title, offenders in [
            ("shapes too close to a reserved Metal5 track", reserved),
            (f"shapes in the keep-out ({keepout[0]:.3f} {keepout[1]:.3f}) ({keepout[2]:.3f} {keepout[3]:.3f})", in_keepout),
            ("shapes on " + " and ".join(CHIP_LAYERS), on_chip_layers),
            ("block layers left open", uncovered),
            (f"clock pins not on {CLOCK_LAYER} alone or not as laid out", clock_faults)]:
        counts.append(len(offenders))
        print(f"{title}: {len(offenders)}")
        for line in offenders[:SHOWN]:
            print(f"  {line}")
        if len(offenders) > SHOWN:
            print(f"  and {len(offenders) - SHOWN} more")
    summary = (f"reserved-track shapes {counts[0]}, keep-out shapes {counts[1]}, chip-layer shapes {counts[2]}, "
               f"open layers {counts[3]}, clock pins {counts[4]} ({len(shapes)} shapes; closed {', '.join(coverage)})")
    if sum(counts):
        verdict(f"FAIL, {summary}", 1)
    verdict(f"PASS, {summary}", 0)


if __name__ == "__main__":
    main()
