#!/usr/bin/env python3
import argparse
import fnmatch
import math
import pathlib
import re
import sys

SHOWN = 5
PLACED_KEYWORDS = ("PLACED", "FIXED", "COVER")
ROTATED = ("E", "W", "FE", "FW")


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Top-level instance of a hierarchical DEF name, split at the first dot that is not escaped.
def top_instance(raw_name, design):
    match = re.match(r"((?:\\.|[^\\.])*)\.", raw_name)
    return unescape(match.group(1)) if match else design


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.inputs = []
        self.outputs = []
        self.directions = {}

    def area(self):
        return self.width * self.height


def read_lef(paths):
    macros = {}
    for path in paths:
        path = pathlib.Path(path)
        if not path.is_file():
            raise CheckError(f"{path} is missing")
        found = 0
        macro = None
        pin = None
        in_definitions = False
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            tokens = line.split()
            if not tokens:
                continue
            key = tokens[0]
            if in_definitions or key == "PROPERTYDEFINITIONS":
                in_definitions = tokens != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if key == "MACRO":
                    macro = Macro(tokens[1])
                continue
            if pin is None:
                if key == "SIZE":
                    try:
                        macro.width = float(tokens[1])
                        macro.height = float(tokens[3])
                    except (IndexError, ValueError):
                        raise CheckError(f"{path}:{number} cannot be read: {line.strip()!r}")
                elif key == "PIN":
                    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL"}
                elif key == "END" and tokens[1:2] == [macro.name]:
                    if macro.width is None:
                        raise CheckError(f"{path}: macro {macro.name} has no SIZE")
                    macros[macro.name] = macro
                    found += 1
                    macro = None
                continue
            if key == "DIRECTION":
                pin["direction"] = tokens[1]
            elif key == "USE":
                pin["use"] = tokens[1]
            elif key == "END" and tokens[1:2] == [pin["name"]]:
                if pin["use"] not in ("POWER", "GROUND"):
                    macro.directions[pin["name"]] = pin["direction"]
                    if pin["direction"] == "INPUT":
                        macro.inputs.append(pin["name"])
                    elif pin["direction"] in ("OUTPUT", "INOUT"):
                        macro.outputs.append(pin["name"])
                pin = None
        if macro is not None:
            raise CheckError(f"{path} ends inside macro {macro.name}")
        if found == 0:
            raise CheckError(f"{path} holds no macro")
    return macros


# DEF
class Component:
    def __init__(self, name, master, x, y, orientation):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orientation = orientation


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.regions = {}
        self.components = {}
        self.nets = {}


# Statements '- ... ;' of one section, as (line number, tokens). With head_only, a statement's tokens
# stop at its first '+', and the rest (a routed net's wiring) is passed over without splitting it.
def section_statements(lines, section, path, head_only=False):
    tokens = None
    start = 0
    skipping = False
    for number, line in lines:
        if skipping:
            if line.rstrip().endswith(";"):
                skipping = False
            continue
        words = line.split()
        if not words:
            continue
        if tokens is not None and words[0] == "-":
            raise CheckError(f"{path}:{start} cannot be read in {section}: the statement has no ';'")
        if tokens is None:
            if words[0] == "END":
                if words[1:2] != [section]:
                    raise CheckError(f"{path}:{number} cannot be read in {section}: {line.strip()!r}")
                return
            if words[0] != "-":
                raise CheckError(f"{path}:{number} cannot be read in {section}: {line.strip()!r}")
            tokens = []
            start = number
        for index, word in enumerate(words):
            if word == ";":
                yield start, tokens
                tokens = None
                if index != len(words) - 1:
                    raise CheckError(f"{path}:{number} cannot be read in {section}: {line.strip()!r}")
                break
            if head_only and word == "+":
                yield start, tokens
                tokens = None
                skipping = words[-1] != ";"
                break
            tokens.append(word)
    raise CheckError(f"{path} ends inside {section}")


def read_components(statements, layout, path):
    for number, tokens in statements:
        if len(tokens) < 3:
            raise CheckError(f"{path}:{number} cannot be read as a component")
        name, master = tokens[1], tokens[2]
        if len(tokens) > 3 and tokens[3] != "+":
            raise CheckError(f"{path}:{number} cannot read the options of {unescape(name)}")
        x = y = orientation = None
        for index in range(3, len(tokens) - 1):
            if tokens[index] == "+" and tokens[index + 1] in PLACED_KEYWORDS:
                place = tokens[index + 2:index + 7]
                if len(place) != 5 or place[0] != "(" or place[3] != ")":
                    raise CheckError(f"{path}:{number} cannot read the placement of {unescape(name)}")
                try:
                    x, y = int(place[1]), int(place[2])
                except ValueError:
                    raise CheckError(f"{path}:{number} cannot read the placement of {unescape(name)}")
                orientation = place[4]
        layout.components[name] = Component(name, master, x, y, orientation)


def read_connections(statements, layout, path, keep):
    count = 0
    for number, tokens in statements:
        count += 1
        if len(tokens) < 2:
            raise CheckError(f"{path}:{number} cannot be read as a net")
        connections = []
        index = 2
        while index < len(tokens):
            if tokens[index] != "(" or index + 3 >= len(tokens):
                raise CheckError(f"{path}:{number} cannot read the connections of net {unescape(tokens[1])}")
            instance, pin = tokens[index + 1], tokens[index + 2]
            if instance == "*":
                raise CheckError(f"{path}:{number} net {unescape(tokens[1])} connects every instance ('*')")
            end = tokens.index(")", index + 3) if ")" in tokens[index + 3:] else -1
            if end < 0:
                raise CheckError(f"{path}:{number} cannot read the connections of net {unescape(tokens[1])}")
            connections.append((instance, pin))
            index = end + 1
        if keep(connections):
            layout.nets[tokens[1]] = connections
    return count


def declared_count(words, path, number):
    try:
        return int(words[1])
    except (IndexError, ValueError):
        raise CheckError(f"{path}:{number} cannot read the count of {words[0]}")


# Reads the header, REGIONS, COMPONENTS and (with keep_net) the NETS whose connections keep_net accepts.
def read_def(path, keep_net=None):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    layout = Layout()
    wanted = {"COMPONENTS"} | ({"NETS"} if keep_net else set())
    seen = set()
    with path.open(errors="replace") as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "DESIGN" and len(words) > 1:
                layout.design = words[1]
            elif key == "UNITS":
                try:
                    layout.units = int(words[3])
                except (IndexError, ValueError):
                    raise CheckError(f"{path}:{number} cannot be read: {line.strip()!r}")
            elif key == "REGIONS":
                for region_line, tokens in section_statements(lines, "REGIONS", path):
                    head = tokens[2:tokens.index("+")] if "+" in tokens else tokens[2:]
                    try:
                        numbers = [int(word) for word in head if word not in ("(", ")")]
                    except ValueError:
                        numbers = []
                    if len(tokens) < 2 or len(numbers) % 4 or not numbers:
                        raise CheckError(f"{path}:{region_line} cannot read a region")
                    layout.regions[tokens[1]] = [numbers[index:index + 4] for index in range(0, len(numbers), 4)]
            elif key == "COMPONENTS":
                expected = declared_count(words, path, number)
                read_components(section_statements(lines, "COMPONENTS", path), layout, path)
                if len(layout.components) != expected:
                    raise CheckError(f"{path}: COMPONENTS declares {expected} and holds {len(layout.components)}")
                seen.add(key)
                if not keep_net:
                    break
            elif key == "NETS" and keep_net:
                expected = declared_count(words, path, number)
                found = read_connections(section_statements(lines, "NETS", path, head_only=True), layout, path,
                                         keep_net)
                if found != expected:
                    raise CheckError(f"{path}: NETS declares {expected} and holds {found}")
                seen.add(key)
            elif key in ("PINS", "SPECIALNETS", "NETS", "VIAS", "BLOCKAGES", "GROUPS", "NONDEFAULTRULES",
                         "FILLS", "SLOTS", "STYLES", "SCANCHAINS", "PINPROPERTIES", "PROPERTYDEFINITIONS"):
                closing = "END " + key
                for number, line in lines:
                    if line.strip() == closing:
                        break
                else:
                    raise CheckError(f"{path} ends inside {key}")
    if layout.units is None:
        raise CheckError(f"{path} has no UNITS")
    missing = sorted(wanted - seen)
    if missing:
        raise CheckError(f"{path} has no {' or '.join(missing)} section")
    return layout


# SPARE GROUPS
class Group:
    def __init__(self, number):
        self.number = number
        self.spares = []
        self.ties = []
        self.centre = None


def is_tie(macro):
    return not macro.inputs and bool(macro.outputs)


def centre(component, macro, units):
    width, height = macro.width, macro.height
    if component.orientation in ROTATED:
        width, height = height, width
    return component.x / units + width / 2, component.y / units + height / 2


def box_of(component, macro, units):
    x, y = centre(component, macro, units)
    rotated = component.orientation in ROTATED
    half_width = (macro.height if rotated else macro.width) / 2
    half_height = (macro.width if rotated else macro.height) / 2
    return x - half_width, y - half_height, x + half_width, y + half_height


# Sorts the prefix's instances into groups and picks out the registers. Raises on a name outside the
# group pattern, a master that the LEF lacks or a cell without placement.
def classify(layout, macros, prefix, register_patterns):
    pattern = re.compile(re.escape(prefix) + r"g(\d+)_(\S+)$")
    groups = {}
    registers = []
    stray = []
    unknown = []
    unplaced = []
    for component in layout.components.values():
        name = unescape(component.name)
        is_spare = name.startswith(prefix)
        is_register = not is_spare and any(fnmatch.fnmatchcase(component.master, glob) for glob in register_patterns)
        if not is_spare and not is_register:
            continue
        macro = macros.get(component.master)
        if macro is None:
            unknown.append(f"{name} ({component.master})")
            continue
        if component.x is None:
            unplaced.append(name)
            continue
        if is_register:
            registers.append(component)
            continue
        match = pattern.match(name)
        if not match:
            stray.append(name)
            continue
        group = groups.setdefault(match.group(1), Group(match.group(1)))
        (group.ties if is_tie(macro) else group.spares).append(component)
    problems = []
    if unknown:
        problems.append(offenders("cells whose master the LEF lacks", unknown))
    if unplaced:
        problems.append(offenders("spare cells or registers without placement", unplaced))
    if stray:
        problems.append(offenders(f"instances with the prefix {prefix} outside the pattern {prefix}gNNN_KIND", stray))
    if problems:
        raise CheckError("; ".join(problems))
    for group in groups.values():
        boxes = [box_of(cell, macros[cell.master], layout.units) for cell in group.spares + group.ties]
        group.centre = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                        (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    return groups, registers


def offenders(cause, items):
    shown = ", ".join(items[:SHOWN])
    more = ", ..." if len(items) > SHOWN else ""
    return f"{cause}: {len(items)} ({shown}{more})"


def parse_arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--registers", nargs="+", default=["sg13g2_*df*"], help="glob patterns of register masters")
    return parser


# CONNECTIONS
# Every spare input is tied, and every output open, except the clock cells of a group: its gate takes
# the clock on CLK and its enable from a spare flop of the group, and clocks the group's flops from
# GCLK. Buffers of the flow may stand on those nets.
def tie_faults(layout, macros, groups, prefix):
    pin_nets = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = net

    def is_gate(macro):
        return "GATE" in macro.inputs and "GCLK" in macro.outputs

    def is_flop(macro):
        return "CLK" in macro.inputs and "Q" in macro.outputs and not is_gate(macro)

    def is_buffer(instance):
        component = layout.components.get(instance)
        macro = macros.get(component.master) if component else None
        return (macro is not None and not unescape(instance).startswith(prefix)
                and len(macro.inputs) == 1 and len(macro.outputs) == 1)

    def source(net, depth=0):
        drivers = [(instance, pin) for instance, pin in layout.nets.get(net, [])
                   if instance != "PIN" and instance in layout.components
                   and macros[layout.components[instance].master].directions.get(pin) == "OUTPUT"]
        if len(drivers) != 1 or depth > 8:
            return None
        instance, pin = drivers[0]
        if is_buffer(instance):
            upstream = pin_nets.get((instance, macros[layout.components[instance].master].inputs[0]))
            return source(upstream, depth + 1) if upstream else None
        return drivers[0]

    def sinks(net, depth=0):
        found = []
        for instance, pin in layout.nets.get(net, []):
            if instance == "PIN" or instance not in layout.components:
                found.append((instance, pin))
                continue
            macro = macros[layout.components[instance].master]
            if macro.directions.get(pin) == "OUTPUT":
                continue
            if is_buffer(instance) and depth < 8:
                downstream = pin_nets.get((instance, macro.outputs[0]))
                found.extend(sinks(downstream, depth + 1) if downstream else [(instance, pin)])
            else:
                found.append((instance, pin))
        return found

    floating = []
    badly_driven = []
    open_outputs = []
    for group in groups.values():
        gates = [cell.name for cell in group.spares if is_gate(macros[cell.master])]
        flops = [cell.name for cell in group.spares if is_flop(macros[cell.master])]
        for cell in group.spares:
            macro = macros[cell.master]
            name = unescape(cell.name)
            for pin in macro.inputs:
                net = pin_nets.get((cell.name, pin))
                if net is None:
                    floating.append(f"{name}/{pin}")
                    continue
                if is_gate(macro) and pin == "CLK":
                    drivers = net_drivers(layout, macros, net)
                    if len(drivers) != 1 or drivers[0][1] or unescape(drivers[0][0]).startswith(prefix):
                        badly_driven.append(f"{name}/CLK on {unescape(net)}, which is no clock of the design")
                    continue
                driver = source(net)
                if is_gate(macro) and pin == "GATE":
                    if driver is None or driver[0] not in flops or driver[1] != "Q":
                        badly_driven.append(f"{name}/GATE on {unescape(net)}, not from a spare flop of its group")
                    continue
                if is_flop(macro) and pin == "CLK":
                    if driver is None or driver[0] not in gates or driver[1] != "GCLK":
                        badly_driven.append(f"{name}/CLK on {unescape(net)}, not from the gate of its group")
                    continue
                drivers = net_drivers(layout, macros, net)
                tied = len(drivers) == 1 and drivers[0][1] and unescape(drivers[0][0]).startswith(prefix)
                if not tied:
                    shown = " ".join(unescape(driver) for driver, _ in drivers) or "nothing"
                    badly_driven.append(f"{name}/{pin} on {unescape(net)} driven by {shown}")
            for pin in macro.outputs:
                net = pin_nets.get((cell.name, pin))
                if net is None:
                    continue
                loads = sinks(net)
                if is_gate(macro) and pin == "GCLK" and loads and all(load in [(flop, "CLK") for flop in flops]
                                                                      for load in loads):
                    continue
                if is_flop(macro) and pin == "Q" and loads and all(load in [(gate, "GATE") for gate in gates]
                                                                   for load in loads):
                    continue
                open_outputs.append(f"{name}/{pin} on {unescape(net)}")
    return floating, badly_driven, open_outputs


# Every connection that can drive the net, as (label, is a tie cell). A port, or a pin whose direction
# the LEF does not give, counts as a driver.
def net_drivers(layout, macros, net):
    drivers = []
    for instance, pin in layout.nets[net]:
        if instance == "PIN":
            drivers.append((f"port {pin}", False))
            continue
        component = layout.components.get(instance)
        macro = macros.get(component.master) if component else None
        direction = macro.directions.get(pin) if macro else None
        if direction in ("OUTPUT", "INOUT") or direction is None:
            drivers.append((f"{instance}/{pin}", direction is not None and is_tie(macro)))
    return drivers


def nearest(point, centres):
    return min((math.dist(point, place), number) for number, place in centres)


def main():
    parser = parse_arguments("Check the placement and tie-off of the spare cell groups in a routed DEF.")
    parser.add_argument("--distance", type=float, default=150.0, help="um from a register to a group centre")
    arguments = parser.parse_args()
    prefix = arguments.prefix

    try:
        macros = read_lef(arguments.lef)
        def touches_prefix(connections):
            return any(unescape(instance).startswith(prefix) for instance, _ in connections)

        layout = read_def(arguments.def_path, keep_net=touches_prefix)
        groups, registers = classify(layout, macros, prefix, arguments.registers)
    except CheckError as error:
        print(f"spare check: FAIL: {error}")
        return 1

    spare_count = sum(len(group.spares) for group in groups.values())
    if spare_count == 0:
        print(f"spare check: FAIL: no spare cell with the prefix {prefix} in {arguments.def_path}")
        return 1
    if not registers:
        print(f"spare check: FAIL: no register of the masters {' '.join(arguments.registers)}")
        return 1

    # DISTANCES
    faults = []
    centres = [(number, group.centre) for number, group in sorted(groups.items()) if group.spares]
    distances = []
    for register in registers:
        distance, number = nearest(centre(register, macros[register.master], layout.units), centres)
        distances.append((distance, unescape(register.name), number))
    distances.sort(reverse=True)
    far = [f"{name} {distance:.1f} um" for distance, name, _ in distances if distance > arguments.distance]
    if far:
        faults.append(offenders(f"registers farther than {arguments.distance:g} um from every spare group", far))

    # GROUPS AND TIE-OFF
    empty = [f"g{number}" for number, group in sorted(groups.items()) if not group.spares]
    if empty:
        faults.append(offenders("groups without spare cells", empty))
    floating, badly_driven, open_outputs = tie_faults(layout, macros, groups, prefix)
    if floating:
        faults.append(offenders("spare inputs on no net", floating))
    if badly_driven:
        faults.append(offenders(f"spare inputs not driven by exactly one tie cell of {prefix}", badly_driven))
    if open_outputs:
        faults.append(offenders("spare outputs on a net", open_outputs))

    # REPORT
    print("registers farthest from a spare group:")
    for distance, name, number in distances[:SHOWN]:
        print(f"  {distance:7.1f} um  g{number}  {name}")
    if faults:
        for fault in faults:
            print(f"spare check: FAIL: {fault}")
        return 1
    by_master = {}
    spare_area = 0.0
    for group in groups.values():
        for cell in group.spares:
            by_master[cell.master] = by_master.get(cell.master, 0) + 1
            spare_area += macros[cell.master].area()
    counts = ", ".join(f"{master} {count}" for master, count in sorted(by_master.items()))
    worst, worst_name, _ = distances[0]
    print(f"spare check: PASS: {len(registers)} registers, {len(groups)} groups, {spare_count} spare cells "
          f"({counts}) of {spare_area:.1f} um2, worst register distance {worst:.1f} um ({worst_name})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
