# openroad -python -exit flow/picture_units.py LAYOUT.def PICTURE.png MICRONS_PER_PIXEL [CONGESTION.rpt]
import os
import re
import struct
import sys
import zlib
from collections import Counter

import numpy as np
import odb

# unit colours, listed with the same names in the layout chapter
UNITS = {
    "predictor": (31, 119, 180),
    "fetcher": (255, 127, 14),
    "assembler": (44, 160, 44),
    "lanes": (148, 103, 189),
    "window": (140, 86, 75),
    "output": (227, 119, 194),
    "control": (188, 189, 34),
    "clock": (127, 127, 127),
}
BACKGROUND = (255, 255, 255)
CORE = (236, 236, 236)
OUTLINE = (40, 40, 40)
KEEPOUT = (214, 39, 40)
CELLS_GREY = (160, 160, 160)

# gcells over capacity, by the overflow of both directions added
OVERFLOW = [(1, (255, 215, 0)), (3, (255, 127, 14)), (6, (214, 39, 40)), (12, (120, 0, 0))]

# Flops and clock gates keep their hierarchical names through synthesis, and
# so do the nets that leave them. Gates with a generated name take the unit
# that most of their neighbours have.
PREFIXES = [
    ("u_pred_path.g_lane", "lanes"),
    ("u_pred_path.u_filter_seq", "lanes"),
    ("u_pred_path.u_win_buf", "window"),
    ("u_pred_path.u_desc_fifo", "window"),
    ("u_pred_path.u_out_seq", "output"),
    ("u_pred_skid", "output"),
    ("u_mv_pred", "predictor"),
    ("u_hdr_skid", "predictor"),
    ("u_ref_fetch", "fetcher"),
    ("u_ar_skid", "fetcher"),
    ("u_r_skid", "fetcher"),
    ("u_win_asm", "assembler"),
    ("u_apb_regs", "control"),
    ("u_cfg_sync", "control"),
    ("u_core_reset", "control"),
    ("u_apb_reset", "control"),
    ("clkbuf", "clock"),
    ("clkload", "clock"),
    ("sram_clock_leaf", "clock"),
]
NEIGHBOUR_NETS = 24


def unit_of(name):
    name = name.replace("\\", "")
    for prefix, unit in PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


def read_congestion(path):
    """Overflow of each gcell over capacity, from the global router's report."""
    overflow = {}
    kind = None
    excess = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if text.startswith("violation type:"):
                kind = text
            elif text.startswith("srcs:") or not text:
                continue
            elif text.startswith("comment:"):
                match = re.search(r"capacity:(\d+) usage:(\d+)", text)
                if not match:
                    sys.exit(f"picture: {path}:{number}: no capacity and usage")
                excess = int(match.group(2)) - int(match.group(1))
            elif text.startswith("bbox"):
                match = re.search(r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
                if not match or kind is None or excess is None:
                    sys.exit(f"picture: {path}:{number}: unread gcell")
                box = tuple(float(value) for value in match.groups())
                overflow[box] = overflow.get(box, 0) + excess
                excess = None
            else:
                sys.exit(f"picture: {path}:{number}: unread line")
    return overflow


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: picture_units.py LAYOUT.def PICTURE.png MICRONS_PER_PIXEL [CONGESTION.rpt]")
    def_file, picture, resolution = sys.argv[1], sys.argv[2], float(sys.argv[3])
    congestion = read_congestion(sys.argv[4]) if len(sys.argv) == 5 else None

    # layout
    views = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")
    db = odb.dbDatabase.create()
    for name in ("sg13g2_tech", "sg13g2_stdcell", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"):
        odb.read_lef(db, os.path.join(views, name + ".lef"))
    odb.read_def(db.getTech(), def_file)
    if db.getChip() is None:
        sys.exit(f"picture: cannot read {def_file}")
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    # units by name
    cells = []
    macros = []
    label = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        if master.isFiller() or re.match(r"sg13g2_(fill|decap|antenna)", master.getName()):
            continue
        cells.append(inst)
        unit = unit_of(inst.getName())
        if unit:
            label[inst.getName()] = unit

    # units by neighbours, nets of high fanout left out
    neighbours = {}
    net_votes = {}
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        names = [iterm.getInst().getName() for iterm in net.getITerms()]
        if len(names) > NEIGHBOUR_NETS:
            continue
        unit = unit_of(net.getName())
        for name in names:
            neighbours.setdefault(name, []).extend(other for other in names if other != name)
            if unit:
                net_votes.setdefault(name, Counter())[unit] += 1
    for name, votes in net_votes.items():
        if name not in label:
            label[name] = votes.most_common(1)[0][0]
    for _ in range(30):
        found = {}
        for inst in cells:
            name = inst.getName()
            if name in label:
                continue
            votes = Counter(label[other] for other in neighbours.get(name, []) if other in label)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        label.update(found)
    unlabelled = sum(1 for inst in cells if inst.getName() not in label)
    print(f"picture: {len(cells)} cells, {unlabelled} without a unit")

    # cell area of each unit in each pixel
    die = block.getDieArea()
    width = int(np.ceil(die.dx() / scale / resolution))
    height = int(np.ceil(die.dy() / scale / resolution))
    order = list(UNITS)
    coverage = np.zeros((len(order), height, width))
    pixel = resolution * scale
    for inst in cells:
        unit = label.get(inst.getName(), "clock")
        box = inst.getBBox()
        x1 = (box.xMin() - die.xMin()) / pixel
        x2 = (box.xMax() - die.xMin()) / pixel
        y1 = (box.yMin() - die.yMin()) / pixel
        y2 = (box.yMax() - die.yMin()) / pixel
        for column in range(int(x1), min(int(np.ceil(x2)), width)):
            overlap_x = min(x2, column + 1) - max(x1, column)
            for row in range(int(y1), min(int(np.ceil(y2)), height)):
                overlap_y = min(y2, row + 1) - max(y1, row)
                coverage[order.index(unit), row, column] += overlap_x * overlap_y

    # Each pixel takes the colour of its largest unit, shaded in four steps
    # by the cell density there, so that the rows read as solid at 60%
    # utilization. Below 3 um a pixel, a 3 x 3 window first evens out the
    # rows, which are then narrower than two pixels.
    if resolution >= 3.0:
        padded = np.pad(coverage, ((0, 0), (1, 1), (1, 1)))
        coverage = sum(padded[:, row:row + height, column:column + width]
                       for row in range(3) for column in range(3)) / 9.0
    image = np.empty((height, width, 3))
    image[:] = CORE
    colours = np.array([UNITS[unit] for unit in order], dtype=float)
    if congestion is not None:
        colours[:] = CELLS_GREY
    strongest = coverage.argmax(axis=0)
    density = np.ceil(np.clip(coverage.sum(axis=0) * 1.6, 0.0, 1.0) * 4.0)[..., None] / 4.0
    image = image * (1.0 - density) + colours[strongest] * density

    # macros in a light shade of their unit, outlined
    def fill(box, colour, frame=None, thickness=1):
        x1 = int(round((box[0] - die.xMin()) / pixel))
        x2 = int(round((box[2] - die.xMin()) / pixel))
        y1 = int(round((box[1] - die.yMin()) / pixel))
        y2 = int(round((box[3] - die.yMin()) / pixel))
        if colour is not None:
            image[y1:y2, x1:x2] = colour
        if frame is not None:
            image[y1:y1 + thickness, x1:x2] = frame
            image[y2 - thickness:y2, x1:x2] = frame
            image[y1:y2, x1:x1 + thickness] = frame
            image[y1:y2, x2 - thickness:x2] = frame

    for inst in macros:
        box = inst.getBBox()
        unit = unit_of(inst.getName()) or "clock"
        shade = 0.55 * np.array(BACKGROUND, dtype=float) + 0.45 * np.array(UNITS[unit], dtype=float)
        if congestion is not None:
            shade = BACKGROUND
        fill((box.xMin(), box.yMin(), box.xMax(), box.yMax()), shade, OUTLINE)

    # gcells over capacity on top
    if congestion is not None:
        for box, excess in congestion.items():
            colour = None
            for least, shade in OVERFLOW:
                if excess >= least:
                    colour = shade
            if colour is not None:
                fill(tuple(value * scale for value in box), colour)
        print(f"picture: {len(congestion)} gcells over capacity, {sum(congestion.values())} tracks in all")

    # keep-out, the largest placement blockage
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    if not blockages:
        sys.exit("picture: no keep-out blockage in the layout")
    keepout = max(blockages, key=lambda box: box.getDX() * box.getDY())
    thickness = max(2, int(round(6.0 / resolution)))
    fill((keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax()), BACKGROUND, KEEPOUT, thickness)

    fill((die.xMin(), die.yMin(), die.xMax(), die.yMax()), None, OUTLINE)
    write_png(picture, np.flipud(image).round().astype(np.uint8))
    print(f"picture: wrote {picture}, {width} x {height} pixels at {resolution} um per pixel")


main()
