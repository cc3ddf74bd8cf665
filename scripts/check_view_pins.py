#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

import klayout.db as kdb

# pin sides of the floorplan, as scripts/check_floorplan.tcl checks them on the database
SIDES = [
    ("core_clk", "west", "M4"), ("core_rst_n", "west", "M4"), ("fab_clk", "west", "M4"),
    ("fab_rst_n", "west", "M4"), ("scan_*", "west", "M4"),
    ("pt_*", "north", "M5"), ("px_*", "south", "M5"), ("ahb_*", "south", "M5"),
]
SUPPLY_LAYER = "M9"
# coordinates are compared in nm, within the LEF's rounding of the 0.25 nm GDS grid
SLACK_NM = 1


def nm(value):
    return round(float(value) * 1000)


def read_lef(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE":
                size = (nm(words[1]), nm(words[3]))
            elif words[0] == "ORIGIN" and (nm(words[1]), nm(words[2])) != (0, 0):
                raise ValueError(f"{path}: origin {words[1]} {words[2]} is not 0 0")
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "rects": []}
                pins[words[1]] = pin
            elif words[0] == "END" and pin is not None and words[1:2] == [pin["name"]]:
                pin = None
            elif pin is None:
                continue
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pin["rects"].append((layer, tuple(nm(value) for value in words[1:5])))
            elif words[0] == "POLYGON":
                raise ValueError(f"{path}: pin {pin['name']} has a polygon, which this check does not compare")
    if macro is None or size is None or not pins:
        raise ValueError(f"{path}: no macro, size or pins")
    return macro, size, pins


def read_layer_map(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'", text):
        found[(name, purpose)] = (int(layer), int(datatype))
    if not found:
        raise ValueError(f"{path}: no PIN or LABEL entries in the layer map")
    return found


def read_gds(path, top_name, layer_map, layers):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{path}: no cell {top_name}")
    scale = layout.dbu * 1000
    outline = top.bbox()
    outline = (round(outline.width() * scale), round(outline.height() * scale))
    boxes = []
    labels = []
    for layer in layers:
        for purpose in ("PIN", "LABEL"):
            if (layer, purpose) not in layer_map:
                raise ValueError(f"no {layer}.{purpose} in the layer map")
            index = layout.find_layer(*layer_map[(layer, purpose)])
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if shape.is_text():
                    position = shape.text_trans.disp
                    labels.append((layer, shape.text_string, round(position.x * scale), round(position.y * scale)))
                elif purpose == "PIN":
                    box = shape.bbox()
                    if not shape.is_box():
                        raise ValueError(f"{path}: a {layer} pin shape at {box} is not a rectangle")
                    boxes.append((layer, tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))))
    return outline, boxes, labels


def same(first, second):
    return all(abs(a - b) <= SLACK_NM for a, b in zip(first, second))


def inside(rect, x, y):
    return rect[0] - SLACK_NM <= x <= rect[2] + SLACK_NM and rect[1] - SLACK_NM <= y <= rect[3] + SLACK_NM


def side(rect, width, height):
    touching = []
    if rect[0] <= SLACK_NM:
        touching.append("west")
    if rect[2] >= width - SLACK_NM:
        touching.append("east")
    if rect[3] >= height - SLACK_NM:
        touching.append("north")
    if rect[1] <= SLACK_NM:
        touching.append("south")
    return touching


def liberty_pins(path):
    with open(path) as handle:
        text = handle.read()
    names = set(re.findall(r'\bpin\s*\(\s*"([^"]+)"\s*\)', text))
    if not names:
        raise ValueError(f"{path}: no pins")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--tech", required=True, help="KLayout technology with the GDS layer map")
    parser.add_argument("--lib", action="append", default=[], help="Liberty views whose pins must match the LEF")
    args = parser.parse_args()

    failures = []

    def check(name, wrong, total, what):
        if wrong:
            failures.append(name)
            print(f"FAIL {name}: {total} {what}, {len(wrong)} wrong: {', '.join(wrong[:8])}")
        else:
            print(f"ok   {name}: {total} {what}")

    try:
        macro, (width, height), pins = read_lef(args.lef)
        layers = sorted({layer for pin in pins.values() for layer, _ in pin["rects"]} | {"M4", "M5", SUPPLY_LAYER})
        outline, boxes, labels = read_gds(args.gds, macro, read_layer_map(args.tech), layers)
        liberties = {path: liberty_pins(path) for path in args.lib}
    except (OSError, ValueError) as error:
        print(f"FAIL view pins: {error}")
        return 1

    sizes = f"LEF {width / 1000:.3f} x {height / 1000:.3f} um, GDS {outline[0] / 1000:.3f} x {outline[1] / 1000:.3f} um"
    if same(outline, (width, height)):
        print(f"ok   outline: {sizes}")
    else:
        failures.append("outline")
        print(f"FAIL outline: {sizes}")

    # every LEF rectangle is a GDS pin shape on its layer, and carries the pin's label
    wrong = []
    matched = set()
    for name, pin in sorted(pins.items()):
        for layer, rect in pin["rects"]:
            hits = [index for index, (box_layer, box) in enumerate(boxes) if box_layer == layer and same(box, rect)]
            if not hits:
                wrong.append(f"{name} {layer} {rect} not in the GDS")
            matched.update(hits)
        if not any(label_layer == pin_layer and text == name and inside(pin_rect, x, y)
                   for label_layer, text, x, y in labels for pin_layer, pin_rect in pin["rects"]):
            wrong.append(f"{name} without its label in the GDS")
    check("pin_gds", wrong, len(pins), "LEF pins against the GDS")

    # nothing in the GDS that the LEF leaves out
    extra = [f"{layer} {box}" for index, (layer, box) in enumerate(boxes) if index not in matched]
    extra += [f"label {text} on {layer}" for layer, text, _, _ in labels if text not in pins]
    check("gds_pins", extra, len(boxes) + len(labels), "GDS pin shapes and labels against the LEF")

    # sides and layers of the floorplan
    wrong = []
    for name, pin in sorted(pins.items()):
        if not pin["rects"]:
            wrong.append(f"{name} has no shape")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            wrong += [f"{name} on {layer}" for layer, _ in pin["rects"] if layer != SUPPLY_LAYER]
            continue
        expected = next(((edge, layer) for pattern, edge, layer in SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if expected is None:
            wrong.append(f"{name} has no side in the floorplan")
            continue
        for layer, rect in pin["rects"]:
            if layer != expected[1] or expected[0] not in side(rect, width, height):
                wrong.append(f"{name} on {'/'.join(side(rect, width, height)) or 'no edge'} {layer}")
    check("pin_side", wrong, len(pins), "LEF pins on the edge and layer of the floorplan")

    # the same ports in every Liberty view, supplies included since the model lists them as inputs
    for path, names in liberties.items():
        wrong = [f"{name} not in the Liberty" for name in sorted(set(pins) - names)]
        wrong += [f"{name} not in the LEF" for name in sorted(names - set(pins))]
        check(f"pin_names {path.rsplit('/', 1)[-1]}", wrong, len(pins), "LEF pins against the Liberty")

    if failures:
        print(f"FAIL view pins: {', '.join(failures)} in {args.lef} and {args.gds}")
        return 1
    print(f"PINS PASS: {len(pins)} pins of {args.lef} match {args.gds} and the floorplan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
