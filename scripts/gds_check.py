#!/usr/bin/env python3
# ============================================================================
# gds_check.py : GDS outline and pins against the LEF abstract
# ============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the kit's LEF/DEF layer map")
args = parser.parse_args()

SUPPLIES = ("VDD", "VSS")
NET_PROPERTY = 1
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# ---------------------------------------------------------------------------
# Layer map of the kit
# ---------------------------------------------------------------------------

tech = ElementTree.parse(args.tech)
mapping = tech.find("reader-options/lefdef/layer-map").text
layers = {}
for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", mapping):
    layers[name] = (int(layer), int(datatype))

# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------

macro = None
size = None
origin = (0.0, 0.0)
pins = {}
pin = None
layer = None
with open(args.lef) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {}
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin].setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))

if macro is None or size is None:
    sys.exit(f"gds check: {args.lef} has no MACRO with a SIZE")

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

layout = db.Layout()
layout.read(args.gds)
dbu = layout.dbu
top = layout.top_cell()
if top.name != macro:
    fail(f"top cell {top.name} is not the LEF's macro {macro}")


def box(rect):
    return db.Box(*(round(value / dbu) for value in rect))


def layer_index(name):
    if name not in layers:
        fail(f"layer {name} is not in the kit's layer map")
        return None
    return layout.find_layer(*layers[name])


def net_region(index, net):
    region = db.Region()
    if index is None:
        return region
    for shape in top.shapes(index).each():
        if shape.is_text() or not shape.prop_id:
            continue
        if dict(layout.properties(shape.prop_id)).get(NET_PROPERTY) == net:
            region.insert(shape.polygon)
    return region.merged()


def labels(index):
    found = {}
    if index is None:
        return found
    for shape in top.shapes(index).each():
        if shape.is_text():
            found.setdefault(shape.text_string, []).append(shape.text_pos)
    return found


# Outline
outline = box((origin[0], origin[1], origin[0] + size[0], origin[1] + size[1]))
die_index = layer_index("DIEAREA")
die = [shape.bbox() for shape in top.shapes(die_index).each()] if die_index is not None else []
if die != [outline]:
    found = ", ".join(str(item.to_dtype(dbu)) for item in die) or "none"
    fail(f"die area {found} differs from the LEF's outline {outline.to_dtype(dbu)}")

# Pins, layer by layer
pin_layers = sorted({name for shapes in pins.values() for name in shapes})
checked = 0
for name in pin_layers:
    pin_index = layer_index(f"{name}.PIN")
    label_index = layer_index(f"{name}.LABEL")
    drawn_index = layer_index(name)
    placed = labels(label_index)

    lef_names = {pin for pin, shapes in pins.items() if name in shapes}
    gds_names = set()
    if pin_index is not None:
        for shape in top.shapes(pin_index).each():
            if shape.prop_id:
                gds_names.add(dict(layout.properties(shape.prop_id)).get(NET_PROPERTY))
    for extra in sorted((gds_names | set(placed)) - lef_names - {None}):
        fail(f"{extra} has a pin on {name} in the GDS and none in the LEF")

    for pin in sorted(lef_names):
        region = db.Region([box(rect) for rect in pins[pin][name]]).merged()
        drawn = net_region(pin_index, pin)
        # A supply of the top has no pin shapes and is matched to its straps.
        if drawn.is_empty() and pin in SUPPLIES:
            straps = net_region(drawn_index, pin)
            if not (region - straps).is_empty():
                fail(f"{pin} on {name}: LEF pin shapes lie off the drawn {pin} straps")
            checked += 1
            continue
        if not (region ^ drawn).is_empty():
            fail(f"{pin} on {name}: LEF {region.bbox().to_dtype(dbu)} against GDS {drawn.bbox().to_dtype(dbu)}")
            continue
        if pin not in SUPPLIES or pin in placed:
            spots = db.Region([db.Box(point, point).enlarged(1, 1) for point in placed.get(pin, [])])
            if region.interacting(spots).is_empty():
                fail(f"{pin} on {name}: no label inside the pin")
                continue
        checked += 1

# Fill
fill = sum(1 for instance in top.each_inst() if layout.cell(instance.cell_index).name.startswith("FILLER"))
if not fill:
    fail("no fill cells placed in the top cell")

total = sum(len(shapes) for shapes in pins.values())
summary = (f"gds check {macro}: outline {size[0]:.3f} x {size[1]:.3f} um, {checked} of {total} pins"
           f" on {', '.join(pin_layers)}, {fill} fill cells")
if failures:
    print(f"{summary}: {len(failures)} failed")
    sys.exit(1)
print(f"{summary}: pass")
