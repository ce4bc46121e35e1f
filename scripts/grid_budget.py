#!/usr/bin/env python3
# ============================================================================
# grid_budget.py : power grid straps and static drop budget
# ============================================================================

import argparse
import math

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
ENGINE_ORIGINS = [(5.70, 167.50), (187.85, 167.50), (370.00, 167.50), (552.16, 167.50),
                  (5.70, 7.75), (187.85, 7.75), (370.00, 7.75), (552.16, 7.75)]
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
WIDE_SPACING = {"M5": 0.072, "M6": 0.072, "M7": 0.072}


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
        return blocked / (self.pitch / TRACK[self.layer])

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
M7_ENGINE = Strap("engine", "M7", "vertical", 0.544, 5.120, 0.160, 2.560, "POWER")

# VDD straps of M8 and M9 pass 1 um beside the bump centres, so that four
# straps of each rail cross every pad of that rail.
M8_TOP = Strap("top", "M8", "horizontal", 1.000, 4.000, 1.000, 1.000, "POWER")
M9_TOP = Strap("top", "M9", "vertical", 1.000, 4.000, 1.000, 4.000, "POWER")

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


def spreading_factor(cell_radius, feed_radius):
    return math.log(cell_radius / feed_radius) - 0.5 + feed_radius ** 2 / (2 * cell_radius ** 2)


def bump_area():
    return 2 * BUMP_PITCH ** 2


def mesh_sheet(m8, m9):
    return math.sqrt(m8.sheet() * m9.sheet())


def mesh_drop(density, m8, m9):
    """A bump feeds a disc of its own share of area through the M8 and M9 sheet."""
    area = bump_area()
    current = density * area
    cell_radius = math.sqrt(area / math.pi)
    feed_radius = 0.59 * PAD
    return mesh_sheet(m8, m9) * current / (2 * math.pi) * spreading_factor(cell_radius, feed_radius)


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


def top_path(j_local, j_mesh, m6, m7, mesh_value):
    bump_current = j_mesh * bump_area()
    crossings = max(1, round(PAD / M9_TOP.pitch)) * max(1, round(PAD / M8_TOP.pitch))
    return [
        ("V6 at an M6 strap", j_local * m6.pitch * m7.pitch * VIA["V6"] / V6_CUTS),
        ("M7 between M8 straps", line_drop(j_local * m7.pitch, m7.ohm_per_um(), M8_TOP.pitch)),
        ("V7 at an M8 strap", j_local * m7.pitch * M8_TOP.pitch * VIA["V7"] / V7_CUTS),
        ("M8 and M9 from the bumps", mesh_value),
        ("V8 under a pad", bump_current / 2 / crossings * VIA["V8"] / V8_CUTS),
    ]


# ----------------------------------------------------------------------------
# Network of the M8 and M9 mesh
# ----------------------------------------------------------------------------

def engine_at(x, y):
    for x0, y0 in ENGINE_ORIGINS:
        if x0 <= x <= x0 + ENGINE_W and y0 <= y <= y0 + ENGINE_H:
            return True
    return False


def positions(offset, pitch, length):
    found = []
    value = offset
    while value <= length:
        found.append(value)
        value += pitch
    return found


def bumps(shift_x, shift_y, polarity):
    """VDD bump centres with their pads inside the outline."""
    found = []
    for i in range(-2, 20):
        for j in range(-2, 10):
            x = 15.0 + shift_x + BUMP_PITCH * i
            y = 20.0 + shift_y + BUMP_PITCH * j
            inside = PAD / 2 <= x <= TOP_W - PAD / 2 and PAD / 2 <= y <= TOP_H - PAD / 2
            if inside and (i + j + polarity) % 2 == 0:
                found.append((x, y))
    return found


def solve_mesh(m8, m9, sources, scale):
    """Drop at every VDD crossing of M8 and M9, in volts."""
    j = densities(scale)
    xs = positions(m9.offset, m9.pitch, TOP_W)
    ys = positions(m8.offset, m8.pitch, TOP_H)
    columns = len(xs)
    rows = len(ys)
    g_x = m8.width / (sheet("M8") * m9.pitch)
    g_y = m9.width / (sheet("M9") * m8.pitch)

    load = []
    fixed = []
    for y in ys:
        for x in xs:
            width = min(x + m9.pitch / 2, TOP_W) - max(x - m9.pitch / 2, 0.0)
            height = min(y + m8.pitch / 2, TOP_H) - max(y - m8.pitch / 2, 0.0)
            region = "engine" if engine_at(x, y) else "spine"
            load.append(j[region] * width * height)
            fed = any(abs(x - bx) <= PAD / 2 and abs(y - by) <= PAD / 2 for bx, by in sources)
            fixed.append(fed)

    drop = [0.0] * (columns * rows)
    relax = 1.9
    for _ in range(20000):
        change = 0.0
        for r in range(rows):
            for c in range(columns):
                n = r * columns + c
                if fixed[n]:
                    continue
                total_g = 0.0
                total_i = load[n]
                if c > 0:
                    total_g += g_x
                    total_i += g_x * drop[n - 1]
                if c < columns - 1:
                    total_g += g_x
                    total_i += g_x * drop[n + 1]
                if r > 0:
                    total_g += g_y
                    total_i += g_y * drop[n - columns]
                if r < rows - 1:
                    total_g += g_y
                    total_i += g_y * drop[n + columns]
                new = drop[n] + relax * (total_i / total_g - drop[n])
                change = max(change, abs(new - drop[n]))
                drop[n] = new
        if change < 1e-9:
            break

    worst = {"engine": 0.0, "spine": 0.0, "interior": 0.0}
    for r in range(rows):
        for c in range(columns):
            region = "engine" if engine_at(xs[c], ys[r]) else "spine"
            worst[region] = max(worst[region], drop[r * columns + c])
            if BUMP_PITCH <= xs[c] <= TOP_W - BUMP_PITCH and BUMP_PITCH <= ys[r] <= TOP_H - BUMP_PITCH:
                worst["interior"] = max(worst["interior"], drop[r * columns + c])
    return worst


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
        rows.append([strap.grid, strap.layer, strap.direction, f"{strap.width:.3f}", f"{strap.pitch:.3f}",
                     f"{strap.offset:.3f}", f"{strap.sheet():.2f}", f"{100 * strap.metal_share():.1f}",
                     "" if share is None else f"{100 * share:.1f}", "yes" if strap.on_track() else "no"])
    return rows


def report_straps():
    table("Straps (width, pitch and offset in um, pitch per rail)",
          ["Grid", "Layer", "Direction", "Width", "Pitch", "Offset", "Ohm/sq", "Metal %", "Tracks %",
           "On track"],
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


def report_sweep(solve):
    j = densities(OVERLOAD)["engine"]
    sources = bumps(0.0, 0.0, 0)
    rows = []
    for width, pitch in ((1.6, 8.0), (2.0, 8.0), (1.6, 6.4), (1.2, 4.8), (1.0, 4.0)):
        m8 = Strap("top", "M8", "horizontal", width, pitch, pitch / 2 - width, 1.0, "POWER")
        m9 = Strap("top", "M9", "vertical", width, pitch, pitch / 2 - width, 4.0, "POWER")
        formula = mesh_drop(j, m8, m9)
        network = solve_mesh(m8, m9, sources, OVERLOAD)["engine"] if solve else None
        rows.append([f"{width:.1f}", f"{pitch:.1f}", f"{100 * m8.metal_share():.0f}", round(PAD / pitch),
                     f"{mesh_sheet(m8, m9):.2f}", mv(formula), "" if network is None else mv(network),
                     "" if network is None else pct(network)])
    table("M8 and M9 drop at 1.25 x peak by width and pitch, centred bumps",
          ["Width", "Pitch", "Metal %", "Straps a pad", "Ohm/sq", "Formula mV", "Network mV", "Network %"],
          rows)


def report_mesh(solve):
    j = densities(OVERLOAD)
    formula = mesh_drop(j["engine"], M8_TOP, M9_TOP)
    header = ["Bump map", "Shift (um)", "Polarity", "VDD bumps", "Engine mV", "Engine %", "Spine mV",
              "Spine %", "Interior mV"]
    rows = [["formula, engine density", "", "", "", mv(formula), pct(formula), "", "", ""]]
    worst = {"engine": formula, "spine": 0.0}
    if not solve:
        table("M8 and M9 drop at 1.25 x peak by bump map", header, rows)
        return worst

    worst = {"engine": 0.0, "spine": 0.0}
    cases = [("centred", 0.0, 0.0, 0), ("centred", 0.0, 0.0, 1),
             ("tolerance", -5.0, -5.0, 0), ("tolerance", -5.0, 5.0, 0),
             ("tolerance", 5.0, -5.0, 0), ("tolerance", 5.0, 5.0, 0),
             ("not aligned", 25.0, 0.0, 0), ("not aligned", 0.0, 25.0, 0), ("not aligned", 25.0, 25.0, 0)]
    for name, shift_x, shift_y, polarity in cases:
        sources = bumps(shift_x, shift_y, polarity)
        result = solve_mesh(M8_TOP, M9_TOP, sources, OVERLOAD)
        if name != "not aligned":
            for region in worst:
                worst[region] = max(worst[region], result[region])
        rows.append([f"network, {name}", f"{shift_x:.0f}, {shift_y:.0f}", polarity, len(sources),
                     mv(result["engine"]), pct(result["engine"]), mv(result["spine"]), pct(result["spine"]),
                     mv(result["interior"])])
    table("M8 and M9 drop at 1.25 x peak by bump map", header, rows)
    return worst


def report_top(worst):
    j = densities(OVERLOAD)
    header = ["Component", "mV at 1.25 x", "% at 1.25 x", "mV at peak", "% at peak"]
    rows, over_engine = drop_rows(top_path(j["window"], j["engine"], M6_CORE, M7_ENGINE, worst["engine"]), OVERLOAD)
    table("Top drop, to an engine pin over a fakeram_256x128", header, rows)

    spine = engine_logic_path(j["spine_hot"], M5_SPINE, M6_SPINE, M7_TOP)
    spine += top_path(j["spine_hot"], j["spine"], M6_SPINE, M7_TOP, worst["spine"])
    rows, in_spine = drop_rows(spine, OVERLOAD)
    table("Top drop, to a spine cell", header, rows)
    return max(over_engine, in_spine)


def report_summary(engine, alone, top):
    rows = []
    for level, label, value in (("engine", "engine", engine), ("engine", "engine, alone", alone),
                                ("top", "top", top)):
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
    parser.add_argument("--no-network", action="store_true", help="skip the network solution of M8 and M9")
    arguments = parser.parse_args()

    report_resistance()
    report_load()
    report_budget()
    report_straps()
    engine, alone = report_engine()
    report_channel()
    report_sweep(not arguments.no_network)
    worst = report_mesh(not arguments.no_network)
    top = report_top(worst)
    report_summary(engine, alone, top)
    report_script_values()


if __name__ == "__main__":
    main()
