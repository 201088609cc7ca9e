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


def scratch(args):
    design = Def(args.edited)
    touched = read_touched(args.touched)
    unit = units(design)
    widths = {layer: round(width * unit) for layer, width in read_widths(args.tech_lef).items()}
    rules = rule_widths(design)
    nets = design.entries("NETS")
    held = []
    routed = []
    for name, entry in nets:
        header, wiring = split_net(entry)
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
    print(f"eco def: {len(held)} nets held as special wiring, {len(routed)} nets left to route")


def splice(args):
    released = Def(args.released)
    routed = Def(args.routed)
    touched = read_touched(args.touched)
    routed_nets = dict(routed.entries("NETS"))
    missing = touched - set(routed_nets)
    if missing:
        raise DefError(f"touched nets missing from {args.routed}: {', '.join(sorted(missing))}")
    released_nets = released.entries("NETS")
    names = {name for name, _ in released_nets}
    nets = []
    for name, entry in released_nets:
        nets.append(routed_nets[name] if name in touched else entry)
    added = sorted(touched - names)
    nets += [routed_nets[name] for name in added]

    # vias that the router made for the new wiring
    released_vias = dict(released.entries("VIAS"))
    vias = [entry for _, entry in released.entries("VIAS")]
    used = set()
    for name in touched:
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
    print(f"eco def: {len(touched) - len(added)} nets rewired, {len(added)} added, "
          f"{len(vias) - len(released_vias)} vias added")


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
    patched_nets = dict(patched.entries("NETS"))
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
    if rerouted != touched:
        extra = sorted(rerouted - touched)
        unrouted = sorted(touched - rerouted)
        failures.append(f"wiring changed on {len(rerouted)} nets against {len(touched)} touched"
                        f"{' (also ' + ', '.join(extra[:10]) + ')' if extra else ''}"
                        f"{' (not rerouted: ' + ', '.join(unrouted[:10]) + ')' if unrouted else ''}")

    # the new wiring stays on the allowed layers, and a net left with one pin has none
    via_layers = read_via_layers(args.tech_lef)
    for name, entry in patched_vias.items():
        via_layers[name] = set(re.findall(r"\b(M\d+)\b", " ".join(entry)))
    layers = set()
    unrouted = []
    lone = 0
    for name in touched & set(patched_nets):
        header, wiring = split_net(patched_nets[name])
        if len(net_pins(header)) < 2:
            lone += 1
            if wiring:
                failures.append(f"{name} has one pin and keeps wiring")
            continue
        if not wiring:
            unrouted.append(name)
        layers |= set(re.findall(r"(?:ROUTED|NEW) (\S+)", wiring))
        for via in re.findall(r"\) ([A-Za-z]\S*)", wiring):
            if via == "RECT":
                continue
            if via not in via_layers:
                failures.append(f"the via {via} of {name} is not known")
                continue
            layers |= via_layers[via]
    if unrouted:
        failures.append(f"{len(unrouted)} touched nets have no wiring: {', '.join(sorted(unrouted)[:10])}")
    allowed = set(args.layers)
    if layers - allowed:
        failures.append(f"new wiring on {', '.join(sorted(layers - allowed))}, outside {', '.join(args.layers)}")
    print(f"eco def: {len(touched)} nets touched, {len(rerouted)} rerouted ({lone} left with one pin and no wire), "
          f"{len(released_nets) - len(rerouted & set(released_nets))} nets, "
          f"{len(released.entries('COMPONENTS'))} cells and {len(released.entries('SPECIALNETS'))} special nets "
          f"as released; new wiring on {', '.join(sorted(layers))}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"eco def: FAIL, {len(failures)} differences from the released DEF")
    print("eco def: PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("scratch", help="held nets made special, touched nets left to route")
    command.add_argument("--edited", required=True)
    command.add_argument("--touched", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("splice", help="the touched nets' wiring put into the released DEF")
    command.add_argument("--released", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--touched", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare", help="the patched DEF held to the released one")
    command.add_argument("--released", required=True)
    command.add_argument("--patched", required=True)
    command.add_argument("--edited", required=True)
    command.add_argument("--touched", required=True)
    command.add_argument("--layers", nargs="+", required=True)
    command.add_argument("--tech-lef", required=True)
    args = parser.parse_args()
    try:
        {"scratch": scratch, "splice": splice, "compare": compare}[args.command](args)
    except DefError as error:
        sys.exit(f"eco def: FAIL, {error}")


if __name__ == "__main__":
    main()
