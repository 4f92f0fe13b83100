#!/usr/bin/env python3
# ============================================================================
# pin_table.py : pin, band and bump tables of the top layout
# ============================================================================

import argparse
import re
import tomllib
from collections import defaultdict

from check_common import CheckError, run_main
from doc_common import Def, along_edge, generated_header, microns, orient_point, read_lef, simple_table, \
    span, unescape, write_document

# Interface of a signal pin, first match wins
INTERFACES = [
    ("control",               r"^(clk|rst_n|test_mode|scan_en)$"),
    ("enqueue",               r"^enq_"),
    ("dequeue",               r"^deq_"),
    ("register port",         r"^(hclk|hrst_n|ahb_)"),
    ("scan chain",            r"^scan_(in|out)\["),
]

EDGE_ORDER = ["west", "north", "east", "south"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def join_words(words):
    words = list(words)
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


# ============================================================================
# Signal pins
# ============================================================================
def signal_pins(layout):
    pins = []
    for name, pin in layout.pins.items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise CheckError(f"signal pin {name} has {len(pin['shapes'])} shapes, expected one")
        shape = pin["shapes"][0]
        edge = layout.edge_of(shape)
        if edge is None:
            raise CheckError(f"signal pin {name} touches no die edge")
        interface = next((label for label, pattern in INTERFACES if re.match(pattern, name)), None)
        if interface is None:
            raise CheckError(f"signal pin {name} belongs to no known interface")
        base, bit = split_bit(name)
        pins.append({"name": name, "base": base, "bit": bit, "edge": edge, "layer": shape[0],
                     "direction": DIRECTIONS[pin["direction"]], "at": along_edge(edge, shape),
                     "interface": interface})
    if not pins:
        raise CheckError(f"{layout.path}: no signal pin")
    return pins


def runs_of(pins):
    """Neighbouring pins of one bus with consecutive bits, in order along the edge."""
    runs = []
    for pin in sorted(pins, key=lambda pin: (EDGE_ORDER.index(pin["edge"]), pin["at"])):
        last = runs[-1] if runs else None
        if (last and pin["bit"] is not None and last[-1]["bit"] is not None
                and all(pin[key] == last[-1][key] for key in ("base", "edge", "layer", "direction"))
                and abs(pin["bit"] - last[-1]["bit"]) == 1
                and (len(last) == 1 or pin["bit"] - last[-1]["bit"] == last[-1]["bit"] - last[-2]["bit"])):
            last.append(pin)
        else:
            runs.append([pin])
    return runs


def run_row(run):
    first = run[0]
    if first["bit"] is None:
        name = first["name"]
    else:
        low, high = min(pin["bit"] for pin in run), max(pin["bit"] for pin in run)
        name = f"{first['base']}[{high}:{low}]" if high != low else first["name"]
    by_bit = sorted(run, key=lambda pin: pin["bit"] if pin["bit"] is not None else 0)
    position = microns(by_bit[0]["at"]) if len(run) == 1 else \
        f"{microns(by_bit[0]['at'])} to {microns(by_bit[-1]['at'])}"
    steps = [abs(b["at"] - a["at"]) for a, b in zip(run, run[1:])]
    pitch = span(steps) if steps else "--"
    return [name, first["direction"], first["edge"], first["layer"], position, pitch]


def pin_sections(pins, run):
    header = ["Pins", "Dir", "Edge", "Layer", "Position (um)", "Pitch (um)"]
    parts = []

    by_edge = defaultdict(list)
    for pin in pins:
        by_edge[(pin["edge"], pin["layer"])].append(pin)
    summary = []
    for (edge, layer), members in sorted(by_edge.items(), key=lambda item: EDGE_ORDER.index(item[0][0])):
        interfaces = []
        for pin in sorted(members, key=lambda pin: pin["at"]):
            if pin["interface"] not in interfaces:
                interfaces.append(pin["interface"])
        summary.append([edge, layer, len(members), span([pin["at"] for pin in members]), join_words(interfaces)])
    parts.append(f"The {len(pins)} signal pins of run {run} lie on the edges below. Positions are pin "
                 "centres in um from the die's lower left corner, x on the north and south edges and y "
                 "on the west and east edges. A bus runs from the position of its lowest bit to that of "
                 "its highest.")
    parts.append(simple_table(["Edge", "Layer", "Pins", "Span (um)", "Interfaces"], summary))

    for label, _ in INTERFACES:
        members = [pin for pin in pins if pin["interface"] == label]
        if not members:
            raise CheckError(f"no pin of the {label} interface")
        edges = [edge for edge in EDGE_ORDER if any(pin["edge"] == edge for pin in members)]
        layers = sorted({pin["layer"] for pin in members})
        parts.append(f"The {label} pins lie on the {join_words(edges)} "
                     f"edge{'s' if len(edges) > 1 else ''} on {join_words(layers)}, in the order below.")
        parts.append(simple_table(header, [run_row(run) for run in runs_of(members)]))
    return parts


def supply_section(layout, run):
    rows = []
    for name, pin in sorted(layout.pins.items()):
        if not (pin["special"] or pin["use"] in ("POWER", "GROUND")):
            continue
        groups = defaultdict(list)
        for shape in pin["shapes"]:
            edge = layout.edge_of(shape)
            if edge is None:
                raise CheckError(f"supply pin {name} has a shape on no die edge")
            groups[(shape[0], edge)].append(along_edge(edge, shape))
        for (layer, edge), places in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1])):
            rows.append([name, layer, edge, len(places), span(places)])
    if not rows:
        raise CheckError(f"{layout.path}: no supply pin")
    return [f"The supply nets reach the die edge where the rails and straps of the grid end. "
            f"Run {run} has the supply pin shapes below.",
            simple_table(["Net", "Layer", "Edge", "Shapes", "Span (um)"], rows)]


# ============================================================================
# Reserved bands
# ============================================================================
def band_rows(layout, macro, layer):
    covered = sorted((y1, y2) for obs_layer, x1, y1, x2, y2 in macro.obstructions
                     if obs_layer == layer and x1 <= 0.0005 and x2 >= macro.width - 0.0005)
    free = []
    bottom = 0.0
    for y1, y2 in covered:
        if y1 > bottom + 0.0005:
            free.append((bottom, y1))
        bottom = max(bottom, y2)
    if bottom < macro.height - 0.0005:
        free.append((bottom, macro.height))
    if not free:
        raise CheckError(f"{macro.name} leaves no {layer} band free of its obstructions")

    rows = []
    tiles = [(name, entry) for name, entry in layout.components.items() if entry["master"] == macro.name]
    if not tiles:
        raise CheckError(f"{layout.path}: no instance of {macro.name}")
    for name, entry in sorted(tiles, key=lambda item: (-item[1]["y"], item[1]["x"])):
        if "orient" not in entry:
            raise CheckError(f"{name} is not placed")
        width, height = (macro.width, macro.height) if entry["orient"] in ("N", "S", "FN", "FS") \
            else (macro.height, macro.width)
        outline_x = f"{microns(entry['x'])} to {microns(entry['x'] + width)}"
        outline_y = f"{microns(entry['y'])} to {microns(entry['y'] + height)}"
        bands = []
        for y1, y2 in free:
            corners = [orient_point(entry["orient"], x, y, macro.width, macro.height)
                       for x, y in ((0.0, y1), (macro.width, y2))]
            low = min(corner[1] for corner in corners) + entry["y"]
            high = max(corner[1] for corner in corners) + entry["y"]
            bands.append(f"{microns(low)} to {microns(high)}")
        rows.append([unescape(name), entry["orient"], outline_x, outline_y, "; ".join(bands)])
    return rows, free


def band_section(layout, macro, layer, run):
    rows, free = band_rows(layout, macro, layer)
    depth = sum(y2 - y1 for y1, y2 in free)
    return [f"The tile's abstract in run {run} leaves a band of {microns(depth)} um on {layer} open to "
            "the top, across the tile's whole width. The tiles and their bands in the top's coordinates "
            "are listed below.",
            simple_table(["Tile", "Orient", "Outline x (um)", "Outline y (um)", f"{layer} band y (um)"], rows)]


# ============================================================================
# Bumps
# ============================================================================
def read_bumps(path):
    bumps = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split()[:3] != ["net", "x_um", "y_um"]:
        raise CheckError(f"{path}: no bump list header")
    for line in lines[1:]:
        words = line.split()
        if len(words) < 4 or words[0] not in ("VDD", "VSS"):
            raise CheckError(f"{path}: cannot read bump line '{line}'")
        bumps.append({"net": words[0], "x": float(words[1]), "y": float(words[2]),
                      "feeds": [float(word) for word in words[3:]]})
    if not bumps:
        raise CheckError(f"{path}: no bump")
    return bumps


def compare_sources(bumps, sources_path):
    """Feed points of the bump list against sign-off's supply sources."""
    with open(sources_path, "rb") as handle:
        config = tomllib.load(handle)
    sources = config.get("power", {}).get("sources")
    if not sources:
        raise CheckError(f"{sources_path}: no power sources")
    layers = set()
    failures = []
    for net in ("VDD", "VSS"):
        listed = set()
        for entry in sources.get(net, []):
            layers.add(entry[0])
            listed.add((round(float(entry[1]), 3), round(float(entry[2]), 3)))
        fed = {(round(x, 3), round(bump["y"], 3)) for bump in bumps if bump["net"] == net for x in bump["feeds"]}
        for x, y in sorted(fed - listed):
            failures.append(f"{net} bump feed at ({x:.3f}, {y:.3f}) is no sign-off source")
        for x, y in sorted(listed - fed):
            failures.append(f"{net} sign-off source at ({x:.3f}, {y:.3f}) lies under no {net} bump")
    if len(layers) != 1:
        raise CheckError(f"{sources_path}: sources on layers {sorted(layers)}, expected one")
    return failures, layers.pop()


def bump_section(bumps, layer, run):
    rows = []
    for y in sorted({bump["y"] for bump in bumps}):
        row = [bump for bump in bumps if bump["y"] == y]
        rows.append([f"{y:g}",
                     " ".join(f"{bump['x']:g}" for bump in sorted(row, key=lambda b: b["x"]) if bump["net"] == "VDD"),
                     " ".join(f"{bump['x']:g}" for bump in sorted(row, key=lambda b: b["x"]) if bump["net"] == "VSS")])
    straps = defaultdict(list)
    for bump in bumps:
        straps[len(bump["feeds"])].append(bump)
    usual = max(straps, key=lambda count: len(straps[count]))
    exceptions = [bump for count, members in straps.items() if count != usual for bump in members]
    text = (f"Run {run} lists {len(bumps)} bumps whose pads cover {layer} straps inside the die. "
            f"Each pad covers {usual} {layer} straps of its own net")
    if exceptions:
        places = join_words([f"({bump['x']:g}, {bump['y']:g})" for bump in exceptions])
        counts = join_words(sorted({str(len(bump["feeds"])) for bump in exceptions}))
        text += f", except those at {places}, which cover {counts}"
    text += ". The bump centres in um are listed below, by row."
    return [text, simple_table(["Row y (um)", "VDD bumps, x (um)", "VSS bumps, x (um)"], rows)]


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="run that built the layout")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-master", default="tsort_tile")
    parser.add_argument("--band-layer", default="M6")
    parser.add_argument("--bumps", required=True, help="bump list of the power stage")
    parser.add_argument("--sources", required=True, help="sign-off configuration with the supply sources")
    parser.add_argument("--pins-out", required=True)
    parser.add_argument("--bands-out", required=True)
    parser.add_argument("--bumps-out", required=True)
    args = parser.parse_args()
    if not args.run.strip():
        raise CheckError("no run named")

    bumps = read_bumps(args.bumps)
    failures, source_layer = compare_sources(bumps, args.sources)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"FAIL: the bump list and the sign-off sources disagree at {len(failures)} "
              f"point{'s' if len(failures) > 1 else ''}; no table written")
        return 1

    layout = Def(args.def_file)
    macros = read_lef([args.tile_lef])
    if args.tile_master not in macros:
        raise CheckError(f"{args.tile_lef}: no macro {args.tile_master}")

    pins = signal_pins(layout)
    pin_parts = pin_sections(pins, args.run) + supply_section(layout, args.run)
    band_parts = band_section(layout, macros[args.tile_master], args.band_layer, args.run)
    bump_parts = bump_section(bumps, source_layer, args.run)

    write_document(args.pins_out, [generated_header("pin-table", "scripts/pin_table.py", [args.def_file])]
                   + pin_parts)
    write_document(args.bands_out, [generated_header("pin-table", "scripts/pin_table.py",
                                                     [args.def_file, args.tile_lef])] + band_parts)
    write_document(args.bumps_out, [generated_header("pin-table", "scripts/pin_table.py",
                                                     [args.bumps, args.sources])] + bump_parts)
    print(f"{len(pins)} signal pins, {len(bumps)} bumps, the bump list matches the sign-off sources")
    print(f"wrote {args.pins_out}, {args.bands_out} and {args.bumps_out}")
    return 0


if __name__ == "__main__":
    run_main(main)
