#!/usr/bin/env python3
"""Wiring of a metal-only change, edited on DEF text."""

import argparse
import collections
import re
import sys

# a join to a dangling held via may be this much longer than one elsewhere
DANGLING_PREFERENCE_UM = 20

ROUTE_START = re.compile(r"\+ (ROUTED|FIXED|COVER)\b")


def fail(message):
    sys.exit(f"splice_def: {message}")


class Technology:
    """Layer order, default wire widths and via shapes in DEF units."""

    def __init__(self, lef_file, def_file):
        self.order = {}
        self.width = {}
        self.via_rects = {}
        self.units = None
        for line in open(def_file):
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                self.units = int(match.group(1))
                break
        if self.units is None:
            fail(f"no units in {def_file}")
        self.read_lef(lef_file)
        self.read_def_vias(def_file)

    def read_lef(self, lef_file):
        layer = None
        via = None
        shape_layer = None
        level = 0
        for line in open(lef_file):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2 and layer is None:
                layer = words[1]
                self.order[layer] = level
                level += 1
            elif words[0] == "END" and layer is not None and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer is not None and words[0] == "WIDTH":
                self.width[layer] = round(float(words[1]) * self.units)
            elif words[0] == "VIA" and layer is None:
                via = words[1]
                self.via_rects[via] = []
            elif via is not None and words[0] == "LAYER":
                shape_layer = words[1]
            elif via is not None and words[0] == "RECT":
                x1, y1, x2, y2 = (round(float(value) * self.units) for value in words[1:5])
                self.via_rects[via].append((shape_layer, x1, y1, x2, y2))
            elif via is not None and words[0] == "END" and len(words) == 2 and words[1] == via:
                via = None

    def read_def_vias(self, def_file):
        inside = False
        for line in open(def_file):
            if line.startswith("VIAS "):
                inside = True
                continue
            if line.startswith("END VIAS"):
                break
            if not inside or not line.strip().startswith("-"):
                continue
            name = line.split()[1]
            rects = [(layer, int(x1), int(y1), int(x2), int(y2)) for layer, x1, y1, x2, y2 in
                     re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)]
            rule = re.search(r"\+ CUTSIZE (\d+) (\d+) +\+ LAYERS (\S+) (\S+) (\S+) +\+ CUTSPACING (\d+) (\d+) +"
                             r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+) +\+ ROWCOL (\d+) (\d+)", line)
            if rule:
                cut_x, cut_y = int(rule.group(1)), int(rule.group(2))
                bottom, cut, top = rule.group(3), rule.group(4), rule.group(5)
                space_x, space_y = int(rule.group(6)), int(rule.group(7))
                enclosure = [int(rule.group(k)) for k in range(8, 12)]
                rows, columns = int(rule.group(12)), int(rule.group(13))
                half_x = (columns * cut_x + (columns - 1) * space_x) // 2
                half_y = (rows * cut_y + (rows - 1) * space_y) // 2
                rects = [(cut, -half_x, -half_y, half_x, half_y),
                         (bottom, -half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1]),
                         (top, -half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3])]
            self.via_rects[name] = rects

    def metal_level(self, layer):
        match = re.fullmatch(r"M(\d+)", layer)
        return int(match.group(1)) if match else None

    def held(self, shape):
        """Shapes on M5 and up, or vias with a cut of V4 and up."""
        for layer, *_ in shape.rects(self):
            cut = re.fullmatch(r"V(\d+)", layer)
            metal = self.metal_level(layer)
            if (cut and int(cut.group(1)) >= 4) or (metal is not None and metal >= 5):
                return True
        return False


class Shape:
    """One wire segment, via or patch of a regular route."""

    def __init__(self, kind, layer, points, via=None, rect=None, text=None):
        self.kind = kind
        self.layer = layer
        self.points = points
        self.via = via
        self.rect = rect
        self.text = text
        self._rects = None

    def rects(self, tech):
        if self._rects is not None:
            return self._rects
        if self.kind == "via":
            x, y = self.points[0][:2]
            if self.via not in tech.via_rects:
                fail(f"no definition of via {self.via}")
            self._rects = [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in tech.via_rects[self.via]]
        elif self.kind == "rect":
            x, y = self.points[0][:2]
            x1, y1, x2, y2 = self.rect
            self._rects = [(self.layer, x + x1, y + y1, x + x2, y + y2)]
        else:
            (xa, ya, ea), (xb, yb, eb) = self.points
            half = tech.width[self.layer] // 2
            ea = half if ea is None else ea
            eb = half if eb is None else eb
            if ya == yb:
                left, right = (xa - ea, xb + eb) if xa <= xb else (xb - eb, xa + ea)
                self._rects = [(self.layer, left, ya - half, right, ya + half)]
            else:
                low, high = (ya - ea, yb + eb) if ya <= yb else (yb - eb, ya + ea)
                self._rects = [(self.layer, xa - half, low, xa + half, high)]
        return self._rects

    def nodes(self, tech):
        """Points of the wire graph that this shape joins: (layer, x, y)."""
        if self.kind == "via":
            x, y = self.points[0][:2]
            metals = sorted({layer for layer, *_ in self.rects(tech) if tech.metal_level(layer) is not None},
                            key=tech.metal_level)
            return [(layer, x, y) for layer in metals]
        if self.kind == "rect":
            return [(self.layer, *self.points[0][:2])]
        return [(self.layer, *point[:2]) for point in self.points]

    def serialize(self):
        if self.text is not None:
            return self.text
        (x, y, ext), = self.points[:1]
        first = f"( {x} {y}{'' if ext is None else f' {ext}'} )"
        if self.kind == "via":
            return f"{self.layer} {first} {self.via}"
        if self.kind == "rect":
            return f"{self.layer} {first} RECT ( {' '.join(str(value) for value in self.rect)} )"
        x2, y2, ext2 = self.points[1]
        second = f"( {'*' if x2 == x else x2} {'*' if y2 == y else y2}{'' if ext2 is None else f' {ext2}'} )"
        return f"{self.layer} {first} {second}"


def parse_statement(text):
    """Shapes of one route statement, kept as its text when it is one shape."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    position = 1
    shapes = []
    last = None
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            point = (x, y, ext)
            if last is not None:
                shapes.append(Shape("segment", layer, [last, point]))
            last = point
            position = end + 1
        elif token == "RECT":
            end = tokens.index(")", position)
            shapes.append(Shape("rect", layer, [last], rect=tuple(int(value) for value in tokens[position + 2:end])))
            position = end + 1
        elif token in ("TAPER", "VIRTUAL", "MASK", "STYLE", "TAPERRULE"):
            fail(f"route statement not handled: {text}")
        else:
            shapes.append(Shape("via", layer, [last], via=token))
            position += 1
            if position < len(tokens) and tokens[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                fail(f"rotated via not handled: {text}")
    if len(shapes) == 1:
        shapes[0].text = " ".join(text.split())
    return shapes


class Net:
    def __init__(self, name, lines):
        self.name = name
        text = "".join(lines)
        match = ROUTE_START.search(text)
        body = text.rstrip()
        if not body.endswith(";"):
            fail(f"net {name} does not end with ';'")
        body = body[:-1]
        if match is None:
            self.head = body.rstrip()
            self.statements = []
        else:
            self.head = body[:match.start()].rstrip()
            routes = body[match.start():]
            if match.group(1) != "ROUTED":
                fail(f"net {name} has {match.group(1)} wiring")
            routes = routes[len("+ ROUTED"):]
            self.statements = [part.strip() for part in re.split(r"\sNEW\s", routes)]
            if any(" + " in part or part.startswith("+") for part in self.statements):
                fail(f"net {name} has properties after its wiring")
        if "NONDEFAULTRULE" in self.head:
            fail(f"net {name} has a non-default rule, which the change does not handle")
        self.shapes = [shape for statement in self.statements for shape in parse_statement(statement)]

    def write(self):
        if not self.shapes:
            return self.head + " ;\n"
        lines = [self.head]
        for index, shape in enumerate(self.shapes):
            lines.append(("      + ROUTED " if index == 0 else "      NEW ") + shape.serialize())
        return "\n".join(lines) + " ;\n"


def read_def(path, wanted=None):
    """Lines before the nets, the nets by name (all, or those wanted, with the
    rest as text) and the lines after them."""
    before = []
    after = []
    order = []
    nets = {}
    section = "before"
    current = None
    for line in open(path):
        if section == "before":
            before.append(line)
            if line.startswith("NETS "):
                section = "nets"
            continue
        if section == "after":
            after.append(line)
            continue
        if line.startswith("END NETS"):
            section = "after"
            after.append(line)
            continue
        if line.startswith("    - "):
            current = [line.split()[1], [line]]
            order.append(current)
        else:
            current[1].append(line)
    for name, lines in order:
        if wanted is None or name in wanted:
            nets[name] = Net(name, lines)
    return before, order, nets, after


def write_def(path, before, order, nets, after):
    with open(path, "w") as handle:
        handle.writelines(before)
        for name, lines in order:
            handle.write(nets[name].write() if name in nets else "".join(lines))
        handle.writelines(after)


def overlap(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def gap(rects_a, rects_b):
    best = None
    for a in rects_a:
        for b in rects_b:
            dx = max(0, b[1] - a[3], a[1] - b[3])
            dy = max(0, b[2] - a[4], a[2] - b[4])
            if best is None or dx + dy < best:
                best = dx + dy
    return best


def read_changes(path):
    """The patch session's list: tie, new, cut and added nets and pin shapes."""
    changes = {"tie": set(), "new": set(), "cut": collections.defaultdict(list),
               "added": collections.defaultdict(list), "pins": collections.defaultdict(dict),
               "cut_pins": collections.defaultdict(dict)}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind in ("tie", "new"):
            changes[kind].add(words[1])
        elif kind in ("cut", "added"):
            changes[kind][words[1]].append((words[2], words[3]))
        elif kind in ("shape", "cut_shape"):
            net, inst, pin, layer = words[1:5]
            box = (layer, *(int(value) for value in words[5:9]))
            table = changes["pins" if kind == "shape" else "cut_pins"]
            table[net].setdefault((inst, pin), []).append(box)
        else:
            fail(f"unknown line in {path}: {line.strip()}")
    return changes


class Wiring:
    """The shapes of one net with its pins, as a graph of touching shapes."""

    def __init__(self, tech, net, pins):
        self.tech = tech
        self.net = net
        self.pins = pins
        self.alive = [True] * len(net.shapes)

    def live(self):
        return [index for index, alive in enumerate(self.alive) if alive]

    def components(self):
        """Groups of touching shapes and pins; each item is ('shape', index)
        or ('pin', key)."""
        items = [("shape", index) for index in self.live()] + [("pin", key) for key in self.pins]
        rects = {item: (self.net.shapes[item[1]].rects(self.tech) if item[0] == "shape" else self.pins[item[1]])
                 for item in items}
        parent = {item: item for item in items}

        def find(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        for position, first in enumerate(items):
            for second in items[position + 1:]:
                if find(first) != find(second) and any(overlap(a, b) for a in rects[first] for b in rects[second]):
                    parent[find(first)] = find(second)
        groups = collections.defaultdict(list)
        for item in items:
            groups[find(item)].append(item)
        return list(groups.values()), rects

    def prune_pin(self, boxes):
        """Takes off the branch that led only to a pin that left the net: from
        the points on the pin, each wire whose far end joins nothing else is
        removed, up to the first junction, remaining pin or held shape."""
        tech = self.tech
        shapes = self.net.shapes
        # wire ends at each point; a point inside a segment counts as two
        incident = collections.defaultdict(dict)
        for index in self.live():
            for node in shapes[index].nodes(tech):
                incident[node][index] = 1
        for index in self.live():
            shape = shapes[index]
            if shape.kind != "segment":
                continue
            (xa, ya, _), (xb, yb, _) = shape.points
            for node in list(incident):
                layer, x, y = node
                if layer == shape.layer and index not in incident[node] \
                        and min(xa, xb) <= x <= max(xa, xb) and min(ya, yb) <= y <= max(ya, yb):
                    incident[node][index] = 2

        def on_pin(node, rects):
            layer, x, y = node
            return any(rect[0] == layer and rect[1] <= x <= rect[3] and rect[2] <= y <= rect[4] for rect in rects)

        remaining = [rect for rects in self.pins.values() for rect in rects]
        start = [node for node in incident if on_pin(node, boxes)]
        removed = []
        queue = list(start)
        while queue:
            node = queue.pop()
            if on_pin(node, remaining):
                continue
            live = [index for index in incident[node] if self.alive[index]]
            if sum(incident[node][index] for index in live if shapes[index].kind != "rect") > 1:
                continue
            for index in live:
                shape = shapes[index]
                if tech.held(shape):
                    continue
                self.alive[index] = False
                removed.append(index)
                for other in shape.nodes(tech):
                    if other != node:
                        queue.append(other)
        return removed

    def touches(self, boxes):
        return [index for index in self.live()
                if any(overlap(a, b) for a in self.net.shapes[index].rects(self.tech) for b in boxes)]


def anchor_box(tech, shape, towards):
    """A piece of a segment, four widths long, nearest to the other end."""
    layer, x1, y1, x2, y2 = shape.rects(tech)[0]
    length = 4 * tech.width[layer]
    tx = min(max((towards[1] + towards[3]) // 2, x1), x2)
    ty = min(max((towards[2] + towards[4]) // 2, y1), y2)
    if x2 - x1 >= y2 - y1:
        low = min(max(tx - length // 2, x1), max(x1, x2 - length))
        return layer, low, y1, min(low + length, x2), y2
    low = min(max(ty - length // 2, y1), max(y1, y2 - length))
    return layer, x1, low, x2, min(low + length, y2)


def prune(arguments):
    tech = Technology(arguments.lef, arguments.input)
    changes = read_changes(arguments.changes)
    changed = set(changes["tie"]) | set(changes["new"]) | set(changes["cut"]) | set(changes["added"])
    before, order, nets, after = read_def(arguments.input, changed)
    missing = changed - set(nets)
    if missing:
        fail(f"nets missing from {arguments.input}: {' '.join(sorted(missing))}")

    report = open(arguments.report, "w")
    anchors = open(arguments.anchors, "w")
    failures = []
    for name in sorted(changed):
        net = nets[name]
        pins = changes["pins"].get(name, {})
        wiring = Wiring(tech, net, pins)
        removed = []
        if name in changes["tie"]:
            held = [shape for shape in net.shapes if tech.held(shape)]
            if held:
                failures.append(f"tie net {name} has wiring on the held layers")
            removed = wiring.live()
            for index in removed:
                wiring.alive[index] = False
        for inst, pin in changes["cut"].get(name, []):
            boxes = changes["cut_pins"][name][(inst, pin)]
            removed += wiring.prune_pin(boxes)
            left = wiring.touches(boxes)
            if left:
                failures.append(f"{name} still touches {inst}/{pin} after its branch was removed "
                                f"({len(left)} shapes, held or joining other wires)")
        layers = collections.Counter(layer for index in set(removed) for layer in layers_of(tech, net.shapes[index]))
        net.shapes = [shape for index, shape in enumerate(net.shapes) if wiring.alive[index]]
        wiring = Wiring(tech, net, pins)

        # every group of touching wires and pins that holds a pin is joined
        # to the others by the shortest gap, as a tree over the groups: pin to
        # pin, or pin to M2 to M4 metal of the group, a held via's M4 landing
        # included, so that a branch cut down to a held stub is taken up again
        groups, rects = wiring.components()
        floating = [group for group in groups if not any(item[0] == "pin" for item in group)]
        groups = [group for group in groups if any(item[0] == "pin" for item in group)]
        for group in floating:
            report.write(f"floating {name} {len(group)} shapes left without a pin\n")

        # A pin that has wiring already is reached on that wiring: its own
        # held wires can shut in every access point that the pin has left.
        # A held via whose M4 landing lost its wire is a dead end that the
        # change cannot take away, so a join that can end there does, even
        # when other wiring of the net lies closer.
        dangling_preference = DANGLING_PREFERENCE_UM * tech.units
        dangling = set()
        for index in wiring.live():
            shape = net.shapes[index]
            if shape.kind != "via" or not tech.held(shape):
                continue
            landings = [rect for rect in shape.rects(tech) if tech.metal_level(rect[0]) == 4]
            others = [rect for other in wiring.live() if other != index and net.shapes[other].kind != "rect"
                      for rect in net.shapes[other].rects(tech) if tech.metal_level(rect[0]) == 4]
            if landings and not any(overlap(a, b) for a in landings for b in others):
                dangling.add(index)

        def cost(first, second):
            distance = gap(first[1], second[1])
            for item, _ in (first, second):
                if item[0] == "shape" and item[1] in dangling:
                    distance -= dangling_preference
            return distance

        def targets(group):
            wired = any(item[0] == "shape" for item in group)
            for item in group:
                if item[0] == "pin":
                    if not wired:
                        yield item, rects[item]
                    continue
                shape = net.shapes[item[1]]
                if shape.kind == "rect":
                    continue
                for rect in rects[item]:
                    if tech.metal_level(rect[0]) in (2, 3, 4):
                        yield item, [rect]

        joined = [0]
        links = []
        while len(joined) < len(groups):
            best = None
            for inside in joined:
                for outside in range(len(groups)):
                    if outside in joined:
                        continue
                    for first in targets(groups[inside]):
                        for second in targets(groups[outside]):
                            distance = cost(first, second)
                            if best is None or distance < best[0]:
                                best = (distance, outside, first, second)
            if best is None:
                failures.append(f"{name}: a group of its pins has no point to join")
                break
            joined.append(best[1])
            links.append((gap(best[2][1], best[3][1]), *best[1:]))
        chosen = []
        for distance, _, first, second in links:
            for (item, boxes), (_, other) in ((first, second), (second, first)):
                if item[0] == "pin":
                    line = f"pin {name} {item[1][0]} {item[1][1]}"
                elif net.shapes[item[1]].kind == "segment":
                    line = "wire {} {} {} {} {} {}".format(name, *anchor_box(tech, net.shapes[item[1]], other[0]))
                else:
                    # a via's landing is reached at its centre, or the wire
                    # runs on past the cut and ends there as a dead end
                    layer = boxes[0][0]
                    x, y = net.shapes[item[1]].points[0][:2]
                    half = tech.width[layer] // 2
                    line = f"wire {name} {layer} {x - half} {y - half} {x + half} {y + half}"
                if line not in chosen:
                    chosen.append(line)
        if chosen:
            anchors.write(f"net {name}\n")
            for line in chosen:
                anchors.write(line + "\n")
        used = {item[1] for link in links for item, _ in link[2:] if item[0] == "shape"}
        for index in sorted(dangling - used):
            x, y = net.shapes[index].points[0][:2]
            report.write(f"dead end {name} held via {net.shapes[index].via} at {x / tech.units} {y / tech.units} um\n")
        kind = "tie" if name in changes["tie"] else "new" if name in changes["new"] else "changed"
        report.write(f"net {name} {kind} removed {sum(layers.values())} shapes "
                     f"({layer_counts(tech, layers)}), "
                     f"{len(groups)} groups with pins, {len(links)} links "
                     f"{' '.join(str(link[0] / tech.units) for link in links)} um\n")
    report.close()
    anchors.close()
    if failures:
        fail("\n".join(failures))
    write_def(arguments.output, before, order, nets, after)


def segment_span(shape):
    """Layer, axis, track and extent of a segment along its axis."""
    (xa, ya, _), (xb, yb, _) = shape.points
    if ya == yb:
        return shape.layer, "x", ya, min(xa, xb), max(xa, xb)
    return shape.layer, "y", xa, min(ya, yb), max(ya, yb)


def trim_overlaps(tech, old_shapes, new_shapes):
    """New shapes less what the net already has: a join that starts inside
    the temporary port runs along the old segment for a while, and the
    overlap of two segments of one net on one track is a fault. Patches that
    the router adds where it took the held wire for another net's metal are
    dropped where they lie inside the old metal."""
    existing = {shape.serialize() for shape in old_shapes}
    old_rects = [rect for shape in old_shapes if shape.kind != "rect" for rect in shape.rects(tech)]
    spans = collections.defaultdict(list)
    for shape in old_shapes:
        if shape.kind == "segment":
            layer, axis, track, low, high = segment_span(shape)
            spans[(layer, axis, track)].append((low, high))
    kept = []
    for shape in new_shapes:
        if shape.serialize() in existing:
            continue
        if shape.kind == "rect":
            (layer, x1, y1, x2, y2), = shape.rects(tech)
            if not any(rect[0] == layer and rect[1] <= x1 and rect[2] <= y1 and x2 <= rect[3] and y2 <= rect[4]
                       for rect in old_rects):
                kept.append(shape)
            continue
        if shape.kind != "segment":
            kept.append(shape)
            continue
        layer, axis, track, low, high = segment_span(shape)
        pieces = [(low, high)]
        for old_low, old_high in spans[(layer, axis, track)]:
            pieces = [piece for start, end in pieces
                      for piece in ((start, min(end, old_low)), (max(start, old_high), end))
                      if piece[1] > piece[0]]
        if pieces == [(low, high)]:
            kept.append(shape)
            continue
        for start, end in pieces:
            if axis == "x":
                points = [(start, track, None), (end, track, None)]
            else:
                points = [(track, start, None), (track, end, None)]
            kept.append(Shape("segment", layer, points))
    return kept


def splice(arguments):
    tech = Technology(arguments.lef, arguments.input)
    names = [line.split()[1] for line in open(arguments.anchors) if line.startswith("net ")]
    _, _, routed, _ = read_def(arguments.routed, set(names))
    before, order, nets, after = read_def(arguments.input, set(names))
    report = open(arguments.report, "w")
    for name in names:
        if name not in routed or not routed[name].shapes:
            fail(f"net {name} has no new wiring in {arguments.routed}")
        added = routed[name].shapes
        held = [shape.serialize() for shape in added if tech.held(shape)]
        if held:
            fail(f"new wiring of {name} reaches the held layers: {held[0]}")
        added = trim_overlaps(tech, nets[name].shapes, added)
        nets[name].shapes += added
        layers = collections.Counter(layer for shape in added for layer in layers_of(tech, shape))
        report.write(f"net {name} added {len(added)} shapes "
                     f"({layer_counts(tech, layers)})\n")
    report.close()
    write_def(arguments.output, before, order, nets, after)


def layer_counts(tech, counts):
    ordered = sorted(counts.items(), key=lambda item: tech.order.get(item[0], 0))
    return " ".join(f"{layer}:{count}" for layer, count in ordered) or "none"


def layers_of(tech, shape):
    """The layers that a shape draws on: its metal, or a via's cut."""
    if shape.kind == "via":
        return sorted({layer for layer, *_ in shape.rects(tech) if tech.metal_level(layer) is None})
    return [shape.layer]


def compare(arguments):
    tech = Technology(arguments.lef, arguments.start)
    _, start_order, _, _ = read_def(arguments.start, set())
    _, final_order, _, _ = read_def(arguments.final, set())
    start_text = {name: "".join(lines) for name, lines in start_order}
    final_text = {name: "".join(lines) for name, lines in final_order}
    touched = []
    held_changes = []
    report = open(arguments.report, "w")
    for name in sorted(set(start_text) | set(final_text)):
        if start_text.get(name) == final_text.get(name):
            continue
        shapes = {}
        counts = []
        for text in (start_text.get(name), final_text.get(name)):
            count = collections.Counter()
            for shape in (Net(name, [text]).shapes if text else []):
                shapes[shape.serialize()] = shape
                count[shape.serialize()] += 1
            counts.append(count)
        old, new = counts
        if old == new:
            continue
        touched.append(name)
        difference = (old - new) + (new - old)
        layers = sorted({layer for text in difference for layer in layers_of(tech, shapes[text])},
                        key=lambda layer: tech.order.get(layer, 0))
        held = [text for text in difference if tech.held(shapes[text])]
        if held:
            held_changes.append(f"{name}: {held[0]}")
        report.write(f"{name} removed {sum((old - new).values())} added {sum((new - old).values())} "
                     f"layers {' '.join(layers)}\n")
    report.close()
    with open(arguments.touched, "w") as handle:
        handle.writelines(name + "\n" for name in touched)
    # a record for the run's notes; the frozen layers are judged by sign-off
    others = []
    if arguments.changed:
        changed = {line.strip() for line in open(arguments.changed) if line.strip()}
        others = sorted(set(touched) - changed)
    print(f"splice_def: {len(touched)} nets with changed wiring, {len(held_changes)} with a shape on a held layer "
          f"changed, {len(others)} outside the patch")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prune", help="cut the old branches and list the points to join")
    command.add_argument("--lef", required=True)
    command.add_argument("--changes", required=True)
    command.add_argument("--anchors", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("input")
    command.add_argument("output")

    command = commands.add_parser("splice", help="add the routed joins to their nets")
    command.add_argument("--lef", required=True)
    command.add_argument("--anchors", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("input")
    command.add_argument("output")

    command = commands.add_parser("compare", help="nets and layers whose wiring changed")
    command.add_argument("--lef", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--touched", required=True)
    command.add_argument("--changed")
    command.add_argument("start")
    command.add_argument("final")

    arguments = parser.parse_args()
    {"prune": prune, "splice": splice, "compare": compare}[arguments.command](arguments)


if __name__ == "__main__":
    main()
