#!/usr/bin/env python3
"""Routing files of the metal-only revision.

scratch EDIT LIST AVOID OUT: a copy of the edited layout in which every net that the change does not route is a
special net, its wires fixed shapes, and each branch is a two-pin net of its own.
check EDIT LIST AVOID REPORT: fails on violations of the change's nets that the scratch route left, and adds
the source pins of the branches that have them to AVOID.
connected EDIT LIST AVOID SPEF: fails on a changed net whose parasitics, extracted from the final DEF, fall in
more than one piece, and adds the source pins of the branches that are cut off to AVOID.
splice EDIT LIST AVOID ROUTED OUT: the edited layout with the cuts made and the routes of the scratch session
added to their nets; fails, with the source on AVOID, where another new wire crowds a branch's source landing.

LIST is the change's routing list: 'route NET', 'cut NET XMIN YMIN XMAX YMAX' and
'branch NET LOAD_INST LOAD_PIN FROM_INST FROM_PIN SHAPES', one line for each candidate source pin of a
load, in order. AVOID lists source pins, as 'NET INST PIN', that the router could not reach.
"""
import re
import sys

WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
CHANGED_LAYERS = ("M1", "M2", "M3")


def read_def(path):
    lines = open(path).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    nets = []
    block = []
    for line in lines[start + 1:end]:
        block.append(line)
        if line.rstrip().endswith(";"):
            nets.append("\n".join(block))
            block = []
    if block:
        sys.exit("unterminated net in %s" % path)
    return lines[:start], nets, lines[end + 1:]


def net_name(block):
    return block.split()[1]


def split_net(block):
    """Header (name, connections, properties) and the list of routing statements."""
    body = block.rstrip().rstrip(";")
    match = re.search(r"\+\s*(ROUTED|FIXED|COVER)\s", body)
    if not match:
        return body, None, []
    header = body[:match.start()]
    rest = body[match.end():]
    # properties after the wiring, if any, stay with the header
    statements = [s.strip() for s in re.split(r"\bNEW\b", rest)]
    return header, match.group(1), [s for s in statements if s]


def join_net(header, kind, statements):
    if not statements:
        return header.rstrip() + " ;"
    text = header.rstrip() + "\n      + %s " % kind + statements[0]
    for statement in statements[1:]:
        text += "\n      NEW " + statement
    return text + " ;"


def parse_statement(statement):
    """Layer, taper flag and the items of one routing statement: points, vias and rectangles."""
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    layer = tokens[0]
    position = 1
    taper = False
    items = []
    while position < len(tokens):
        token = tokens[position]
        if token in ("TAPER",):
            taper = True
            position += 1
        elif token == "TAPERRULE":
            taper = True
            position += 2
        elif token in ("STYLE", "MASK"):
            position += 2
        elif token == "(":
            close = tokens.index(")", position)
            items.append(("point", tokens[position + 1:close]))
            position = close + 1
        elif token == "RECT":
            close = tokens.index(")", position + 1)
            items.append(("rect", [int(v) for v in tokens[position + 2:close]]))
            position = close + 1
        else:
            items.append(("via", token))
            position += 1
    return layer, taper, items


def is_via(statement):
    """A statement that places one via at one point and draws no wire."""
    layer, taper, items = parse_statement(statement)
    return [kind for kind, _ in items] == ["point", "via"]


def resolve(points):
    """Absolute coordinates, with '*' taken from the previous point."""
    resolved = []
    previous = None
    for values in points:
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        resolved.append((x, y))
        previous = (x, y)
    return resolved


def special_statements(statements, ndr_widths):
    """Routing statements of a regular net as special wiring with the same shapes."""
    out = []
    for statement in statements:
        layer, taper, items = parse_statement(statement)
        width = WIDTH[layer] if taper or layer not in ndr_widths else ndr_widths[layer]
        points = resolve([values for kind, values in items if kind == "point"])
        extension = width // 2
        if len(points) >= 2:
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                out.append("%s %d ( %d %d %d ) ( %d %d %d )" % (layer, width, x1, y1, extension, x2, y2, extension))
        for kind, value in items:
            if kind == "via":
                x, y = points[-1]
                out.append("%s 0 ( %d %d ) %s" % (layer, x, y, value))
            elif kind == "rect":
                x, y = points[-1]
                x1, y1, x2, y2 = x + value[0], y + value[1], x + value[2], y + value[3]
                # a special wire's width is even, so an odd patch is drawn one unit wider
                if x2 - x1 >= y2 - y1:
                    half = (y1 + y2) // 2
                    width = y2 - y1 + (y2 - y1) % 2
                    out.append("%s %d ( %d %d 0 ) ( %d %d 0 )" % (layer, width, x1, half, x2, half))
                else:
                    half = (x1 + x2) // 2
                    width = x2 - x1 + (x2 - x1) % 2
                    out.append("%s %d ( %d %d 0 ) ( %d %d 0 )" % (layer, width, half, y1, half, y2))
    return out


def branch_groups(branches, avoid=()):
    """Branches from one pin share a scratch net: (net, source pin, load pins, source shapes). Each load takes
    its first candidate source that is not to be avoided."""
    chosen = {}
    for net, load_inst, load_pin, from_inst, from_pin, shapes in branches:
        key = (net, (load_inst, load_pin))
        if key not in chosen and (net, from_inst, from_pin) not in avoid:
            chosen[key] = ((from_inst, from_pin), shapes)
    loads_of = {(branch[0], (branch[1], branch[2])) for branch in branches}
    if set(chosen) != loads_of:
        sys.exit("no source pin left for: %s" % " ".join("%s/%s" % load for net, load in sorted(loads_of - set(chosen))))
    groups = {}
    shapes_of = {}
    for (net, load), (source, shapes) in sorted(chosen.items()):
        groups.setdefault((net, source), []).append(load)
        shapes_of[(net, source)] = shapes
    return [(net, source, loads, shapes_of[(net, source)]) for (net, source), loads in groups.items()]


def read_avoid(path):
    try:
        return {tuple(line.split()) for line in open(path) if line.strip()}
    except FileNotFoundError:
        return set()


def read_list(path):
    routes, cuts, branches = set(), {}, []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "route":
            routes.add(fields[1])
        elif fields[0] == "cut":
            shapes = [(fields[i], int(fields[i + 1]), int(fields[i + 2]), int(fields[i + 3]), int(fields[i + 4]))
                      for i in range(2, len(fields), 5)]
            cuts.setdefault(fields[1], []).append(shapes)
        elif fields[0] == "branch":
            shapes = [(fields[i], int(fields[i + 1]), int(fields[i + 2]), int(fields[i + 3]), int(fields[i + 4]))
                      for i in range(6, len(fields), 5)]
            branches.append(fields[1:6] + [shapes])
        else:
            sys.exit("unknown line in %s: %s" % (path, line.strip()))
    return routes, cuts, branches


GAP = 36  # dbu between a trimmed wire's end and the cut pin


def touches(layer, x1, y1, x2, y2, pins, reach):
    for shapes in pins:
        for shape_layer, x_min, y_min, x_max, y_max in shapes:
            if shape_layer == layer and min(x1, x2) - reach <= x_max and max(x1, x2) + reach >= x_min \
                    and min(y1, y2) - reach <= y_max and max(y1, y2) + reach >= y_min:
                return (x_min, y_min, x_max, y_max)
    return None


def trim(name, statement, layer, points, pins):
    """A wire that ends on a cut pin's shape of its own layer is shortened to stop GAP short of it."""
    (x1, y1), (x2, y2) = points
    reach = WIDTH[layer] // 2
    box = touches(layer, x1, y1, x2, y2, pins, reach)
    if not box:
        return statement
    x_min, y_min, x_max, y_max = box
    if y1 == y2:
        if x1 > x2:
            (x1, y1), (x2, y2) = (x2, y2), (x1, y1)
        if x1 < x_min - reach <= x2:
            x2 = x_min - GAP - reach
        elif x2 > x_max + reach >= x1:
            x1 = x_max + GAP + reach
        else:
            sys.exit("net %s: a %s wire runs across the cut pin at %d %d" % (name, layer, x_min, y_min))
    elif x1 == x2:
        if y1 > y2:
            (x1, y1), (x2, y2) = (x2, y2), (x1, y1)
        if y1 < y_min - reach <= y2:
            y2 = y_min - GAP - reach
        elif y2 > y_max + reach >= y1:
            y1 = y_max + GAP + reach
        else:
            sys.exit("net %s: a %s wire runs across the cut pin at %d %d" % (name, layer, x_min, y_min))
    else:
        sys.exit("net %s: a diagonal %s wire at the cut pin" % (name, layer))
    if x2 <= x1 and y2 <= y1:
        sys.exit("net %s: nothing of the %s wire is left once cut" % (name, layer))
    if touches(layer, x1, y1, x2, y2, pins, reach):
        sys.exit("net %s: the %s wire still touches the cut pin" % (name, layer))
    print("net %s: %s wire trimmed to ( %d %d ) ( %d %d )" % (name, layer, x1, y1, x2, y2), file=sys.stderr)
    return "%s ( %d %d ) ( %d %d )" % (layer, x1, y1, x2, y2)


ABOVE = {"M1": "M2", "M2": "M3"}


def clear_pin(statements, shapes):
    """The statements that touch neither a pin's shapes nor the layer above them, for the scratch session
    only, so that the router can reach the pin there."""
    shapes = shapes + [(ABOVE[layer], *box) for layer, *box in shapes if layer in ABOVE]
    kept = []
    for statement in statements:
        layer, taper, items = parse_statement(statement)
        points = resolve([values for kind, values in items if kind == "point"])
        segments = list(zip(points, points[1:])) or [(points[0], points[0])]
        if not any(touches(layer, x1, y1, x2, y2, [shapes], WIDTH.get(layer, 0) // 2)
                   for (x1, y1), (x2, y2) in segments):
            kept.append(statement)
    return kept


def apply_cuts(name, statements, pins):
    """Drops the vias and patches that land on a cut pin's shapes, on M1 or on the M2 bars that some pins
    have. A wire that still crosses a pin shape on its own layer stops the script."""
    def inside(layer, x, y):
        return any(shape_layer == layer and x_min <= x <= x_max and y_min <= y <= y_max
                   for shapes in pins for shape_layer, x_min, y_min, x_max, y_max in shapes)

    kept = []
    dropped = 0
    for statement in statements:
        layer, taper, items = parse_statement(statement)
        points = resolve([values for kind, values in items if kind == "point"])
        kinds = [kind for kind, value in items if kind != "point"]
        if len(points) == 1 and kinds and inside(layer, *points[0]):
            dropped += kinds.count("via")
            continue
        if len(points) == 2 and not kinds:
            trimmed = trim(name, statement, layer, points, pins)
            dropped += trimmed != statement
            statement = trimmed
        else:
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if touches(layer, x1, y1, x2, y2, pins, WIDTH.get(layer, 0) // 2):
                    sys.exit("net %s: a %s wire crosses the cut pin near %d %d" % (name, layer, x1, y1))
        kept.append(statement)
    if dropped < len(pins):
        sys.exit("net %s: %d vias or wires cut for %d pins" % (name, dropped, len(pins)))
    cut_points = set()
    for statement in statements:
        if statement not in kept:
            layer, taper, items = parse_statement(statement)
            points = resolve([values for kind, values in items if kind == "point"])
            if layer == "M1" and len(points) == 1:
                cut_points.add(points[0])
    return prune_stacks(kept, cut_points)


def prune_stacks(statements, cut_points):
    """Drops the M2 wiring that led only to a via that a cut removed, so that it does not shut the pin in: from
    the cut point the M2 wires are followed while each point has no other wire or via, up to and including a
    via to M3, and short of a via down to another pin. M3 stays, since a stub there does not cover the pin
    and keeps its area."""
    edges = {}    # statement -> the two points that it joins, a point being (layer, x, y)
    anchors = set()
    for statement in statements:
        layer, taper, items = parse_statement(statement)
        points = resolve([values for kind, values in items if kind == "point"])
        vias = [value for kind, value in items if kind == "via"]
        if layer in ("M2", "M3") and len(points) == 2 and not vias:
            edges[statement] = ((layer,) + points[0], (layer,) + points[1])
        elif len(points) == 1 and vias:
            name = vias[0].upper()
            if name.startswith(("VIA23", "VIA2_")):
                edges[statement] = (("M2",) + points[0], ("M3",) + points[0])
            elif name.startswith(("VIA12", "VIA1_")):
                anchors.add(("M2",) + points[0])
            else:
                anchors.add(("M3",) + points[0])
        elif len(points) >= 2:
            anchors.update((layer,) + point for point in points)
    patches = {}
    for statement in statements:
        layer, taper, items = parse_statement(statement)
        points = resolve([values for kind, values in items if kind == "point"])
        if len(points) == 1 and [kind for kind, _ in items] == ["point", "rect"]:
            patches.setdefault((layer,) + points[0], []).append(statement)

    dropped = set()
    for x, y in cut_points:
        node = ("M2", x, y)
        while node[0] == "M2" and node not in anchors:
            dropped.update(patches.get(node, []))
            leaving = [statement for statement, ends in edges.items()
                       if statement not in dropped and node in ends]
            if len(leaving) != 1:
                break
            ends = edges[leaving[0]]
            following = ends[1] if ends[0] == node else ends[0]
            # a wire into another pin's via stays, since the via needs it to enclose its end
            if following in anchors:
                break
            dropped.add(leaving[0])
            node = following
    return [statement for statement in statements if statement not in dropped]


def held(statement):
    """A statement on a layer that the change keeps: M4 and above, or a via from M3 up."""
    layer, taper, items = parse_statement(statement)
    return layer not in CHANGED_LAYERS or any(kind == "via" and not value.upper().startswith(("VIA12", "VIA23", "VIA1_", "VIA2_"))
                                              for kind, value in items)


def ndr_table(head):
    table = {}
    rule = None
    for line in head:
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "-" and rule is None and "NONDEFAULTRULES" in " ".join(head):
            rule = fields[1]
            table[rule] = {}
        elif rule and fields[:2] == ["+", "LAYER"]:
            table[rule][fields[2]] = int(fields[4])
        elif rule and fields == [";"]:
            rule = None
    return table


def ndr_of(header, table):
    match = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", header)
    return table.get(match.group(1), {}) if match else {}


def scratch(edit, listing, avoid, out):
    head, nets, tail = read_def(edit)
    routes, cuts, branches = read_list(listing)
    ndr_start = next((i for i, line in enumerate(head) if line.startswith("NONDEFAULTRULES")), None)
    table = {}
    if ndr_start is not None:
        ndr_end = next(i for i, line in enumerate(head) if line.startswith("END NONDEFAULTRULES"))
        table = ndr_table(head[ndr_start:ndr_end])
    groups = branch_groups(branches, read_avoid(avoid))
    sources = {}
    for net, source, loads, shapes in groups:
        sources.setdefault(net, []).append((source, loads, shapes))

    special = []
    regular = []
    seen = set()
    for block in nets:
        name = net_name(block)
        seen.add(name)
        header, kind, statements = split_net(block)
        if name in cuts:
            statements = apply_cuts(name, statements, cuts[name])
        if name in routes:
            regular.append(join_net(header, "ROUTED", []))
            continue
        for source, loads, shapes in sources.get(name, []):
            # the source pin and its loads go to the branch net, and the net's own landing on the source pin
            # is left out here, so that the router can reach the pin
            header = header.replace("( %s %s )" % source, "")
            for load in loads:
                header = header.replace("( %s %s )" % load, "")
            statements = clear_pin(statements, shapes)
        header = re.sub(r"\+\s*NONDEFAULTRULE\s+\S+", "", header)
        wiring = special_statements(statements, ndr_of(block, table))
        special.append(join_net(header, "ROUTED", wiring))
    missing = (routes | set(cuts) | set(sources)) - seen
    if missing:
        sys.exit("nets not in %s: %s" % (edit, " ".join(sorted(missing))))
    for number, (net, source, loads, shapes) in enumerate(groups):
        pins = " ".join("( %s %s )" % pin for pin in [source] + loads)
        regular.append("    - metal_branch_%d %s + USE SIGNAL ;" % (number, pins))

    start = next(i for i, line in enumerate(head) if line.startswith("SPECIALNETS "))
    end = next(i for i, line in enumerate(head) if line.startswith("END SPECIALNETS"))
    count = int(head[start].split()[1])
    text = head[:start]
    text.append("SPECIALNETS %d ;" % (count + len(special)))
    text.extend(head[start + 1:end])
    text.extend(special)
    text.extend(head[end:])
    text.append("NETS %d ;" % len(regular))
    text.extend(regular)
    text.append("END NETS")
    text.extend(tail)
    open(out, "w").write("\n".join(text))
    print("scratch: %d fixed nets, %d to route, %d branches" % (len(special), len(routes), len(branches)))


SPACING = 18  # dbu kept between a restored landing and another net's new wiring


def shapes_of(statements):
    """Rectangles (layer, x_min, y_min, x_max, y_max) of routing statements, a via taken as a square of
    SPACING on each side on both of its metals."""
    result = []
    for statement in statements:
        layer, taper, items = parse_statement(statement)
        points = resolve([values for kind, values in items if kind == "point"])
        half = WIDTH.get(layer, 18) // 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            result.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        if len(points) == 1:
            x, y = points[0]
            for kind, value in items:
                if kind == "rect":
                    result.append((layer, x + value[0], y + value[1], x + value[2], y + value[3]))
                elif kind == "via":
                    upper = "M%d" % (int(layer[1]) + 1)
                    for metal in (layer, upper):
                        result.append((metal, x - SPACING, y - SPACING, x + SPACING, y + SPACING))
    return result


def segment(statement):
    """(layer, (x1, y1), (x2, y2)) of a statement that draws one straight wire and nothing else, else None.
    Points hold only coordinates; a third value (an end extension) makes it None."""
    layer, taper, items = parse_statement(statement)
    if taper or [kind for kind, _ in items] != ["point", "point"]:
        return None
    if any(len(values) != 2 for kind, values in items):
        return None
    first, second = resolve([values for kind, values in items])
    if first[0] != second[0] and first[1] != second[1]:
        return None
    return layer, min(first, second), max(first, second)


def covered(piece, wires):
    """True when the straight wire piece lies on one of wires, on its layer and its track, end to end."""
    layer, (x1, y1), (x2, y2) = piece
    for other_layer, (u1, v1), (u2, v2) in wires:
        if other_layer != layer:
            continue
        if y1 == y2 == v1 == v2 and u1 <= x1 and x2 <= u2:
            return True
        if x1 == x2 == u1 == u2 and v1 <= y1 and y2 <= v2:
            return True
    return False


def too_close(first, second):
    return (first[0] == second[0] and first[1] - SPACING < second[3] and second[1] - SPACING < first[3]
            and first[2] - SPACING < second[4] and second[2] - SPACING < first[4])


def splice(edit, listing, avoid, routed, out):
    head, nets, tail = read_def(edit)
    routes, cuts, branches = read_list(listing)
    _, routed_nets, _ = read_def(routed)
    wiring = {}
    for block in routed_nets:
        header, kind, statements = split_net(block)
        wiring[net_name(block)] = statements
    added = {}
    groups = branch_groups(branches, read_avoid(avoid))
    # A branch's source landing is left out of the scratch session, so another new net may have been routed
    # over it there. That branch then takes another source in the next attempt.
    own_wiring = {}
    for block in nets:
        header, kind, statements = split_net(block)
        if net_name(block) in cuts:
            statements = apply_cuts(net_name(block), statements, cuts[net_name(block)])
        own_wiring[net_name(block)] = statements
    crowded = []
    for number, (net, source, loads, shapes) in enumerate(groups):
        cleared = [statement for statement in own_wiring[net] if statement not in clear_pin(own_wiring[net], shapes)]
        landing = shapes_of(cleared)
        for name, statements in wiring.items():
            if name == "metal_branch_%d" % number or (name in routes and name == net):
                continue
            if name.startswith("metal_branch_") and groups[int(name.split("_")[-1])][0] == net:
                continue
            if any(too_close(first, second) for first in landing for second in shapes_of(statements)):
                crowded.append((net, source))
                print("the landing of %s on %s/%s meets %s" % (net, source[0], source[1], name))
                break
    if crowded:
        with open(avoid, "a") as out_file:
            for net, source in crowded:
                out_file.write("%s %s %s\n" % (net, source[0], source[1]))
        sys.exit("%d branch sources crowded by new wiring" % len(crowded))
    for number, (net, source, loads, shapes) in enumerate(groups):
        statements = wiring.get("metal_branch_%d" % number)
        if not statements:
            sys.exit("branch %d of %s was not routed" % (number, net))
        if any(held(statement) for statement in statements):
            sys.exit("branch %d of %s uses a held layer" % (number, net))
        added.setdefault(net, []).extend(statements)
    result = []
    duplicates = 0
    overlaps = 0
    for block in nets:
        name = net_name(block)
        header, kind, statements = split_net(block)
        if name in cuts:
            statements = apply_cuts(name, statements, cuts[name])
        if name in routes:
            if not wiring.get(name):
                sys.exit("net %s was not routed" % name)
            if any(held(statement) for statement in wiring[name]):
                sys.exit("net %s uses a held layer" % name)
            statements = wiring[name]
        # A branch starts on its source pin, where the net's own wire already has a via: the router's copy of
        # that via is dropped, since two cuts in one place are a cut short to the rules. A branch wire that runs
        # along the net's own wire from the pin is dropped too, and the branch meets that wire where it leaves
        # it: the two copies draw the same metal, and extraction, with the vias' resistance, takes a branch
        # that starts on the net's junction there as a net of its own.
        present = set(" ".join(statement.split()) for statement in statements)
        own = [piece for piece in map(segment, statements) if piece]
        for statement in added.get(name, []):
            if is_via(statement) and " ".join(statement.split()) in present:
                duplicates += 1
                continue
            piece = segment(statement)
            if piece and covered(piece, own):
                overlaps += 1
                continue
            statements = statements + [statement]
        result.append(join_net(header, kind or "ROUTED", statements))
    text = head + ["NETS %d ;" % len(result)] + result + ["END NETS"] + tail
    open(out, "w").write("\n".join(text))
    print("splice: %d nets routed, %d cut, %d branches, %d vias and %d wires already on the net dropped" %
          (len(routes), len(cuts), len(branches), duplicates, overlaps))


def check(edit, listing, avoid, report):
    """Violations that the scratch route left on the change's nets. A branch whose net has one gets its source
    pin on the avoid list, and the check fails."""
    routes, cuts, branches = read_list(listing)
    avoided = read_avoid(avoid)
    groups = branch_groups(branches, avoided)
    text = open(report).read()
    failing = set()
    for entry in text.split("violation type:")[1:]:
        nets = re.findall(r"net:(\S+)", entry)
        kind = entry.split("\n")[0].strip()
        for name in nets:
            if name.startswith("metal_"):
                failing.add(name)
                print("%s on %s: %s" % (kind, name, " ".join(nets)))
    with open(avoid, "a") as out:
        for name in sorted(failing):
            match = re.match(r"metal_branch_(\d+)$", name)
            if match:
                net, source, loads, shapes = groups[int(match.group(1))]
                out.write("%s %s %s\n" % (net, source[0], source[1]))
    if failing:
        sys.exit("the change's nets keep %d violations in the scratch route" % len(failing))
    print("check: the change's nets are clean in the scratch route")


def spef_pieces(path, names):
    """For each named net, its pins (instance/pin, without escapes) mapped to the piece of its resistor network
    that holds them."""
    text = open(path).read()
    plain = lambda name: name.replace("\\", "")
    index = {}
    for number, name in re.findall(r"^\*(\d+) (\S+)$", text[:text.index("*D_NET")], re.M):
        index[number] = plain(name)
    wanted = {plain(name) for name in names}
    pieces = {}
    for block in text.split("*D_NET ")[1:]:
        head = block.split()[0]
        name = index.get(head[1:], plain(head))
        if name not in wanted:
            continue
        if "*CONN" not in block or "*RES" not in block:
            sys.exit("net %s has no connections or resistors in %s" % (name, path))
        links = {}
        for line in block[block.index("*RES"):block.index("*END")].split("\n")[1:]:
            fields = line.split()
            if len(fields) >= 3:
                links.setdefault(fields[1], set()).add(fields[2])
                links.setdefault(fields[2], set()).add(fields[1])
        piece = {}
        for node in links:
            if node in piece:
                continue
            piece[node] = node
            stack = [node]
            while stack:
                for other in links[stack.pop()]:
                    if other not in piece:
                        piece[other] = node
                        stack.append(other)
        pins = {}
        for line in block[block.index("*CONN"):block.index("*CAP")].split("\n"):
            fields = line.split()
            if fields and fields[0] == "*I":
                inst, pin = fields[1].rsplit(":", 1)
                inst = index.get(inst[1:], plain(inst))
                pins["%s/%s" % (inst, pin)] = piece.get(fields[1])
        pieces[name] = pins
    missing = wanted - set(pieces)
    if missing:
        sys.exit("nets not in %s: %s" % (path, " ".join(sorted(missing))))
    return pieces


def connected(edit, listing, avoid, spef):
    """Each changed net in one piece. A branch whose loads lie in another piece than its source pin gets the
    source on the avoid list, and the check fails."""
    routes, cuts, branches = read_list(listing)
    groups = branch_groups(branches, read_avoid(avoid))
    names = set(routes) | {net for net, source, loads, shapes in groups}
    pieces = spef_pieces(spef, names)
    failing = []
    for name in sorted(routes):
        if len(set(pieces[name].values())) != 1:
            failing.append(name)
            print("net %s is in %d pieces" % (name, len(set(pieces[name].values()))))
    with open(avoid, "a") as out:
        for net, source, loads, shapes in groups:
            pins = pieces[net]
            source_piece = pins.get("%s/%s" % tuple(part.replace("\\", "") for part in source))
            cut_off = [load for load in loads
                       if pins.get("%s/%s" % tuple(part.replace("\\", "") for part in load)) != source_piece]
            if source_piece is None or cut_off:
                failing.append(net)
                print("net %s: %s cut off from %s/%s" % (net, " ".join("%s/%s" % load for load in cut_off),
                                                         source[0], source[1]))
                out.write("%s %s %s\n" % (net, source[0], source[1]))
    if failing:
        sys.exit("%d changed nets are not in one piece" % len(failing))
    print("connected: %d routed nets and %d branches in one piece each" % (len(routes), len(groups)))


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "scratch":
        scratch(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "check":
        check(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "connected":
        connected(*sys.argv[2:])
    else:
        sys.exit(__doc__)
