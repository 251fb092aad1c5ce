#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# INTERFACES
# A name ending in an underscore is a prefix, any other is a whole port (with its bits).
INTERFACES = [
    ("Read descriptors", ["rd_"]),
    ("Completions", ["cpl_"]),
    ("Host stream", ["hs_"]),
    ("Buffer manager", ["bm_"]),
    ("Map-table requests", ["mt_"]),
    ("Index updates", ["iu_"]),
    ("Media return", ["mr_"]),
    ("APB", ["apb_"]),
    ("Clocks and resets", ["clk", "rst_n", "pclk", "presetn"]),
    ("Test", ["test_mode", "scan_en", "scan_in", "scan_out"]),
]
EDGES = ["west", "north", "south", "east"]
SUPPLY_USES = {"POWER", "GROUND"}


class Unreadable(Exception):
    pass


class Misplaced(Exception):
    pass


# DEF
def section_tokens(path, name):
    """Tokens of one DEF section, with the die area and the distance unit."""
    die = None
    unit = None
    tokens = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if tokens is not None:
                    if words[:2] == ["END", name]:
                        break
                    tokens.extend(words)
                    continue
                if words[0] == "UNITS":
                    match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", " ".join(words))
                    if not match:
                        raise Unreadable(f"cannot read '{line.strip()}'")
                    unit = int(match.group(1))
                elif words[0] == "DIEAREA":
                    numbers = re.findall(r"-?\d+", line)
                    if len(numbers) != 4:
                        raise Unreadable(f"DIEAREA is not a rectangle: '{line.strip()}'")
                    die = [int(value) for value in numbers]
                elif words[0] == name:
                    tokens = []
            else:
                if tokens is not None:
                    raise Unreadable(f"no END {name}")
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(str(error))
    if unit is None:
        raise Unreadable("no UNITS DISTANCE line")
    if die is None:
        raise Unreadable("no DIEAREA")
    if tokens is None:
        raise Unreadable(f"no {name} section")
    return tokens, die, unit


def orient_rect(rect, orient):
    x0, y0, x1, y1 = rect
    turned = {
        "N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0),
        "W": (-y1, x0, -y0, x1), "E": (y0, -x1, y1, -x0),
        "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0),
        "FW": (y0, x0, y1, x1), "FE": (-y1, -x1, -y0, -x0),
    }
    if orient not in turned:
        raise Unreadable(f"orientation {orient}")
    return turned[orient]


def read_pins(path):
    tokens, die, unit = section_tokens(path, "PINS")
    pins = []
    statements = " ".join(tokens).split(" ;")
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"PINS: cannot read '{statement.strip()[:60]}'")
        pin = {"name": words[1], "use": "SIGNAL", "direction": None, "ports": []}
        port = None
        position = 2
        while position < len(words):
            word = words[position]
            if word != "+":
                raise Unreadable(f"PINS: cannot read '{word}' in pin {pin['name']}")
            key = words[position + 1] if position + 1 < len(words) else ""
            rest = words[position + 2:]
            if key in ("NET", "USE", "DIRECTION"):
                pin[key.lower()] = rest[0]
                position += 3
            elif key == "SPECIAL":
                position += 2
            elif key == "PORT":
                port = {"shapes": [], "origin": None}
                pin["ports"].append(port)
                position += 2
            elif key == "LAYER":
                if port is None:
                    port = {"shapes": [], "origin": None}
                    pin["ports"].append(port)
                match = re.match(r"(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(rest[:11]))
                if not match:
                    raise Unreadable(f"PINS: cannot read the shape of pin {pin['name']}")
                layer, *corners = match.groups()
                x0, y0, x1, y1 = (int(value) for value in corners)
                port["shapes"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                position += 11
            elif key in ("PLACED", "FIXED", "COVER"):
                if port is None or len(rest) < 5 or rest[0] != "(" or rest[3] != ")":
                    raise Unreadable(f"PINS: cannot read the placement of pin {pin['name']}")
                port["origin"] = (int(rest[1]), int(rest[2]), rest[4])
                position += 7
            else:
                raise Unreadable(f"PINS: cannot read '+ {key}' in pin {pin['name']}")
        if not pin["ports"] or not all(port["shapes"] and port["origin"] for port in pin["ports"]):
            raise Unreadable(f"PINS: pin {pin['name']} has no placed shape")
        pins.append(pin)
    if not pins:
        raise Unreadable("PINS: no pins")
    return pins, die, unit


def placed_shapes(pin):
    shapes = []
    for port in pin["ports"]:
        x, y, orient = port["origin"]
        for layer, rect in port["shapes"]:
            x0, y0, x1, y1 = orient_rect(rect, orient)
            shapes.append((layer, (x0 + x, y0 + y, x1 + x, y1 + y)))
    return shapes


# ORDER
def interface_of(name):
    base = name.split("[")[0]
    for title, names in INTERFACES:
        for entry in names:
            if (entry.endswith("_") and name.startswith(entry)) or base == entry:
                return title
    return None


def edge_of(rect, die):
    x0, y0, x1, y1 = rect
    touched = []
    if x0 == die[0]:
        touched.append("west")
    if y1 == die[3]:
        touched.append("north")
    if y0 == die[1]:
        touched.append("south")
    if x1 == die[2]:
        touched.append("east")
    return touched


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def arrange(pins, die, unit):
    rows = []
    supplies = []
    for pin in pins:
        shapes = placed_shapes(pin)
        if pin["use"] in SUPPLY_USES:
            supplies.append((pin, shapes))
            continue
        xs0, ys0, xs1, ys1 = zip(*(rect for _, rect in shapes))
        box = (min(xs0), min(ys0), max(xs1), max(ys1))
        edges = edge_of(box, die)
        if len(edges) != 1:
            where = f"({box[0] / unit:.3f}, {box[1] / unit:.3f}) to ({box[2] / unit:.3f}, {box[3] / unit:.3f}) um"
            raise Misplaced(f"pin {pin['name']} at {where} lies on {' and '.join(edges) or 'no'} edge of the die")
        interface = interface_of(pin["name"])
        if interface is None:
            raise Misplaced(f"pin {pin['name']} belongs to no interface")
        edge = edges[0]
        along = 1 if edge in ("west", "east") else 0
        centre = (box[along] + box[along + 2]) / 2
        width = box[along + 2] - box[along]
        layers = sorted({layer for layer, _ in shapes})
        rows.append({"name": pin["name"], "interface": interface, "edge": edge, "layer": " ".join(layers),
                     "centre": centre, "width": width})
    for edge in EDGES:
        on_edge = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row["centre"], natural(row["name"])))
        for number, row in enumerate(on_edge, 1):
            row["order"] = number
            row["count"] = len(on_edge)
    return rows, supplies


# DOCUMENT
def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    out.append(rule)
    return out


def microns(value, unit):
    return f"{value / unit:.3f}"


def heading(text, mark):
    return [text, mark * len(text), ""]


def document(design, rows, supplies, die, unit):
    width = (die[2] - die[0]) / unit
    height = (die[3] - die[1]) / unit
    out = [".. Generated by scripts/pin_order.py from the routed DEF; change the layout or the script, not this file.", ""]
    out += heading("Ornans-RRD pin order", "=")
    out += [f"The {len(rows)} signal pins of ``{design}`` lie on the edges of a die of {width:,.2f} x {height:,.2f} um.",
            "Each pin's position is the centre of the pin along its edge, in um from the die's",
            "south-west corner, so it is y on the west and east edges and x on the north and south",
            "edges. The order counts from that corner along each edge, from south to north on the",
            "west and east edges and from west to east on the north and south edges. The width is",
            "the pin's extent along the edge.", ""]
    summary = []
    for edge in EDGES:
        on_edge = [row for row in rows if row["edge"] == edge]
        if not on_edge:
            continue
        layers = sorted({row["layer"] for row in on_edge})
        first = min(row["centre"] for row in on_edge)
        last = max(row["centre"] for row in on_edge)
        summary.append([edge, len(on_edge), ", ".join(layers), microns(first, unit), microns(last, unit)])
    out += table(["edge", "pins", "layers", "first (um)", "last (um)"], summary) + [""]

    if supplies:
        out += heading("Supply pins", "-")
        out += ["The supply pins are straps over the core and lie on no edge. The x range is that of",
                "the straps' centres.", ""]
        lines = []
        for pin, shapes in supplies:
            for layer in sorted({layer for layer, _ in shapes}):
                rects = [rect for name, rect in shapes if name == layer]
                centres = sorted((rect[0] + rect[2]) / 2 for rect in rects)
                widths = sorted({rect[2] - rect[0] for rect in rects})
                lines.append([pin["name"], layer, len(rects), "/".join(microns(value, unit) for value in widths),
                              microns(centres[0], unit), microns(centres[-1], unit)])
        out += table(["pin", "layer", "straps", "width (um)", "first x (um)", "last x (um)"], lines) + [""]

    for title, _ in INTERFACES:
        members = [row for row in rows if row["interface"] == title]
        if not members:
            continue
        members.sort(key=lambda row: (EDGES.index(row["edge"]), row["order"]))
        out += heading(title, "-")
        lines = [[f"``{row['name']}``", row["edge"], row["layer"], microns(row["centre"], unit),
                  microns(row["width"], unit), f"{row['order']} of {row['count']}"] for row in members]
        out += table(["pin", "edge", "layer", "position (um)", "width (um)", "order"], lines) + [""]
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        pins, die, unit = read_pins(args.def_file)
        rows, supplies = arrange(pins, die, unit)
    except Unreadable as error:
        print(f"pin order: cannot read {args.def_file}: {error}")
        return 1
    except Misplaced as error:
        print(f"pin order: {error}")
        return 1
    Path(args.out).write_text(document(args.design, rows, supplies, die, unit))
    counts = ", ".join(f"{sum(row['edge'] == edge for row in rows)} {edge}" for edge in EDGES)
    names = " ".join(pin["name"] for pin, _ in supplies) or "none"
    print(f"pin order: {len(rows)} signal pins ({counts}), supply pins {names}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
