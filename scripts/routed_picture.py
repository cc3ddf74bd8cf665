import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]
caption = sys.argv[3] if len(sys.argv) > 3 else ""

# units by instance prefix, longest match wins; the order is the legend order
units = [
    ("u_ingest", "z-buffer", [("u_ingest.u_zbuf.", "#c62828")]),
    ("u_ingest", "projection", [("u_ingest.u_projection.", "#ef6c00")]),
    ("u_ingest", "ring control, skid", [("u_ingest.", "#ffab91")]),
    ("u_backend", "array columns 0-1", [
        ("u_backend.u_array.g_column[0].", "#0d47a1"),
        ("u_backend.u_array.g_column[1].", "#64b5f6"),
    ]),
    ("u_backend", "weights", [("u_backend.u_weights.", "#00897b")]),
    ("u_backend", "tiles, windows", [
        ("u_backend.u_tile_a.", "#7b1fa2"),
        ("u_backend.u_tile_b.", "#7b1fa2"),
        ("u_backend.u_window_a.", "#7b1fa2"),
        ("u_backend.u_window_b.", "#7b1fa2"),
        ("u_backend.u_feature_window.", "#7b1fa2"),
    ]),
    ("u_backend", "requantizer, argmax", [
        ("u_backend.u_requantizer.", "#f06292"),
        ("u_backend.u_argmax.", "#f06292"),
    ]),
    ("u_backend", "kNN", [("u_backend.u_knn.", "#2e7d32")]),
    ("u_backend", "output", [("u_backend.u_knn.u_output.", "#aed581")]),
    ("u_backend", "sequencer, backend top", [("u_backend.", "#5d4037")]),
    ("u_control", "AHB", [("u_control.u_ahb.", "#fff176")]),
    ("u_control", "bridge", [
        ("u_control.u_bridge_core.", "#ce93d8"),
        ("u_control.u_bridge_fabric.", "#ce93d8"),
    ]),
    ("u_control", "registers", [("u_control.", "#e0b000")]),
    ("other", "clock tree", [
        ("clkbuf_", "#212121"),
        ("clkload", "#212121"),
        ("delaybuf_", "#212121"),
        ("macro_clock_buffer", "#212121"),
    ]),
    ("other", "top level, repair buffers", [("", "#9e9e9e")]),
]
filler_colour = "#dcdcdc"
filler_masters = ("FILLER", "TAPCELL", "DECAP")

# macro roles by instance name
macro_roles = [
    (r"u_zbuf\.u_bank(\d+)\.", r"ring bank \1"),
    (r"u_tile_([a-z])\.", r"tile \1"),
    (r"u_weights\.", "weights"),
]

# pin groups by port prefix; power ports are left out
scan_clocks_resets = "scan_\nclocks\nresets"
pin_groups = [("pt_", "pt_"), ("px_", "px_"), ("ahb_", "ahb_"), ("scan_", scan_clocks_resets), ("core_", scan_clocks_resets), ("fab_", scan_clocks_resets), ("", "other")]

# cell sizes from the abstracts
sizes = {}
for lef in sorted(glob.glob(os.path.join(os.environ["PLATFORM_DIR"], "lef", "*.lef"))):
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None

# placement and pins; the nets that follow are not read
units_per_um = corners = section = None
declared, bodies, finished = {}, {}, set()
with open(def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units_per_um = float(words[3])
        elif words[0] == "DIEAREA":
            corners = [float(value) for value in re.findall(r"-?\d+", line)]
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
            declared[section] = int(words[1])
            bodies[section] = []
        elif section and words[:2] == ["END", section]:
            finished.add(section)
            section = None
            if len(finished) == 2:
                break
        elif section:
            bodies[section].append(line)
if not units_per_um or not corners or len(finished) != 2:
    sys.exit("routed_picture: %s has no complete UNITS, DIEAREA, COMPONENTS and PINS" % def_file)
die = db.DBox(min(corners[0::2]) / units_per_um, min(corners[1::2]) / units_per_um,
              max(corners[0::2]) / units_per_um, max(corners[1::2]) / units_per_um)

components = []
pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)")
for match in pattern.finditer("".join(bodies["COMPONENTS"])):
    instance, master, x, y, orientation = match.groups()
    if master not in sizes:
        sys.exit("routed_picture: no LEF size for %s (%s)" % (master, instance))
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = float(x) / units_per_um, float(y) / units_per_um
    components.append((instance.replace("\\", ""), master, db.DBox(x, y, x + width, y + height)))
if len(components) != declared["COMPONENTS"]:
    sys.exit("routed_picture: %d of %d components placed in %s" % (len(components), declared["COMPONENTS"], def_file))

pins = []
statements = [statement for statement in "".join(bodies["PINS"]).split(";") if statement.strip()]
for statement in statements:
    port = re.match(r"\s*-\s+(\S+)", statement)
    place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
    if not port or not place:
        sys.exit("routed_picture: cannot read pin statement %r" % statement.strip()[:80])
    if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
        continue
    pins.append((port.group(1), float(place.group(1)) / units_per_um, float(place.group(2)) / units_per_um))
if len(statements) != declared["PINS"]:
    sys.exit("routed_picture: %d of %d pins read in %s" % (len(statements), declared["PINS"], def_file))

# legend lines, laid out in pixels and wrapped at the die width
image_width = 1600
left, right, top = 130, 24, 48
swatch, char_width, row_height, indent = 14, 13, 24, 130
entries = [(group, name, list(dict.fromkeys(colour for _, colour in matches))) for group, name, matches in units]
entries.append(("other", "fill, tap", [filler_colour]))
lines = []
for group, name, colours in entries:
    width = len(colours) * (swatch + 2) + 6 + len(name) * char_width
    if not lines or lines[-1][0] != group or lines[-1][2] + width > image_width - left - right - indent:
        lines.append([group, [], 0])
    lines[-1][1].append((name, colours))
    lines[-1][2] += width + 30

# canvas; sizes in pixels are scaled to microns from here on
bottom = 112 + len(lines) * row_height
scale = (image_width - left - right) / die.width()
image_height = int(round(die.height() * scale)) + top + bottom
frame = db.DBox(die.left - left / scale, die.top + top / scale - image_height / scale,
                die.left + (image_width - left) / scale, die.top + top / scale)

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("picture")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-font-size", "3")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
layers = {}


def layer(colour, fill=True, width=1):
    key = (colour, fill, width)
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
        node = lay.LayerPropertiesNode()
        node.source = "%d/0" % len(layers)
        node.frame_color = int(colour[1:], 16)
        node.fill_color = int(colour[1:], 16)
        node.dither_pattern = 0 if fill else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)
    return cell.shapes(layers[key])


def label(string, x, y, horizontal="left", vertical="bottom"):
    text = db.DText(string, x, y)
    text.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}[horizontal]
    text.valign = {"top": db.VAlign.VAlignTop, "center": db.VAlign.VAlignCenter, "bottom": db.VAlign.VAlignBottom}[vertical]
    layer("#000000").insert(text)


# cells by unit
prefixes = sorted(((prefix, colour) for _, _, entries in units for prefix, colour in entries), key=lambda entry: -len(entry[0]))
macros = []
counts = {}
for instance, master, box in components:
    if master.startswith("fake"):
        macros.append((instance, box))
    elif master.startswith(filler_masters):
        layer(filler_colour).insert(box)
    else:
        prefix, colour = next(entry for entry in prefixes if instance.startswith(entry[0]))
        layer(colour).insert(box)
        counts[prefix] = counts.get(prefix, 0) + 1

# a unit renamed in the RTL would otherwise fall silently into the top level
for group, name, matches in units:
    print("%-10s %-26s %6d cells" % (group, name, sum(counts.get(prefix, 0) for prefix, _ in matches)))
# a placed design has no clock tree yet (PLACED=1)
optional = {"clock tree"} if os.environ.get("PLACED") == "1" else set()
missing = [name for _, name, matches in units
           if name not in optional and not sum(counts.get(prefix, 0) for prefix, _ in matches)]
if missing:
    sys.exit("routed_picture: no cells under %s" % ", ".join(missing))

# macros, named by role
font = db.TextGenerator.default_generator()
for instance, box in macros:
    layer("#ffffff").insert(box)
    layer("#000000", False, 2).insert(box)
    role = instance
    for pattern, replacement in macro_roles:
        match = re.search(pattern, instance)
        if match:
            role = match.expand(replacement)
            break
    # the fixed font of the view does not turn, so names go in as outlines that can stand upright in narrow macros
    glyphs = font.text(role.upper(), layout.dbu, 14 / scale / font.dheight())
    if glyphs.bbox().width() * layout.dbu > box.width() - 8 / scale:
        glyphs.transform(db.Trans(db.Trans.R90))
    centre = box.center().to_itype(layout.dbu) - glyphs.bbox().center()
    glyphs.transform(db.Trans(centre))
    layer("#000000").insert(glyphs)

# die outline
layer("#000000", False, 2).insert(die)

# pins as ticks off their edge, one name per group and edge
tick = 8 / scale
sides = {}
for port, x, y in pins:
    group = next(name for prefix, name in pin_groups if port.startswith(prefix))
    distances = {"south": y - die.bottom, "north": die.top - y, "west": x - die.left, "east": die.right - x}
    side = min(distances, key=distances.get)
    sides.setdefault((group, side), []).append((x, y))
    if side == "south":
        layer("#000000").insert(db.DBox(x - 0.5 / scale, die.bottom - tick, x + 0.5 / scale, die.bottom))
    elif side == "north":
        layer("#000000").insert(db.DBox(x - 0.5 / scale, die.top, x + 0.5 / scale, die.top + tick))
    elif side == "west":
        layer("#000000").insert(db.DBox(die.left - tick, y - 0.5 / scale, die.left, y + 0.5 / scale))
    else:
        layer("#000000").insert(db.DBox(die.right, y - 0.5 / scale, die.right + tick, y + 0.5 / scale))
for (group, side), places in sides.items():
    name = "%s%s(%d)" % (group, "\n" if "\n" in group else " ", len(places))
    middle_x = (min(x for x, _ in places) + max(x for x, _ in places)) / 2
    middle_y = (min(y for _, y in places) + max(y for _, y in places)) / 2
    if side == "south":
        label(name, middle_x, die.bottom - tick - 4 / scale, "center", "top")
    elif side == "north":
        label(name, middle_x, die.top + tick + 4 / scale, "center", "bottom")
    elif side == "west":
        label(name, die.left - tick - 6 / scale, middle_y, "right", "center")
    else:
        label(name, die.right + tick + 6 / scale, middle_y, "left", "center")

# scale bar of about a sixth of the die, and the source
length = max(step for step in (1, 2, 5, 10, 20, 25, 50, 100, 200, 500) if step <= die.width() / 6)
bar_y = die.bottom - 60 / scale
layer("#000000", False, 1).insert(db.DBox(die.left, bar_y, die.left + length, bar_y + 6 / scale))
for index in range(0, 5, 2):
    layer("#000000").insert(db.DBox(die.left + index * length / 5, bar_y, die.left + (index + 1) * length / 5, bar_y + 6 / scale))
label("0", die.left, bar_y - 4 / scale, "center", "top")
label("%g um" % length, die.left + length, bar_y - 4 / scale, "center", "top")
summary = "%s, die %.2f x %.2f um" % (os.path.basename(def_file), die.width(), die.height())
label(caption + ", " + summary if caption else summary, die.right, bar_y - 4 / scale, "right", "top")

# legend
y = die.bottom - (104 + row_height / 2) / scale
previous = None
for group, items, _ in lines:
    if group != previous:
        label(group, die.left, y, "left", "center")
        previous = group
    x = die.left + indent / scale
    for name, colours in items:
        for colour in colours:
            box = db.DBox(x, y - swatch / 2 / scale, x + swatch / scale, y + swatch / 2 / scale)
            layer(colour).insert(box)
            layer("#000000", False, 1).insert(box)
            x += (swatch + 2) / scale
        label(name, x + 4 / scale, y, "left", "center")
        x += (4 + len(name) * char_width + 30) / scale
    y -= row_height / scale

# at the default depth the view draws the cell frame and its name instead of the shapes
view.max_hier()
view.save_image_with_options(png_file, image_width, image_height, 0, 3, 0, frame, False)
print("routed_picture: %s, %d x %d px, die %.2f x %.2f um, %d cells, %d macros, %d pins" % (
    png_file, image_width, image_height, die.width(), die.height(), len(components), len(macros), len(pins)))
