import argparse
import os
import re
import sys

import klayout.db as db

LOWER_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
TRACK_LAYER = "M7"
SUPPLY_LAYERS = ["M8", "M9"]

# pin shape orientation as (x, y) -> (a x + b y, c x + d y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "W": (0, -1, 1, 0),
    "S": (-1, 0, 0, -1),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FW": (0, -1, -1, 0),
    "FS": (1, 0, 0, -1),
    "FE": (0, 1, 1, 0),
}


def fail(message):
    sys.exit(f"top_abstract: {message}")


def read_tracks(setup):
    values = {}
    with open(setup) as lines:
        for line in lines:
            match = re.match(r"^set (m7_(?:pitch|offset|width)) (\S+)$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    missing = {"m7_pitch", "m7_offset", "m7_width"} - set(values)
    if missing:
        fail(f"{setup} sets no {', '.join(sorted(missing))}")
    return values


def database_units(lef_files):
    for path in lef_files:
        with open(path) as lef:
            match = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", lef.read(), re.M)
        if match:
            return int(match.group(1))
    fail("no LEF gives UNITS DATABASE MICRONS")


def place_box(box, origin, orientation):
    if orientation not in ORIENTATIONS:
        fail(f"pin orientation {orientation} is not known")
    a, b, c, d = ORIENTATIONS[orientation]
    (x1, y1), (x2, y2) = box
    xs = [a * x + b * y + origin[0] for x, y in ((x1, y1), (x2, y2))]
    ys = [c * x + d * y + origin[1] for x, y in ((x1, y1), (x2, y2))]
    return (min(xs), min(ys), max(xs), max(ys))


def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "ports": []}
    pending = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            fail(f"pin {pin['name']}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NET":
            pin["net"] = tokens[index]
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index]
        elif keyword == "USE":
            pin["use"] = tokens[index]
        elif keyword == "PORT":
            if pending:
                fail(f"pin {pin['name']}: a port without a placement")
        elif keyword == "LAYER":
            layer = tokens[index]
            while tokens[index] != "(":
                index += 1
            numbers = [int(token) for token in tokens[index:index + 8] if token not in "()"]
            pending.append((layer, ((numbers[0], numbers[1]), (numbers[2], numbers[3]))))
            index += 8
        elif keyword in ("FIXED", "PLACED", "COVER"):
            origin = (int(tokens[index + 1]), int(tokens[index + 2]))
            orientation = tokens[index + 4]
            index += 5
            pin["ports"].append([(layer, place_box(box, origin, orientation)) for layer, box in pending])
            pending = []
        elif keyword in ("POLYGON", "VIA"):
            fail(f"pin {pin['name']}: {keyword} shapes are not read")
        while index < len(tokens) and tokens[index] != "+":
            index += 1
    if pending or not pin["ports"]:
        fail(f"pin {pin['name']} is not placed")
    pin["shapes"] = [shape for port in pin["ports"] for shape in port]
    return pin


def read_def_pins(def_file):
    with open(def_file) as design:
        text = design.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{def_file} has no units, no rectangular die area or no pins")
    statements = [part.strip() for part in section.group(1).split(";") if part.strip()]
    pins = [parse_pin(statement) for statement in statements]
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins


def read_layout(def_file, lef_files, def_units):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    config.dbu = 1.0 / def_units
    config.net_property_name = 1
    layout = db.Layout()
    layout.read(def_file, options)
    if len(layout.top_cells()) != 1:
        fail(f"{def_file} gives {len(layout.top_cells())} top cells")
    return layout


# every shape on a metal, whatever its purpose, except labels and the routing blockages of the DEF
def metal_shapes(layout, metal):
    region = db.Region()
    nets = {}
    top = layout.top_cell()
    for index in layout.layer_indexes():
        name, _, purpose = layout.get_info(index).name.partition(".")
        if name != metal or purpose in ("LABEL", "BLK"):
            continue
        region.insert(db.Region(top.begin_shapes_rec(index)))
        for shape in top.shapes(index).each():
            net = shape.property(1)
            if net is not None and not shape.is_text():
                nets.setdefault(net, db.Region()).insert(shape.polygon)
    return region.merged(), nets


# merged shapes as rectangles, cut the way that gives fewer
def rectangles(region):
    best = None
    for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
        boxes = []
        for polygon in region.merged().decompose_trapezoids_to_region(mode).each():
            if not polygon.is_box():
                fail(f"a shape at {polygon.bbox()} is not rectilinear")
            boxes.append(polygon.bbox())
        if best is None or len(boxes) < len(best):
            best = boxes
    return sorted(best, key=lambda box: (box.left, box.bottom))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    tracks = read_tracks(args.setup)
    database = database_units(args.lef)
    def_units, die, pins = read_def_pins(args.def_file)
    if def_units > database or database % def_units:
        fail(f"DEF units {def_units} do not fit the LEF database units {database}")
    layout = read_layout(args.def_file, args.lef, def_units)
    design = layout.top_cell().name
    die_box = db.Box(*die)

    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    if not supplies:
        fail(f"{args.def_file} has no power or ground pin")

    # supply ports: each supply's M8 and M9 shapes with the vias that touch them
    supply_ports = {}
    upper_obstructions = {}
    for metal in SUPPLY_LAYERS:
        region, nets = metal_shapes(layout, metal)
        claimed = db.Region()
        for pin in supplies:
            own = nets.get(pin["net"], db.Region())
            own = (own + region.interacting(own)).merged()
            if own.is_empty():
                fail(f"supply {pin['name']} has no shapes on {metal}")
            if not (claimed & own).is_empty():
                fail(f"supply {pin['name']} touches another supply on {metal}")
            supply_ports.setdefault(pin["name"], []).append((metal, rectangles(own)))
            claimed += own
        upper_obstructions[metal] = rectangles(region - claimed)

    # M7: every shape but the signal pins' own, and never on a reserved track
    region, _ = metal_shapes(layout, TRACK_LAYER)
    pin_shapes = db.Region()
    for pin in signals:
        for layer, box in pin["shapes"]:
            if layer == TRACK_LAYER:
                pin_shapes.insert(db.Box(*box))
    track_obstructions = rectangles(region - pin_shapes)
    step = round(3 * tracks["m7_pitch"] * def_units)
    first = round(tracks["m7_offset"] * def_units)
    # minimum-width tracks at the layer's pitch stand exactly the minimum spacing apart
    keep = round((tracks["m7_width"] / 2 + tracks["m7_pitch"] - tracks["m7_width"]) * def_units)
    blocked = []
    for box in track_obstructions:
        center = first + ((box.left - keep - first) // step + 1) * step
        if center - keep < box.right and center + keep > box.left:
            blocked.append(f"{box.left / def_units:.3f}")
    if blocked:
        fail(f"M7 shapes of the routed top stand on reserved tracks at x = {', '.join(blocked[:5])} um")

    # microns relative to the die's lower left corner
    decimals = len(str(database)) - 1

    def microns(value):
        text = f"{value / def_units:.{decimals}f}".rstrip("0").rstrip(".")
        return "0" if text == "-0" else text

    def rect(box):
        left, bottom, right, top = box
        return (f"RECT {microns(left - die[0])} {microns(bottom - die[1])} "
                f"{microns(right - die[0])} {microns(top - die[1])} ;")

    def boxes(items):
        return [(item.left, item.bottom, item.right, item.top) for item in items]

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS",
             f"  DATABASE MICRONS {database} ;", "END UNITS", "",
             f"MACRO {design}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  FOREIGN {design} 0 0 ;",
             f"  SIZE {microns(die_box.width())} BY {microns(die_box.height())} ;", "  SYMMETRY X Y ;"]

    for pin in pins:
        lines.append(f"  PIN {pin['name']}")
        if pin["direction"]:
            lines.append(f"    DIRECTION {pin['direction']} ;")
        lines.append(f"    USE {pin['use']} ;")
        if pin["name"] in supply_ports:
            ports = [[(metal, boxes(items)) for metal, items in supply_ports[pin["name"]]]]
        else:
            ports = []
            for port in pin["ports"]:
                layers = {}
                for layer, box in port:
                    layers.setdefault(layer, []).append(box)
                ports.append(layers.items())
        for port in ports:
            lines.append("    PORT")
            for layer, items in port:
                lines.append(f"      LAYER {layer} ;")
                lines += [f"        {rect(box)}" for box in items]
            lines.append("    END")
        lines.append(f"  END {pin['name']}")

    # the banks close M1 to M6 and the band is full of cells and wires, so these layers are closed over the outline
    lines.append("  OBS")
    for metal in LOWER_LAYERS:
        lines += [f"    LAYER {metal} ;", f"      {rect(die)}"]
    for metal, items in [(TRACK_LAYER, track_obstructions)] + list(upper_obstructions.items()):
        if items:
            lines.append(f"    LAYER {metal} ;")
            lines += [f"      {rect(box)}" for box in boxes(items)]
    lines += ["  END", f"END {design}", "", "END LIBRARY", ""]

    with open(args.output, "w") as output:
        output.write("\n".join(lines))
    counts = ", ".join(f"{metal} {len(items)}" for metal, items in
                       [(TRACK_LAYER, track_obstructions)] + list(upper_obstructions.items()))
    print(f"top_abstract: wrote {args.output} with {len(signals)} signal and {len(supplies)} supply pins, "
          f"obstructions {', '.join(LOWER_LAYERS)} 1 each, {counts}")


if __name__ == "__main__":
    main()
