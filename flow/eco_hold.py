#!/usr/bin/env python3
"""The ECO's route of changed nets only: DEF conversions around a scratch route.

hold IN.def OUT.def TECH.lef [KEEPOUT RELEASED]
    Writes OUT.def, a copy of IN.def in which every net that has routing
    becomes a special net with the same shapes, so that a router working on
    OUT.def routes only the nets left without wires (the ECO's changed nets)
    and keeps clear of every other wire. Regular wires end half their width
    past each point unless the DEF gives an extension, and their patches
    (RECT) are relative to the point; special wiring takes both as written.
    KEEPOUT lists boxes (x1 y1 x2 y2 in DEF units, one a line, and "all"
    after a box that holds on every layer): a net with a shape on M1 to M3
    (or any layer) that touches one is not held but left without wires in
    OUT.def, and its name goes to RELEASED. The ECO puts boxes around its
    new cells, since a held wire over a new cell's pin leaves the pin
    without access, and around the markers of a previous pass. A box that
    holds on every layer (a marker's) never releases a clock net: run r20
    released a spare flop's leaf and split nets that way, by their M5 wires
    within 1 um of a marker, and routed them again on M3 and M4.

splice IN.def OUT.def [NAMES]
    Writes OUT.def, the header and NETS section of IN.def (the routed scratch
    design) without VIAS, COMPONENTS or PINS, for read_def -floorplan_initialize
    on the ECO's database, which then gives the listed nets their new wires.
    With NAMES (a file of net names, one a line) only those nets are written,
    each of which must be in IN.def.

Anything in a net's routing that this script does not know stops it with an
error, so that the ECO never continues on a partial conversion.
"""
import re
import sys


def fail(message):
    sys.stderr.write("eco_hold: " + message + "\n")
    sys.exit(1)


def layer_widths(tech_lef):
    """Default wire width of each routing layer, in microns."""
    widths = {}
    layer = None
    routing = False
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, routing = words[1], False
            elif layer and words[0] == "TYPE":
                routing = words[1].rstrip(";") == "ROUTING"
            elif layer and routing and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1].rstrip(";"))
            elif layer and words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    if not widths:
        fail("no routing layer widths in " + tech_lef)
    return widths


def sections(lines):
    """Line ranges of the DEF's NETS and SPECIALNETS sections."""
    found = {}
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] in ("NETS", "SPECIALNETS") and len(words) >= 2:
            found[words[0]] = [index, None]
        elif words[:2] in (["END", "NETS"], ["END", "SPECIALNETS"]):
            found[words[1]][1] = index
    for name in ("NETS", "SPECIALNETS"):
        if name not in found or found[name][1] is None:
            fail("no complete %s section" % name)
    return found


def statements(lines):
    """Net statements of a section body: lists of tokens from '-' to ';'."""
    current = []
    for line in lines:
        current.extend(line.split())
        if current and current[-1] == ";":
            yield current
            current = []
    if current:
        fail("unterminated net statement: " + " ".join(current[:4]))


LOW_LAYERS = ("M1", "M2", "M3")


def touches(box, keepout, layer, clock=False):
    x1, y1, x2, y2 = box
    for k in keepout:
        if clock and k[4]:
            continue
        if (k[4] or layer in LOW_LAYERS) and x1 <= k[2] and k[0] <= x2 and y1 <= k[3] and k[1] <= y2:
            return True
    return False


def convert(tokens, widths, units, keepout=()):
    """Special-net text for one routed net statement, None if unrouted, or
    the net's statement without routing if it touches the keep-out."""
    if tokens[0] != "-":
        fail("net statement without '-': " + " ".join(tokens[:4]))
    name = tokens[1]
    index = 2
    connections = []
    while tokens[index] == "(":
        connections.append(" ".join(tokens[index:index + 4]))
        index += 4
    use = "SIGNAL"
    routing = None
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            fail("net %s: unexpected '%s'" % (name, tokens[index]))
        key = tokens[index + 1]
        if key == "USE":
            use = tokens[index + 2]
            index += 3
        elif key in ("NONDEFAULTRULE", "SOURCE", "WEIGHT"):
            index += 3
        elif key == "ROUTED":
            end = index + 2
            while tokens[end] not in ("+", ";"):
                end += 1
            routing = tokens[index + 2:end]
            index = end
        else:
            fail("net %s: unknown attribute '%s'" % (name, key))
    if routing is None:
        return None
    shapes = []
    rects = []
    boxes = []
    paths = [[]]
    for token in routing:
        if token == "NEW":
            paths.append([])
        else:
            paths[-1].append(token)
    for path in paths:
        layer = path[0]
        position = 1
        if position < len(path) and path[position] == "TAPER":
            position += 1
        if layer not in widths:
            fail("net %s: layer %s has no width" % (name, layer))
        width = int(round(widths[layer] * units))
        points = []
        while position < len(path):
            token = path[position]
            if token == "(":
                close = path.index(")", position)
                values = path[position + 1:close]
                if len(values) not in (2, 3):
                    fail("net %s: point %s" % (name, " ".join(values)))
                x = values[0] if values[0] != "*" else points[-1][0]
                y = values[1] if values[1] != "*" else points[-1][1]
                ext = values[2] if len(values) == 3 else str(width // 2)
                points.append((x, y, ext))
                position = close + 1
            elif token == "RECT":
                if path[position + 1] != "(" or path[position + 6] != ")" or not points:
                    fail("net %s: patch %s" % (name, " ".join(path[position:position + 7])))
                dx1, dy1, dx2, dy2 = (int(value) for value in path[position + 2:position + 6])
                x, y = int(points[-1][0]), int(points[-1][1])
                rects.append("+ RECT %s ( %d %d ) ( %d %d )" % (layer, x + dx1, y + dy1, x + dx2, y + dy2))
                boxes.append(((x + dx1, y + dy1, x + dx2, y + dy2), layer))
                position += 7
            elif token in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE"):
                fail("net %s: %s is not handled" % (name, token))
            else:
                if position + 1 < len(path):
                    fail("net %s: via %s is not the end of its path" % (name, token))
                if not points:
                    fail("net %s: via %s without a point" % (name, token))
                x, y, _ = points[-1]
                shapes.append("%s %d ( %s %s ) %s" % (layer, width, x, y, token))
                boxes.append(((int(x) - width, int(y) - width, int(x) + width, int(y) + width), layer))
                position += 1
        for first, second in zip(points, points[1:]):
            shapes.append("%s %d ( %s %s %s ) ( %s %s %s )" % (layer, width, *first, *second))
            xs = (int(first[0]), int(second[0]))
            ys = (int(first[1]), int(second[1]))
            reach = max(int(first[2]), int(second[2]), width // 2)
            boxes.append(((min(xs) - reach, min(ys) - reach, max(xs) + reach, max(ys) + reach), layer))
    if not shapes and not rects:
        return None
    if keepout and any(touches(box, keepout, layer, use == "CLOCK") for box, layer in boxes):
        return ("release", name, unrouted(tokens))
    text = ["    - %s %s + USE %s" % (name, " ".join(connections), use)]
    for number, shape in enumerate(shapes):
        text.append("      %s %s" % ("+ ROUTED" if number == 0 else "NEW", shape))
    for rect in rects:
        text.append("      " + rect)
    text.append("    ;")
    return "\n".join(text)


def unrouted(tokens):
    """A net statement's text without its routing."""
    kept = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] == "ROUTED":
            index += 2
            while tokens[index] not in ("+", ";"):
                index += 1
            continue
        kept.append(tokens[index])
        index += 1
    return " ".join(kept)


def hold(source, target, tech_lef, keepout_file=None, released_file=None):
    widths = layer_widths(tech_lef)
    keepout = []
    if keepout_file:
        with open(keepout_file) as handle:
            for line in handle:
                words = line.split()
                if words:
                    if len(words) not in (4, 5) or (len(words) == 5 and words[4] != "all"):
                        fail("keep-out line '%s'" % line.strip())
                    keepout.append(tuple(int(value) for value in words[:4]) + (len(words) == 5,))
    with open(source) as handle:
        lines = handle.read().split("\n")
    units = None
    for line in lines:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
            break
    if units is None:
        fail("no UNITS in " + source)
    found = sections(lines)
    nets_start, nets_end = found["NETS"]
    special_start, special_end = found["SPECIALNETS"]
    kept = []
    held = []
    released = []
    for tokens in statements(lines[nets_start + 1:nets_end]):
        special = convert(tokens, widths, units, keepout)
        if special is None:
            kept.append(" ".join(tokens))
        elif isinstance(special, tuple):
            released.append(special[1])
            kept.append(special[2])
        else:
            held.append(special)
    if released_file:
        with open(released_file, "w") as handle:
            handle.write("".join(name + "\n" for name in released))
    special_count = int(lines[special_start].split()[1]) + len(held)
    output = []
    for index, line in enumerate(lines):
        if index == special_start:
            output.append("SPECIALNETS %d ;" % special_count)
        elif index == special_end:
            output.extend(held)
            output.append(line)
        elif index == nets_start:
            output.append("NETS %d ;" % len(kept))
            output.extend("    " + statement for statement in kept)
        elif nets_start < index <= nets_end - 1:
            continue
        else:
            output.append(line)
    with open(target, "w") as handle:
        handle.write("\n".join(output))
    print("eco_hold: %d nets held as special wiring, %d left to route, %d of them released around new cells"
          % (len(held), len(kept), len(released)))


def splice(source, target, names_file=None):
    with open(source) as handle:
        lines = handle.read().split("\n")
    found = sections(lines)
    nets_start, nets_end = found["NETS"]
    if names_file:
        # Names compare without DEF's escapes, which it writes on brackets
        # inside a name but not on a port's bus bit
        with open(names_file) as handle:
            wanted = set(handle.read().split())
        selected = []
        seen = set()
        for tokens in statements(lines[nets_start + 1:nets_end]):
            name = tokens[1].replace("\\", "")
            if name in wanted:
                selected.append("    " + " ".join(tokens))
                seen.add(name)
        missing = wanted - seen
        if missing:
            fail("%d nets to splice are not in %s: %s" % (len(missing), source, " ".join(sorted(missing)[:5])))
        lines = lines[:nets_start] + ["NETS %d ;" % len(selected)] + selected + ["END NETS"] + lines[nets_end + 1:]
        found = sections(lines)
        nets_start, nets_end = found["NETS"]
    header = []
    for line in lines:
        words = line.split()
        if words and words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS"):
            header.append(line)
    if len(header) < 5:
        fail("incomplete header in " + source)
    with open(target, "w") as handle:
        handle.write("\n".join(header + lines[nets_start:nets_end + 1] + ["END DESIGN", ""]))
    print("eco_hold: %s nets to splice" % lines[nets_start].split()[1])


if __name__ == "__main__":
    if len(sys.argv) in (5, 7) and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) in (4, 5) and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        fail("usage: eco_hold.py hold IN.def OUT.def TECH.lef [KEEPOUT RELEASED] | splice IN.def OUT.def [NAMES]")
