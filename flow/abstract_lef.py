#!/usr/bin/env python3
"""usage: abstract_lef.py BLOATED_LEF CLEARANCES OUT_LEF

CLEARANCES holds one rectangle a line: a layer, or * for every layer, then
x1 y1 x2 y2 in um.
"""

import re
import sys


def read_clearances(path, dbu):
    clearances = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                sys.exit(f"abstract: bad clearance line: {line.strip()}")
            layer = fields[0]
            rect = tuple(round(float(value) * dbu) for value in fields[1:])
            clearances.append((layer, rect))
    if not clearances:
        sys.exit(f"abstract: no clearances in {path}")
    return clearances


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def subtract(rect, cut):
    if not overlaps(rect, cut):
        return [rect]
    x1, y1, x2, y2 = rect
    cx1, cy1, cx2, cy2 = cut
    pieces = []
    if y1 < cy1:
        pieces.append((x1, y1, x2, cy1))
    if cy2 < y2:
        pieces.append((x1, cy2, x2, y2))
    low, high = max(y1, cy1), min(y2, cy2)
    if x1 < cx1:
        pieces.append((x1, low, cx1, high))
    if cx2 < x2:
        pieces.append((cx2, low, x2, high))
    return pieces


def applies(clearance, layer):
    return clearance[0] in ("*", layer)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    bloated, clearance_path, out_path = sys.argv[1:]
    with open(bloated) as stream:
        lines = stream.read().splitlines()

    units = [re.search(r"DATABASE\s+MICRONS\s+(\d+)", line) for line in lines]
    units = [match for match in units if match]
    if not units:
        sys.exit(f"abstract: no database units in {bloated}")
    dbu = int(units[0].group(1))
    clearances = read_clearances(clearance_path, dbu)

    def rect_of(line):
        values = line.split()[1:5]
        return tuple(round(float(value) * dbu) for value in values)

    def text_of(rect):
        return "RECT  " + " ".join(f"{value / dbu:.3f}".rstrip("0").rstrip(".") for value in rect) + " ;"

    output = []
    faults = []
    pin = None
    layer = None
    in_obs = False
    kept = 0
    removed = 0
    for line in lines:
        words = line.split()
        keyword = words[0] if words else ""
        if keyword == "PIN":
            pin = words[1]
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif keyword == "LAYER" and (in_obs or pin):
            layer = words[1]
        elif keyword in ("POLYGON", "PATH") and (in_obs or pin):
            sys.exit(f"abstract: {keyword} shapes are not handled ({line.strip()})")
        elif keyword == "RECT" and pin:
            rect = rect_of(line)
            for clearance in clearances:
                if applies(clearance, layer) and overlaps(rect, clearance[1]):
                    faults.append(f"pin {pin} {layer} {line.strip()}")
        elif keyword == "RECT" and in_obs:
            pieces = [rect_of(line)]
            for clearance in clearances:
                if applies(clearance, layer):
                    pieces = [piece for whole in pieces for piece in subtract(whole, clearance[1])]
            indent = line[: len(line) - len(line.lstrip())]
            output.extend(indent + text_of(piece) for piece in pieces)
            kept += len(pieces)
            removed += 1
            continue
        output.append(line)

    if faults:
        for fault in faults[:10]:
            print(f"abstract: in a clearance: {fault}")
        sys.exit(f"abstract: {len(faults)} pin shapes lie in a clearance")
    if not removed:
        sys.exit(f"abstract: no obstruction in {bloated}")
    with open(out_path, "w") as stream:
        stream.write("\n".join(output) + "\n")
    print(f"abstract: {removed} obstruction rectangles cut into {kept} around {len(clearances)} clearances")


if __name__ == "__main__":
    main()
