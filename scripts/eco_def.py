#!/usr/bin/env python3
import argparse
import re
import sys

WIRING_STARTS = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


class Def:
    """A DEF as text: the lines outside NETS, SPECIALNETS and VIAS, and the entries of those sections."""

    def __init__(self, path):
        self.path = path
        with open(path) as text:
            self.lines = text.read().split("\n")
        self.sections = {}
        for keyword in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS", "COMPONENTS", "PINS"):
            start = next((index for index, line in enumerate(self.lines)
                          if re.match(rf"^{keyword} \d+ ;", line)), None)
            if start is None:
                continue
            end = self.lines.index(f"END {keyword}", start)
            self.sections[keyword] = (start, end)
        for keyword in ("NETS", "SPECIALNETS", "COMPONENTS"):
            if keyword not in self.sections:
                raise DefError(f"{path}: no {keyword} section")

    def entries(self, keyword):
        if keyword not in self.sections:
            return []
        start, end = self.sections[keyword]
        entries = []
        for line in self.lines[start + 1:end]:
            if line.lstrip().startswith("- "):
                entries.append([line])
            elif entries:
                entries[-1].append(line)
            elif line.strip():
                raise DefError(f"{self.path}: text before the first entry of {keyword}: {line.strip()}")
        return [(unescape(entry[0].split()[1]), entry) for entry in entries]

    def outside(self, keywords):
        """Lines outside the named sections, with each section's place marked."""
        skipped = sorted(self.sections[keyword] + (keyword,) for keyword in keywords if keyword in self.sections)
        result = []
        position = 0
        for start, end, keyword in skipped:
            result += self.lines[position:start]
            result.append(f"@{keyword}")
            position = end + 1
        return result + self.lines[position:]


def split_net(entry):
    """Header lines (name, pins, properties) and wiring lines of a net entry."""
    text = "\n".join(entry)
    match = None
    for start in WIRING_STARTS:
        found = text.find(start)
        if found >= 0 and (match is None or found < match):
            match = found
    if match is None:
        body = text.rstrip()
        if not body.endswith(";"):
            raise DefError(f"net entry without its end: {entry[0].strip()}")
        return body[:-1].rstrip(), ""
    header = text[:match].rstrip()
    wiring = text[match:].rstrip()
    if not wiring.endswith(";"):
        raise DefError(f"net entry without its end: {entry[0].strip()}")
    return header, wiring[:-1].rstrip()


def net_pins(header):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", header))


# wiring as shapes: ("wire", layer, x1, y1, x2, y2, width, ext1, ext2), ("via", layer, name, x, y), ("rect", layer, box)
def wiring_shapes(wiring, default_widths, rule_widths):
    tokens = re.findall(r"\(|\)|[^\s()]+", wiring)
    shapes = []
    position = 0
    layer = None
    width = None
    previous = None

    def number(token, last):
        return last if token == "*" else int(token)

    while position < len(tokens):
        token = tokens[position]
        if token in ("+", "NEW"):
            if token == "+":
                kind = tokens[position + 1]
                if kind not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    raise DefError(f"wiring holds + {kind}, which is not read")
                position += 2
            else:
                position += 1
            layer = tokens[position]
            position += 1
            width = rule_widths.get(layer, default_widths.get(layer))
            previous = None
            while position < len(tokens) and tokens[position] in ("TAPER", "TAPERRULE", "STYLE"):
                if tokens[position] == "TAPER":
                    width = default_widths.get(layer)
                    position += 1
                else:
                    raise DefError(f"wiring holds {tokens[position]}, which is not read")
            if width is None:
                raise DefError(f"no width for the layer {layer}")
            continue
        if token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f"cannot read the point ( {' '.join(values)} )")
            x = number(values[0], previous[0] if previous else None)
            y = number(values[1], previous[1] if previous else None)
            ext = int(values[2]) if len(values) == 3 else width // 2
            if previous is not None:
                shapes.append(("wire", layer, previous[0], previous[1], x, y, width, previous[2], ext))
            previous = (x, y, ext)
            position = close + 1
            continue
        if token == "RECT":
            values = tokens[position + 2:position + 6]
            dx1, dy1, dx2, dy2 = (int(value) for value in values)
            shapes.append(("rect", layer, (previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2)))
            position += 7
            continue
        if token in ("MASK", "VIRTUAL"):
            raise DefError(f"wiring holds {token}, which is not read")
        # a via at the last point
        if previous is None:
            raise DefError(f"via {token} without a point")
        shapes.append(("via", layer, token, previous[0], previous[1]))
        position += 1
        if position < len(tokens) and tokens[position] in ORIENTS:
            raise DefError(f"via {token} with an orientation, which is not read")
    return shapes


# a held net as a special net: each wire a centre line of its own width with no extension, each via in place
def special_wiring(shapes):
    lines = []
    for shape in shapes:
        if shape[0] == "wire":
            _, layer, x1, y1, x2, y2, width, ext1, ext2 = shape
            if x1 == x2 and y1 == y2:
                box = (x1 - ext1, y1 - width // 2, x1 + ext2, y1 + width // 2)
            elif y1 == y2:
                low, high = (x1, ext1), (x2, ext2)
                if x2 < x1:
                    low, high = high, low
                box = (low[0] - low[1], y1 - width // 2, high[0] + high[1], y1 + width // 2)
            elif x1 == x2:
                low, high = (y1, ext1), (y2, ext2)
                if y2 < y1:
                    low, high = high, low
                box = (x1 - width // 2, low[0] - low[1], x1 + width // 2, high[0] + high[1])
            else:
                raise DefError("a diagonal wire is not read")
            lines.append(rect_wire(layer, box))
        elif shape[0] == "rect":
            lines.append(rect_wire(shape[1], shape[2]))
        else:
            _, layer, name, x, y = shape
            lines.append(f"{layer} 0 ( {x} {y} ) {name}")
    return lines


def rect_wire(layer, box):
    x1, y1, x2, y2 = box
    horizontal = (y2 - y1) % 2 == 0 and ((x2 - x1) >= (y2 - y1) or (x2 - x1) % 2)
    if horizontal:
        middle = (y1 + y2) // 2
        return f"{layer} {y2 - y1} ( {x1} {middle} 0 ) ( {x2} {middle} 0 )"
    if (x2 - x1) % 2:
        raise DefError(f"a shape of odd width and height on {layer}: {box}")
    middle = (x1 + x2) // 2
    return f"{layer} {x2 - x1} ( {middle} {y1} 0 ) ( {middle} {y2} 0 )"


def read_widths(lef_path):
    widths = {}
    layer = None
    routing = False
    with open(lef_path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                routing = False
            elif words[0] == "END" and len(words) >= 2 and words[1] == layer:
                layer = None
            elif layer and words[0] == "TYPE":
                routing = words[1] == "ROUTING"
            elif layer and routing and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
    return widths


def read_via_layers(lef_path):
    vias = {}
    name = None
    with open(lef_path) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = set()
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
            elif name and words[:1] == ["LAYER"] and len(words) >= 2 and re.match(r"M\d+$", words[1]):
                vias[name].add(words[1])
    return vias


def units(design):
    for line in design.lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            return int(line.split()[3])
    raise DefError(f"{design.path}: no UNITS")


def rule_widths(design):
    rules = {}
    name = None
    for _, entry in design.entries("NONDEFAULTRULES"):
        name = entry[0].split()[1]
        rules[name] = {}
        for line in entry:
            match = re.search(r"\+ LAYER (\S+) WIDTH (\d+)", line)
            if match:
                rules[name][match.group(1)] = int(match.group(2))
    return rules


def read_touched(path):
    with open(path) as text:
        return {line.strip() for line in text if line.strip()}


def read_pin_shapes(lef_paths):
    """Pin rectangles of every macro, by layer, in microns: {macro: {pin: [(layer, box)]}} and the sizes."""
    pins = {}
    sizes = {}
    for lef_path in lef_paths:
        macro = pin = layer = None
        with open(lef_path) as text:
            for line in text:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    pins[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    pins[macro][pin] = []
                elif macro and words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                    if words[1] == macro:
                        macro = None
                    pin = None
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT":
                    values = [float(value) for value in words[1:5]]
                    pins[macro][pin].append((layer, tuple(values)))
                elif pin and words[0] == "POLYGON":
                    values = [float(value) for value in words[1:]]
                    xs, ys = values[0::2], values[1::2]
                    pins[macro][pin].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return pins, sizes


def placed_box(box, place, orient, size, unit):
    """A macro's box in the design's units at its place and orientation."""
    x1, y1, x2, y2 = box
    width, height = size
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    else:
        raise DefError(f"orientation {orient} is not read")
    return tuple(round(value * unit) + offset for value, offset in zip(box, (place[0], place[1]) * 2))


def shape_boxes(shape, via_layers):
    """Layers and boxes that a wiring shape covers, a via by its point on each of its metals."""
    if shape[0] == "wire":
        _, layer, x1, y1, x2, y2, width, _, _ = shape
        return [(layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))]
    if shape[0] == "rect":
        return [(shape[1], shape[2])]
    _, _, name, x, y = shape
    return [(layer, (x, y, x, y)) for layer in via_layers.get(name, ())]


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


class Cuts:
    """Wiring of a net that lands on a pin which left the net for another one: a short if kept."""

    def __init__(self, design, lef_paths, tech_lef):
        self.unit = units(design)
        self.pins, self.sizes = read_pin_shapes(lef_paths)
        self.places = {}
        for name, entry in design.entries("COMPONENTS"):
            text = " ".join(entry)
            match = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                self.places[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))),
                                               match.group(5))
        self.via_layers = read_via_layers(tech_lef)
        for name, entry in design.entries("VIAS"):
            self.via_layers[name] = set(re.findall(r"\b(M\d+)\b", " ".join(entry)))

    def pin_boxes(self, instance, pin):
        if instance not in self.places:
            raise DefError(f"no placed component {instance}")
        master, place, orient = self.places[instance]
        if master not in self.pins or pin not in self.pins[master]:
            raise DefError(f"no pin {pin} of {master} in the LEFs")
        return [(layer, placed_box(box, place, orient, self.sizes[master], self.unit))
                for layer, box in self.pins[master][pin]]

    def cut(self, shapes, left_pins):
        """The shapes that touch any of the pins left."""
        boxes = [box for instance, pin in left_pins if instance != "PIN" for box in self.pin_boxes(instance, pin)]
        return {shape for shape in shapes if any(layer == pin_layer and overlaps(box, pin_box)
                                                  for layer, box in shape_boxes(shape, self.via_layers)
                                                  for pin_layer, pin_box in boxes)}


def on_wire(point, layer, shape):
    _, wire_layer, x1, y1, x2, y2, _, _, _ = shape
    return wire_layer == layer and min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)


def dead_paths(name, paths, left, pins, cuts):
    """Paths onto the pins that left, and then every branch that no longer reaches a pin of the net, as indices."""
    dead = {index for index, (_, shapes) in enumerate(paths) if cuts.cut(shapes, left)}
    if any(pin[0] == "PIN" for pin in pins):
        raise DefError(f"{name} loses a pin and has a port, whose branches are not traced")
    pin_boxes = [box for pin in pins for box in cuts.pin_boxes(*pin)]
    for index, (path, shapes) in enumerate(paths):
        if len(shapes) != 1:
            raise DefError(f"{name} has a path of other than one wire or via, which is not traced: {path}")

    def reached(point, layer, skip):
        if any(pin_layer == layer and overlaps((*point, *point), box) for pin_layer, box in pin_boxes):
            return True
        for index, (_, (shape,)) in enumerate(paths):
            if index in dead or index == skip:
                continue
            if shape[0] == "wire" and on_wire(point, layer, shape):
                return True
            if shape[0] == "via" and (shape[3], shape[4]) == point and layer in cuts.via_layers.get(shape[2], ()):
                return True
        return False

    # a wire with a free end or a via with a free side leads nowhere, until none is left
    changed = True
    while changed:
        changed = False
        for index, (_, (shape,)) in enumerate(paths):
            if index in dead:
                continue
            if shape[0] == "rect":
                # a patch lives while it touches a live shape of its layer
                box = shape[2]
                alive = any(other_index not in dead and other_index != index and
                            any(layer == shape[1] and overlaps(box, other_box)
                                for layer, other_box in shape_boxes(other, cuts.via_layers))
                            for other_index, (_, (other,)) in enumerate(paths))
                if not alive:
                    dead.add(index)
                    changed = True
                continue
            if shape[0] == "wire":
                ends = [((shape[2], shape[3]), shape[1]), ((shape[4], shape[5]), shape[1])]
            else:
                ends = [((shape[3], shape[4]), layer) for layer in cuts.via_layers.get(shape[2], ())]
            if not all(reached(point, layer, index) for point, layer in ends):
                dead.add(index)
                changed = True
    return dead


def wiring_paths(wiring):
    """The wiring's paths, each as its text after ROUTED or NEW."""
    if not wiring:
        return []
    if not wiring.startswith("+ ROUTED "):
        raise DefError(f"wiring that does not start with + ROUTED: {wiring[:40]}")
    return [path.strip() for path in re.split(r"\bNEW\b", wiring[len("+ ROUTED "):])]


def join_paths(paths):
    return ("      + ROUTED " + "\n      NEW ".join(paths)) if paths else ""


def left_pins(old_header, new_header, owners, name):
    """Pins that were on a net and are now on another one."""
    return [pin for pin in set(net_pins(old_header)) - set(net_pins(new_header)) if owners.get(pin, name) != name]


def pin_owners(nets):
    owners = {}
    for name, entry in nets:
        for pin in net_pins(split_net(entry)[0]):
            owners[pin] = name
    return owners


def net_widths(design, tech_lef):
    unit = units(design)
    widths = {layer: round(width * unit) for layer, width in read_widths(tech_lef).items()}
    return widths, rule_widths(design)


def shapes_of(header, wiring, widths, rules):
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
    return wiring_shapes(wiring, widths, rules.get(rule.group(1), {}) if rule else {})


class Kept:
    """A touched net's released wiring, less the paths onto pins that left it, and the pins it gained."""

    def __init__(self, name, released_entry, edited_entry, owners, cuts, widths, rules):
        old_header, old_wiring = split_net(released_entry)
        self.header = split_net(edited_entry)[0]
        old_pins = set(net_pins(old_header))
        new_pins = set(net_pins(self.header))
        self.kept_pins = sorted(old_pins & new_pins)
        self.added_pins = sorted(new_pins - old_pins)
        left = left_pins(old_header, self.header, owners, name)
        paths = [(path, shapes_of(old_header, "+ ROUTED " + path, widths, rules)) for path in wiring_paths(old_wiring)]
        dead = dead_paths(name, paths, left, self.kept_pins, cuts) if left else set()
        self.paths = [path for index, (path, _) in enumerate(paths) if index not in dead]
        self.dropped = [path for index, (path, _) in enumerate(paths) if index in dead]
        if self.added_pins and re.search(r"\+ NONDEFAULTRULE", old_header):
            raise DefError(f"{name} has a non-default rule and gains pins, which is not handled")


def held_wiring(entry, layers, cuts, widths, rules):
    """Whether a net's wiring has a shape off the layers that the change may route on."""
    header, wiring = split_net(entry)
    for shape in shapes_of(header, wiring, widths, rules):
        if {layer for layer, _ in shape_boxes(shape, cuts.via_layers)} - set(layers):
            return True
    return False


def kept_nets(released, edited, touched, cuts, widths, rules, layers):
    """The touched nets whose released wiring reaches a held layer, as Kept; the others are routed whole."""
    released_nets = dict(released.entries("NETS"))
    edited_entries = edited.entries("NETS")
    edited_nets = dict(edited_entries)
    owners = pin_owners(edited_entries)
    kept = {}
    for name in sorted(touched):
        if name not in edited_nets:
            raise DefError(f"touched net {name} missing from {edited.path}")
        if name in released_nets and split_net(released_nets[name])[1] \
                and held_wiring(released_nets[name], layers, cuts, widths, rules):
            kept[name] = Kept(name, released_nets[name], edited_nets[name], owners, cuts, widths, rules)
    return kept


def added_name(name):
    return f"{name}_eco_added"


def without_pins(header, pins):
    for instance, pin in pins:
        header = re.sub(rf"\s*\( {re.escape(instance)} {re.escape(pin)} \)", "", header)
    return header


def anchor_pin(kept, cuts):
    """The pin of the old wiring nearest the pins that the net gains."""
    def centre(pin):
        boxes = [box for _, box in cuts.pin_boxes(*pin)]
        return (sum(box[0] + box[2] for box in boxes) / (2 * len(boxes)),
                sum(box[1] + box[3] for box in boxes) / (2 * len(boxes)))
    targets = [centre(pin) for pin in kept.added_pins if pin[0] != "PIN"]
    candidates = [pin for pin in kept.kept_pins if pin[0] != "PIN"]
    if not candidates or not targets:
        raise DefError(f"no pin of a cell to anchor the new wiring of {kept.header.split()[1]}")
    return min(candidates, key=lambda pin: min(abs(centre(pin)[0] - x) + abs(centre(pin)[1] - y) for x, y in targets))


def scratch(args):
    design = Def(args.edited)
    released = Def(args.released)
    touched = read_touched(args.touched)
    widths, rules = net_widths(design, args.tech_lef)
    cuts = Cuts(design, args.lefs, args.tech_lef)
    kept = kept_nets(released, design, touched, cuts, widths, rules, args.layers)
    released_rules = rule_widths(released)
    released_headers = {name: split_net(entry)[0] for name, entry in released.entries("NETS") if name in kept}
    nets = design.entries("NETS")
    held = []
    routed = []
    anchored = 0
    for name, entry in nets:
        header, wiring = split_net(entry)
        if name in kept:
            # the old wiring is held under the net's name, and a net of the anchor and the new pins is routed
            net = kept[name]
            shapes = shapes_of(released_headers[name],
                               "+ ROUTED " + " NEW ".join(net.paths) if net.paths else "", widths, released_rules)
            pins = list(net.added_pins)
            if net.added_pins:
                # The old wiring on the anchor pin is left out of the held copy, so the router can reach the pin
                # where the old via stands instead of squeezing past it. The splice keeps it all the same.
                anchor = anchor_pin(net, cuts)
                shapes = [shape for shape in shapes if not cuts.cut([shape], [anchor])]
                pins.append(anchor)
                raw = entry[0].split()[1]
                routed.append(f"    - {added_name(raw)} " + " ".join(f"( {i} {p} )" for i, p in [anchor] + net.added_pins)
                              + " + USE SIGNAL ;")
                anchored += 1
            header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", without_pins(header, pins))
            lines = special_wiring(shapes)
            held.append(header + ("\n      + ROUTED " + "\n      NEW ".join(lines) if lines else "") + " ;")
            continue
        if name in touched:
            routed.append(header + " ;")
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        shapes = wiring_shapes(wiring, widths, rules.get(rule.group(1), {}) if rule else {})
        header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header)
        lines = special_wiring(shapes)
        if lines:
            held.append(header + "\n      + ROUTED " + "\n      NEW ".join(lines) + " ;")
        else:
            held.append(header + " ;")
    missing = touched - {name for name, _ in nets}
    if missing:
        raise DefError(f"touched nets missing from {args.edited}: {', '.join(sorted(missing))}")
    specials = design.entries("SPECIALNETS")
    out = []
    for line in design.outside(["NETS", "SPECIALNETS"]):
        if line == "@SPECIALNETS":
            out.append(f"SPECIALNETS {len(specials) + len(held)} ;")
            out += ["\n".join(entry) for _, entry in specials]
            out += held
            out.append("END SPECIALNETS")
        elif line == "@NETS":
            out.append(f"NETS {len(routed)} ;")
            out += routed
            out.append("END NETS")
        else:
            out.append(line)
    with open(args.out, "w") as text:
        text.write("\n".join(out))
    dropped = sum(len(net.dropped) for net in kept.values())
    print(f"eco def: {len(held)} nets held as special wiring, {len(kept)} touched nets keep their released wiring "
          f"less {dropped} paths of branches to pins that left them, {len(routed)} nets to route "
          f"({anchored} from an anchor pin to the pins gained, {len(routed) - anchored} whole)")
    for name, net in sorted(kept.items()):
        for path in net.dropped:
            print(f"eco def: {name} loses {path} (a branch to a pin that left it)")


def splice(args):
    released = Def(args.released)
    routed = Def(args.routed)
    edited = Def(args.edited)
    touched = read_touched(args.touched)
    widths, rules = net_widths(released, args.tech_lef)
    cuts = Cuts(edited, args.lefs, args.tech_lef)
    kept = kept_nets(released, edited, touched, cuts, widths, rules, args.layers)
    routed_nets = dict(routed.entries("NETS"))
    wanted = {added_name(name) if name in kept else name for name in touched
              if name not in kept or kept[name].added_pins}
    missing = wanted - set(routed_nets)
    if missing:
        raise DefError(f"nets missing from {args.routed}: {', '.join(sorted(missing))}")

    def entry_of(name):
        if name not in kept:
            return routed_nets[name]
        net = kept[name]
        paths = list(net.paths)
        if net.added_pins:
            _, wiring = split_net(routed_nets[added_name(name)])
            if not wiring:
                raise DefError(f"no new wiring for {name}")
            paths += wiring_paths(wiring)
        wiring = join_paths(paths)
        return [net.header + ("\n" + wiring if wiring else "") + " ;"]

    released_nets = released.entries("NETS")
    names = {name for name, _ in released_nets}
    nets = []
    for name, entry in released_nets:
        nets.append(entry_of(name) if name in touched else entry)
    added = sorted(touched - names)
    nets += [entry_of(name) for name in added]

    # vias that the router made for the new wiring
    released_vias = dict(released.entries("VIAS"))
    vias = [entry for _, entry in released.entries("VIAS")]
    used = set()
    for name in wanted:
        _, wiring = split_net(routed_nets[name])
        used |= set(re.findall(r"\) (\S+)", wiring))
    for name, entry in routed.entries("VIAS"):
        if name in released_vias:
            if released_vias[name] != entry:
                raise DefError(f"the via {name} differs from the released one")
        elif name in used:
            vias.append(entry)
    out = []
    for line in released.outside(["NETS", "VIAS"]):
        if line == "@NETS":
            out.append(f"NETS {len(nets)} ;")
            out += ["\n".join(entry) for entry in nets]
            out.append("END NETS")
        elif line == "@VIAS":
            out.append(f"VIAS {len(vias)} ;")
            out += ["\n".join(entry) for entry in vias]
            out.append("END VIAS")
        else:
            out.append(line)
    with open(args.out, "w") as text:
        text.write("\n".join(out))
    print(f"eco def: {len(kept)} nets keep their released wiring, {sum(1 for net in kept.values() if net.added_pins)} "
          f"of them with new wiring to the pins gained, {len(added)} added, {len(vias) - len(released_vias)} vias added")


def shape_layer(shape, via_layers):
    """A wire's layer, or a via's cut layer named after its lower metal."""
    if shape[0] != "via":
        return shape[1]
    metals = sorted(via_layers.get(shape[2], ()), key=lambda layer: int(layer[1:]))
    return f"V{metals[0][1:]}" if metals else shape[2]


def compare(args):
    released = Def(args.released)
    patched = Def(args.patched)
    edited = Def(args.edited)
    touched = read_touched(args.touched)
    failures = []

    # everything but the nets and the new vias as released, byte for byte
    if released.outside(["NETS", "VIAS"]) != patched.outside(["NETS", "VIAS"]):
        failures.append("lines outside NETS and VIAS differ from the released DEF")
    for keyword in ("COMPONENTS", "SPECIALNETS", "PINS"):
        if released.entries(keyword) != patched.entries(keyword):
            failures.append(f"{keyword} differs from the released DEF")
    released_vias = dict(released.entries("VIAS"))
    patched_vias = dict(patched.entries("VIAS"))
    for name, entry in released_vias.items():
        if patched_vias.get(name) != entry:
            failures.append(f"the via {name} differs from the released one")

    # wiring changed on the touched nets and nowhere else, with the pins that the edit left
    released_nets = dict(released.entries("NETS"))
    patched_entries = patched.entries("NETS")
    patched_nets = dict(patched_entries)
    edited_nets = dict(edited.entries("NETS"))
    if set(released_nets) - set(patched_nets):
        failures.append(f"nets lost: {', '.join(sorted(set(released_nets) - set(patched_nets))[:10])}")
    rerouted = set()
    changed_pins = set()
    for name, entry in patched_nets.items():
        header, wiring = split_net(entry)
        if name not in released_nets:
            rerouted.add(name)
            changed_pins.add(name)
            continue
        old_header, old_wiring = split_net(released_nets[name])
        if wiring != old_wiring:
            rerouted.add(name)
        if net_pins(header) != net_pins(old_header):
            changed_pins.add(name)
        if name in edited_nets and net_pins(header) != net_pins(split_net(edited_nets[name])[0]):
            failures.append(f"{name} has other pins than the edited database gave it")
    if changed_pins != touched:
        failures.append(f"pins changed on {len(changed_pins)} nets, {len(touched)} touched")
    if rerouted - touched:
        failures.append(f"wiring changed on {len(rerouted - touched)} nets that were not touched: "
                        f"{', '.join(sorted(rerouted - touched)[:10])}")

    # every released shape of a touched net kept, but for the paths onto a pin that left it for another net
    widths, rules = net_widths(released, args.tech_lef)
    patched_rules = rule_widths(patched)
    cuts = Cuts(patched, args.lefs, args.tech_lef)
    for name, entry in patched_vias.items():
        cuts.via_layers[name] = set(re.findall(r"\b(M\d+)\b", " ".join(entry)))
    owners = pin_owners(patched_entries)
    allowed = set(args.layers)
    kept = {}
    added = {}
    dropped = {}
    unrouted = []
    lone = 0
    for name in sorted(touched & set(patched_nets)):
        header, wiring = split_net(patched_nets[name])
        new = set(shapes_of(header, wiring, widths, patched_rules))
        old = set()
        gained = len(net_pins(header)) >= 2
        if name in released_nets:
            old_header, old_wiring = split_net(released_nets[name])
            old = set(shapes_of(old_header, old_wiring, widths, rules))
            gained = bool(set(net_pins(header)) - set(net_pins(old_header)))
            gone = old - new
            if not held_wiring(released_nets[name], args.layers, cuts, widths, rules):
                gone = set()
            left = left_pins(old_header, header, owners, name)
            cut = set()
            if left:
                paths = [shapes_of(old_header, "+ ROUTED " + path, widths, rules) for path in wiring_paths(old_wiring)]
                kept_pins = sorted(set(net_pins(old_header)) & set(net_pins(header)))
                dead = dead_paths(name, [("", shapes) for shapes in paths], left, kept_pins, cuts)
                cut = gone & {shape for index in dead for shape in paths[index]}
            for shape in sorted(gone - cut, key=str)[:5]:
                failures.append(f"{name} lost a released shape: {shape}")
            if len(gone - cut) > 5:
                failures.append(f"{name} lost {len(gone - cut)} released shapes in all")
            for shape in cut:
                layers = {layer for layer, _ in shape_boxes(shape, cuts.via_layers)}
                if layers - allowed:
                    failures.append(f"{name} lost a shape on {', '.join(sorted(layers - allowed))} in a branch to a pin that left it")
                layer = shape_layer(shape, cuts.via_layers)
                dropped[layer] = dropped.get(layer, 0) + 1
            for shape in old & new:
                layer = shape_layer(shape, cuts.via_layers)
                kept[layer] = kept.get(layer, 0) + 1
        if len(net_pins(header)) < 2:
            lone += 1
            if new - old:
                failures.append(f"{name} has one pin and new wiring")
        elif gained and not new - old:
            unrouted.append(name)
        for shape in new - old:
            layers = {layer for layer, _ in shape_boxes(shape, cuts.via_layers)}
            if shape[0] != "via":
                layers = {shape[1]}
            if layers - allowed:
                failures.append(f"{name} has new wiring on {', '.join(sorted(layers - allowed))}, "
                                f"outside {', '.join(args.layers)}")
            layer = shape_layer(shape, cuts.via_layers)
            added[layer] = added.get(layer, 0) + 1
    if unrouted:
        failures.append(f"{len(unrouted)} touched nets have no new wiring to the pins they gained: "
                        f"{', '.join(sorted(unrouted)[:10])}")
    order = lambda layer: (int(layer[1:]) if layer[1:].isdigit() else 99, layer[0])
    print(f"eco def: {len(touched)} nets touched, {len(rerouted)} with changed wiring ({lone} left with one pin), "
          f"{len(released_nets) - len(rerouted & set(released_nets))} nets, "
          f"{len(released.entries('COMPONENTS'))} cells and {len(released.entries('SPECIALNETS'))} special nets "
          f"as released")
    print("eco def: shapes of the touched nets kept, added, and cut with the branches to pins that left, by layer:")
    for layer in sorted(set(kept) | set(added) | set(dropped), key=order):
        print(f"eco def:   {layer:4} kept {kept.get(layer, 0):5}  added {added.get(layer, 0):5}  "
              f"cut {dropped.get(layer, 0):5}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"eco def: FAIL, {len(failures)} differences from the released DEF")
    print("eco def: PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("scratch", help="held nets made special, touched nets left to route")
    command.add_argument("--layers", nargs="+", required=True)
    command.add_argument("--edited", required=True)
    command.add_argument("--released", required=True)
    command.add_argument("--touched", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--lefs", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("splice", help="the touched nets' wiring put into the released DEF")
    command.add_argument("--layers", nargs="+", required=True)
    command.add_argument("--released", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--edited", required=True)
    command.add_argument("--touched", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--lefs", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare", help="the patched DEF held to the released one")
    command.add_argument("--released", required=True)
    command.add_argument("--patched", required=True)
    command.add_argument("--edited", required=True)
    command.add_argument("--touched", required=True)
    command.add_argument("--layers", nargs="+", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--lefs", nargs="+", required=True)
    args = parser.parse_args()
    try:
        {"scratch": scratch, "splice": splice, "compare": compare}[args.command](args)
    except DefError as error:
        sys.exit(f"eco def: FAIL, {error}")


if __name__ == "__main__":
    main()
