# ============================================================================
# doc_common.py : DEF, LEF and table helpers for generated documents
# ============================================================================

import re
import textwrap

from check_common import CheckError, read_text

EDGE_TOLERANCE = 0.001


# ============================================================================
# Geometry
# ============================================================================
def orient_point(orient, x, y, width, height):
    """A point of a cell's own frame in its placed frame, origin at the lower left."""
    moves = {
        "N":  (x, y),
        "S":  (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "E":  (y, width - x),
        "W":  (height - y, x),
        "FE": (y, x),
        "FW": (height - y, width - x),
    }
    if orient not in moves:
        raise CheckError(f"unknown orientation {orient}")
    return moves[orient]


def pin_offset(orient, x, y):
    """A pin shape's offset from its placement point, rotated by the pin's orientation."""
    moves = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }
    if orient not in moves:
        raise CheckError(f"unknown pin orientation {orient}")
    return moves[orient]


def unescape(name):
    return name.replace("\\", "")


# ============================================================================
# DEF
# ============================================================================
class Def:
    def __init__(self, path, with_nets=False):
        self.path = path
        text = read_text(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not units or not die:
            raise CheckError(f"{path}: no UNITS or DIEAREA line")
        self.units = float(units.group(1))
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.components = self.read_components(self.section(text, "COMPONENTS"))
        self.pins = self.read_pins(self.section(text, "PINS"))
        self.nets = self.read_nets(self.section(text, "NETS")) if with_nets else {}

    def section(self, text, name):
        match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\b", text, re.S | re.M)
        if not match:
            raise CheckError(f"{self.path}: no {name} section")
        statements = [part.strip() for part in match.group(2).split(";") if part.strip()]
        if len(statements) != int(match.group(1)):
            raise CheckError(f"{self.path}: {name} says {match.group(1)}, {len(statements)} read")
        return statements

    def read_components(self, statements):
        components = {}
        for statement in statements:
            parts = statement.split()
            if parts[0] != "-" or len(parts) < 3:
                raise CheckError(f"{self.path}: cannot read component '{statement[:60]}'")
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            entry = {"master": parts[2]}
            if place:
                entry["x"] = int(place.group(1)) / self.units
                entry["y"] = int(place.group(2)) / self.units
                entry["orient"] = place.group(3)
            components[parts[1]] = entry
        return components

    def read_pins(self, statements):
        pins = {}
        for statement in statements:
            head = re.match(r"-\s+(\S+)\s+\+ NET (\S+)", statement)
            if not head:
                raise CheckError(f"{self.path}: cannot read pin '{statement[:60]}'")
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            special = "+ SPECIAL" in statement
            shapes = []
            for port in statement.split("+ PORT")[1:]:
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
                if not place:
                    raise CheckError(f"{self.path}: pin {head.group(1)} has an unplaced port")
                origin_x, origin_y = int(place.group(1)), int(place.group(2))
                rects = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                   port)
                if not rects:
                    raise CheckError(f"{self.path}: pin {head.group(1)} has a port without a shape")
                for layer, x1, y1, x2, y2 in rects:
                    corners = [pin_offset(place.group(3), int(x), int(y)) for x, y in ((x1, y1), (x2, y2))]
                    xs = [(origin_x + corner[0]) / self.units for corner in corners]
                    ys = [(origin_y + corner[1]) / self.units for corner in corners]
                    shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            if not shapes:
                raise CheckError(f"{self.path}: pin {head.group(1)} has no port")
            pins[head.group(1)] = {
                "net": head.group(2),
                "direction": direction.group(1) if direction else "INOUT",
                "use": use.group(1) if use else "SIGNAL",
                "special": special,
                "shapes": shapes,
            }
        return pins

    def read_nets(self, statements):
        nets = {}
        for statement in statements:
            head = re.match(r"-\s+(\S+)(.*)", statement, re.S)
            if not head:
                raise CheckError(f"{self.path}: cannot read net '{statement[:60]}'")
            body = re.split(r"\s\+\s", head.group(2), maxsplit=1)[0]
            nets[head.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        return nets

    def edge_of(self, shape):
        """Die edge that a pin shape touches."""
        _, x1, y1, x2, y2 = shape
        left, bottom, right, top = self.die
        if x1 <= left + EDGE_TOLERANCE:
            return "west"
        if x2 >= right - EDGE_TOLERANCE:
            return "east"
        if y1 <= bottom + EDGE_TOLERANCE:
            return "south"
        if y2 >= top - EDGE_TOLERANCE:
            return "north"
        return None


def along_edge(edge, shape):
    """Centre of a shape along its edge, x on north and south, y on west and east."""
    _, x1, y1, x2, y2 = shape
    return (y1 + y2) / 2.0 if edge in ("west", "east") else (x1 + x2) / 2.0


# ============================================================================
# LEF
# ============================================================================
class LefMacro:
    def __init__(self, name, body):
        self.name = name
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        self.width = float(size.group(1)) if size else None
        self.height = float(size.group(2)) if size else None
        self.pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
            use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
            self.pins[pin.group(1)] = {
                "direction": direction.group(1).upper() if direction else "INOUT",
                "use": use.group(1).upper() if use else "SIGNAL",
            }
        self.obstructions = []
        obs = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
        if obs:
            layer = None
            for line in obs.group(1).splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    self.obstructions.append((layer, *(float(value) for value in words[1:5])))

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "OUTPUT"]

    def inputs(self):
        return [name for name, pin in self.pins.items()
                if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND")]


def read_lef(paths):
    macros = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            macros[match.group(1)] = LefMacro(match.group(1), match.group(2))
    if not macros:
        raise CheckError(f"no LEF macro in {' '.join(paths)}")
    return macros


# ============================================================================
# Documents
# ============================================================================
def simple_table(header, rows):
    """An RST simple table; an empty cell becomes a dash pair."""
    rows = [[str(cell) if str(cell) else "--" for cell in row] for row in rows]
    widths = [max(len(str(header[column])), *(len(row[column]) for row in rows))
              for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule, *(line(row) for row in rows), rule])


def generated_header(target, script, sources):
    lines = [f".. Generated by make {target} ({script}) from {', '.join(sources)}.",
             ".. Edit the script, never this file."]
    return "\n".join(lines)


def write_document(path, parts):
    """Paragraphs wrapped as the hand-written documents are, tables and comments as given."""
    blocks = []
    for part in parts:
        if not part:
            continue
        if part.startswith(("..", "=")):
            blocks.append(part.rstrip())
        else:
            blocks.append(textwrap.fill(part, width=76, break_long_words=False, break_on_hyphens=False))
    with open(path, "w") as handle:
        handle.write("\n\n".join(blocks) + "\n")


def microns(value):
    return f"{value:.3f}"


def span(values):
    low, high = min(values), max(values)
    return microns(low) if abs(high - low) < 0.0005 else f"{microns(low)} to {microns(high)}"
