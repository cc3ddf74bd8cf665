import os
import re
import struct
import sys
import zlib

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
scale = 2.0

# unit colours, first match wins
units = [
    ("u_ingest.u_zbuf.u_cstage", (220, 30, 30)),
    ("u_ingest", (240, 150, 40)),
    ("u_backend.u_knn", (40, 160, 60)),
    ("u_backend.u_array", (130, 60, 180)),
    ("u_backend.u_requantizer", (200, 80, 160)),
    ("u_backend", (50, 110, 210)),
    ("u_control", (150, 100, 50)),
]
macro_colour = (60, 60, 60)
other_colour = (185, 185, 185)

# cell sizes from the abstracts
sizes = {}
for name in os.listdir(platform):
    if not name.endswith(".lef"):
        continue
    macro = None
    for line in open(os.path.join(platform, name)):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        if macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None

text = open(def_file).read()
units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units_per_um for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
width = int((die[2] - die[0]) * scale) + 1
height = int((die[3] - die[1]) * scale) + 1
image = [[(255, 255, 255)] * width for _ in range(height)]

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)")
for match in pattern.finditer(components):
    instance, master, x, y, orientation = match.groups()
    instance = instance.replace("\\", "")
    if master.startswith("TAPCELL") or master.startswith("FILLER") or master.startswith("DECAP"):
        continue
    size_x, size_y = sizes.get(master, (0.2, 0.27))
    if orientation in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    colour = other_colour
    if master.startswith("fake"):
        colour = macro_colour
    else:
        for prefix, unit_colour in units:
            if instance.startswith(prefix):
                colour = unit_colour
                break
    x0 = float(x) / units_per_um - die[0]
    y0 = float(y) / units_per_um - die[1]
    for row in range(int(y0 * scale), min(height, int((y0 + size_y) * scale) + 1)):
        line = image[height - 1 - row]
        for column in range(int(x0 * scale), min(width, int((x0 + size_x) * scale) + 1)):
            line[column] = colour

# plain png writer
raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
