#!/usr/bin/env python3
# ============================================================================
# grid_budget.py : power grid straps and static drop budget
# ============================================================================

import argparse
import math
import os

# One thread for NumPy's vector products, to keep within the machine's share
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy

# ----------------------------------------------------------------------------
# Supply and budget
# ----------------------------------------------------------------------------

# Typical corner; SS is 0.63 V and FF 0.77 V
VDD = 0.70
OVERLOAD = 1.25
BUDGET_PCT = {"engine": 1.0, "top": 2.0}
MARGIN = 0.20

# ----------------------------------------------------------------------------
# Layer resistance
# ----------------------------------------------------------------------------

MIN_WIDTH = {"M1": 0.018, "M2": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032,
             "M7": 0.032, "M8": 0.040, "M9": 0.040}

# Platform setRC.tcl, kOhm per um of a minimum-width wire
SETRC = {"M1": 7.04175e-2, "M2": 4.62311e-2, "M4": 2.03083e-2, "M5": 1.93005e-2,
         "M6": 1.18619e-2, "M7": 1.25311e-2}

# Flow set_layer_rc for M8 and M9
FLOW_RC = {"M8": 8.4e-3, "M9": 8.9e-3}

# Extraction rules, kOhm per um at the rules' own width
RCX = {"M1": 0.031287, "M2": 0.0297125, "M4": 0.0180365, "M5": 0.0189934,
       "M6": 0.0118795, "M7": 0.0125095, "M8": 0.00844656, "M9": 0.00889465}

# Sign-off reads the kit, ohm a square
SIGNOFF = {"M1": 1.268, "M2": 0.832, "M4": 0.487, "M5": 0.463, "M6": 0.380,
           "M7": 0.401, "M8": 0.401, "M9": 0.401}

# Ohm a cut, the same in setRC.tcl and at sign-off
VIA = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2,
       "V7": 8.2, "V8": 6.3}


def per_square(table, layer):
    if layer not in table:
        return None
    return table[layer] * 1000.0 * MIN_WIDTH[layer]


def sheet(layer):
    found = [per_square(SETRC, layer), per_square(FLOW_RC, layer),
             per_square(RCX, layer), SIGNOFF[layer]]
    return max(value for value in found if value is not None)


# ----------------------------------------------------------------------------
# Load at peak
# ----------------------------------------------------------------------------

CLOCK_GHZ = 0.9
SRAM_CLOCK_PJ = 2 * 1.345
SRAM_LEAKAGE_MW = 0.1289
WINDOW_SPEC_MW = 5.0
CAPTURE_SPEC_MW = 0.8

# Estimates until the power run
CAPTURE_CLOCK_SHARE = 0.25
ENGINE_LOGIC_MW = 12.5
TOP_LOGIC_MW = 14.0
HOT_SPOT = 2.0

ENGINE_W = 172.15
ENGINE_H = 114.75
TOP_W = 730.0
TOP_H = 290.0
WINDOW_AREA = 16.72 * 84.0
CAPTURE_AREA = 14.63 * 6.0
ROW_HEIGHT = 0.27

# fakeram_256x128 supply rails on M4, and the read pins on its pin edge
MACRO_RAIL_PITCH = 0.768
MACRO_RAIL_WIDTH = 0.096
READ_PINS = 128
READ_PIN_PITCH = 0.288
CHANNEL_W = 23.9

BUMP_PITCH = 50.0
PAD = 16.0


def window_mw():
    return WINDOW_SPEC_MW + SRAM_CLOCK_PJ * CLOCK_GHZ + SRAM_LEAKAGE_MW


def capture_mw():
    return CAPTURE_SPEC_MW + SRAM_CLOCK_PJ * CLOCK_GHZ * CAPTURE_CLOCK_SHARE + SRAM_LEAKAGE_MW


def engine_mw():
    return 4 * window_mw() + 4 * capture_mw() + ENGINE_LOGIC_MW


def block_mw():
    return 8 * engine_mw() + TOP_LOGIC_MW


def amps(milliwatts, scale):
    return milliwatts * 1e-3 * scale / VDD


ENGINE_AREA = ENGINE_W * ENGINE_H
LOGIC_AREA = ENGINE_AREA - 4 * WINDOW_AREA - 4 * CAPTURE_AREA
TOP_AREA = TOP_W * TOP_H
SPINE_AREA = TOP_AREA - 8 * ENGINE_AREA


def densities(scale):
    """Current density in A/um2 of each region."""
    return {
        "engine": amps(engine_mw(), scale) / ENGINE_AREA,
        "logic": amps(ENGINE_LOGIC_MW, scale) / LOGIC_AREA,
        "hot": HOT_SPOT * amps(ENGINE_LOGIC_MW, scale) / LOGIC_AREA,
        "window": amps(window_mw(), scale) / WINDOW_AREA,
        "spine": amps(TOP_LOGIC_MW, scale) / SPINE_AREA,
        "spine_hot": HOT_SPOT * amps(TOP_LOGIC_MW, scale) / SPINE_AREA,
    }


# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------

TRACK = {"M1": 0.036, "M2": 0.036, "M5": 0.048, "M6": 0.064, "M7": 0.064,
         "M8": 0.080, "M9": 0.080}
WIDE_SPACING = {"M5": 0.072, "M6": 0.072, "M7": 0.072, "M8": 1.0, "M9": 1.0}


class Strap:
    def __init__(self, grid, layer, direction, width, pitch, spacing, offset, start):
        self.grid = grid
        self.layer = layer
        self.direction = direction
        self.width = width
        self.pitch = pitch
        self.spacing = spacing
        self.offset = offset
        self.start = start

    def sheet(self):
        """Effective sheet resistance of the straps of one rail, in the strap direction."""
        return sheet(self.layer) * self.pitch / self.width

    def ohm_per_um(self):
        return sheet(self.layer) / self.width

    def tracks_blocked(self):
        """Signal tracks lost to one VDD and VSS pair, worst alignment."""
        if self.layer not in WIDE_SPACING:
            return None
        extent = 2 * self.width + self.spacing
        keep_out = extent + 2 * WIDE_SPACING[self.layer] + MIN_WIDTH[self.layer]
        return math.ceil(keep_out / TRACK[self.layer] - 1e-9)

    def track_share(self):
        blocked = self.tracks_blocked()
        if blocked is None:
            return None
        return min(1.0, blocked / (self.pitch / TRACK[self.layer]))

    def tracks_left(self):
        """Signal tracks left in one pitch."""
        blocked = self.tracks_blocked()
        if blocked is None:
            return None
        return max(0, round(self.pitch / TRACK[self.layer]) - blocked)

    def metal_share(self):
        return 2 * self.width / self.pitch

    def on_track(self):
        steps = self.pitch / TRACK[self.layer]
        return abs(steps - round(steps)) < 1e-6


RAIL = Strap("core", "M2", "horizontal", 0.018, 2 * ROW_HEIGHT, 0.0, 0.0, "GROUND")
RAIL_M1 = Strap("core", "M1", "horizontal", 0.018, 2 * ROW_HEIGHT, 0.0, 0.0, "GROUND")
M5_CORE = Strap("core", "M5", "vertical", 0.120, 5.280, 0.072, 2.592, "POWER")
M5_MACRO = Strap("sram", "M5", "vertical", 0.120, 2.160, 0.072, 0.528, "POWER")
M6_CORE = Strap("core", "M6", "horizontal", 0.288, 5.760, 0.096, 1.280, "POWER")
M5_SPINE = Strap("spine", "M5", "vertical", 0.120, 10.560, 0.072, 2.592, "POWER")
M6_SPINE = Strap("spine", "M6", "horizontal", 0.288, 11.520, 0.096, 2.560, "POWER")
M7_TOP = Strap("top", "M7", "vertical", 0.544, 10.240, 0.160, 2.560, "POWER")

# Over the engines M7 takes every track pair, with a VDD strap on the middle
# of the engines' M6 pins, where sign-off applies their current. The offset
# counts from the engine's origin.
M7_ENGINE = Strap("engine", "M7", "vertical", 0.544, 1.280, 0.096, 1.152, "POWER")
M8_TOP = Strap("top", "M8", "horizontal", 2.000, 6.000, 1.000, 5.000, "POWER")
M9_TOP = Strap("top", "M9", "vertical", 1.400, 4.800, 1.000, 4.000, "POWER")

# Grid of runs 008 and 009, for the comparison with their sign-off
M7_ENGINE_009 = Strap("engine", "M7", "vertical", 0.544, 5.120, 0.160, 2.560, "POWER")
M8_009 = Strap("top", "M8", "horizontal", 1.000, 4.000, 1.000, 5.000, "POWER")
M9_009 = Strap("top", "M9", "vertical", 1.000, 4.000, 1.000, 4.000, "POWER")

# Cuts at one crossing: V2 to V4 single on the 18 nm rail, V5 bars of the
# wide-power rule across the M5 strap, V6 on a cut pitch of 0.34 by 0.08,
# V7 on 0.078 and V8 on 0.114.
STACK_OHM = VIA["V2"] + VIA["V3"] + VIA["V4"]
V4_CUTS = 1
V5_CUTS = 1 + int((M5_CORE.width - 0.024) / 0.096 + 1e-9)


def cuts(width_x, width_y, cut, pitch_x, pitch_y):
    return (1 + int((width_x - cut) / pitch_x + 1e-9)) * (1 + int((width_y - cut) / pitch_y + 1e-9))


V6_CUTS = cuts(M7_TOP.width, M6_CORE.width, 0.032, 0.34, 0.08)
V7_CUTS = cuts(M7_TOP.width, M8_TOP.width, 0.032, 0.078, 0.078)
V8_CUTS = cuts(M9_TOP.width, M8_TOP.width, 0.040, 0.114, 0.114)


# ----------------------------------------------------------------------------
# Drop models
# ----------------------------------------------------------------------------

def line_drop(amps_per_um, ohm_per_um, span):
    """Strap fed at both ends of a span, uniform load along it."""
    return amps_per_um * ohm_per_um * span * span / 8.0


def line_end_drop(amps_per_um, ohm_per_um, span):
    """Strap fed at one end only, uniform load along it."""
    return amps_per_um * ohm_per_um * span * span / 2.0


def rail_ohm_per_um():
    return 1.0 / (1.0 / RAIL.ohm_per_um() + 1.0 / RAIL_M1.ohm_per_um())


def bump_area():
    return 2 * BUMP_PITCH ** 2


def engine_logic_path(j, m5, m6, m7):
    """Worst spot: a rail that ends at a macro halo up to a pitch beyond its
    last M5 strap, so that it is fed from one side only."""
    return [
        ("M1, M2 rails from the last M5 strap", line_end_drop(j * RAIL.pitch, rail_ohm_per_um(), m5.pitch)),
        ("V2 to V4 stack at a rail", j * RAIL.pitch * m5.pitch * STACK_OHM),
        ("M5 between M6 straps", line_drop(j * m5.pitch, m5.ohm_per_um(), m6.pitch)),
        ("V5 at an M6 strap", j * m5.pitch * m6.pitch * VIA["V5"] / V5_CUTS),
        ("M6 between M7 straps", line_drop(j * m6.pitch, m6.ohm_per_um(), m7.pitch)),
    ]


def engine_macro_path(j, m5, m6, m7):
    macro_rail = sheet("M4") / MACRO_RAIL_WIDTH
    return [
        ("M4 macro rails between M5 straps", line_drop(j * MACRO_RAIL_PITCH, macro_rail, m5.pitch)),
        ("V4 at a macro rail", j * MACRO_RAIL_PITCH * m5.pitch * VIA["V4"] / V4_CUTS),
        ("M5 between M6 straps", line_drop(j * m5.pitch, m5.ohm_per_um(), m6.pitch)),
        ("V5 at an M6 strap", j * m5.pitch * m6.pitch * VIA["V5"] / V5_CUTS),
        ("M6 between M7 straps", line_drop(j * m6.pitch, m6.ohm_per_um(), m7.pitch)),
    ]


# ----------------------------------------------------------------------------
# Network of the top's grid as sign-off solves it
# ----------------------------------------------------------------------------

# Die, core and engine placements of the routed top (um)
DIE = (750.06, 297.81)
CORE = (2.16, 2.16, 747.90, 295.65)
ENGINE_BOX = (176.364, 119.34)
ENGINE_HALO = 2.0
PLACED_ENGINES = [(6.912 + 186.624 * column, 171.45, True) for column in range(4)] + \
                 [(6.912 + 186.624 * column, 7.02, False) for column in range(4)]
SPINE_M7 = (128.36, 169.45)

# The engine's M6 pins span x from 2.16 to 174.204 um of the engine, and
# sign-off joins the engine's current to the middle of each pin.
PIN_SPAN = (2.16, 174.204)
PIN_FIRST = {"VDD": 3.44, "VSS": 3.824}
PIN_PITCH = 5.76
PIN_COUNT = 20
PIN_WIDTH = 0.288

BUMP_ORIGIN = (15.0, 20.0)

# Power of the run-009 sign-off at peak (mW): each engine by its own run
SIGNOFF_ENGINE_MW = 49.187
SIGNOFF_TOP_MW = 403.505

# Sign-off's drop of the top at peak (mV) and its worst engine node: run 009,
# and the routed top of run 008 with the R18 grid
MEASURED = {
    "run 009 grid": {"VDD": (16.92, "u_eng_0"), "VSS": (17.96, "u_eng_4")},
    "R18 grid": {"VDD": (9.76, "u_eng_0"), "VSS": (9.97, "u_eng_1")},
}


def strap_lines(strap, rail, first, low, high, start, stop):
    """Centre lines of one rail's straps as (centre, low end, high end, width)."""
    centre = first + (0.0 if rail == "VDD" else strap.width + strap.spacing)
    found = []
    while centre <= stop + 1e-9:
        if centre >= start - 1e-9:
            found.append((centre, low, high, strap.width))
        centre += strap.pitch
    return found


class Network:
    def __init__(self):
        self.index = {}
        self.edges = []
        self.joins = []
        self.place = {}

    def node(self, key, x=None, y=None):
        if key not in self.index:
            self.index[key] = len(self.index)
            if x is not None:
                self.place[self.index[key]] = (key[0], x, y)
        return self.index[key]

    def resistor(self, first, second, ohms):
        if ohms < 1e-3:
            self.joins.append((first, second))
        else:
            self.edges.append((first, second, 1.0 / ohms))

    def chain(self, points, width, ohm_per_um):
        """Segments between crossings; points are (position, node, width of the crossing strap)."""
        points.sort()
        for (low, first, low_width), (high, second, high_width) in zip(points, points[1:]):
            self.resistor(first, second, ohm_per_um * segment(high - low, low_width, high_width, width))


def segment(length, low_width, high_width, width):
    """A crossing strap wider than the strap itself takes the current out over the
    whole overlap through its cut array, on average half-way in, so a quarter of
    its width is taken off the length at each end."""
    cut = sum(other / 4 for other in (low_width, high_width) if other > width)
    return max(length - cut, 0.1 * length)


def build_network(m7_engine, m8, m9, rail, engine_mw, top_mw):
    """Nodes at every crossing of one rail from the engines' pins to the bumps."""
    network = Network()
    rows_m8 = strap_lines(m8, rail, m8.offset, CORE[0], CORE[2], CORE[1], CORE[3])
    columns_m9 = strap_lines(m9, rail, m9.offset, CORE[1], CORE[3], CORE[0], CORE[2])
    columns_m7 = strap_lines(M7_TOP, rail, M7_TOP.offset, SPINE_M7[0], SPINE_M7[1], CORE[0], CORE[2])
    for x0, y0, _ in PLACED_ENGINES:
        columns_m7 += strap_lines(m7_engine, rail, x0 + m7_engine.offset,
                                  y0 - ENGINE_HALO, y0 + ENGINE_BOX[1] + ENGINE_HALO,
                                  x0 - ENGINE_HALO, x0 + ENGINE_BOX[0] + ENGINE_HALO)

    on_m8 = {row: [] for row in range(len(rows_m8))}
    on_m9 = {column: [] for column in range(len(columns_m9))}
    on_m7 = {column: [] for column in range(len(columns_m7))}

    # M8 and M9
    v8 = VIA["V8"] / cuts(m9.width, m8.width, 0.040, 0.114, 0.114)
    for column, (x, low, high, _) in enumerate(columns_m9):
        for row, (y, left, right, _) in enumerate(rows_m8):
            lower = network.node(("M8", row, x), x, y)
            upper = network.node(("M9", column, y), x, y)
            network.resistor(lower, upper, v8)
            on_m8[row].append((x, lower, m9.width))
            on_m9[column].append((y, upper, m8.width))

    # M7 and M8
    load_nodes = []
    v7 = VIA["V7"] / cuts(M7_TOP.width, m8.width, 0.032, 0.078, 0.078)
    for column, (x, low, high, _) in enumerate(columns_m7):
        for row, (y, left, right, _) in enumerate(rows_m8):
            if low <= y <= high:
                lower = network.node(("M7", column, y), x, y)
                upper = network.node(("M8", row, x), x, y)
                network.resistor(lower, upper, v7)
                on_m7[column].append((y, lower, m8.width))
                on_m8[row].append((x, upper, M7_TOP.width))
                if SPINE_M7[0] <= y <= SPINE_M7[1]:
                    load_nodes.append(upper)

    # M6 pins and M7; each engine's current enters one node joined to the
    # middle of every pin of the rail
    v6 = VIA["V6"] / V6_CUTS
    load = {}
    engines = []
    for number, (x0, y0, mirrored) in enumerate(PLACED_ENGINES):
        source = network.node(("engine", number))
        engines.append(source)
        load[source] = load.get(source, 0.0) + engine_mw * 1e-3 / VDD
        middle = x0 + (PIN_SPAN[0] + PIN_SPAN[1]) / 2
        for pin in range(PIN_COUNT):
            local = PIN_FIRST[rail] + PIN_PITCH * pin
            y = y0 + (ENGINE_BOX[1] - local if mirrored else local)
            points = [(middle, network.node(("M6", number, pin, middle)), 0.0)]
            network.resistor(source, points[0][1], 0.0)
            for column, (x, low, high, _) in enumerate(columns_m7):
                if x0 + PIN_SPAN[0] <= x <= x0 + PIN_SPAN[1] and low <= y <= high:
                    pin_node = network.node(("M6", number, pin, x))
                    strap_node = network.node(("M7", column, y), x, y)
                    network.resistor(pin_node, strap_node, v6)
                    points.append((x, pin_node, columns_m7[column][3]))
                    on_m7[column].append((y, strap_node, PIN_WIDTH))
            network.chain(points, PIN_WIDTH, sheet("M6") / PIN_WIDTH)

    for row, points in on_m8.items():
        network.chain(points, m8.width, sheet("M8") / m8.width)
    for column, points in on_m9.items():
        network.chain(points, m9.width, sheet("M9") / m9.width)
    for column, points in on_m7.items():
        width = columns_m7[column][3]
        network.chain(points, width, sheet("M7") / width)

    # the top's own cells, spread over the spine
    for node in load_nodes:
        load[node] = load.get(node, 0.0) + (top_mw - 8 * engine_mw) * 1e-3 / VDD / len(load_nodes)

    # feed points: crossings of the rail's M9 and M8 straps under its pads
    fixed = set()
    for i in range(int(DIE[0] / BUMP_PITCH) + 1):
        for j in range(int(DIE[1] / BUMP_PITCH) + 1):
            x = BUMP_ORIGIN[0] + BUMP_PITCH * i
            y = BUMP_ORIGIN[1] + BUMP_PITCH * j
            if x + PAD / 2 > DIE[0] or y + PAD / 2 > DIE[1]:
                continue
            if ("VDD" if (i + j) % 2 == 0 else "VSS") != rail:
                continue
            for column, (sx, _, _, _) in enumerate(columns_m9):
                for row, (sy, _, _, _) in enumerate(rows_m8):
                    if abs(sx - x) <= PAD / 2 and abs(sy - y) <= PAD / 2:
                        fixed.add(network.index[("M9", column, sy)])
    return network, load, fixed, engines


def solve_network(network, load, fixed):
    """Drop of every node in volts, by conjugate gradients."""
    parent = list(range(len(network.index)))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in network.joins:
        parent[root(first)] = root(second)
    roots = numpy.array([root(node) for node in range(len(network.index))])
    _, merged = numpy.unique(roots, return_inverse=True)
    size = merged.max() + 1

    edges = numpy.array(network.edges)
    first = merged[edges[:, 0].astype(int)]
    second = merged[edges[:, 1].astype(int)]
    conductance = edges[:, 2]
    keep = first != second
    first, second, conductance = first[keep], second[keep], conductance[keep]

    current = numpy.zeros(size)
    for node, amps_in in load.items():
        current[merged[node]] += amps_in
    free = numpy.ones(size, bool)
    free[merged[list(fixed)]] = False
    current[~free] = 0.0
    diagonal = numpy.bincount(first, conductance, size) + numpy.bincount(second, conductance, size)

    def product(vector):
        result = diagonal * vector
        result -= numpy.bincount(first, conductance * vector[second], size)
        result -= numpy.bincount(second, conductance * vector[first], size)
        result[~free] = 0.0
        return result

    drop = numpy.zeros(size)
    residual = current.copy()
    step = residual / diagonal
    direction = step.copy()
    product_old = residual @ step
    for _ in range(20000):
        bent = product(direction)
        alpha = product_old / (direction @ bent)
        drop += alpha * direction
        residual -= alpha * bent
        if numpy.abs(residual).max() < 1e-10 * current.max():
            break
        step = residual / diagonal
        product_new = residual @ step
        direction = step + product_new / product_old * direction
        product_old = product_new
    return drop[merged]


def engine_drops(m7_engine, m8, m9, rail, engine_mw, top_mw):
    """Drop at each engine's node, and the largest drop of each layer over the worst engine."""
    network, load, fixed, engines = build_network(m7_engine, m8, m9, rail, engine_mw, top_mw)
    drop = solve_network(network, load, fixed)
    at_engines = [drop[node] for node in engines]
    worst = at_engines.index(max(at_engines))
    x0, y0, _ = PLACED_ENGINES[worst]
    layers = {}
    for node, (layer, x, y) in network.place.items():
        if x0 <= x <= x0 + ENGINE_BOX[0] and y0 <= y <= y0 + ENGINE_BOX[1]:
            layers[layer] = max(layers.get(layer, 0.0), drop[node])
    return at_engines, worst, layers, len(fixed)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(title, header, rows):
    print(title)
    print()
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[k]) for row in cells) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in cells[1:]:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def mv(volts):
    return f"{volts * 1e3:.2f}"


def pct(volts):
    return f"{100 * volts / VDD:.3f}"


def fmt(value, digits=3):
    return "" if value is None else f"{value:.{digits}f}"


def report_resistance():
    rows = []
    for layer in ("M1", "M2", "M4", "M5", "M6", "M7", "M8", "M9"):
        flow = per_square(SETRC, layer) or per_square(FLOW_RC, layer)
        rows.append([layer, fmt(flow), fmt(per_square(RCX, layer)), fmt(SIGNOFF[layer]), fmt(sheet(layer))])
    table("Sheet resistance, ohm a square (minimum-width wire)",
          ["Layer", "Flow RC", "Extraction rules", "Sign-off", "Design"], rows)


def report_load():
    rows = [
        ["fakeram_256x128, 4 an engine", f"{WINDOW_SPEC_MW:.2f}", f"{SRAM_CLOCK_PJ * CLOCK_GHZ:.2f}",
         f"{SRAM_LEAKAGE_MW:.2f}", f"{window_mw():.2f}", f"{32 * window_mw():.1f}"],
        ["fakeram7_64x28, 4 an engine", f"{CAPTURE_SPEC_MW:.2f}",
         f"{SRAM_CLOCK_PJ * CLOCK_GHZ * CAPTURE_CLOCK_SHARE:.2f}", f"{SRAM_LEAKAGE_MW:.2f}",
         f"{capture_mw():.2f}", f"{32 * capture_mw():.1f}"],
        ["engine logic (estimate)", "", "", "", f"{ENGINE_LOGIC_MW:.2f}", f"{8 * ENGINE_LOGIC_MW:.1f}"],
        ["top logic (estimate)", "", "", "", f"{TOP_LOGIC_MW:.2f}", f"{TOP_LOGIC_MW:.1f}"],
        ["block", "", "", "", "", f"{block_mw():.1f}"],
    ]
    table("Load at peak, mW",
          ["Item", "Estimate", "Clock", "Leakage", "Each", "Block"], rows)

    peak = densities(1.0)
    over = densities(OVERLOAD)
    rows = []
    for name, label in (("engine", "engine, average"), ("window", "fakeram_256x128"),
                        ("logic", "engine logic, average"), ("hot", "engine logic, hot spot"),
                        ("spine", "spine and edge bands")):
        rows.append([label, f"{peak[name] * 1e6 * VDD:.2f}", f"{over[name] * 1e6:.2f}"])
    rows.append(["block, average", f"{block_mw() / TOP_AREA * 1e3:.2f}",
                 f"{amps(block_mw(), OVERLOAD) / TOP_AREA * 1e6:.2f}"])
    table("Density by region",
          ["Region", "W/mm2 at peak", "A/mm2 at 1.25 x peak"], rows)

    area = bump_area()
    rows = [
        ["block power at peak, mW", f"{block_mw():.0f}"],
        ["block power at 1.25 x peak, mW", f"{block_mw() * OVERLOAD:.0f}"],
        ["supply current at 1.25 x peak, A", f"{amps(block_mw(), OVERLOAD):.3f}"],
        ["area fed by one VDD bump, um2", f"{area:.0f}"],
        ["VDD bump current at 1.25 x peak, block average, mA",
         f"{amps(block_mw(), OVERLOAD) / TOP_AREA * area * 1e3:.1f}"],
        ["VDD bump current at 1.25 x peak, over an engine, mA", f"{over['engine'] * area * 1e3:.1f}"],
    ]
    table("Supply current", ["Item", "Value"], rows)


def report_budget():
    rows = []
    for level in ("engine", "top"):
        limit = BUDGET_PCT[level]
        target = limit * (1 - MARGIN)
        rows.append([level, f"{limit:.2f}", f"{limit / OVERLOAD:.2f}", f"{target:.2f}",
                     f"{target / OVERLOAD:.2f}", f"{target / 100 * VDD * 1e3:.2f}"])
    table("Drop budget per rail, percent of 0.70 V",
          ["Level", "Limit at 1.25 x", "Limit at peak", "Target at 1.25 x", "Target at peak",
           "Target at 1.25 x (mV)"], rows)


def strap_rows(straps):
    rows = []
    for strap in straps:
        share = strap.track_share()
        left = strap.tracks_left()
        rows.append([strap.grid, strap.layer, strap.direction, f"{strap.width:.3f}", f"{strap.pitch:.3f}",
                     f"{strap.offset:.3f}", f"{strap.sheet():.2f}", f"{100 * strap.metal_share():.1f}",
                     "" if share is None else f"{100 * share:.1f}", "" if left is None else str(left),
                     "yes" if strap.on_track() else "no"])
    return rows


def report_straps():
    table("Straps (width, pitch and offset in um, pitch per rail)",
          ["Grid", "Layer", "Direction", "Width", "Pitch", "Offset", "Ohm/sq", "Metal %", "Tracks %",
           "Tracks left", "On track"],
          strap_rows([RAIL, M5_CORE, M5_MACRO, M6_CORE, M5_SPINE, M6_SPINE, M7_TOP, M7_ENGINE, M8_TOP, M9_TOP]))


def drop_rows(parts, scale):
    rows = []
    total = 0.0
    for name, value in parts:
        total += value
        rows.append([name, mv(value), pct(value), mv(value / scale), pct(value / scale)])
    rows.append(["total", mv(total), pct(total), mv(total / scale), pct(total / scale)])
    return rows, total


def report_engine():
    j = densities(OVERLOAD)
    header = ["Component", "mV at 1.25 x", "% at 1.25 x", "mV at peak", "% at peak"]
    logic_parts = engine_logic_path(j["hot"], M5_CORE, M6_CORE, M7_ENGINE)
    rows, logic = drop_rows(logic_parts, OVERLOAD)
    table("Engine drop, logic at the hot spot", header, rows)
    macro_parts = engine_macro_path(j["window"], M5_MACRO, M6_CORE, M7_ENGINE)
    rows, macro = drop_rows(macro_parts, OVERLOAD)
    table("Engine drop, over a fakeram_256x128", header, rows)

    # The engine's own run feeds its M6 pins along their length.
    alone = max(logic - logic_parts[-1][1], macro - macro_parts[-1][1])
    return max(logic, macro), alone


def report_channel():
    band = READ_PINS * READ_PIN_PITCH
    m5_tracks = int(CHANNEL_W / TRACK["M5"])
    m5_pairs = math.ceil(CHANNEL_W / M5_CORE.pitch)
    m5_taken = m5_pairs * M5_CORE.tracks_blocked()
    m6_tracks = int(band / TRACK["M6"])
    m6_pairs = math.ceil(band / M6_CORE.pitch)
    m6_taken = m6_pairs * M6_CORE.tracks_blocked()
    rows = [
        ["M5", f"channel width {CHANNEL_W:.1f} um", m5_tracks, m5_pairs, m5_taken, m5_tracks - m5_taken],
        ["M6", f"read-pin band {band:.1f} um", m6_tracks, m6_pairs, m6_taken, m6_tracks - m6_taken],
    ]
    table("Aligner channel, one of two an engine",
          ["Layer", "Across", "Tracks", "Strap pairs", "Tracks taken", "Tracks left"], rows)


GRIDS = {"run 009 grid": (M7_ENGINE_009, M8_009, M9_009), "R18 grid": (M7_ENGINE, M8_TOP, M9_TOP)}


def report_network():
    header = ["Grid", "Rail", "Feed points", "Predicted mV", "Predicted %", "At", "Measured mV", "Measured %",
              "At", "Ratio"]
    rows = []
    parts = []
    top = 0.0
    for name, (m7_engine, m8, m9) in GRIDS.items():
        for rail in ("VDD", "VSS"):
            at_engines, worst, layers, points = engine_drops(m7_engine, m8, m9, rail,
                                                             SIGNOFF_ENGINE_MW, SIGNOFF_TOP_MW)
            predicted = at_engines[worst]
            measured, where = MEASURED[name][rail]
            rows.append([name, rail, points, mv(predicted), pct(predicted), f"u_eng_{worst}", f"{measured:.2f}",
                         f"{100 * measured * 1e-3 / VDD:.3f}", where, f"{predicted * 1e3 / measured:.2f}"])
            parts.append([name, rail, mv(predicted - layers["M7"]), mv(layers["M7"] - layers["M8"]),
                          mv(layers["M8"]), mv(predicted)])
            if name == "R18 grid":
                top = max(top, predicted * OVERLOAD)
    table("Top drop at peak (403.5 mW), network against sign-off's ir check", header, rows)
    table("Top drop at peak over the worst engine by part (mV)",
          ["Grid", "Rail", "Pin middle to M7", "M7 to M8", "M8 and M9 from the bumps", "Total"], parts)
    return top


def report_summary(engine, alone, top):
    rows = []
    levels = [("engine", "engine", engine), ("engine", "engine, alone", alone)]
    if top is not None:
        levels.append(("top", "top", top))
    for level, label, value in levels:
        limit = BUDGET_PCT[level] / 100 * VDD
        rows.append([label, mv(value), pct(value), pct(value / OVERLOAD), f"{100 * (1 - value / limit):.0f}"])
    table("Predicted worst drop per rail",
          ["Level", "mV at 1.25 x", "% at 1.25 x", "% at peak", "Margin %"], rows)


def report_script_values():
    rows = []
    for strap in (RAIL_M1, RAIL, M5_CORE, M6_CORE, M5_MACRO, M5_SPINE, M6_SPINE, M7_TOP, M7_ENGINE, M8_TOP, M9_TOP):
        follow = strap.layer in ("M1", "M2")
        rows.append([strap.grid, strap.layer, f"{strap.width:.3f}", "" if follow else f"{strap.spacing:.3f}",
                     f"{strap.pitch:.3f}", f"{strap.offset:.3f}", "followpins" if follow else strap.start])
    table("Values for the grid scripts (um)",
          ["Grid", "Layer", "Width", "Spacing", "Pitch", "Offset", "Start"], rows)
    rows = [["M2 to M5", "V2, V3, V4", "single cuts", "1 each"],
            ["M4 to M5", "V4", "single cut", str(V4_CUTS)],
            ["M5 to M6", "V5", "wide-power bars", str(V5_CUTS)],
            ["M6 to M7", "V6", "-cut_pitch {0.34 0.08}", str(V6_CUTS)],
            ["M7 to M8", "V7", "rule pitch 0.078", str(V7_CUTS)],
            ["M8 to M9", "V8", "-cut_pitch 0.114", str(V8_CUTS)]]
    table("Cuts at one crossing", ["Connection", "Cut layer", "Cut pitch", "Cuts"], rows)


def main():
    parser = argparse.ArgumentParser(description="Power grid straps and static drop budget of Singleton-BRV.")
    parser.add_argument("--no-network", action="store_true", help="skip the network solution of the top's grid")
    arguments = parser.parse_args()

    report_resistance()
    report_load()
    report_budget()
    report_straps()
    engine, alone = report_engine()
    report_channel()
    top = None if arguments.no_network else report_network()
    report_summary(engine, alone, top)
    report_script_values()


if __name__ == "__main__":
    main()
