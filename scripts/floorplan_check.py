#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
           "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
EDGES = ("WEST", "NORTH", "SOUTH", "EAST")


class Unreadable(Exception):
    pass


# SETTINGS
def read_settings(folder):
    values = {"FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow")}
    files = sorted(Path(folder).glob("*.mk"))
    if not files:
        raise Unreadable(f"no settings files in {folder}")
    for path in files:
        text = path.read_text().replace("\\\n", " ")
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            match = re.fullmatch(r"(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?]?=\s*(.*)", line)
            if not match:
                raise Unreadable(f"{path}:{number}: cannot read '{line}'")
            name, value = match.groups()

            def expand(reference):
                key = reference.group(1)
                if key not in values:
                    raise Unreadable(f"{path}:{number}: $({key}) is not set")
                return values[key]

            values[name] = re.sub(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)", expand, value).strip()
    return values


def need(settings, name):
    if not settings.get(name):
        raise Unreadable(f"setting {name} is missing")
    return settings[name]


def numbers(settings, name, count=None):
    try:
        values = [float(word) for word in need(settings, name).split()]
    except ValueError:
        raise Unreadable(f"setting {name} is not a list of numbers")
    if count is not None and len(values) != count:
        raise Unreadable(f"setting {name} needs {count} numbers")
    return values


# LEF
def read_lef(paths):
    layers = []
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise Unreadable(f"LEF {path} is missing")
        layer = None
        macro = None
        pin = None
        in_port = False
        for raw in Path(path).read_text(errors="replace").splitlines():
            words = raw.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if not raw[0].isspace() and key == "LAYER" and len(words) == 2:
                layer = [words[1], None]
                layers.append(layer)
            elif layer is not None and key == "TYPE":
                layer[1] = words[1]
                layer = None
            elif not raw[0].isspace() and key == "MACRO":
                macro = {"name": words[1], "size": None, "pins": {}, "class": ""}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "END" and len(words) == 2 and words[1] == macro["name"]:
                macro = None
            elif pin is None and key == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif pin is None and key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif pin is None and key == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "ys": []}
                macro["pins"][words[1]] = pin
            elif pin is None:
                continue
            elif key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "PORT":
                in_port = True
            elif key == "RECT" and in_port:
                pin["ys"].append((float(words[2]) + float(words[4])) / 2)
            elif key == "END" and len(words) == 1:
                in_port = False
            elif key == "END" and words[1] == pin["name"]:
                pin = None
                in_port = False
    return [name for name, kind in layers if kind == "ROUTING"], macros


# DEF
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    if not Path(path).is_file():
        raise Unreadable(f"DEF {path} is missing")
    text = Path(path).read_text(errors="replace")
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {},
              "regions": {}, "groups": {}, "vias": {}, "layers_used": set()}
    statements = text.split(";")
    section = None
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) >= 2 and words[1] == section:
            section = None
            words = words[2:]
            if not words:
                continue
        if section is None:
            key = words[0]
            if key == "END" and len(words) >= 2 and words[1] != "DESIGN":
                raise Unreadable(f"DEF: END {words[1]} outside its section")
            if key == "UNITS":
                design["units"] = float(words[3])
            elif key == "DIEAREA":
                xs = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                design["die"] = (min(xs[0::2]), min(xs[1::2]), max(xs[0::2]), max(xs[1::2]))
            elif key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS", "VIAS", "BLOCKAGES"):
                section = key
            continue
        if words[0] != "-":
            raise Unreadable(f"DEF {section}: cannot read '{' '.join(words[:6])}'")
        parse_statement(design, section, words[1:])
    if design["units"] is None or design["die"] is None:
        raise Unreadable(f"DEF {path} has no UNITS or DIEAREA")
    scale = design["units"]
    design["die"] = tuple(value / scale for value in design["die"])
    for component in design["components"].values():
        if component["location"] is not None:
            component["location"] = tuple(value / scale for value in component["location"])
    for pin in design["pins"].values():
        if pin["location"] is not None:
            pin["location"] = tuple(value / scale for value in pin["location"])
    for name, boxes in design["regions"].items():
        design["regions"][name] = [tuple(value / scale for value in box) for box in boxes]
    return design


def points(words):
    found = []
    for i, word in enumerate(words):
        if word == "(" and i + 3 < len(words) and words[i + 3] == ")":
            found.append((float(words[i + 1]), float(words[i + 2])))
    return found


def parse_statement(design, section, words):
    name = unescape(words[0])
    if section == "COMPONENTS":
        component = {"master": words[1], "location": None, "orient": None, "status": None}
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = word
                component["location"] = (float(words[i + 2]), float(words[i + 3]))
                component["orient"] = words[i + 5]
        design["components"][name] = component
    elif section == "PINS":
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "location": None}
        for i, word in enumerate(words):
            if word == "NET":
                pin["net"] = unescape(words[i + 1])
            elif word == "DIRECTION":
                pin["direction"] = words[i + 1]
            elif word == "USE":
                pin["use"] = words[i + 1]
            elif word == "LAYER":
                pin["layers"].append(words[i + 1])
                design["layers_used"].add(words[i + 1])
            elif word in ("PLACED", "FIXED") and pin["location"] is None:
                pin["location"] = (float(words[i + 2]), float(words[i + 3]))
        design["pins"][name] = pin
    elif section in ("NETS", "SPECIALNETS"):
        connections = []
        i = 1
        while i < len(words) and words[i] == "(":
            if words[i + 3] != ")":
                raise Unreadable(f"DEF net {name}: cannot read its connections")
            connections.append((unescape(words[i + 1]), unescape(words[i + 2])))
            i += 4
        for j, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and j + 1 < len(words):
                design["layers_used"].add(words[j + 1])
            elif word in design["vias"]:
                design["layers_used"].update(design["vias"][word])
        if section == "NETS":
            design["nets"][name] = connections
    elif section == "VIAS":
        for i, word in enumerate(words):
            if word == "LAYERS":
                design["vias"][words[0]] = words[i + 1:i + 4]
    elif section == "REGIONS":
        corners = points(words)
        design["regions"][name] = [corners[k] + corners[k + 1] for k in range(0, len(corners) - 1, 2)]
    elif section == "GROUPS":
        members = []
        region = None
        for i, word in enumerate(words[1:], 1):
            if word == "+":
                if words[i + 1] == "REGION":
                    region = words[i + 2]
                break
            members.append(unescape(word))
        design["groups"][name] = {"members": set(members), "region": region}


# FLOORPLAN GEOMETRY
# The same boxes as the flow derives from the settings and the SRAM's size.
def geometry(settings, macros):
    master = need(settings, "SRAM_MASTER")
    if master not in macros or macros[master]["size"] is None:
        raise Unreadable(f"no LEF size for {master}")
    width, height = macros[master]["size"]
    core = numbers(settings, "CORE_AREA", 4)
    gap_x = numbers(settings, "SRAM_GAP_X", 1)[0]
    gap_y = numbers(settings, "SRAM_GAP_Y", 1)[0]
    orients = need(settings, "SRAM_ROW_ORIENT").split()
    entries = need(settings, "SRAM_ROWS").split()
    if len(orients) != 6 or len(entries) != 6:
        raise Unreadable("SRAM_ROWS and SRAM_ROW_ORIENT must name six rows")
    band = (core[3] - core[1] - 6 * height - 2 * gap_y) / 3.0
    east_x = core[2] - width
    west_x = east_x - gap_x - width
    rows = []
    top = core[3]
    for i in range(6):
        y = round((top - height) / 0.005) * 0.005
        rows.append({"name": f"R{i + 1}", "y": y, "orient": orients[i], "keys": entries[i].split("+"),
                     "pins": "south" if orients[i] == "R0" else "north"})
        top = y - (band if i % 2 == 0 else gap_y)
    bands = []
    for k in range(3):
        upper, lower = rows[2 * k], rows[2 * k + 1]
        bands.append((f"B{k + 1}", (west_x, lower["y"] + height, core[2], upper["y"])))
    return {"width": width, "height": height, "core": tuple(core), "west_x": west_x, "east_x": east_x,
            "column": (core[0], core[1], west_x, core[3]), "rows": rows, "bands": bands}


def sram_key(name):
    match = re.search(r"[._/][ug]_(bank|way)[^0-9._/]*([0-9]+)", name)
    return match.group(1) + match.group(2) if match else None


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx * dy if dx > 0.001 and dy > 0.001 else 0.0


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def within(small, large, slack=0.001):
    return (small[0] >= large[0] - slack and small[1] >= large[1] - slack and
            small[2] <= large[2] + slack and small[3] <= large[3] + slack)


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, what, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {what}{': ' + detail if detail else ''}")
        if not ok:
            self.failures += 1


def cell_box(component, macros):
    master = macros.get(component["master"])
    if master is None or master["size"] is None:
        raise Unreadable(f"no LEF for cell {component['master']}")
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def check_macros(report, design, settings, macros, shape):
    die = numbers(settings, "DIE_AREA", 4)
    report.item(all(abs(a - b) < 0.001 for a, b in zip(design["die"], die)), "die outline as DIE_AREA",
                " ".join(f"{value:.2f}" for value in design["die"]))
    master = settings["SRAM_MASTER"]
    srams = {name: c for name, c in design["components"].items() if c["master"] == master}
    report.item(len(srams) == 12, "twelve SRAMs", f"{len(srams)} found")
    for row in shape["rows"]:
        members = sorted((c["location"][0], name, c) for name, c in srams.items()
                         if c["location"] and abs(c["location"][1] - row["y"]) < 0.01)
        keys = sorted({sram_key(name) for _, name, _ in members})
        report.item(len(members) == 2 and keys == sorted(set(row["keys"])),
                    f"row {row['name']} holds {'+'.join(row['keys'])}",
                    ", ".join(name for _, name, _ in members) or "empty")
        for (x, name, component), expected_x in zip(members, (shape["west_x"], shape["east_x"])):
            orient = ORIENTS.get(component["orient"], component["orient"])
            report.item(orient == row["orient"], f"row {row['name']} orientation {row['orient']}",
                        f"{name} is {orient}")
            report.item(abs(x - expected_x) < 0.01 and component["status"] in ("FIXED", "FIRM"),
                        f"row {row['name']} macro place", f"{name} at x {x:.2f}, {component['status']}")
    strays = [name for name, c in srams.items()
              if not any(c["location"] and abs(c["location"][1] - row["y"]) < 0.01 for row in shape["rows"])]
    report.item(not strays, "every SRAM in a row", ", ".join(strays))


def placed_cells(design, macros):
    cells = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            raise Unreadable(f"no LEF for cell {component['master']}")
        if master["class"].startswith("BLOCK"):
            continue
        if component["location"] is None:
            raise Unreadable(f"cell {name} is not placed")
        cells.append((name, cell_box(component, macros)))
    return cells


def check_utilization(report, design, settings, macros, shape, cells):
    macro_boxes = [cell_box(c, macros) for c in design["components"].values()
                   if macros[c["master"]]["class"].startswith("BLOCK")]

    def utilization(box, everywhere=False):
        free = area(box) - sum(overlap(box, m) for m in macro_boxes)
        used = sum(area(b) for _, b in cells
                   if everywhere or inside(((b[0] + b[2]) / 2, (b[1] + b[3]) / 2), box))
        return 100.0 * used / free

    core_low, core_high = numbers(settings, "TARGET_CORE_UTIL", 2)
    column_max = numbers(settings, "TARGET_COLUMN_UTIL", 1)[0]
    middle_max = numbers(settings, "TARGET_BAND_MIDDLE_UTIL", 1)[0]
    value = utilization(shape["core"], everywhere=True)
    report.item(core_low <= value <= core_high, f"core utilization {core_low:.0f} to {core_high:.0f}%", f"{value:.1f}%")
    value = utilization(shape["column"])
    report.item(value <= column_max, f"column utilization at most {column_max:.0f}%", f"{value:.1f}%")
    for name, box in shape["bands"]:
        strips = design["regions"].get(f"KEEPOUT_{name}", [])
        if len(strips) != 2:
            report.item(False, f"band {name} middle", "its strips are missing")
            continue
        low, high = sorted(strips, key=lambda b: b[1])
        middle = (box[0], low[3], box[2], high[1])
        print(f"INFO  band {name} utilization {utilization(box):.1f}%")
        value = utilization(middle)
        report.item(value <= middle_max, f"band {name} middle utilization at most {middle_max:.0f}%", f"{value:.1f}%")


def check_keepouts(report, design, settings, macros, shape, cells):
    halo = numbers(settings, "MACRO_HALO", 1)[0]
    rows_min = numbers(settings, "STRIP_MIN_ROWS", 1)[0]
    site = macros.get("sg13g2_inv_1")
    row_height = site["size"][1] if site else 3.78
    height = shape["height"]
    group_of = {}
    for group_name, group in design["groups"].items():
        for member in group["members"]:
            group_of[member] = group_name

    for name, box in shape["bands"]:
        region = f"KEEPOUT_{name}"
        strips = design["regions"].get(region, [])
        if len(strips) != 2:
            report.item(False, f"keep-out strips of {name}", f"{len(strips)} boxes")
            continue
        low, high = sorted(strips, key=lambda b: b[1])
        fits = (abs(low[1] - (box[1] + halo)) < 0.01 and abs(high[3] - (box[3] - halo)) < 0.01 and
                abs(low[0] - (box[0] + halo)) < 0.01 and abs(low[2] - box[2]) < 0.01 and
                abs(high[0] - (box[0] + halo)) < 0.01 and abs(high[2] - box[2]) < 0.01)
        report.item(fits, f"keep-out strips of {name} at its two pin edges",
                    f"{low[1]:.2f} to {low[3]:.2f} and {high[1]:.2f} to {high[3]:.2f}")
        depth = min(low[3] - low[1], high[3] - high[1])
        report.item(depth >= rows_min * row_height - 0.01, f"keep-out strips of {name} {rows_min:.0f} rows deep",
                    f"{depth:.2f} um")
        group = design["groups"].get(region)
        if group is None:
            report.item(False, f"keep-out group {region}", "missing")
            continue
        intruders = [cell for cell, b in cells if cell not in group["members"]
                     and any(overlap(b, s) > 0 for s in strips)]
        report.item(not intruders, f"keep-out strips of {name} hold only their registers",
                    f"{len(intruders)} others, such as {intruders[0]}" if intruders else "")
        outside = [cell for cell, b in cells if cell in group["members"] and not any(within(b, s) for s in strips)]
        report.item(not outside, f"keep-out registers of {name} inside their strips",
                    f"{len(outside)} outside, such as {outside[0]}" if outside else "")

    macro_boxes = [(name, cell_box(c, macros)) for name, c in design["components"].items()
                   if macros[c["master"]]["class"].startswith("BLOCK")]
    halo_x = numbers(settings, "MACRO_HALO_X", 1)[0]
    crowded = []
    for cell, b in cells:
        for macro, m in macro_boxes:
            grown = (m[0] - halo_x + 0.001, m[1] - halo + 0.001, m[2] + halo_x - 0.001, m[3] + halo - 0.001)
            if overlap(b, grown) > 0:
                crowded.append(cell)
                break
    report.item(not crowded, f"no cell within the macro halo of {halo_x} um east and west, {halo} um north and south",
                f"{len(crowded)}, such as {crowded[0]}" if crowded else "")

    fence = design["regions"].get("TRACKER")
    if not fence or len(fence) != 1:
        report.item(False, "tracker fence", "missing")
        return
    fence = fence[0]
    report.item(within(fence, shape["column"]), "tracker fence inside the column",
                " ".join(f"{v:.2f}" for v in fence))
    pattern = re.compile(need(settings, "TRACKER_PATTERN"))
    members = design["groups"].get("TRACKER", {"members": set()})["members"]
    loose = [cell for cell, b in cells if pattern.search(cell) and cell not in members
             and not group_of.get(cell, "").startswith("KEEPOUT_")]
    report.item(not loose, "tracker cells in the fence group", f"{len(loose)}, such as {loose[0]}" if loose else "")
    outside = [cell for cell, b in cells if cell in members and not within(b, fence)]
    report.item(not outside, "tracker cells inside the fence", f"{len(outside)}, such as {outside[0]}" if outside else "")
    intruders = [cell for cell, b in cells if cell not in members and overlap(b, fence) > 0]
    report.item(not intruders, "tracker fence holds only the tracker",
                f"{len(intruders)}, such as {intruders[0]}" if intruders else "")


def check_pins(report, design, settings, shape):
    die = design["die"]
    halo = numbers(settings, "MACRO_HALO", 1)[0]
    prefixes = {edge: need(settings, f"PINS_{edge}").split() for edge in EDGES}
    layers = {"clk": need(settings, "CLOCK_PIN_LAYER"), "pclk": need(settings, "APB_CLOCK_PIN_LAYER")}
    east_bands = settings.get("PINS_EAST_BANDS", " ".join(name for name, _ in shape["bands"])).split()
    east_boxes = [box for name, box in shape["bands"] if name in east_bands]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        sides = [edge for edge in EDGES for prefix in prefixes[edge] if name.startswith(prefix)]
        if len(set(sides)) != 1:
            wrong.append(f"{name} has no single side")
            continue
        if pin["location"] is None:
            wrong.append(f"{name} is not placed")
            continue
        x, y = pin["location"]
        distance = {"WEST": x - die[0], "EAST": die[2] - x, "SOUTH": y - die[1], "NORTH": die[3] - y}
        side = min(distance, key=distance.get)
        if side != sides[0] or distance[side] > 1.0:
            wrong.append(f"{name} on {side.lower()}")
        elif side in ("NORTH", "SOUTH") and not shape["core"][0] <= x <= shape["column"][2]:
            wrong.append(f"{name} beyond the column at x {x:.2f}")
        elif side == "EAST" and not any(b[1] + halo - 0.01 <= y <= b[3] - halo + 0.01 for b in east_boxes):
            wrong.append(f"{name} outside the ends of bands {' '.join(east_bands)} at y {y:.2f}")
        if name in layers and layers[name] not in pin["layers"]:
            wrong.append(f"{name} not on {layers[name]}")
    report.item(not wrong, "pin sides by prefix", "; ".join(wrong[:8]) + (" ..." if len(wrong) > 8 else ""))


def check_layers(report, design, settings, layer_order, limits):
    top = limits["routing"]["top_layer"]
    if top not in layer_order:
        raise Unreadable(f"the limit's top layer {top} is not in the technology LEF")
    ceiling = layer_order.index(top)
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V",
                 "CLOCK_PIN_LAYER", "APB_CLOCK_PIN_LAYER"):
        layer = need(settings, name)
        report.item(layer in layer_order and layer_order.index(layer) <= ceiling,
                    f"{name} at or under {top}", layer)
    above = sorted(layer for layer in design["layers_used"]
                   if layer in layer_order and layer_order.index(layer) > ceiling)
    report.item(not above, f"no shape above {top}", ", ".join(above))
    named = [key for key, value in settings.items()
             if any(value_word in layer_order[ceiling + 1:] for value_word in value.split())]
    report.item(not named, f"no setting names a layer above {top}", ", ".join(named))


def check_scan(report, design, settings, macros):
    scan_cells = set(need(settings, "SCAN_CELLS").split())
    plain = {pair.split(":")[0] for pair in need(settings, "SCAN_TWINS").split()}
    domains = dict(pair.split(":") for pair in need(settings, "SCAN_DOMAINS").split())
    max_length = int(numbers(settings, "SCAN_MAX_LENGTH", 1)[0])
    sync_first = re.compile(need(settings, "SCAN_SYNC_FIRST"))
    in_port = need(settings, "SCAN_IN_PORT")
    out_port = need(settings, "SCAN_OUT_PORT")

    components = design["components"]
    unswapped = [name for name, c in components.items() if c["master"] in plain]
    report.item(not unswapped, "every flop is a scan flop",
                f"{len(unswapped)} plain flops, such as {unswapped[0]}" if unswapped else "")

    net_of = {}
    loads = defaultdict(list)
    driver = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = macros.get(components.get(inst, {}).get("master"))
            if master is None:
                raise Unreadable(f"net {net} reaches {inst}, which has no LEF cell")
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def passes(inst):
        master = macros[components[inst]["master"]]
        inputs = [p for p, d in master["pins"].items() if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
        outputs = [p for p, d in master["pins"].items() if d["direction"] == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0], outputs[0]
        if "CLK" in inputs and "GCLK" in outputs:
            return "CLK", "GCLK"
        return None

    def clock_port(net, depth=0):
        source = driver.get(net)
        if source is None or depth > 64:
            return None
        inst, pin = source
        if inst == "PIN":
            return pin
        through = passes(inst)
        if through is None:
            return None
        upstream = net_of.get((inst, through[0]))
        return clock_port(upstream, depth + 1) if upstream else None

    def next_in_chain(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith(out_port + "["):
                        found.append(("PIN", pin))
                elif pin == "SCD" and components[inst]["master"] in scan_cells:
                    found.append((inst, pin))
                else:
                    through = passes(inst)
                    if through and through[0] == pin and components[inst]["master"] not in scan_cells:
                        downstream = net_of.get((inst, through[1]))
                        if downstream:
                            pending.append(downstream)
        return found

    ports = sorted((name for name in design["pins"] if re.fullmatch(re.escape(in_port) + r"\[\d+\]", name)),
                   key=lambda n: int(n[n.index("[") + 1:-1]))
    report.item(bool(ports), f"scan ports {in_port}", f"{len(ports)} chains")
    on_chain = set()
    lengths = []
    for port in ports:
        index = port[port.index("["):]
        net = net_of.get(("PIN", port))
        chain = []
        problem = None
        while net is not None:
            step = next_in_chain(net)
            if len(step) != 1:
                problem = f"{len(step)} next stages after {chain[-1] if chain else port}"
                break
            inst, pin = step[0]
            if inst == "PIN":
                if pin != out_port + index:
                    problem = f"ends on {pin}"
                net = None
                break
            if inst in on_chain or len(chain) > len(components):
                problem = f"{inst} is stitched twice"
                break
            chain.append(inst)
            on_chain.add(inst)
            net = net_of.get((inst, "Q"))
        if problem is None and net is not None:
            problem = "does not reach its output"
        if problem:
            report.item(False, f"chain {port}", problem)
            continue
        clocks = {domains.get(clock_port(net_of.get((inst, "CLK")))) for inst in chain}
        lengths.append(len(chain))
        report.item(len(chain) <= max_length and len(clocks) == 1 and None not in clocks and
                    not sync_first.search(chain[-1]),
                    f"chain {port} at most {max_length} flops in one domain, not ending on a first stage",
                    f"{len(chain)} flops, {', '.join(sorted(str(c) for c in clocks))}, last {chain[-1] if chain else '-'}")
    spare_prefix = need(settings, "SPARE_PREFIX")
    flops = [name for name, c in components.items() if c["master"] in scan_cells and not name.startswith(spare_prefix)]
    missing = [name for name in flops if name not in on_chain]
    report.item(not missing, "every scan flop on a chain",
                f"{len(missing)} off the chains, such as {missing[0]}" if missing else f"{len(flops)} flops")
    spares = sorted(name for name in on_chain if name.startswith(spare_prefix))
    report.item(not spares, "no spare flop on a chain",
                f"{len(spares)} on the chains, such as {spares[0]}" if spares else "")
    if lengths:
        print(f"INFO  {len(lengths)} chains, {min(lengths)} to {max(lengths)} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", default="signoff/rrd.limits.toml")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        lefs = [need(settings, "TECH_LEF"), need(settings, "SC_LEF")] + need(settings, "ADDITIONAL_LEFS").split()
        layer_order, macros = read_lef(lefs)
        design = read_def(args.def_file)
        shape = geometry(settings, macros)
        report = Report()
        cells = placed_cells(design, macros)
        check_macros(report, design, settings, macros, shape)
        check_utilization(report, design, settings, macros, shape, cells)
        check_keepouts(report, design, settings, macros, shape, cells)
        check_pins(report, design, settings, shape)
        check_layers(report, design, settings, layer_order, limits)
        check_scan(report, design, settings, macros)
    except (Unreadable, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  floorplan check cannot run: {error}")
        return 1
    print(f"floorplan check: {report.failures} failed" if report.failures else "floorplan check: all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
