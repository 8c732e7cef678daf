"""DEF steps of the landing ECO.

hold SOURCE NETS SCRATCH TECH_LEF RULES: SCRATCH is SOURCE with the wiring
of the nets listed in NETS removed, and every other signal net moved to the
special nets with its wires, vias and patches as fixed shapes, so that the
router routes the listed nets alone around wiring that holds still. A special
net keeps no non-default rule, so RULES lists each held net that had one,
with the rule's name, for the routing session to keep its spacing.

splice SOURCE ROUTED NETS TARGET: TARGET is SOURCE with the wiring of the
listed nets taken from ROUTED.

moved BEFORE AFTER: fails when a net's wiring in AFTER differs from BEFORE,
naming each such net with the TAPER statements that AFTER adds to it: a
check route that only confirms a layout moves no wire.
"""

import re
import sys


def read_lines(path):
    with open(path) as stream:
        return stream.read().split("\n")


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END " + name))
    return start, end


def net_blocks(lines, start, end):
    """Each net's lines, from its '- name' line to the line ending in ';'."""
    blocks = []
    index = start + 1
    while index < end:
        if not lines[index].startswith("    - "):
            raise SystemExit(f"landing def: unexpected line {index + 1}: {lines[index][:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        blocks.append(lines[first:index + 1])
        index += 1
    return blocks


def block_name(block):
    return block[0].split()[1]


def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in read_lines(tech_lef):
        match = re.match(r"^LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
        elif layer and re.match(r"^END\s", line):
            layer = None
        else:
            match = re.match(r"^\s*WIDTH\s+([0-9.]+)\s*;", line)
            if layer and match and layer not in widths:
                widths[layer] = float(match.group(1))
    return widths


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def fixed_shapes(block, widths, dbu):
    """Rectangles and vias of a regular net's routing, as special wiring."""
    text = " ".join(line.strip() for line in block)
    text = text.rstrip(";").strip()
    parts = re.split(r"\+ ROUTED |\bNEW ", text)
    header, statements = parts[0], parts[1:]
    if statements and "+ ROUTED" not in text:
        raise SystemExit(f"landing def: cannot read the routing of {block_name(block)}")
    rects = []
    vias = []
    for statement in statements:
        tokens = statement.split(None, 1)
        layer, rest = tokens[0], tokens[1] if len(tokens) > 1 else ""
        rest = re.sub(r"\+ \w+.*$", "", rest).strip()
        taper = rest.startswith("TAPER")
        if taper:
            rest = rest[len("TAPER"):].strip()
        half = round(widths[layer] * dbu / 2)
        previous = None
        for match in re.finditer(r"\(([^)]*)\)|RECT\s*\(([^)]*)\)|(\S+)", rest):
            if match.group(2) is not None:
                dx1, dy1, dx2, dy2 = (int(value) for value in match.group(2).split())
                x, y, _ = previous
                rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            elif match.group(1) is not None:
                values = match.group(1).split()
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else half
                if previous is not None and (x, y) != previous[:2]:
                    px, py, pext = previous
                    if py == y:
                        left, right = (px - pext, x + extension) if px < x else (x - extension, px + pext)
                        rects.append((layer, left, y - half, right, y + half))
                    elif px == x:
                        bottom, top = (py - pext, y + extension) if py < y else (y - extension, py + pext)
                        rects.append((layer, x - half, bottom, x + half, top))
                    else:
                        raise SystemExit(f"landing def: diagonal wire in {block_name(block)}")
                previous = (x, y, extension)
            else:
                word = match.group(3)
                if previous is None:
                    raise SystemExit(f"landing def: via {word} without a point in {block_name(block)}")
                vias.append((layer, word, previous[0], previous[1]))
    return header, rects, vias


def unrouted(block):
    """A net's lines without its routing."""
    routing = next((index for index, line in enumerate(block) if "+ ROUTED" in line), None)
    if routing is None:
        return block
    first = block[routing].split("+ ROUTED")[0].rstrip()
    return block[:routing] + ([first] if first.strip() else []) + ["      ;"]


def hold(source, nets_file, scratch, tech_lef, rules_file):
    lines = read_lines(source)
    targets = set(read_lines(nets_file)) - {""}
    dbu = int(next(re.match(r"UNITS DISTANCE MICRONS (\d+)", line).group(1)
                   for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
    widths = layer_widths(tech_lef)
    net_start, net_end = section(lines, "NETS")
    special_start, special_end = section(lines, "SPECIALNETS")
    blocks = net_blocks(lines, net_start, net_end)
    names = {block_name(block) for block in blocks}
    missing = targets - names
    if missing:
        raise SystemExit(f"landing def: nets not in {source}: {' '.join(sorted(missing))}")

    kept = []
    held = []
    rules = []
    odd = 0
    for block in blocks:
        if block_name(block) in targets:
            kept.append(unrouted(block))
            continue
        header, rects, vias = fixed_shapes(block, widths, dbu)
        if not rects and not vias:
            kept.append(block)
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        if rule:
            rules.append(f"{block_name(block)} {rule.group(1)}")
        header = re.sub(r"\+ NONDEFAULTRULE \S+", "", header).rstrip()
        special = ["    " + header]
        for layer, x1, y1, x2, y2 in rects:
            # The reader takes no rectangle whose sides are both odd, so such
            # a sliver grows by one step of the 5 nm grid, which only widens
            # an obstacle.
            if (x2 - x1) % 2 and (y2 - y1) % 2:
                x2 += 5
                odd += 1
            special.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        first = True
        for layer, via, x, y in vias:
            keyword = "+ FIXED" if first else "NEW"
            special.append(f"      {keyword} {layer} 0 ( {x} {y} ) {via}")
            first = False
        special.append("      ;")
        held.append(special)

    count = int(lines[special_start].split()[1]) + len(held)
    output = lines[:special_start] + [f"SPECIALNETS {count} ;"] + lines[special_start + 1:special_end]
    for block in held:
        output += block
    output += lines[special_end:net_start] + [f"NETS {len(kept)} ;"]
    for block in kept:
        output += block
    output += lines[net_end:]
    with open(scratch, "w") as stream:
        stream.write("\n".join(output))
    with open(rules_file, "w") as stream:
        stream.write("".join(line + "\n" for line in rules))
    print(f"landing def: {len(targets)} nets to route, {len(held)} nets held as fixed shapes, "
          f"{len(rules)} of them with a non-default rule, {odd} slivers grown by one grid step")


def splice(source, routed, nets_file, target):
    lines = read_lines(source)
    targets = set(read_lines(nets_file)) - {""}
    routed_lines = read_lines(routed)
    start, end = section(routed_lines, "NETS")
    new = {block_name(block): block for block in net_blocks(routed_lines, start, end)
           if block_name(block) in targets}
    if set(new) != targets:
        raise SystemExit(f"landing def: {routed} lacks {' '.join(sorted(targets - set(new)))}")
    start, end = section(lines, "NETS")
    output = lines[:start + 1]
    replaced = 0
    for block in net_blocks(lines, start, end):
        name = block_name(block)
        if name in targets:
            block = new[name]
            replaced += 1
        output += block
    output += lines[end:]
    with open(target, "w") as stream:
        stream.write("\n".join(output))
    print(f"landing def: wiring of {replaced} nets spliced into {target}")


def moved(before, after):
    blocks = []
    for path in (before, after):
        lines = read_lines(path)
        start, end = section(lines, "NETS")
        blocks.append({block_name(block): block for block in net_blocks(lines, start, end)})
    old, new = blocks
    if set(old) != set(new):
        raise SystemExit(f"landing def: {before} and {after} have different nets")
    changed = sorted(name for name in old if old[name] != new[name])
    tapers = 0
    for name in changed:
        added = sum(line.count(" TAPER ") for line in new[name]) - sum(line.count(" TAPER ") for line in old[name])
        tapers += max(added, 0)
        print(f"landing def: wiring of {name} changed, {added:+d} TAPER statements")
    print(f"landing def: {len(changed)} nets with changed wiring, {tapers} TAPER statements added, "
          f"of {len(old)} nets")
    if changed:
        raise SystemExit(1)


if __name__ == "__main__":
    if sys.argv[1:2] == ["hold"] and len(sys.argv) == 7:
        hold(*sys.argv[2:])
    elif sys.argv[1:2] == ["splice"] and len(sys.argv) == 6:
        splice(*sys.argv[2:])
    elif sys.argv[1:2] == ["moved"] and len(sys.argv) == 4:
        moved(*sys.argv[2:])
    else:
        raise SystemExit("usage: landing_def.py hold SOURCE NETS SCRATCH TECH_LEF RULES | splice SOURCE ROUTED NETS TARGET | moved BEFORE AFTER")
