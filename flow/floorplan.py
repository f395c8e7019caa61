#!/usr/bin/env python3
# Floorplan generator

import argparse
import json
import math
import os
import re
import sys

# How the main sizes follow from the numbers below
#
# Outline. The core holds the cells and the 15 SRAMs at 42% utilization, so
# its area is (cell area + macro area) / 0.42, its width sqrt(1.6 * area) and
# its height area / width, each rounded up to whole sites (0.48 um) and rows
# (3.78 um). The margins are 10.08 um (x) and 11.34 um (y). The frozen outline
# takes the routed cell area of the first full pass, 884,261 um2 (the flow
# passes it as --cell-area), which with the SRAMs' 1,753,470 um2 gives a core
# of 3170.40 x 1984.50 um and a die of 3190.56 x 2007.18 um (41.9%). Without
# --cell-area the estimate is the netlist's cell area with 15 um2 a flop for
# scan and 20% for the tree and repair.
#
# Strip. The strip revision takes the whole number of rows off the south that
# brings its utilization nearest 48% without passing it:
# S = floor((H - total / (0.48 * W)) / 3.78) rows, now 66 rows or 249.48 um
# (47.9%). West and east pins keep 50 um above that line.
#
# Macro field. Three columns of 784.48 um, 200 um apart, are centred in the
# core, which leaves about 248 um on either side for logic. Rows are paired
# face to face, the lower row of each pair MX, with 160 um between the pin
# edges (80 um for each). The top of the upper pair lies 550 um (the logic
# band) under the core's top edge, rounded down to a row, and the lower pair
# one row under the upper. Positions are rounded to rows, so channels come out
# slightly wider than these figures (160.2 um). The segment store in the east
# column needs five pin edges on channels of 80 um or more: its top SRAM (MX)
# faces the logic band and the other four face each other in two pairs. That
# stack is 662 um tall against 543 um for a bin pair, so over the east column
# the logic band is 435 um.
#
# Pins. West and east pins use Metal3 at 3.78 um (9 tracks), or the widest
# pitch of whole tracks that keeps the 112 bus pins between 20 um above the
# segment store and 20 um under the north edge, now 3.36 um. thru_out[i] lies
# at the height of thru_in[i], so the bus runs straight across, and the sample
# pins follow under the bus on the west. North pins use Metal2 at 3.84 um
# (8 tracks) in three groups: the AXI4-Lite slave and irq around 0.25 W,
# clocks, resets and scan around 0.5 W, and peak reports around 0.88 W. The
# south edge has no pin.

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_X = 0.48
TRACK_Y = 0.42
GRID = 0.005

UTILIZATION = 0.42
UTILIZATION_FLOOR = 0.415
STRIP_UTILIZATION = 0.48
ASPECT = 1.6
CELL_AREA = 700000.0
MARGIN_X = 10.08
MARGIN_Y = 11.34

PIN_CHANNEL = 80.0
COLUMN_CHANNEL = 200.0
LOGIC_BAND = 550.0
BACK_GAP = ROW_HEIGHT
FIELD_CLEARANCE = 2 * ROW_HEIGHT
PIN_CLEARANCE = 20.0
STRIP_PIN_CLEARANCE = 50.0
FRAME_CELL_AREA = 884261.0

COMPACT_UTILIZATION = 0.5995
COMPACT_WINDOW = (0.595, 0.600)
COMPACT_ASPECT = 1.7
COMPACT_ASPECT_RANGE = (1.5, 1.7)
COMPACT_DIE_AREA = 4400000.0
COMPACT_GAP_SHARES = (0.13, 0.33, 0.38, 0.16)
GAP_DENSITY = 10
GCELL = 7.2

SEGMENT = "RM_IHPSG13_1P_64x64_c2_bm_bist"
BIN = "RM_IHPSG13_1P_512x64_c2_bm_bist"
DEEP_BIN = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
MACRO_SIZE = {SEGMENT: (784.48, 64.36), BIN: (784.48, 191.34), DEEP_BIN: (784.48, 336.46)}
GROUP_PATTERN = {SEGMENT: r"u_segment\W+g_bank\W+(\d+)\W", BIN: r"u_bins\W+g_bank\W+(\d+)\W",
                 DEEP_BIN: r"u_bins\W+g_bank\W+(\d+)\W"}

WEST_PITCH = 3.78
NORTH_PITCH = 3.84
THROUGH_STAGES = {"stage1_q": 0.3, "stage2_q": 0.7}
THROUGH_HALF_WIDTH = 50.0

# Ports of the block, in the order they are placed within their group
PORTS = [
    ("smp_valid", 1), ("smp_i", 8), ("smp_q", 8), ("thru_in", 112), ("thru_out", 112),
    ("pk_valid", 1), ("pk_data", 32), ("pk_ready", 1),
    ("s_axil_awaddr", 12), ("s_axil_awprot", 3), ("s_axil_awvalid", 1), ("s_axil_awready", 1),
    ("s_axil_wdata", 32), ("s_axil_wstrb", 4), ("s_axil_wvalid", 1), ("s_axil_wready", 1),
    ("s_axil_bresp", 2), ("s_axil_bvalid", 1), ("s_axil_bready", 1),
    ("s_axil_araddr", 12), ("s_axil_arprot", 3), ("s_axil_arvalid", 1), ("s_axil_arready", 1),
    ("s_axil_rdata", 32), ("s_axil_rresp", 2), ("s_axil_rvalid", 1), ("s_axil_rready", 1),
    ("irq", 1), ("core_clk", 1), ("ctrl_clk", 1), ("core_rst_n", 1), ("ctrl_rst_n", 1),
    ("scan_en", 1), ("scan_in", 8), ("scan_out", 8),
]

# Pin groups: name, edge, port patterns, centre as a share of the edge
PIN_GROUPS = [
    ("through_in", "west", [r"thru_in"], None),
    ("samples", "west", [r"smp_valid", r"smp_i", r"smp_q"], None),
    ("through_out", "east", [r"thru_out"], None),
    ("control", "north", [r"s_axil_\w+", r"irq"], 0.25),
    ("clocks", "north", [r"core_clk", r"ctrl_clk", r"core_rst_n", r"ctrl_rst_n",
                         r"scan_en", r"scan_in", r"scan_out"], 0.5),
    ("reports", "north", [r"pk_valid", r"pk_data", r"pk_ready"], 0.88),
]


def snap(value, step, origin=0.0, mode="nearest"):
    count = (value - origin) / step
    if mode == "down":
        count = math.floor(count + 1e-9)
    elif mode == "up":
        count = math.ceil(count - 1e-9)
    else:
        count = round(count)
    return round(origin + count * step, 4)


def fail(message):
    print(f"floorplan: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


def read_netlist_ports(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+psch\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"no module psch in {path}")
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1)):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.replace("\n", " ").split(","):
            name = name.strip()
            if name:
                ports.append((name, width))
    return ports


def netlist_cell_area(netlist, lef):
    sizes = read_lef_sizes([lef])
    with open(netlist) as handle:
        text = handle.read()
    area = 0.0
    flops = 0
    for master in re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", text, re.M):
        if master in sizes:
            area += sizes[master][0] * sizes[master][1]
        if re.match(r"sg13g2_s?dfrbpq?_", master):
            flops += 1
    return area, flops


def place_pins(ports, core, die, east_floor, west_floor, field_top, west_slots=False):
    # group the ports
    known = {name: width for name, width in ports}
    groups = []
    used = set()
    for name, edge, patterns, centre in PIN_GROUPS:
        members = []
        for pattern in patterns:
            for port, width in ports:
                if port in used or not re.fullmatch(pattern, port):
                    continue
                used.add(port)
                members.append((port, width))
        count = sum(width for _, width in members)
        groups.append({"name": name, "edge": edge, "patterns": patterns, "ports": [port for port, _ in members],
                       "count": count, "centre": centre})
    missing = [port for port in known if port not in used]
    if missing:
        fail(f"ports in no pin group: {' '.join(missing)}")

    # lay out the west and east pins, top down, clear of the segment store
    span_top = snap(core[3] - PIN_CLEARANCE, TRACK_Y, mode="down")
    by_name = {group["name"]: group for group in groups}
    through = by_name["through_in"]["count"]
    pitch = min(WEST_PITCH, snap((span_top - east_floor) / max(through - 1, 1), TRACK_Y, mode="down"))
    if west_slots:
        # fit the through bus, a gap of one pin and the sample pins into the band
        slots = through + 1 + by_name["samples"]["count"]
        pitch = min(pitch, snap((span_top - west_floor) / slots, TRACK_Y, mode="down"))
    if pitch < 2 * TRACK_Y:
        fail(f"through-bus pins need {through} places between {east_floor:.2f} and {span_top:.2f} um")
    pins = []
    for name in ["through_in", "through_out"]:
        group = by_name[name]
        group.update(start=span_top, pitch=-pitch, layer="Metal3",
                     span=[round(span_top - pitch * (group["count"] - 1), 4), span_top])
    samples = by_name["samples"]
    samples_top = round(by_name["through_in"]["span"][0] - 2 * pitch, 4)
    samples.update(start=samples_top, pitch=-pitch, layer="Metal3",
                   span=[round(samples_top - pitch * (samples["count"] - 1), 4), samples_top])
    if samples["span"][0] < west_floor:
        fail(f"west pins reach down to {samples['span'][0]:.2f} um, under {west_floor:.2f}")

    # lay out the north pins around their centres
    for name in ["control", "clocks", "reports"]:
        group = by_name[name]
        length = NORTH_PITCH * (group["count"] - 1)
        start = snap(die[2] * group["centre"] - length / 2, TRACK_X)
        group.update(start=start, pitch=NORTH_PITCH, layer="Metal2", span=[start, round(start + length, 4)])
    north = sorted((by_name[name]["span"] for name in ["control", "clocks", "reports"]))
    for (low, high), (next_low, _) in zip(north, north[1:]):
        if next_low - high < NORTH_PITCH:
            fail("north pin groups overlap")
    if north[0][0] < core[0] or north[-1][1] > core[2]:
        fail("north pins run past the core")

    for group in groups:
        if group["edge"] == "west":
            group["fixed"] = 0.0
        elif group["edge"] == "east":
            group["fixed"] = die[2]
        else:
            group["fixed"] = die[3]

    # keep the through-bus stages near 0.3 W and 0.7 W
    bus_low, bus_high = by_name["through_in"]["span"]
    regions = []
    for stage, share in THROUGH_STAGES.items():
        centre = die[2] * share
        regions.append({"name": f"thru_{stage}", "pattern": f"u_thru*{stage}*",
                        "box": [snap(centre - THROUGH_HALF_WIDTH, TRACK_X), snap(bus_low - 10, ROW_HEIGHT, core[1], "down"),
                                snap(centre + THROUGH_HALF_WIDTH, TRACK_X), snap(bus_high + 10, ROW_HEIGHT, core[1], "up")]})
    for region in regions:
        if region["box"][1] < field_top:
            fail(f"{region['name']} reaches into the macro field")

    return groups, regions


def build(cell_area, ports, sizes):
    for master in MACRO_SIZE:
        if master in sizes and sizes[master] != MACRO_SIZE[master]:
            fail(f"{master} is {sizes[master]} in its LEF, not {MACRO_SIZE[master]}")
    segment_width, segment_height = MACRO_SIZE[SEGMENT]
    bin_width, bin_height = MACRO_SIZE[BIN]
    macro_area = 5 * segment_width * segment_height + 10 * bin_width * bin_height
    total_area = cell_area + macro_area

    # size the core and die
    core_area = total_area / UTILIZATION
    core_width = snap(math.sqrt(core_area * ASPECT), SITE_WIDTH, mode="up")
    core_height = snap(core_area / core_width, ROW_HEIGHT, mode="up")
    die_width = round(core_width + 2 * MARGIN_X, 4)
    die_height = round(core_height + 2 * MARGIN_Y, 4)
    core = [MARGIN_X, MARGIN_Y, round(MARGIN_X + core_width, 4), round(MARGIN_Y + core_height, 4)]
    die = [0.0, 0.0, die_width, die_height]

    # size the strip
    strip_rows = math.floor((core_height - total_area / (STRIP_UTILIZATION * core_width)) / ROW_HEIGHT + 1e-9)
    strip = round(strip_rows * ROW_HEIGHT, 4)
    strip_core = [core[0], round(core[1] + strip, 4), core[2], core[3]]
    utilization = total_area / (core_width * core_height)
    strip_utilization = total_area / (core_width * (core_height - strip))

    # place the columns
    field_width = 3 * bin_width + 2 * COLUMN_CHANNEL
    side = (core_width - field_width) / 2
    if side < 0:
        fail(f"core width {core_width} um is under the macro field's {field_width} um: "
             f"{cell_area:.0f} um2 of cells is too little for three columns at {ASPECT} to 1")
    columns = [snap(core[0] + side + index * (bin_width + COLUMN_CHANNEL), TRACK_X) for index in range(3)]

    # stack the rows from the logic band down
    macros = []
    blockages = []

    def add_macro(master, index, x, y, orient):
        width, height = MACRO_SIZE[master]
        macros.append({"master": master, "pattern": GROUP_PATTERN[master], "index": index,
                       "x": x, "y": y, "orient": orient, "box": [x, y, round(x + width, 4), round(y + height, 4)],
                       "pin_edge": "south" if orient == "R0" else "north"})

    def below(top, height, spacing=0.0):
        return snap(top - spacing - height, ROW_HEIGHT, core[1], "down")

    upper_top = snap(core[3] - LOGIC_BAND, ROW_HEIGHT, core[1], "down")
    upper_high = below(upper_top, bin_height)
    upper_low = below(upper_high, bin_height, 2 * PIN_CHANNEL)
    lower_high = below(upper_low, bin_height, BACK_GAP)
    lower_low = below(lower_high, bin_height, 2 * PIN_CHANNEL)
    clearance = lower_low - strip_core[1]
    if clearance < FIELD_CLEARANCE:
        fail(f"macro field ends {clearance:.2f} um above the strip revision's core, under {FIELD_CLEARANCE}")

    # bin pairs: bank 2p on top (R0, pins down), bank 2p+1 under it (MX, pins up)
    for pair, (column, high, low) in enumerate([
            (0, upper_high, upper_low), (1, upper_high, upper_low),
            (0, lower_high, lower_low), (1, lower_high, lower_low), (2, lower_high, lower_low)]):
        add_macro(BIN, 2 * pair, columns[column], high, "R0")
        add_macro(BIN, 2 * pair + 1, columns[column], low, "MX")

    # segment store: bottom aligned with the upper bin pair, top SRAM facing the logic band
    segment_y = [0.0] * 5
    segment_y[4] = upper_low
    segment_y[3] = snap(segment_y[4] + segment_height + 2 * PIN_CHANNEL, ROW_HEIGHT, core[1], "up")
    segment_y[2] = snap(segment_y[3] + segment_height + BACK_GAP, ROW_HEIGHT, core[1], "up")
    segment_y[1] = snap(segment_y[2] + segment_height + 2 * PIN_CHANNEL, ROW_HEIGHT, core[1], "up")
    segment_y[0] = snap(segment_y[1] + segment_height + BACK_GAP, ROW_HEIGHT, core[1], "up")
    for index, orient in enumerate(["MX", "R0", "MX", "R0", "MX"]):
        add_macro(SEGMENT, index, columns[2], segment_y[index], orient)
    segment_top = round(segment_y[0] + segment_height, 4)
    east_band = core[3] - segment_top

    # block the slits between back-to-back macros
    def slit(x, low_top, high_bottom):
        blockages.append({"kind": "hard", "box": [x, low_top, round(x + bin_width, 4), high_bottom]})

    slit(columns[0], round(lower_high + bin_height, 4), upper_low)
    slit(columns[1], round(lower_high + bin_height, 4), upper_low)
    slit(columns[2], round(lower_high + bin_height, 4), upper_low)
    slit(columns[2], round(segment_y[1] + segment_height, 4), segment_y[0])
    slit(columns[2], round(segment_y[3] + segment_height, 4), segment_y[2])

    # keep cells out of the mouths where the shared channels open into the
    # column channels, so that the buses leaving a channel find free tracks
    mouths = [(round(upper_low + bin_height, 4), upper_high), (round(lower_low + bin_height, 4), lower_high)]
    for low, high in mouths:
        for left in range(2):
            x0 = round(columns[left] + bin_width, 4)
            blockages.append({"kind": "soft", "box": [x0, low, columns[left + 1], high]})

    # keep cells out of the column channel between the west and centre columns
    # beside the back-to-back banks, which carries the bin store's vertical buses
    # between the two pairs' channels
    x0 = round(columns[0] + bin_width, 4)
    blockages.append({"kind": "soft", "box": [x0, lower_high, columns[1], round(upper_low + bin_height, 4)]})

    # place the pins and the through-bus regions
    east_floor = segment_top + PIN_CLEARANCE
    west_floor = max(upper_top + PIN_CLEARANCE, strip + STRIP_PIN_CLEARANCE)
    groups, regions = place_pins(ports, core, die, east_floor, west_floor, segment_top)
    return {
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "utilization": round(utilization, 4),
        "strip_utilization": round(strip_utilization, 4),
        "aspect": round(core_width / core_height, 4),
        "die": die,
        "core": core,
        "strip": strip,
        "strip_die": [0.0, strip, die_width, die_height],
        "strip_core": strip_core,
        "logic_band": round(core[3] - upper_top, 4),
        "logic_band_east": round(east_band, 4),
        "pin_channel": PIN_CHANNEL,
        "column_channel": round(columns[1] - columns[0] - bin_width, 4),
        "columns": columns,
        "macros": macros,
        "blockages": blockages,
        "pin_groups": groups,
        "regions": regions,
        "strip_pin_clearance": STRIP_PIN_CLEARANCE,
        "through_stages": THROUGH_STAGES,
    }


def build_deep(cell_area, ports, sizes):
    for master in (SEGMENT, DEEP_BIN):
        if master in sizes and sizes[master] != MACRO_SIZE[master]:
            fail(f"{master} is {sizes[master]} in its LEF, not {MACRO_SIZE[master]}")
    segment_width, segment_height = MACRO_SIZE[SEGMENT]
    bin_width, bin_height = MACRO_SIZE[DEEP_BIN]
    macro_area = 5 * segment_width * segment_height + 5 * bin_width * bin_height
    total_area = cell_area + macro_area

    # size the core and die
    core_area = total_area / UTILIZATION
    core_width = snap(math.sqrt(core_area * ASPECT), SITE_WIDTH, mode="up")
    core_height = snap(core_area / core_width, ROW_HEIGHT, mode="up")
    die_width = round(core_width + 2 * MARGIN_X, 4)
    die_height = round(core_height + 2 * MARGIN_Y, 4)
    core = [MARGIN_X, MARGIN_Y, round(MARGIN_X + core_width, 4), round(MARGIN_Y + core_height, 4)]
    die = [0.0, 0.0, die_width, die_height]
    utilization = total_area / (core_width * core_height)

    # place the columns
    field_width = 3 * bin_width + 2 * COLUMN_CHANNEL
    side = (core_width - field_width) / 2
    if side < 0:
        fail(f"core width {core_width} um is under the macro field's {field_width} um")
    columns = [snap(core[0] + side + index * (bin_width + COLUMN_CHANNEL), TRACK_X) for index in range(3)]

    macros = []
    blockages = []

    def add_macro(master, index, x, y, orient):
        width, height = MACRO_SIZE[master]
        macros.append({"master": master, "pattern": GROUP_PATTERN[master], "index": index,
                       "x": x, "y": y, "orient": orient, "box": [x, y, round(x + width, 4), round(y + height, 4)],
                       "pin_edge": "south" if orient == "R0" else "north"})

    def below(top, height, spacing=0.0):
        return snap(top - spacing - height, ROW_HEIGHT, core[1], "down")

    # Stack the east column from the bottom up, so that the tallest column sets the
    # logic band: bank 4 (MX, pins up) under its 80 um channel, then the segment store
    # as in the base, its top SRAM facing the logic band.
    bank4_y = snap(core[1] + FIELD_CLEARANCE, ROW_HEIGHT, core[1], "up")
    segment_y = [0.0] * 5
    segment_y[4] = snap(bank4_y + bin_height + PIN_CHANNEL, ROW_HEIGHT, core[1], "up")
    segment_y[3] = snap(segment_y[4] + segment_height + 2 * PIN_CHANNEL, ROW_HEIGHT, core[1], "up")
    segment_y[2] = snap(segment_y[3] + segment_height + BACK_GAP, ROW_HEIGHT, core[1], "up")
    segment_y[1] = snap(segment_y[2] + segment_height + 2 * PIN_CHANNEL, ROW_HEIGHT, core[1], "up")
    segment_y[0] = snap(segment_y[1] + segment_height + BACK_GAP, ROW_HEIGHT, core[1], "up")
    field_top = snap(segment_y[0] + segment_height, ROW_HEIGHT, core[1], "up")
    logic_band = round(core[3] - field_top, 4)
    if logic_band < LOGIC_BAND:
        fail(f"logic band of {logic_band:.2f} um is under {LOGIC_BAND} um")
    add_macro(DEEP_BIN, 4, columns[2], bank4_y, "MX")
    for index, orient in enumerate(["MX", "R0", "MX", "R0", "MX"]):
        add_macro(SEGMENT, index, columns[2], segment_y[index], orient)

    # west and centre columns: bank 2c on top (R0, pins down), bank 2c+1 under it (MX, pins up)
    high = below(field_top, bin_height)
    low = below(high, bin_height, 2 * PIN_CHANNEL)
    for column in range(2):
        add_macro(DEEP_BIN, 2 * column, columns[column], high, "R0")
        add_macro(DEEP_BIN, 2 * column + 1, columns[column], low, "MX")

    # block the slits between back-to-back segment SRAMs
    for upper, lower in ((0, 1), (2, 3)):
        blockages.append({"kind": "hard", "box": [columns[2], round(segment_y[lower] + segment_height, 4),
                                                  round(columns[2] + bin_width, 4), segment_y[upper]]})

    # keep cells out of the mouths where the bank channels open into the column channels
    mouth = (round(low + bin_height, 4), high)
    for left in range(2):
        blockages.append({"kind": "soft", "box": [round(columns[left] + bin_width, 4), mouth[0], columns[left + 1], mouth[1]]})

    # place the pins and the through-bus regions
    groups, regions = place_pins(ports, core, die, field_top + PIN_CLEARANCE, field_top + PIN_CLEARANCE, field_top)

    # Spread the spare islands: a grid over the logic band, three down each column
    # channel, one in each bank channel and one in each side strip.
    spares = []
    band_rows = 2
    band_columns = 7
    for row in range(band_rows):
        y = field_top + logic_band * (row + 0.5) / band_rows
        for column in range(band_columns):
            spares.append(("logic band", core[0] + core_width * (column + 0.5) / band_columns, y))
    field_bottom = bank4_y
    for left in range(2):
        x = (columns[left] + bin_width + columns[left + 1]) / 2
        for row in range(3):
            spares.append(("column channel", x, field_bottom + (field_top - field_bottom) * (row + 0.5) / 3))
    for column in range(2):
        spares.append(("bank channel", columns[column] + bin_width / 2, (low + bin_height + high) / 2))
    spares.append(("bank channel", columns[2] + bin_width / 2, (bank4_y + bin_height + segment_y[4]) / 2))
    middle = (field_bottom + field_top) / 2
    spares.append(("side strip", (core[0] + columns[0]) / 2, middle))
    spares.append(("side strip", (columns[2] + bin_width + core[2]) / 2, middle))
    spares = [{"region": region, "x": snap(x, SITE_WIDTH, core[0]), "y": snap(y, ROW_HEIGHT, core[1], "down")}
              for region, x, y in spares]

    return {
        "layout": "deep",
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "utilization": round(utilization, 4),
        "utilization_window": [UTILIZATION_FLOOR, UTILIZATION],
        "aspect": round(core_width / core_height, 4),
        "die": die,
        "core": core,
        "strip": None,
        "logic_band": logic_band,
        "field_top": field_top,
        "pin_channel": PIN_CHANNEL,
        "column_channel": round(columns[1] - columns[0] - bin_width, 4),
        "column_width": bin_width,
        "columns": columns,
        "macros": macros,
        "blockages": blockages,
        "pin_groups": groups,
        "regions": regions,
        "spares": spares,
        "through_stages": THROUGH_STAGES,
    }


def build_lp(cell_area, ports, sizes, strip_cell_area=None):
    # keep release 1.0's frame: north edge, macros, pins, blockages and regions
    frame = build(FRAME_CELL_AREA, ports, sizes)
    core = frame["core"]
    width = core[2] - core[0]
    height = core[3] - core[1]
    total_area = cell_area + frame["macro_area_um2"]
    strip_cell_area = cell_area if strip_cell_area is None else strip_cell_area
    strip_total = strip_cell_area + frame["macro_area_um2"]

    def utilization(rows, total=total_area):
        return total / (width * (height - rows * ROW_HEIGHT))

    # move the south edge north by whole rows
    base_rows = math.floor((height - total_area / (UTILIZATION * width)) / ROW_HEIGHT + 1e-9)
    strip_rows = math.floor((height - strip_total / (STRIP_UTILIZATION * width)) / ROW_HEIGHT + 1e-9)
    if base_rows < 0 or utilization(base_rows) < UTILIZATION_FLOOR:
        fail(f"{cell_area:.0f} um2 of cells gives {100 * utilization(max(base_rows, 0)):.2f}% in release 1.0's frame, "
             f"outside {100 * UTILIZATION_FLOOR:.1f}% to {100 * UTILIZATION:.1f}%")
    south = round(base_rows * ROW_HEIGHT, 4)
    strip = round(strip_rows * ROW_HEIGHT, 4)
    die_width, die_height = frame["die"][2], frame["die"][3]

    # keep the macros' halo and the side pins clear of either south edge
    lowest_macro = min(macro["y"] for macro in frame["macros"])
    lowest_pin = min(min(group["start"], group["start"] + group["pitch"] * (group["count"] - 1))
                     for group in frame["pin_groups"] if group["edge"] in ("west", "east"))
    for label, edge in (("lp", south), ("lp-strip", strip)):
        clearance = lowest_macro - (edge + MARGIN_Y)
        if clearance < FIELD_CLEARANCE:
            fail(f"{label}: the core's south edge at {edge + MARGIN_Y:.2f} um comes within {clearance:.2f} um "
                 f"of the lowest macro, under its halo of {FIELD_CLEARANCE} um")
        if lowest_pin - edge < STRIP_PIN_CLEARANCE:
            fail(f"{label}: the lowest west or east pin at {lowest_pin:.2f} um lies {lowest_pin - edge:.2f} um "
                 f"above the south edge, under {STRIP_PIN_CLEARANCE} um")

    plan = dict(frame)
    plan.update({
        "layout": "lp",
        "cell_area_um2": round(cell_area, 1),
        "strip_cell_area_um2": round(strip_cell_area, 1),
        "frame_die": frame["die"],
        "frame_cell_area_um2": FRAME_CELL_AREA,
        "south": south,
        "south_rows": base_rows,
        "die": [0.0, south, die_width, die_height],
        "core": [core[0], round(core[1] + south, 4), core[2], core[3]],
        "utilization": round(utilization(base_rows), 4),
        "utilization_window": [UTILIZATION_FLOOR, UTILIZATION],
        "strip": strip,
        "strip_rows": strip_rows,
        "strip_die": [0.0, strip, die_width, die_height],
        "strip_core": [core[0], round(core[1] + strip, 4), core[2], core[3]],
        "strip_utilization": round(utilization(strip_rows, strip_total), 4),
        "strip_utilization_next_row": round(utilization(strip_rows + 1, strip_total), 4),
        "macro_halo": FIELD_CLEARANCE,
        "macro_clearance": round(lowest_macro - (strip + MARGIN_Y), 4),
        "lowest_side_pin": lowest_pin,
    })
    return plan


def build_compact(cell_area, ports, sizes, gap_shares=None, align="bottom", gap_blockage="hard"):
    for master in (SEGMENT, BIN):
        if master in sizes and sizes[master] != MACRO_SIZE[master]:
            fail(f"{master} is {sizes[master]} in its LEF, not {MACRO_SIZE[master]}")
    segment_width, segment_height = MACRO_SIZE[SEGMENT]
    bin_width, bin_height = MACRO_SIZE[BIN]
    macro_area = 5 * segment_width * segment_height + 10 * bin_width * bin_height
    total_area = cell_area + macro_area

    # size the core: rows for a die of COMPACT_ASPECT, then sites for COMPACT_UTILIZATION
    core_area = total_area / COMPACT_UTILIZATION
    a = COMPACT_ASPECT
    b = a * 2 * MARGIN_Y - 2 * MARGIN_X
    height = (-b + math.sqrt(b * b + 4 * a * core_area)) / (2 * a)
    rows = math.ceil(height / ROW_HEIGHT - 1e-9)
    core_height = round(rows * ROW_HEIGHT, 4)
    sites = round(core_area / core_height / SITE_WIDTH)
    core_width = round(sites * SITE_WIDTH, 4)
    die_width = round(core_width + 2 * MARGIN_X, 4)
    die_height = round(core_height + 2 * MARGIN_Y, 4)
    core = [MARGIN_X, MARGIN_Y, round(MARGIN_X + core_width, 4), round(MARGIN_Y + core_height, 4)]
    die = [0.0, 0.0, die_width, die_height]
    utilization = total_area / (core_width * core_height)
    aspect = die_width / die_height
    if not COMPACT_ASPECT_RANGE[0] <= aspect <= COMPACT_ASPECT_RANGE[1]:
        fail(f"die {die_width} x {die_height} um is {aspect:.4f} to 1, outside {COMPACT_ASPECT_RANGE}")
    if die_width * die_height > COMPACT_DIE_AREA:
        fail(f"die of {die_width * die_height:.0f} um2 exceeds {COMPACT_DIE_AREA:.0f} um2")

    # Share the width that no macro covers between the outer margins and the column channels.
    # The east column's west edge lies on the global router's 7.2 um grid, because a grid cell
    # part covered by the top segment SRAM overflowed at the corner where the column channel
    # opens into the band.
    free = core_width - 3 * bin_width
    if free < 4 * 2 * ROW_HEIGHT:
        fail(f"core width {core_width} um leaves {free:.2f} um beside three columns")
    shares = COMPACT_GAP_SHARES if gap_shares is None else gap_shares
    if len(shares) != 4 or abs(sum(shares) - 1) > 1e-6:
        fail(f"gap shares {shares} are not four shares that add up to 1")
    columns = []
    x = core[0]
    for index in range(3):
        x += free * shares[index]
        columns.append(snap(x, GCELL if index == 2 else TRACK_X, mode="up" if index == 2 else "nearest"))
        x += bin_width

    macros = []
    blockages = []

    def add_macro(master, index, x, y, orient):
        width, height = MACRO_SIZE[master]
        macros.append({"master": master, "pattern": GROUP_PATTERN[master], "index": index,
                       "x": x, "y": y, "orient": orient, "box": [x, y, round(x + width, 4), round(y + height, 4)],
                       "pin_edge": "south" if orient == "R0" else "north"})

    def above(y, height, spacing):
        return snap(y + height + spacing, ROW_HEIGHT, core[1], "up")

    def below(top, height, spacing=0.0):
        return snap(top - spacing - height, ROW_HEIGHT, core[1], "down")

    # Stack the east column from the bottom up, so that it sets the logic band: bank pair 4
    # (bank 9 MX, pins up, under bank 8 R0), then the segment store back to back above it,
    # two facing pairs and a top SRAM whose pins face the band.
    bank9_y = snap(core[1] + FIELD_CLEARANCE, ROW_HEIGHT, core[1], "up")
    bank8_y = above(bank9_y, bin_height, 2 * PIN_CHANNEL)
    segment_y = [0.0] * 5
    segment_y[4] = above(bank8_y, bin_height, BACK_GAP)
    segment_y[3] = above(segment_y[4], segment_height, 2 * PIN_CHANNEL)
    segment_y[2] = above(segment_y[3], segment_height, BACK_GAP)
    segment_y[1] = above(segment_y[2], segment_height, 2 * PIN_CHANNEL)
    segment_y[0] = above(segment_y[1], segment_height, BACK_GAP)
    field_top = round(segment_y[0] + segment_height, 4)
    logic_band = round(core[3] - field_top, 4)
    if logic_band < PIN_CHANNEL + 2 * PIN_CLEARANCE:
        fail(f"logic band of {logic_band:.2f} um leaves no channel in front of the top segment SRAM")
    add_macro(BIN, 8, columns[2], bank8_y, "R0")
    add_macro(BIN, 9, columns[2], bank9_y, "MX")
    for index, orient in enumerate(["MX", "R0", "MX", "R0", "MX"]):
        add_macro(SEGMENT, index, columns[2], segment_y[index], orient)

    # West and centre columns: two facing bank pairs each, pairs 0 and 2 west and 1 and 3 in
    # the centre as in the base, aligned to the band or to the core's south edge
    if align == "top":
        upper_high = below(field_top, bin_height)
        upper_low = below(upper_high, bin_height, 2 * PIN_CHANNEL)
        lower_high = below(upper_low, bin_height, BACK_GAP)
        lower_low = below(lower_high, bin_height, 2 * PIN_CHANNEL)
        if lower_low < core[1] + FIELD_CLEARANCE - 1e-6:
            fail("the west and centre columns reach under the core")
    else:
        lower_low = bank9_y
        lower_high = above(lower_low, bin_height, 2 * PIN_CHANNEL)
        upper_low = above(lower_high, bin_height, BACK_GAP)
        upper_high = above(upper_low, bin_height, 2 * PIN_CHANNEL)
        if upper_high + bin_height > field_top + 1e-6:
            fail("the west and centre columns reach over the field")
    for pair, (column, high, low) in enumerate([
            (0, upper_high, upper_low), (1, upper_high, upper_low),
            (0, lower_high, lower_low), (1, lower_high, lower_low)]):
        add_macro(BIN, 2 * pair, columns[column], high, "R0")
        add_macro(BIN, 2 * pair + 1, columns[column], low, "MX")
    column_top = round(upper_high + bin_height, 4)
    column_bottom = lower_low

    # block the slits between back-to-back macros
    def slit(x, low_top, high_bottom):
        blockages.append({"kind": "hard", "box": [x, low_top, round(x + bin_width, 4), high_bottom]})

    for column in range(2):
        slit(columns[column], round(lower_high + bin_height, 4), upper_low)
    slit(columns[2], round(bank8_y + bin_height, 4), segment_y[4])
    slit(columns[2], round(segment_y[3] + segment_height, 4), segment_y[2])
    slit(columns[2], round(segment_y[1] + segment_height, 4), segment_y[0])

    # Keep logic out of the outer margins and column channels beside the field, up to the
    # higher column beside each, because they carry the vertical buses between the band and
    # the field on Metal2 and Metal4. A hard blockage left the least overflow in the trials,
    # a partial one (10%) more, and a soft one kept no logic out.
    tops = [column_top, column_top, field_top]
    edges = [core[0]] + [x for column in columns for x in (column, round(column + bin_width, 4))] + [core[2]]
    gaps = []
    for index, (left, right) in enumerate(zip(edges[0::2], edges[1::2])):
        top = max(tops[max(index - 1, 0)], tops[min(index, 2)])
        gaps.append([left, right])
        blockage = {"kind": gap_blockage, "box": [left, core[1], right, top]}
        if gap_blockage == "partial":
            blockage["density"] = GAP_DENSITY
        blockages.append(blockage)

    # Block the rows under the west and centre columns where they are aligned to the band,
    # since their nets would cross the gaps twice
    if align == "top" and column_bottom - core[1] > 2 * ROW_HEIGHT:
        blockages.append({"kind": "hard", "box": [core[0], core[1], columns[2], column_bottom]})

    # place the pins and the through-bus regions inside the band's height
    floor = field_top + PIN_CLEARANCE
    groups, regions = place_pins(ports, core, die, floor, floor, field_top, west_slots=True)

    return {
        "layout": "compact",
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "utilization": round(utilization, 4),
        "utilization_window": list(COMPACT_WINDOW),
        "aspect": round(aspect, 4),
        "core_aspect": round(core_width / core_height, 4),
        "sites": sites,
        "rows": rows,
        "die": die,
        "die_area_um2": round(die_width * die_height, 1),
        "core": core,
        "strip": None,
        "logic_band": logic_band,
        "field_top": field_top,
        "column_align": align,
        "column_top": column_top,
        "column_bottom": column_bottom,
        "pin_channel": PIN_CHANNEL,
        "column_channel": round(columns[1] - columns[0] - bin_width, 4),
        "column_width": bin_width,
        "columns": columns,
        "gaps": gaps,
        "free_width": round(free, 4),
        "macros": macros,
        "blockages": blockages,
        "pin_groups": groups,
        "regions": regions,
        "through_stages": THROUGH_STAGES,
    }


def tcl_list(values):
    parts = []
    for value in values:
        if isinstance(value, (list, tuple)):
            parts.append("{" + tcl_list(value) + "}")
        elif isinstance(value, float):
            parts.append(f"{value:.4f}".rstrip("0").rstrip("."))
        else:
            text = str(value)
            parts.append("{" + text + "}" if re.search(r"[\s\[\]$\\{}]", text) else text)
    return " ".join(parts)


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return False
    with open(path, "w") as handle:
        handle.write(text)
    return True


def write_outputs(plan, folder):
    os.makedirs(folder, exist_ok=True)
    die = plan["die"]
    core = plan["core"]
    if plan.get("layout") in ("deep", "compact"):
        make = [
            "# written by flow/floorplan.py",
            f"export DIE_AREA = {tcl_list(die)}",
            f"export CORE_AREA = {tcl_list(core)}",
            "",
        ]
    else:
        make = [
            "# written by flow/floorplan.py",
            "ifneq ($(filter " + ("lp-strip" if plan.get("layout") == "lp" else "strip strip-eco fast-strip") + ",$(FLOW_VARIANT)),)",
            f"export DIE_AREA = {tcl_list(plan['strip_die'])}",
            f"export CORE_AREA = {tcl_list(plan['strip_core'])}",
            "else",
            f"export DIE_AREA = {tcl_list(die)}",
            f"export CORE_AREA = {tcl_list(core)}",
            "endif",
            "",
        ]
    lines = ["# written by flow/floorplan.py", f"set floorplan_die {{{tcl_list(die)}}}",
             f"set floorplan_strip {round((plan['strip'] or 0) - plan.get('south', 0), 4)}", "set floorplan_macros {"]
    if plan.get("layout") == "lp":
        lines.insert(2, f"set floorplan_south {plan['south']}")
    for macro in plan["macros"]:
        lines.append("  {" + tcl_list([macro["master"], macro["pattern"], macro["index"],
                                       macro["x"], macro["y"], macro["orient"]]) + "}")
    lines += ["}", "set floorplan_pins {"]
    for group in plan["pin_groups"]:
        lines.append("  {" + tcl_list([group["name"], group["edge"], group["layer"], group["fixed"],
                                       group["start"], group["pitch"], group["count"],
                                       group["patterns"]]) + "}")
    lines += ["}", "set floorplan_blockages {"]
    for blockage in plan["blockages"]:
        lines.append("  {" + tcl_list([blockage["kind"], blockage["box"]] + ([blockage["density"]] if "density" in blockage else [])) + "}")
    lines += ["}", "set floorplan_regions {"]
    for region in plan["regions"]:
        lines.append("  {" + tcl_list([region["name"], region["pattern"], region["box"]]) + "}")
    lines += ["}"]
    if "spares" in plan:
        lines.append("set floorplan_spares {")
        for index, spare in enumerate(plan["spares"]):
            lines.append("  {" + tcl_list([f"i{index:02d}", spare["x"], spare["y"]]) + "}")
        lines.append("}")
    lines.append("")
    changed = write_if_changed(os.path.join(folder, "floorplan.mk"), "\n".join(make))
    changed |= write_if_changed(os.path.join(folder, "floorplan.tcl"), "\n".join(lines))
    changed |= write_if_changed(os.path.join(folder, "floorplan.json"), json.dumps(plan, indent=1) + "\n")
    return changed


def main():
    parser = argparse.ArgumentParser(description="Derive the psch floorplan")
    parser.add_argument("--cell-area", type=float, help="cell area after tree and repair, um2")
    parser.add_argument("--netlist", help="synthesized netlist, for its ports and cell area")
    parser.add_argument("--strip-cell-area", type=float,
                        help="with --layout lp, the strip revision's own cell area, um2 (default: --cell-area)")
    parser.add_argument("--growth", type=float, default=1.2, help="growth from netlist to routed cell area")
    parser.add_argument("--scan-area", type=float, default=15.0, help="added area per flop for scan, um2")
    parser.add_argument("--cell-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    parser.add_argument("--macro-lef", nargs="*", default=[
        os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef", name + ".lef")
        for name in (SEGMENT, BIN, DEEP_BIN)])
    parser.add_argument("--gap-shares", type=lambda text: [float(value) for value in text.split(",")],
                        help="with --layout compact, the shares of the width beside the columns for the west margin, "
                             "the two column channels and the east margin, comma-separated")
    parser.add_argument("--align", choices=["top", "bottom"], default="bottom",
                        help="with --layout compact, align the west and centre columns to the band or to the south edge")
    parser.add_argument("--gap-blockage", choices=["soft", "partial", "hard"], default="hard",
                        help="with --layout compact, the placement blockage over the gaps beside the columns")
    parser.add_argument("--layout", choices=["base", "deep", "lp", "compact"], default="base",
                        help="base: the releases' macro field; deep: the derivative's five 1024x64 banks; "
                             "lp: release 1.0's frame with the south edge moved north")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk, .tcl and .json")
    args = parser.parse_args()

    ports = PORTS
    cell_area = args.cell_area
    if args.netlist:
        ports = read_netlist_ports(args.netlist)
        area, flops = netlist_cell_area(args.netlist, args.cell_lef)
        estimate = (area + flops * args.scan_area) * args.growth
        print(f"floorplan: netlist cells {area:.0f} um2, {flops} flops, "
              f"{estimate:.0f} um2 after scan and {args.growth:.2f} growth")
        if cell_area is None:
            cell_area = estimate
    if cell_area is None:
        cell_area = CELL_AREA
    sizes = read_lef_sizes([path for path in args.macro_lef if os.path.exists(path)])

    if args.layout == "deep":
        plan = build_deep(cell_area, ports, sizes)
        changed = write_outputs(plan, args.out)
        die = plan["die"]
        print(f"floorplan: cells {cell_area:.0f} um2, die {die[2]:.2f} x {die[3]:.2f} um "
              f"({die[2] * die[3]:.0f} um2), utilization {100 * plan['utilization']:.2f}%, "
              f"logic band {plan['logic_band']:.2f} um, {len(plan['spares'])} spare islands")
        print(f"floorplan: {'wrote' if changed else 'unchanged'} {args.out}/floorplan.{{mk,tcl,json}}")
        return
    if args.layout == "compact":
        plan = build_compact(cell_area, ports, sizes, args.gap_shares, args.align, args.gap_blockage)
        changed = write_outputs(plan, args.out)
        die = plan["die"]
        print(f"floorplan: cells {cell_area:.0f} um2, core {plan['sites']} sites x {plan['rows']} rows, "
              f"die {die[2]:.2f} x {die[3]:.2f} um ({plan['die_area_um2']:.0f} um2, {plan['aspect']:.4f} to 1), "
              f"utilization {100 * plan['utilization']:.2f}%, logic band {plan['logic_band']:.2f} um, "
              f"gaps {' '.join(f'{right - left:.2f}' for left, right in plan['gaps'])} um")
        print(f"floorplan: {'wrote' if changed else 'unchanged'} {args.out}/floorplan.{{mk,tcl,json}}")
        return
    if args.layout == "lp":
        plan = build_lp(cell_area, ports, sizes, args.strip_cell_area)
        changed = write_outputs(plan, args.out)
        print(f"floorplan: cells {cell_area:.0f} um2 (lp) and {plan['strip_cell_area_um2']:.0f} um2 (lp-strip) in release 1.0's frame, lp south edge {plan['south']:.2f} um "
              f"({plan['south_rows']} rows, {100 * plan['utilization']:.2f}%), lp-strip south edge {plan['strip']:.2f} um "
              f"({plan['strip_rows']} rows, {100 * plan['strip_utilization']:.2f}%, "
              f"{100 * plan['strip_utilization_next_row']:.2f}% with one row more), "
              f"{plan['macro_clearance']:.2f} um from the strip core to the lowest macro")
        print(f"floorplan: {'wrote' if changed else 'unchanged'} {args.out}/floorplan.{{mk,tcl,json}}")
        return
    plan = build(cell_area, ports, sizes)
    changed = write_outputs(plan, args.out)
    die = plan["die"]
    print(f"floorplan: cells {cell_area:.0f} um2, die {die[2]:.2f} x {die[3]:.2f} um, "
          f"utilization {100 * plan['utilization']:.1f}%, strip {plan['strip']:.2f} um "
          f"({100 * plan['strip_utilization']:.1f}%), logic band {plan['logic_band']:.2f} um "
          f"({plan['logic_band_east']:.2f} um at the east)")
    print(f"floorplan: {'wrote' if changed else 'unchanged'} {args.out}/floorplan.{{mk,tcl,json}}")


if __name__ == "__main__":
    main()
