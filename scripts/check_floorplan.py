#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ============================================================================
import argparse
import collections
import math
import re
import sys

CHAIN_LIMIT = 1024
CHAIN_SPREAD = 1
CHANNEL_LIMIT_UM = 10.0
DIE_LIMIT_UM2 = 76000.0
ON_GRID_UM = 0.0015
TOLERANCE_PCT = 1.0
ASPECT_TOLERANCE = 0.02

FLOP_MASTERS = re.compile(r"^(DFF|SDF)")
PLAIN_FLOPS = re.compile(r"^(DFFHQN|DFFHQx|DFFLQ)")
SCAN_FLOPS = re.compile(r"^SDF")
BUFFERS = re.compile(r"^(BUF|INV|HB)")
SYNCHRONIZER = re.compile(r"sync[./\\]")
# Spare cells stay plain flops and held gates, off the chains (specification, section 13)
SPARE = re.compile(r"^spare_")
LAYER_NUMBER = re.compile(r"^M(\d+)$")

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*export\s+(\w+)\s*\??=\s*([^#]*)", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef(paths):
    macros = {"_sites": {}}
    for path in paths:
        name = None
        site = None
        pin = None
        section = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and name is None:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    macros["_sites"][site] = float(words[3])
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "pins": {}, "obs": [], "pin_shapes": []}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    section = "pin"
                    macros[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and section == "pin":
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and section == "pin":
                    macros[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "OBS":
                    section = "obs"
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer:
                    rect = tuple(float(value) for value in words[1:5])
                    if section == "obs":
                        macros[name]["obs"].append((layer, rect))
                    elif section == "pin":
                        use = macros[name]["pins"][pin]["use"]
                        macros[name]["pin_shapes"].append((pin, use, layer, rect))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                    section = None
    return macros


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(\w+)\s+(\d+)\s*;(.*?)^END \1", text, re.S | re.M):
        sections[match.group(1)] = match.group(3)
    return sections


def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        count = int(match.group(4)) * int(match.group(5))
        step = max(int(match.group(6)), int(match.group(7))) / units
        design["rows"].append((match.group(1), x, y, count, step))
    design["tracks"] = {}
    for axis, start, step, layer in re.findall(r"^TRACKS (X|Y) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+)", text, re.M):
        design["tracks"].setdefault((layer, axis), (int(start) / units, int(step) / units))
    sections = def_sections(text)

    components = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", sections.get("COMPONENTS", ""), re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        entry = {"master": match.group(2), "placed": bool(place)}
        if place:
            entry["x"] = int(place.group(2)) / units
            entry["y"] = int(place.group(3)) / units
            entry["orient"] = place.group(4)
        components[match.group(1)] = entry
    design["components"] = components

    pins = {}
    for match in re.finditer(r"-\s+(\S+)\s+\+ NET (\S+)(.*?);", sections.get("PINS", ""), re.S):
        body = match.group(3)
        use = re.search(r"\+ USE (\w+)", body)
        shapes = []
        for port in re.split(r"\+ PORT", body):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            origin = (int(place.group(1)), int(place.group(2)))
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [transform(place.group(3), int(x), int(y)) for x, y in ((x1, y1), (x2, y2))]
                xs = [origin[0] + corner[0] for corner in corners]
                ys = [origin[1] + corner[1] for corner in corners]
                shapes.append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
        pins[match.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    design["pins"] = pins

    design["blockages"] = [
        (layer, int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units)
        for layer, x1, y1, x2, y2 in re.findall(
            r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
            sections.get("BLOCKAGES", ""), re.S)]

    design["regions"] = {}
    for match in re.finditer(r"-\s+(\S+)((?:\s*\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)",
                             sections.get("REGIONS", "")):
        boxes = [tuple(int(value) / units for value in box) for box in
                 re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))]
        design["regions"][match.group(1)] = boxes

    design["wires"] = wires_of(sections.get("SPECIALNETS", ""), units, special=True)
    design["wires"] += wires_of(sections.get("NETS", ""), units, special=False)

    nets = {}
    for match in re.finditer(r"-\s+(\S+)(.*?);", sections.get("NETS", ""), re.S):
        body = match.group(2).split("+")[0]
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", body)
    design["nets"] = nets
    return design


def wires_of(section, units, special):
    """Segments as (net, layer, x1, y1, x2, y2, special); vias are left out."""
    wires = []
    for match in re.finditer(r"-\s+(\S+)(.*?);", section, re.S):
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", match.group(2))[1:]:
            layer = segment.split()[0]
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                if previous is not None:
                    wires.append((match.group(1), layer, min(previous[0], x), min(previous[1], y),
                                  max(previous[0], x), max(previous[1], y), special))
                previous = (x, y)
    return wires


def netlist_area(path, macros):
    area = 0.0
    with open(path) as handle:
        for match in re.finditer(r"^\s*(\w+)\s+\\?\S+\s*\(", handle.read(), re.M):
            size = macros.get(match.group(1), {}).get("size")
            if size:
                area += size[0] * size[1]
    return area


def layer_number(name):
    match = LAYER_NUMBER.match(name)
    return int(match.group(1)) if match else 0


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = []
        self.passes = []

    def check(self, rule, ok, detail):
        (self.passes if ok else self.failures).append(f"{rule}: {detail}")


def check_utilization(report, design, macros, settings, netlist):
    core = sum(count * step * macros["_sites"][site] for site, _, _, count, step in design["rows"])
    area = netlist_area(netlist, macros)
    start = 100.0 * area / core
    target = float(settings["TILE_UTILIZATION"])
    report.check("utilization", abs(start - target) <= TOLERANCE_PCT,
                 f"synthesized {area:.1f} um2 on a core of {core:.1f} um2 is {start:.2f} %, "
                 f"target {target:.0f} %")


def check_outline(report, design, macros, settings):
    rows = design["rows"]
    left = min(x for _, x, _, _, _ in rows)
    right = max(x + count * step for _, x, _, count, step in rows)
    bottom = min(y for _, _, y, _, _ in rows)
    top = max(y + macros["_sites"][site] for site, _, y, _, _ in rows)
    ratio = (right - left) / (top - bottom)
    target = float(settings["TILE_ASPECT"])
    report.check("outline", abs(ratio / target - 1.0) <= ASPECT_TOLERANCE,
                 f"core {right - left:.3f} x {top - bottom:.3f} um, ratio {ratio:.3f}, target {target:.0f}:1")


def check_band(report, design, settings, abstract):
    layer = settings["TILE_RESERVED_LAYER"]
    share = float(settings["TILE_RESERVED_SHARE"])
    die = design["die"]
    height = die[3] - die[1]
    band_bottom = die[3] - share * height
    covered = [block for block in design["blockages"]
               if block[0] == layer and block[1] <= die[0] and block[3] >= die[2]
               and block[2] <= band_bottom + 0.1 and block[4] >= die[3]]
    report.check("band blockage", bool(covered),
                 f"{layer} blockage over y >= {band_bottom:.3f} um" + ("" if covered else " missing"))

    intruders = [f"{net} {x1:.2f},{y1:.2f}" for net, wire_layer, x1, y1, x2, y2, _ in design["wires"]
                 if wire_layer == layer and y2 > band_bottom]
    for name, pin in design["pins"].items():
        intruders += [f"pin {name}" for shape in pin["shapes"]
                      if shape[0] == layer and shape[4] > band_bottom]
    report.check("band free", not intruders,
                 f"{len(intruders)} tile shapes on {layer} in the band {intruders[:3]}")

    if abstract is None:
        return
    tile = abstract.get("tsort_tile")
    if tile is None:
        report.check("abstract", False, "no tsort_tile in the abstract LEF")
        return
    # The band's lower edge is snapped down to a track, so it may start a
    # little under the nominal third
    obstructions = [rect for obs_layer, rect in tile["obs"] if obs_layer == layer]
    closed_below = any(rect[0] <= 0.0 and rect[1] <= 0.0 and rect[2] >= die[2] - 0.01
                       and rect[3] >= band_bottom - 0.2 for rect in obstructions)
    open_band = all(rect[3] <= band_bottom + 0.01 for rect in obstructions)
    pins_in_band = [pin for pin, _, pin_layer, rect in tile["pin_shapes"]
                    if pin_layer == layer and rect[3] > band_bottom]
    report.check("abstract band", closed_below and open_band and not pins_in_band,
                 f"{layer} obstruction below the band {'present' if closed_below else 'missing'}, "
                 f"band {'open' if open_band else 'obstructed'}, {len(pins_in_band)} pins in it")


def edge_of(shape, die):
    _, x1, y1, x2, y2 = shape
    edges = []
    if abs(x1 - die[0]) < 0.01:
        edges.append("west")
    if abs(x2 - die[2]) < 0.01:
        edges.append("east")
    if abs(y1 - die[1]) < 0.01:
        edges.append("south")
    if abs(y2 - die[3]) < 0.01:
        edges.append("north")
    return edges


def check_pin_sides(report, design, wanted):
    die = design["die"]
    wrong = []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        side = next((edge for pattern, edge in wanted if re.fullmatch(pattern, base)), None)
        if side is None:
            continue
        counted += 1
        if not pin["shapes"] or not all(side in edge_of(shape, die) for shape in pin["shapes"]):
            wrong.append(name)
    report.check("pin sides", counted > 0 and not wrong,
                 f"{counted} pins checked, {len(wrong)} off their edge {wrong[:4]}")


def check_layers(report, design, settings, prefix):
    top_layer = layer_number(settings[f"{prefix}_MAX_LAYER"])
    limit = {"TILE": 6, "TOP": 7}[prefix]
    report.check("routing layer setting", top_layer == limit,
                 f"{prefix}_MAX_LAYER is M{top_layer}, target M{limit}")
    high = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")
            for shape in pin["shapes"] if layer_number(shape[0]) > limit]
    high += [net for net, layer, *_, special in design["wires"]
             if not special and layer_number(layer) > limit]
    report.check("signal layers", not high, f"{len(high)} signal shapes above M{limit} {high[:3]}")
    if prefix == "TILE":
        supply = [net for net, layer, *_ in design["wires"] if layer_number(layer) > limit]
        report.check("supply layers", not supply, f"{len(supply)} supply shapes above M{limit}")


def check_macros(report, design, macros):
    die = design["die"]
    middle = (die[1] + die[3]) / 2.0
    tiles = {name: entry for name, entry in design["components"].items() if entry["master"] == "tsort_tile"}
    wrong = [f"{name} {entry.get('orient')}" for name, entry in tiles.items()
             if entry.get("orient") != ("N" if entry["y"] > middle else "FS")]
    report.check("tile orientation", len(tiles) == 8 and not wrong,
                 f"{len(tiles)} tiles, north row N (R0) and south row FS (MX), {len(wrong)} wrong {wrong[:2]}")

    width, height = macros["tsort_tile"]["size"]
    rows = collections.defaultdict(list)
    for entry in tiles.values():
        rows[round(entry["y"], 2)].append(entry["x"])
    gaps = [b - a - width for xs in rows.values() for a, b in zip(sorted(xs), sorted(xs)[1:])]
    widest = max(gaps) if gaps else math.inf
    report.check("channels", bool(gaps) and widest <= CHANNEL_LIMIT_UM and min(gaps) >= 0.0,
                 f"channels between tiles {min(gaps, default=0):.3f} to {widest:.3f} um, "
                 f"limit {CHANNEL_LIMIT_UM} um")

    sram_width = macros["fakeregfile_128x64"]["size"][0]
    faults = []
    memories = {name: entry for name, entry in design["components"].items()
                if entry["master"] == "fakeregfile_128x64"}
    for name, entry in memories.items():
        group = re.match(r"g_group\\?\[(\d+)\\?\]", name).group(1)
        # Pins lie on the west edge in R0 and FS, on the east edge mirrored
        pins_west = entry["orient"] in ("N", "FS")
        lane = lane_centre(design, group)
        if lane is None:
            faults.append(f"{name}: no lane found")
            continue
        centre = entry["x"] + sram_width / 2.0
        if pins_west != (lane < centre):
            faults.append(f"{name} {entry['orient']} faces away from lane {group}")
    report.check("memory pins", len(memories) == 8 and not faults,
                 f"{len(memories)} memories, {len(faults)} facing away from their lane {faults[:2]}")


def off_grid(value, origin, pitch, phase=0.0):
    """Distance of value from origin + phase + n * pitch."""
    offset = (value - origin - phase) % pitch
    return min(offset, pitch - offset)


def check_top_sizes(report, design, macros, settings):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    tile_width, tile_height = macros["tsort_tile"]["size"]
    sram_height = macros["fakeregfile_128x64"]["size"][1]
    channel = float(settings["TOP_CHANNEL"])
    margin_we = float(settings["TOP_MARGIN_WEST_EAST"])
    margin_ns = float(settings["TOP_MARGIN_NORTH_SOUTH"])
    halo = float(settings["TOP_MACRO_HALO"])
    band = float(settings["TOP_SPINE_BAND"])
    row_height = min(macros["_sites"].values())
    minimum = sram_height + 2 * halo + 2 * band
    spine = math.ceil(minimum / row_height - 1e-6) * row_height
    want_width = 2 * margin_we + 4 * tile_width + 3 * channel
    want_height = 2 * margin_ns + 2 * tile_height + spine
    report.check("die", abs(width - want_width) < 0.01 and abs(height - want_height) < 0.01
                 and width * height <= DIE_LIMIT_UM2,
                 f"die {width:.3f} x {height:.3f} um ({width * height:.0f} um2), derived "
                 f"{want_width:.3f} x {want_height:.3f} um, limit {DIE_LIMIT_UM2:.0f} um2")

    tiles = [entry for entry in design["components"].values() if entry["master"] == "tsort_tile"]
    middle = (die[1] + die[3]) / 2.0
    south_top = max((entry["y"] + tile_height for entry in tiles if entry["y"] < middle), default=0.0)
    north_bottom = min((entry["y"] for entry in tiles if entry["y"] > middle), default=0.0)
    measured = north_bottom - south_top
    report.check("spine", abs(measured - spine) < 0.01,
                 f"spine {measured:.3f} um ({measured / row_height:.1f} rows), derived {spine:.3f} um: "
                 f"the memory, two halos of {halo} um and two bands of {band} um ({minimum:.3f} um) "
                 f"in whole rows")


def check_tile_pins(report, design, macros, settings):
    """Tile pins on the top's M5 tracks, and the band against the pins that
    cross each memory pair to reach their lane."""
    tile = macros["tsort_tile"]
    sram_width = macros["fakeregfile_128x64"]["size"][0]
    tracks = design["tracks"]
    if ("M5", "X") not in tracks or ("M4", "Y") not in tracks or not tile["pin_shapes"]:
        report.check("tile pins", False, "no M5 or M4 tracks in the DEF, or no pins in the tile LEF")
        return
    m5_origin, m5_pitch = tracks[("M5", "X")]
    m4_pitch = tracks[("M4", "Y")][1]
    halo = float(settings["TOP_MACRO_HALO"])
    band = float(settings["TOP_SPINE_BAND"])
    centres = [(rect[0] + rect[2]) / 2.0 for _, use, layer, rect in tile["pin_shapes"]
               if use not in ("POWER", "GROUND") and layer == "M5"]
    components = design["components"]

    def instance(kind, group):
        pattern = re.compile(rf"g_group\\?\[{group}\\?\]\.u_(tile|lane\.u_sram\.u_macro)$")
        return next((entry for name, entry in components.items()
                     if pattern.match(name) and entry["master"] == kind), None)

    off = 0
    crossing = []
    for group in range(8):
        entry = instance("tsort_tile", group)
        if entry is None:
            report.check("tile pins", False, f"no tile of group {group}")
            return
        # Mirroring about the x axis keeps the pins' x
        off += sum(1 for x in centres if off_grid(entry["x"] + x, m5_origin, m5_pitch) > ON_GRID_UM)
        memory = instance("fakeregfile_128x64", group)
        if memory is None:
            report.check("tile pins", False, f"no memory of group {group}")
            return
        if memory["orient"] in ("N", "FS"):
            beyond = sum(1 for x in centres if entry["x"] + x > memory["x"] - halo)
        else:
            beyond = sum(1 for x in centres if entry["x"] + x < memory["x"] + sram_width + halo)
        crossing.append(beyond)
    report.check("tile pins on tracks", off == 0,
                 f"{8 * len(centres)} tile pins, {off} off the top's M5 tracks")
    need = max(crossing) * m4_pitch
    report.check("cross bands", need <= band + 0.001,
                 f"up to {max(crossing)} tile pins lie beyond their memory pair from their lane "
                 f"({min(crossing)} to {max(crossing)}), {need:.3f} um of M4 tracks, band {band} um")


def check_memory_grid(report, design, macros, settings):
    """Pin edges and pin heights of the memories against the routing grid."""
    sram = macros["fakeregfile_128x64"]
    sram_width, sram_height = sram["size"]
    pin_centres = [(rect[1] + rect[3]) / 2.0 for _, use, _, rect in sram["pin_shapes"] if use == "SIGNAL"]
    tracks = design["tracks"]
    needed = [("M3", "X"), ("M5", "X"), ("M4", "Y")]
    missing = [f"{layer} {axis}" for layer, axis in needed if (layer, axis) not in tracks]
    if missing or not pin_centres:
        report.check("memory grid", False, f"no tracks for {missing} or no memory pins in the LEF")
        return
    phase = float(settings["TOP_SRAM_PIN_PHASE"])
    strap_pitch = float(settings["TOP_M5_STRAP_PITCH"])
    m3_origin, m3_pitch = tracks[("M3", "X")]
    m5_origin, m5_pitch = tracks[("M5", "X")]
    m4_origin, m4_pitch = tracks[("M4", "Y")]
    die = design["die"]
    spine_middle = (die[1] + die[3]) / 2.0
    faults = []
    memories = {name: entry for name, entry in design["components"].items()
                if entry["master"] == "fakeregfile_128x64"}
    for name, entry in sorted(memories.items()):
        # Pins on the west edge in N and FS, on the east edge mirrored
        edge = entry["x"] if entry["orient"] in ("N", "FS") else entry["x"] + sram_width
        lowest = entry["y"] + min(pin_centres)
        reasons = []
        if off_grid(edge, m3_origin, m3_pitch, phase) > ON_GRID_UM:
            reasons.append(f"edge {edge:.3f} not {phase} um past an M3 track")
        if off_grid(edge, m5_origin, m5_pitch, m5_pitch / 2.0) > ON_GRID_UM:
            reasons.append(f"edge {edge:.3f} not midway between M5 tracks")
        if off_grid(edge, 0.0, strap_pitch) > 3 * m5_pitch:
            reasons.append(f"edge {edge:.3f} not midway between M5 straps")
        if off_grid(lowest, m4_origin, m4_pitch) > ON_GRID_UM:
            reasons.append(f"pins at {lowest:.3f} off the M4 tracks")
        if abs(entry["y"] + sram_height / 2.0 - spine_middle) > m4_pitch:
            reasons.append(f"centre {entry['y'] + sram_height / 2.0:.3f} off the spine's {spine_middle:.3f}")
        if reasons:
            faults.append(f"{name}: {', '.join(reasons)}")
    report.check("memory grid", len(memories) == 8 and not faults,
                 f"{len(memories)} memories, {len(faults)} off the pin-edge and pin-height rules {faults[:2]}")


def lane_centre(design, group):
    boxes = design["regions"].get(f"lane_{group}")
    if boxes:
        return sum((box[0] + box[2]) / 2.0 for box in boxes) / len(boxes)
    xs = [entry["x"] for name, entry in design["components"].items()
          if entry.get("placed") and re.match(rf"g_group\\?\[{group}\\?\][./]u_lane[./]", name)
          and entry["master"] != "fakeregfile_128x64"]
    return sum(xs) / len(xs) if xs else None


def check_scan(report, design, macros, tile_chains, balance=None):
    components = design["components"]
    plain = [name for name, entry in components.items()
             if PLAIN_FLOPS.match(entry["master"]) and not SPARE.match(name)]
    unswapped = [name for name, entry in components.items()
                 if FLOP_MASTERS.match(entry["master"]) and not SCAN_FLOPS.match(entry["master"])
                 and not SYNCHRONIZER.search(name) and not SPARE.match(name)]
    spares = [name for name, entry in components.items()
              if FLOP_MASTERS.match(entry["master"]) and SPARE.match(name)]
    scan = [name for name, entry in components.items() if SCAN_FLOPS.match(entry["master"])]
    left = sorted(set(plain + unswapped))
    report.check("scan flops", bool(scan) and not left,
                 f"{len(scan)} scan flops, {len(left)} flops not swapped {left[:3]}, {len(spares)} spare flops apart")

    chains, stitched, linked = trace_chains(design, macros, tile_chains)
    if not stitched:
        report.check("scan chains", True, "chains not stitched yet, length and clocks not judged")
        return chains
    long = [f"{port} {length}" for port, (length, _) in chains.items() if length > CHAIN_LIMIT]
    mixed = [f"{port} {sorted(clocks)}" for port, (_, clocks) in chains.items() if len(clocks) > 1]
    report.check("scan chains", not long and not mixed,
                 f"{len(chains)} chains, longest {max((l for l, _ in chains.values()), default=0)}, "
                 f"{len(long)} over {CHAIN_LIMIT} {long[:2]}, {len(mixed)} mixing clocks {mixed[:2]}")
    missing = sorted(set(scan) - linked)
    report.check("scan coverage", not missing,
                 f"{len(linked)} of {len(scan)} scan flops on a chain, missing {missing[:3]}")
    if balance is not None:
        lengths = [length for length, _ in chains.values()]
        spread = max(lengths) - min(lengths)
        report.check("scan balance", spread <= balance,
                     f"chains of {min(lengths)} to {max(lengths)} flops, spread {spread}, limit {balance}")
    return chains


def check_gate_enables(report, design, macros):
    """Every clock gate's test enable reaches the scan enable port through buffers alone."""
    drivers = pin_directions(design, macros)
    net_of = {(inst, pin): net for net, terms in design["nets"].items() for inst, pin in terms}
    gates = [name for name, entry in design["components"].items()
             if entry["master"].startswith("ICG") and not SPARE.match(name)]
    wrong = []
    for gate in gates:
        net = net_of.get((gate, "SE"))
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                break
            if not BUFFERS.match(design["components"][driver[0]]["master"]):
                driver = None
                break
            net = net_of.get((driver[0], "A"))
        if driver != ("PIN", "scan_en"):
            wrong.append(gate)
    report.check("gate test enables", bool(gates) and not wrong,
                 f"{len(gates)} clock gates, {len(wrong)} with SE off scan_en {wrong[:3]}")


def pin_directions(design, macros):
    """Net -> driver (instance, pin) or ('PIN', port)."""
    drivers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                port = design["pins"].get(pin)
                if port is not None:
                    drivers.setdefault(net, ("PIN", pin))
                continue
            master = design["components"].get(inst, {}).get("master")
            direction = macros.get(master, {}).get("pins", {}).get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
    return drivers


def trace_chains(design, macros, tile_chains):
    """Chains from each scan input: {port: (length, clocks)}, whether any is
    stitched, and the scan flops on them. A chain steps to the one scan input
    or tile chain that its net reaches, directly or through buffers, inverters
    and delay cells (hold repair), lockup latches aside."""
    components = design["components"]
    net_of = {}
    loads = collections.defaultdict(list)
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            loads[net].append((inst, pin))
    drivers = pin_directions(design, macros)

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return "unknown"
            if driver[0] == "PIN":
                return driver[1]
            master = components[driver[0]]["master"]
            source = "CLK" if master.startswith("ICG") else "A"
            net = net_of.get((driver[0], source))
        return "unknown"

    def next_stages(net):
        """Scan inputs and tile chains that the net reaches through buffer cells."""
        found = []
        frontier = [net]
        for _ in range(64):
            following = []
            for current in frontier:
                for inst, pin in loads.get(current, []):
                    master = components.get(inst, {}).get("master", "")
                    if drivers.get(current) == (inst, pin):
                        continue
                    if pin == "SI" and SCAN_FLOPS.match(master):
                        found.append((inst, pin))
                    elif master == "tsort_tile" and pin.startswith("scan_in"):
                        found.append((inst, pin))
                    elif BUFFERS.match(master) or master.startswith("DLL"):
                        output = net_of.get((inst, "Q" if master.startswith("DLL") else "Y"))
                        if output:
                            following.append(output)
            if not following:
                break
            frontier = following
        return found

    chains = {}
    linked = set()
    for port in [name for name in design["pins"] if name.startswith("scan_in")]:
        length = 0
        clocks = set()
        net = net_of.get(("PIN", port))
        for _ in range(200000):
            stages = next_stages(net)
            if len(stages) != 1:
                break
            inst, pin = stages[0]
            if components[inst]["master"] == "tsort_tile":
                index = re.search(r"\[(\d+)\]", pin).group(1)
                length += tile_chains.get(int(index), 0)
                clocks.add("clk")
                net = net_of.get((inst, f"scan_out[{index}]"))
            else:
                if inst in linked:
                    break
                linked.add(inst)
                length += 1
                clocks.add(clock_root(inst))
                net = net_of.get((inst, "QN"))
            if not net:
                break
        chains[port] = (length, clocks)
    stitched = any(length > 0 for length, _ in chains.values())
    return chains, stitched, linked

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
TOP_SIDES = [
    (r"enq_\w+", "west"), (r"deq_\w+", "east"), (r"ahb_\w+", "north"),
    (r"clk|rst_n|test_mode|scan_en", "west"), (r"hclk|hrst_n", "north"),
    (r"scan_in|scan_out", "south"),
]


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed level")
    parser.add_argument("--level", required=True, choices=["tsort_tile", "tsort"])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", nargs="+", required=True, help="flow .mk files")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--netlist", help="synthesized netlist (tile)")
    parser.add_argument("--abstract", help="tile abstract LEF")
    parser.add_argument("--tile-def", help="placed tile DEF, for chain lengths through the tiles")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = list(args.lef) + ([args.abstract] if args.abstract else [])
    macros = read_lef(lefs)
    design = read_def(args.def_file)
    report = Report()

    if args.level == "tsort_tile":
        check_utilization(report, design, macros, settings, args.netlist)
        check_outline(report, design, macros, settings)
        check_band(report, design, settings, read_lef([args.abstract]) if args.abstract else None)
        check_pin_sides(report, design, [(r".*", "south")])
        check_layers(report, design, settings, "TILE")
        check_scan(report, design, macros, {}, balance=CHAIN_SPREAD)
        check_gate_enables(report, design, macros)
    else:
        tile_chains = {}
        if args.tile_def:
            tile = read_def(args.tile_def)
            for port, (length, _) in trace_chains(tile, macros, {})[0].items():
                tile_chains[int(re.search(r"\[(\d+)\]", port).group(1))] = length
        check_top_sizes(report, design, macros, settings)
        check_macros(report, design, macros)
        check_memory_grid(report, design, macros, settings)
        check_tile_pins(report, design, macros, settings)
        check_pin_sides(report, design, TOP_SIDES)
        check_layers(report, design, settings, "TOP")
        check_scan(report, design, macros, tile_chains)

    for line in report.passes:
        print(f"PASS {line}")
    for line in report.failures:
        print(f"FAIL {line}")
    print(f"{len(report.passes)} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
