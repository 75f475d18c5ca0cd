# Layout picture of the placed or routed block for the README, cells shaded by unit
import re
import struct
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay
import numpy as np

def_file, png_file = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]

# units in data-flow order, west to east
UNITS = [
    ("sample input", ["u_sample_in"], "#e69f00"),
    ("burst buffers", ["u_burst_buffers"], "#56b4e9"),
    ("correlator lanes", ["u_correlator"], "#009e73"),
    ("frequency estimator", ["u_freq_estimator"], "#cc79a7"),
    ("tap history", ["u_tap_history"], "#0072b2"),
    ("extrapolator", ["u_tap_extrapolator"], "#d55e00"),
    ("register slave", ["u_axil_slave", "u_reg_bank"], "#8c6d1f"),
    ("other (sequencer, output, clock)", [], "#d4d4d4"),
]
OTHER = len(UNITS) - 1
group_of_instance = {prefix: index for index, (_, prefixes, _) in enumerate(UNITS) for prefix in prefixes}

# LEF sizes and classes
sizes, classes = {}, {}
for lef_file in lef_files:
    macro = None
    for line in open(lef_file):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and words[0] == "CLASS":
            classes.setdefault(macro, " ".join(words[1:]).rstrip(" ;"))
        elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None

# DEF components and net pins
dbu = 1000
die = None
cells = {}
nets = []
section = None
statement = []
net_open = False
for line in open(def_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "END" and len(words) > 1 and words[1] == section:
        section = None
        continue
    if section is None:
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "UNITS":
            dbu = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        continue
    if section == "COMPONENTS":
        statement += words
        if statement[-1] != ";":
            continue
        for keyword in ("PLACED", "FIXED"):
            if keyword in statement:
                at = statement.index(keyword)
                cells[statement[1]] = (statement[2], int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
        statement = []
    elif section == "NETS":
        if words[0] == "-":
            nets.append([])
            net_open = True
            line = line.split(" - ", 1)[1]
        if net_open:
            connections = line.split(" + ", 1)
            nets[-1].extend(name for name, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections[0]) if name != "PIN")
            if len(connections) > 1 or line.rstrip().endswith(";"):
                net_open = False

missing = sorted({master for master, *_rest in cells.values()} - sizes.keys())
if missing:
    sys.exit(f"no LEF size for {', '.join(missing)}")

# unit of each cell, by name where the flat name keeps the instance path
def instance_of(name):
    match = re.match(r"^\\?(u_\w+)\.", name)
    return match.group(1) if match else None

CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clknet|clktrunk)")
unit = {}
pending = set()
named = Counter()
for name, (master, *_rest) in cells.items():
    kind = classes.get(master, "CORE")
    if kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP") or kind.startswith("BLOCK"):
        continue
    instance = instance_of(name)
    if instance:
        unit[name] = instance
        named[instance] += 1
    elif CLOCK_TREE.match(name):
        unit[name] = "clock tree"
        named["clock tree"] += 1
    else:
        pending.add(name)

# unnamed logic and repair buffers take the majority unit of their small nets, wave by wave from the named cells
VOTE_FANOUT = 30
neighbours = defaultdict(list)
for members in nets:
    if 2 <= len(members) <= VOTE_FANOUT:
        for member in members:
            if member in pending:
                neighbours[member].append(members)
by_connection = Counter()
frontier = set(pending)
while frontier:
    found = {}
    for name in frontier:
        votes = Counter()
        for members in neighbours[name]:
            for member in members:
                if member != name and unit.get(member) not in (None, "clock tree"):
                    votes[unit[member]] += 1.0 / (len(members) - 1)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    unit.update(found)
    pending -= found.keys()
    by_connection.update(found.values())
    frontier = {member for name in found for members in neighbours[name] for member in members if member in pending}

print(f"{len(cells)} components, die {(die[2] - die[0]) / dbu:.0f} x {(die[3] - die[1]) / dbu:.0f} um")
for instance in sorted(set(named) | set(by_connection)):
    group = UNITS[group_of_instance.get(instance, OTHER)][0].split(" (")[0]
    print(f"{instance:20s} {group:20s} by name {named[instance]:6d}  by connection {by_connection[instance]:6d}")
print(f"{'no unit found':20s} {'other':20s} {len(pending):6d}")

# picture geometry
WIDTH, HEIGHT, MARGIN, LEGEND = 900, 700, 10, 60
die_width, die_height = die[2] - die[0], die[3] - die[1]
scale = int(max(die_width / (WIDTH - 2 * MARGIN), die_height / (HEIGHT - 3 * MARGIN - LEGEND))) + 1
columns, rows = die_width // scale + 1, die_height // scale + 1
left, top = (WIDTH - columns) // 2, MARGIN

def colour(text):
    return np.array([int(text[i:i + 2], 16) for i in (1, 3, 5)], dtype=float)

def cell_box(master, x, y, orient):
    width, height = (round(size * dbu) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)

# cell coverage of each pixel, by unit
regions = [db.Region() for _ in UNITS]
macros = []
for name, (master, x, y, orient) in cells.items():
    if classes.get(master, "").startswith("BLOCK"):
        macros.append((name, cell_box(master, x, y, orient)))
    elif name in unit or name in pending:
        group = group_of_instance.get(unit.get(name), OTHER)
        regions[group].insert(cell_box(master, x, y, orient))
coverage = np.array([np.array(region.rasterize(db.Point(die[0], die[1]), db.Vector(scale, scale), columns, rows))[::-1]
                     for region in regions]) / scale ** 2

# neighbourhood average, so a unit reads as a solid region rather than single rows
smooth = np.pad(coverage, ((0, 0), (1, 1), (1, 1)), mode="edge")
smooth = sum(smooth[:, dy:dy + rows, dx:dx + columns] for dy in range(3) for dx in range(3)) / 9
dominant = smooth.argmax(axis=0)
density = np.clip(smooth.sum(axis=0) * 2.0, 0, 1)[..., None]
palette = np.array([colour(hex_colour) for _, _, hex_colour in UNITS])
image = np.full((HEIGHT, WIDTH, 3), 255.0)
image[top:top + rows, left:left + columns] = 255 * (1 - density) + palette[dominant] * density

def to_pixel(x, y):
    return left + (x - die[0]) // scale, top + rows - 1 - (y - die[1]) // scale

def rectangle(x0, y0, x1, y1, rgb, width=0):
    if width:
        for band in ((x0, y0, x1, y0 + width), (x0, y1 - width, x1, y1), (x0, y0, x0 + width, y1), (x1 - width, y0, x1, y1)):
            rectangle(*band, rgb)
    else:
        image[y0:y1, x0:x1] = rgb

# text through the built-in glyph font, antialiased by the rasteriser
font = db.TextGenerator.default_generator()
def lettering(string, pixel_height):
    step = 100
    glyphs = font.text(string, 0.001, pixel_height * step / (font.dheight() * 1000), False, 0.04)
    box = glyphs.bbox()
    width, height = (box.right - box.left) // step + 2, (box.top - box.bottom) // step + 2
    ink = glyphs.rasterize(db.Point(box.left - step // 2, box.bottom - step // 2), db.Vector(step, step), width, height)
    return np.clip(np.array(ink)[::-1] / step ** 2, 0, 1)[..., None]

def stamp(ink, x, y, rgb=colour("#1a1a1a")):
    patch = image[y:y + ink.shape[0], x:x + ink.shape[1]]
    ink = ink[:patch.shape[0], :patch.shape[1]]
    patch[:] = patch * (1 - ink) + rgb * ink
    return ink.shape[1]

# SRAM macros, labelled with the wrapper path
for name, box in macros:
    x0, y1 = to_pixel(box.left, box.bottom)
    x1, y0 = to_pixel(box.right, box.top)
    owner = palette[group_of_instance.get(instance_of(name), OTHER)]
    rectangle(x0, y0, x1 + 1, y1 + 1, 0.8 * 255 + 0.2 * owner)
    rectangle(x0, y0, x1 + 1, y1 + 1, colour("#303030"), 2)
    parts = name.replace("\\", "").split(".")
    if parts[-1] == "u_macro":
        parts.pop()
    for line_number, part in enumerate(parts):
        ink = lettering(part, 13)
        stamp(ink, (x0 + x1 - ink.shape[1]) // 2, (y0 + y1) // 2 - len(parts) * 17 // 2 + line_number * 17)

# die outline
rectangle(left - 1, top - 1, left + columns + 1, top + rows + 1, colour("#000000"), 1)

# legend under the die, wrapped to the picture width
x, y = MARGIN + 8, top + rows + MARGIN + 4
for label, _, hex_colour in UNITS:
    ink = lettering(label, 13)
    if x + 24 + ink.shape[1] > WIDTH - MARGIN:
        x, y = MARGIN + 8, y + 26
    rectangle(x, y, x + 16, y + 16, colour(hex_colour))
    rectangle(x, y, x + 16, y + 16, colour("#606060"), 1)
    x += 24 + stamp(ink, x + 24, y + 1) + 22

# PNG through KLayout's pixel buffer
pixels = np.round(image).astype(np.uint32)
argb = (0xFF << 24) | (pixels[..., 0] << 16) | (pixels[..., 1] << 8) | pixels[..., 2]
lay.PixelBuffer.from_bytes(struct.pack("<II", WIDTH, HEIGHT) + argb.astype("<u4").tobytes()).write_png(png_file)
print(f"wrote {png_file}")
