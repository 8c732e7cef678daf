"""DEF steps of the landing ECO.

hold SOURCE NETS SCRATCH TECH_LEF RULES [KEPT]: SCRATCH is SOURCE with the
wiring of the nets listed in NETS removed, and every other signal net but
those listed in KEPT moved to the special nets with its wires, vias and
patches as fixed shapes, so that the router routes the listed nets alone
around wiring that holds still. A special net keeps no non-default rule, so
RULES lists each held net that had one, with the rule's name, for the
routing session to keep its spacing.

cut SOURCE SHAPES TARGET TECH_LEF: TARGET is SOURCE without the wiring that
joins each counted shape listed in SHAPES (net, layer and corners in
microns) below Metal4: its wires, patches and vias there, directly or
through each other, and the vias from them up to Metal4. The router then
closes those opens alone, and the rest of each net stays as it was.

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


def def_units(lines):
    """Database units a micron, from a DEF's UNITS line."""
    return int(next(re.match(r"UNITS DISTANCE MICRONS (\d+)", line).group(1)
                    for line in lines if line.startswith("UNITS DISTANCE MICRONS")))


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


def metal_number(layer):
    match = re.match(r"Metal(\d)$", layer)
    return int(match.group(1)) if match else None


def via_boxes(tech_lef, dbu):
    """Each via of the technology LEF, as its metal boxes by metal number."""
    boxes = {}
    name = layer = None
    for line in read_lines(tech_lef):
        match = re.match(r"^\s*VIA\s+(\S+)", line, re.IGNORECASE)
        if match and not re.match(r"^\s*VIARULE", line, re.IGNORECASE):
            name, layer = match.group(1), None
            boxes[name] = {}
            continue
        if name is None:
            continue
        if re.match(rf"^\s*END\s+{re.escape(name)}\s*$", line):
            name = None
            continue
        match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match and layer and metal_number(layer):
            boxes[name].setdefault(metal_number(layer), []).append(
                tuple(round(float(value) * dbu) for value in match.groups()))
    return boxes


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def routing_statements(block):
    """A net's header text and its routing statements."""
    text = " ".join(line.strip() for line in block).rstrip(";").strip()
    parts = re.split(r"\+ ROUTED |\bNEW ", text)
    return parts[0], [part.strip() for part in parts[1:]]


def landing_statements(block, shapes, widths, dbu, vias):
    """Indices of the routing statements that make up the landings of the
    given shapes: everything below Metal4 connected to a shape, and the vias
    from it up to Metal4."""
    _, statements = routing_statements(block)
    items = []
    for index, statement in enumerate(statements):
        _, rects, placed = fixed_shapes(["- net + ROUTED " + statement + " ;"], widths, dbu)
        for layer, x1, y1, x2, y2 in rects:
            items.append((index, metal_number(layer), {metal_number(layer): [(x1, y1, x2, y2)]}))
        for layer, via, x, y in placed:
            bottom = metal_number(layer)
            if via not in vias or not via.startswith(f"Via{bottom}"):
                raise SystemExit(f"landing def: via {via} on {layer} of {block_name(block)} not read")
            items.append((index, bottom, {number: [(x + a, y + b, x + c, y + d) for a, b, c, d in boxes]
                                          for number, boxes in vias[via].items()}))
    below = [item for item in items if item[1] is not None and item[1] <= 3]
    found = set()
    for layer, rect in shapes:
        seeds = [number for number, item in enumerate(below)
                 if any(touch(box, rect) for box in item[2].get(metal_number(layer), []))]
        if not seeds:
            raise SystemExit(f"landing def: no wiring of {block_name(block)} at the counted shape {layer} {rect}")
        todo = [number for number in seeds if number not in found]
        found.update(todo)
        while todo:
            boxes = below[todo.pop()][2]
            for number, item in enumerate(below):
                if number in found:
                    continue
                if any(touch(first, second) for metal in set(boxes) & set(item[2]) if metal <= 3
                       for first in boxes[metal] for second in item[2][metal]):
                    found.add(number)
                    todo.append(number)
    return {below[number][0] for number in found}


def unrouted(block):
    """A net's lines without its routing."""
    routing = next((index for index, line in enumerate(block) if "+ ROUTED" in line), None)
    if routing is None:
        return block
    first = block[routing].split("+ ROUTED")[0].rstrip()
    return block[:routing] + ([first] if first.strip() else []) + ["      ;"]


def hold(source, nets_file, scratch, tech_lef, rules_file, kept_file=None):
    lines = read_lines(source)
    targets = set(read_lines(nets_file)) - {""}
    regular = set(read_lines(kept_file)) - {""} if kept_file else set()
    dbu = def_units(lines)
    widths = layer_widths(tech_lef)
    net_start, net_end = section(lines, "NETS")
    special_start, special_end = section(lines, "SPECIALNETS")
    blocks = net_blocks(lines, net_start, net_end)
    names = {block_name(block) for block in blocks}
    missing = (targets | regular) - names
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
        if block_name(block) in regular:
            kept.append(block)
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


def cut(source, shapes_file, target, tech_lef):
    lines = read_lines(source)
    dbu = def_units(lines)
    if dbu != 1000:
        raise SystemExit(f"landing def: {source} has {dbu} units a micron, 1000 expected")
    shapes = {}
    for line in read_lines(shapes_file):
        if line.strip():
            name, layer, *corners = line.split()
            shapes.setdefault(name, []).append((layer, tuple(round(float(value) * dbu) for value in corners)))
    widths = layer_widths(tech_lef)
    vias = via_boxes(tech_lef, dbu)
    start, end = section(lines, "NETS")
    output = lines[:start + 1]
    removed = 0
    found = set()
    for block in net_blocks(lines, start, end):
        name = block_name(block)
        if name in shapes:
            dropped = landing_statements(block, shapes[name], widths, dbu, vias)
            statements = [statement for index, statement in enumerate(routing_statements(block)[1]) if index not in dropped]
            if not statements:
                raise SystemExit(f"landing def: {name} would keep no wiring")
            block = (unrouted(block)[:-1] + ["      + ROUTED " + statements[0]]
                     + ["      NEW " + statement for statement in statements[1:]] + ["      ;"])
            removed += len(dropped)
            found.add(name)
        output += block
    output += lines[end:]
    if set(shapes) - found:
        raise SystemExit(f"landing def: nets not in {source}: {' '.join(sorted(set(shapes) - found))}")
    with open(target, "w") as stream:
        stream.write("\n".join(output))
    print(f"landing def: {removed} routing statements of {len(found)} nets' counted shapes removed into {target}")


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
    if sys.argv[1:2] == ["hold"] and len(sys.argv) in (7, 8):
        hold(*sys.argv[2:])
    elif sys.argv[1:2] == ["cut"] and len(sys.argv) == 6:
        cut(*sys.argv[2:])
    elif sys.argv[1:2] == ["splice"] and len(sys.argv) == 6:
        splice(*sys.argv[2:])
    elif sys.argv[1:2] == ["moved"] and len(sys.argv) == 4:
        moved(*sys.argv[2:])
    else:
        raise SystemExit("usage: landing_def.py hold SOURCE NETS SCRATCH TECH_LEF RULES [KEPT] | cut SOURCE SHAPES TARGET TECH_LEF | "
                         "splice SOURCE ROUTED NETS TARGET | moved BEFORE AFTER")
