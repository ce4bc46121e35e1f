# ============================================================================
# image.py : layout picture coloured by RTL module, for KLayout
# ============================================================================

import os
import re
from collections import Counter

import pya

# ----------------------------------------------------------------------------
# Cell classes and colours
# ----------------------------------------------------------------------------

FILL_MASTER     = re.compile(r"(FILLER|TAPCELL|DECAP)")
STANDARD_MASTER = re.compile(r".*_ASAP7_75t_")
UNNAMED         = re.compile(r"_\d+_$")

ADDED = [
    ("clock tree",     0x000000, re.compile(r"clkbuf|clkload|clock_|sram_clock|delaybuf_|tck_regs_delay|\w+_clk_root$")),
    ("repair buffers", 0x707070, re.compile(r"(place|rebuffer|wire|clone|load_slew|max_length)\d")),
    ("hold buffers",   0xff00ff, re.compile(r"hold\d")),
    ("ports and scan", 0x00a0a0, re.compile(r"input\d|output\d|port_buffer_|scan_out_gate_|scan_tie")),
]

PALETTE = [0x1f5fd0, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd,
           0x8c564b, 0xbcbd22, 0xe377c2, 0x393b79, 0xffd000]
OTHER_MODULES = 0x9090a0
OTHER_LOGIC = 0xc8c8c8
SRAM_FILL   = 0xd8d8d8
BLOCK_FILL  = 0xeef0f8
BLOCK_FRAME = 0x202060
PIN_COLOUR  = 0xff0000
TEXT_COLOUR = 0x000000
DIE_COLOUR  = 0x404040
STRAP_COLOURS = [0xa0a0f0, 0xf0a0a0]


def tint(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [int(value + (255 - value) * share) for value in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


# ----------------------------------------------------------------------------
# Read the DEF, no signal routing
# ----------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
config = options.lefdef_config
# KLayout resolves relative LEF paths from the DEF's folder, so each is made
# absolute: with BUILD=build the top lost the engine's LEF.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.macro_resolution_mode = 1
config.produce_routing = False
config.produce_via_geometry = False
source = pya.Layout()
source.read(def_file, options)
design = source.top_cell()
die = design.bbox()

layer_by_name = {source.get_info(index).name: index for index in source.layer_indexes()}
outline = layer_by_name.get("OUTLINE")

# ----------------------------------------------------------------------------
# Placed instances
# ----------------------------------------------------------------------------

master_box = {}
cells = []
macros = []
for inst in design.each_inst():
    master = inst.cell
    if FILL_MASTER.match(master.name):
        continue
    name = inst.property(1)
    if name is None:
        continue
    name = name.replace("\\", "")
    if master.cell_index() not in master_box:
        box = master.bbox_per_layer(outline) if outline is not None else master.bbox()
        if box.empty():
            box = master.bbox()
        if box.empty():
            raise RuntimeError("no LEF macro for " + master.name)
        master_box[master.cell_index()] = box
    box = master_box[master.cell_index()].transformed(inst.trans)
    if STANDARD_MASTER.match(master.name):
        cells.append((name, box))
    else:
        macros.append((name, master.name, box))

added = {}
module = {}
for name, box in cells:
    if "." in name:
        module[name] = name.split(".")[0]
        continue
    for label, colour, pattern in ADDED:
        if pattern.match(name):
            added[name] = label
            break
    else:
        if not UNNAMED.match(name):
            module[name] = "top level"
registers = set(module)

# ----------------------------------------------------------------------------
# Logic cells take the module of their net neighbours
# ----------------------------------------------------------------------------

# Synthesis leaves combinational cells with bare names (_123_), so only the
# registers carry their module. Each round gives an unnamed cell the module
# most of its labelled neighbours have. Scan, clock and wide nets cross
# modules and are left out. Buffers the flow added pass the module on but
# keep their own colour.
logic = {name for name, box in cells if name not in module and name not in added}
unnamed = logic | set(added)
member_pattern = re.compile(r"\( (\S+) (\S+) \)")
neighbours = {}
with open(def_file) as stream:
    for line in stream:
        if line.startswith("NETS "):
            break
    else:
        raise RuntimeError("no NETS section in " + def_file)
    members = []
    for line in stream:
        if line.startswith("    - ") or line.startswith("END NETS"):
            if len(members) <= 20:
                for name in members:
                    if name in unnamed:
                        neighbours.setdefault(name, []).extend(members)
            members = []
            if line.startswith("END NETS"):
                break
        elif not line.startswith("      ("):
            continue
        for name, pin in member_pattern.findall(line):
            if name != "PIN" and pin not in ("SI", "SE", "CLK"):
                members.append(name.replace("\\", ""))

pending = set(neighbours)
while pending:
    found = {}
    for name in pending:
        votes = Counter(module[other] for other in neighbours[name] if other in module)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    module.update(found)
    pending -= set(found)

# ----------------------------------------------------------------------------
# Picture layers
# ----------------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(design.name)
styles = []


# Layers are drawn in the order made, later ones on top
def new_layer(fill, frame=None, dither=0, width=1):
    index = picture.layer(len(styles) + 1, 0)
    styles.append((index, fill, fill if frame is None else frame, dither, width))
    return index


# Modules are ranked by their registers, which are fixed from placement on,
# so a module keeps its colour from stage to stage. Those past the palette
# share one colour.
size = Counter(module[name] for name in registers)
names = sorted(size, key=lambda name: (-size[name], name))
if len(names) > len(PALETTE):
    for name in names[len(PALETTE) - 1:]:
        module.update({cell: "other modules" for cell, owner in module.items() if owner == name})
    names = names[:len(PALETTE) - 1] + ["other modules"]
colours = PALETTE[:len(names) - 1] + [OTHER_MODULES if names[-1] == "other modules" else PALETTE[len(names) - 1]]

# Blocks, SRAMs and straps under the cells
block_fill = new_layer(BLOCK_FILL)
sram_layer = new_layer(SRAM_FILL, DIE_COLOUR)
for name, master, box in macros:
    canvas.shapes(sram_layer if master.startswith("fakeram") else block_fill).insert(box)

# The upper two metals of the grid are drawn as centre lines. Their pitch at
# the top is a few pixels, so at full width they would hide the cells.
metals = sorted(int(name[1:]) for name, index in layer_by_name.items()
                if re.fullmatch(r"M\d+", name) and not design.shapes(index).is_empty())
strap_layer = {}
for metal, colour in zip(metals[-2:], STRAP_COLOURS):
    strap_layer[metal] = new_layer(colour)
    for shape in design.shapes(layer_by_name["M%d" % metal]).each():
        box = shape.bbox()
        if box.width() > box.height():
            ends = [pya.Point(box.left, box.center().y), pya.Point(box.right, box.center().y)]
        else:
            ends = [pya.Point(box.center().x, box.bottom), pya.Point(box.center().x, box.top)]
        canvas.shapes(strap_layer[metal]).insert(pya.Path(ends, 0))

# Cells, registers over logic
logic_layer = {name: new_layer(tint(colour, 0.6)) for name, colour in zip(names, colours)}
register_layer = {name: new_layer(colour) for name, colour in zip(names, colours)}
other_layer = new_layer(OTHER_LOGIC)
added_layer = {label: new_layer(colour) for label, colour, pattern in ADDED}
for name, box in cells:
    if name in added:
        layer = added_layer[added[name]]
    elif name in registers:
        layer = register_layer[module[name]]
    elif name in module:
        layer = logic_layer[module[name]]
    else:
        layer = other_layer
    canvas.shapes(layer).insert(box)

block_layer = new_layer(BLOCK_FILL, BLOCK_FRAME, 1, 2)
for name, master, box in macros:
    if not master.startswith("fakeram"):
        canvas.shapes(block_layer).insert(box)

# ----------------------------------------------------------------------------
# Scale, pins and names
# ----------------------------------------------------------------------------

image_width = int(width)
margin = die.width() // 60
pixel = (die.width() + 2 * margin) / image_width
text_height = 13 * pixel
die_layer = new_layer(DIE_COLOUR, None, 1, 1)
canvas.shapes(die_layer).insert(die)
# A frame width of 0 drops the dot KLayout draws at each text origin
text_layer = new_layer(TEXT_COLOUR, None, 0, 0)


def write(text, x, y, height, rotate=False, centre=False):
    label = pya.Text(text, pya.Trans(pya.Trans.R90 if rotate else pya.Trans.R0, int(x), int(y)))
    label.size = int(height)
    if centre:
        label.halign = pya.HAlign.HAlignCenter
        label.valign = pya.VAlign.VAlignCenter
    canvas.shapes(text_layer).insert(label)
    return 0.85 * height * len(text)


pin_layer = new_layer(PIN_COLOUR)
marker = int(2 * pixel)
for name, index in layer_by_name.items():
    if not name.endswith(".PIN"):
        continue
    for shape in design.shapes(index).each():
        box = shape.bbox()
        if max(box.width(), box.height()) < 1000:
            canvas.shapes(pin_layer).insert(pya.Box(box.center(), box.center()).enlarged(marker))

for name, master, box in macros:
    label = name.rsplit(".u_ram", 1)[0].split(".")[-1]
    rotate = box.height() > box.width()
    room = max(box.width(), box.height()) * 0.9 / (0.8 * len(label))
    height = min(2.5 * text_height, room, 0.6 * min(box.width(), box.height()))
    write(label, box.center().x, box.center().y, height, rotate, True)

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

entries = []
for name in names:
    entries.append((name, register_layer[name], logic_layer[name]))
if canvas.shapes(other_layer).size():
    entries.append(("other logic", other_layer, other_layer))
for label, colour, pattern in ADDED:
    if canvas.shapes(added_layer[label]).size():
        entries.append((label, added_layer[label], added_layer[label]))
if canvas.shapes(sram_layer).size():
    entries.append(("SRAM macros", sram_layer, sram_layer))
blocks = sorted({master for name, master, box in macros if not master.startswith("fakeram")})
if blocks:
    entries.append((", ".join(blocks) + " blocks", block_fill, block_layer))
entries.append(("pins", pin_layer, pin_layer))
for metal, layer in strap_layer.items():
    entries.append(("M%d straps" % metal, layer, layer))

swatch = int(text_height)
x = die.left
y = die.bottom - margin - 2 * swatch
for label, first, second in entries:
    if x + 2.5 * swatch + 0.85 * text_height * len(label) > die.right:
        x = die.left
        y -= 2 * swatch
    canvas.shapes(first).insert(pya.Box(x, y, x + swatch, y + swatch))
    canvas.shapes(second).insert(pya.Box(x + swatch, y, x + 2 * swatch, y + swatch))
    x += 2.5 * swatch
    x += write(label, x, y, text_height) + 2 * swatch
write("dark: registers, light: logic assigned through its nets", die.left, y - 2 * swatch, text_height)
bottom = y - 3 * swatch

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.show_layout(picture, False)
view.clear_layers()
for index, fill, frame, dither, line_width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % picture.get_info(index).layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

frame = pya.Box(die.left - margin, bottom - margin, die.right + margin, die.top + margin)
image_height = int(image_width * frame.height() / frame.width())
view.save_image_with_options(png_file, image_width, image_height, 0, 1, 0,
                             frame.to_dtype(picture.dbu), False)

# ----------------------------------------------------------------------------
# Counts for the log
# ----------------------------------------------------------------------------

print("%s: %d cells, %d macros, %d of %d logic cells given a module"
      % (design.name, len(cells), len(macros), len(logic & set(module)), len(logic)))
register_count = Counter(module[name] for name in registers)
logic_count = Counter(module[name] for name in logic & set(module))
for name in names:
    print("  %-16s %6d registers %6d logic" % (name, register_count[name], logic_count[name]))
for label, count in sorted(Counter(added.values()).items()):
    print("  %-16s %6d" % (label, count))
