#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


class ScanError(Exception):
    pass


# NETLIST
def read_ports(netlist, top):
    """Ports of the top module of a flat netlist as {name: (direction, width)}, in header order."""
    text = Path(netlist).read_text()
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        raise ScanError(f"{netlist}: no module {top}")
    header = [name.strip() for name in match.group(1).split(",") if name.strip()]
    body = match.group(2)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    missing = [name for name in header if name not in ports]
    if missing:
        raise ScanError(f"{netlist}: ports without a declaration: {' '.join(missing[:5])}")
    cells = {}
    for cell, inst in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        cells[inst.lstrip("\\")] = cell
    return {name: ports[name] for name in header}, cells


# CHAIN LIST
def read_chains(path):
    """Chains as written by the stitch stage: {index: {"domain", "length", "flops"}}."""
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        head = re.fullmatch(r"chain (\d+) (\S+) (\d+) (\S+)\[(\d+)\] (\S+)\[(\d+)\]", line)
        if head:
            index, domain, length, _, in_bit, _, out_bit = head.groups()
            index = int(index)
            if index in chains:
                raise ScanError(f"{path}:{number}: chain {index} is listed twice")
            if int(in_bit) != index or int(out_bit) != index:
                raise ScanError(f"{path}:{number}: chain {index} is not on port bit {index}")
            current = chains[index] = {"domain": domain, "length": int(length), "flops": []}
            continue
        flop = re.fullmatch(r"  (\S+)", line)
        if flop and current is not None:
            current["flops"].append(flop.group(1).replace("\\", ""))
            continue
        raise ScanError(f"{path}:{number}: cannot read '{line}'")
    if not chains:
        raise ScanError(f"{path}: no chains")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise ScanError(f"{path}: chain {index} states {chain['length']} flops and lists {len(chain['flops'])}")
    return chains


# STIMULUS
# After a fill of zeros every chain gets a marker bit, alternating bits, a walking one and then a
# sequence from an 11-bit maximal LFSR, started at a state of its own for each chain. Zeros flush
# the chains at the end. The flops are read at the last SNAPSHOTS edges of the load, when every
# flop of a chain within the limit holds LFSR bits. Over those edges each flop sees a window of 11
# bits of the sequence, and no two windows within its period of 2,047 are alike, so every flop of
# a chain is told apart from every other by what it held.
SNAPSHOTS = 11
PREFIX = 1 + 16 + 64


def pattern(chain, length):
    bits = [1]
    bits += [index % 2 for index in range(16)]
    for step in range(8):
        bits += [1 if index == step else 0 for index in range(8)]
    state = (chain * 97 + 5) % 2047 or 1
    while len(bits) < length:
        bits.append(state & 1)
        feedback = (state ^ (state >> 2)) & 1
        state = (state >> 1) | (feedback << 10)
    return bits[:length]


def plan(max_length, width):
    if max_length + SNAPSHOTS > 2047:
        raise ScanError(f"chains of {max_length} flops are beyond the LFSR's period")
    fill = max_length + 24
    load = PREFIX + max_length + SNAPSHOTS + 8
    cycles = fill + load + fill
    streams = [[0] * fill + pattern(chain, load) + [0] * fill for chain in range(width)]
    return {"fill": fill, "load": load, "cycles": cycles, "streams": streams}


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def prepare(args):
    ports, cells = read_ports(args.netlist, args.top)
    chains = read_chains(args.chains)

    for name in [args.scan_in, args.scan_out, *args.clock, *args.high]:
        if name not in ports:
            raise ScanError(f"{args.netlist}: no port {name}")
    width = ports[args.scan_in][1]
    if ports[args.scan_out][1] != width:
        raise ScanError(f"{args.scan_in} has {width} bits and {args.scan_out} {ports[args.scan_out][1]}")
    unused = sorted(set(range(width)) - set(chains))
    if unused:
        raise ScanError(f"scan ports without a chain: {unused}")
    extra = sorted(set(chains) - set(range(width)))
    if extra:
        raise ScanError(f"chains beyond the {width} scan ports: {extra}")

    # Every scan flop of the netlist is on exactly one chain.
    listed = {}
    for index, chain in chains.items():
        for flop in chain["flops"]:
            if flop in listed:
                raise ScanError(f"{flop} is on chains {listed[flop]} and {index}")
            listed[flop] = index
            if flop not in cells:
                raise ScanError(f"{flop} of chain {index} is not in the netlist")
    # Spare flops stay off the chains.
    spares = sorted(flop for flop in listed if flop.startswith(args.spare_prefix))
    if spares:
        raise ScanError(f"{len(spares)} spare flops are on a chain, the first {spares[0]}")
    scan_flops = {inst for inst, cell in cells.items()
                  if re.fullmatch(args.scan_cells, cell) and not inst.startswith(args.spare_prefix)}
    off_chain = sorted(scan_flops - set(listed))
    if off_chain:
        raise ScanError(f"{len(off_chain)} scan flops are on no chain, the first {off_chain[0]}")
    non_scan = sorted(flop for flop in listed if not re.fullmatch(args.scan_cells, cells[flop]))
    if non_scan:
        raise ScanError(f"{non_scan[0]} on a chain is a {cells[non_scan[0]]}, no scan flop")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    stimulus = plan(args.max_length, width)
    with open(out / "stimulus.mem", "w") as handle:
        for cycle in range(stimulus["cycles"]):
            handle.write("".join(str(stimulus["streams"][bit][cycle]) for bit in reversed(range(width))) + "\n")

    lines = [
        f"// Generated by scripts/scan_shift.py from {args.netlist} and {args.chains}.",
        f"localparam int CHAINS = {width};",
        f"localparam int CYCLES = {stimulus['cycles']};",
        f"localparam int SNAPSHOT = {stimulus['fill'] + stimulus['load']};",
        f"localparam int SNAPSHOTS = {SNAPSHOTS};",
        "",
        f"logic [CHAINS-1:0] scan_in;",
        f"wire  [CHAINS-1:0] scan_out;",
        "",
    ]
    connections = []
    for name, (direction, port_width) in ports.items():
        if name == args.scan_in:
            value = "scan_in"
        elif name == args.scan_out:
            value = "scan_out"
        elif name in args.clock:
            value = "tester_clock"
        elif name in args.high:
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"  .{verilog_name(name)}({value})")
    lines.append(f"{args.top} dut (")
    lines.append(",\n".join(connections))
    lines.append(");")
    lines.append("")
    lines.append("task automatic show_chains(input int cycle);")
    for index in sorted(chains):
        flops = chains[index]["flops"]
        taps = ", ".join(f"dut.{verilog_name(flop)}.Q" for flop in flops)
        lines.append(f'  $display("STATE %0d {index} %b", cycle, {{{taps}}});')
    lines.append("endtask")
    (out / "harness.svh").write_text("\n".join(lines) + "\n")

    with open(out / "plan.txt", "w") as handle:
        handle.write(f"fill {stimulus['fill']} load {stimulus['load']} cycles {stimulus['cycles']} "
                     f"max_length {args.max_length} width {width}\n")
        for index in sorted(chains):
            handle.write(f"chain {index} {chains[index]['domain']} {chains[index]['length']}\n")
    print(f"scan shift: {len(chains)} chains, {len(listed)} flops, {stimulus['cycles']} cycles")


# VERDICT
def judge(args):
    header = Path(args.plan).read_text().splitlines()
    if not header:
        raise ScanError(f"{args.plan}: empty")
    settings = re.fullmatch(r"fill (\d+) load (\d+) cycles (\d+) max_length (\d+) width (\d+)", header[0])
    if not settings:
        raise ScanError(f"{args.plan}: cannot read '{header[0]}'")
    fill, load, cycles, max_length, width = map(int, settings.groups())
    stitched = {}
    for line in header[1:]:
        match = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line)
        if not match:
            raise ScanError(f"{args.plan}: cannot read '{line}'")
        stitched[int(match.group(1))] = (match.group(2), int(match.group(3)))
    streams = plan(max_length, width)["streams"]

    outputs = {}
    states = {}
    done = False
    for number, line in enumerate(Path(args.log).read_text().splitlines(), 1):
        if line.startswith("OUT "):
            match = re.fullmatch(r"OUT (\d+) ([01xXzZ]+)", line)
            if not match or len(match.group(2)) != width:
                raise ScanError(f"{args.log}:{number}: cannot read '{line[:80]}'")
            outputs[int(match.group(1))] = match.group(2).lower()[::-1]
        elif line.startswith("STATE "):
            match = re.fullmatch(r"STATE (\d+) (\d+) ([01xXzZ]+)", line)
            if not match:
                raise ScanError(f"{args.log}:{number}: cannot read '{line[:80]}'")
            states[(int(match.group(1)), int(match.group(2)))] = match.group(3).lower()
        elif line.strip() == "SCAN SHIFT DONE":
            done = True
    if not done:
        raise ScanError(f"{args.log}: the simulation did not reach its end")
    missing = [cycle for cycle in range(1, cycles + 1) if cycle not in outputs]
    if missing:
        raise ScanError(f"{args.log}: no output for {len(missing)} cycles, the first {missing[0]}")

    # Cycle t samples scan_out after clock edge t, which takes bit t - 1 of the stream into the
    # first flop. A chain of n flops shows bit t - n there.
    failures = 0
    rows = []
    for chain in sorted(stitched):
        domain, expected = stitched[chain]
        observed = [outputs[cycle][chain] for cycle in range(1, cycles + 1)]
        problems = []
        length = None
        # The chain holds the fill by the end of it, so the first change after the fill is the marker.
        settled = observed[fill - 1]
        if settled not in "01":
            problems.append(f"scan_out is {settled} after {fill} cycles of fill")
        else:
            marker = next((cycle for cycle in range(fill + 1, cycles + 1)
                           if observed[cycle - 1] in "01" and observed[cycle - 1] != settled), None)
            length = None if marker is None else marker - fill
        if length is None or length > max_length:
            problems.append(f"no chain of {max_length} flops or fewer")
        else:
            wrong = [cycle for cycle in range(length, cycles + 1)
                     if observed[cycle - 1] != str(streams[chain][cycle - length])]
            inverted = all(observed[cycle - 1] == str(1 - streams[chain][cycle - length])
                           for cycle in range(length, cycles + 1))
            if inverted:
                problems.append("scan_out is the inverse of the stream")
            elif wrong:
                cycle = wrong[0]
                problems.append(f"cycle {cycle} shows {observed[cycle - 1]} for {streams[chain][cycle - length]}, "
                                f"{len(wrong)} cycles wrong")
        if length != expected:
            problems.append(f"stitched as {expected}")
        snapshot = fill + load
        for cycle in range(snapshot - SNAPSHOTS + 1, snapshot + 1):
            state = states.get((cycle, chain))
            if state is None:
                problems.append(f"no state at cycle {cycle}")
                break
            if len(state) != expected:
                problems.append(f"state of {len(state)} flops")
                break
            wrong = [position for position, got in enumerate(state, 1)
                     if got != str(streams[chain][cycle - position])]
            if wrong:
                problems.append(f"flop {wrong[0]} of the list holds {state[wrong[0] - 1]} at cycle {cycle}, "
                                f"{len(wrong)} of {expected} flops wrong")
                break
        rows.append((chain, domain, expected, length, "ok" if not problems else "; ".join(problems)))
        failures += bool(problems)

    print(f"{'chain':>5}  {'domain':<9} {'stitched':>8} {'measured':>8}  result")
    for chain, domain, expected, length, result in rows:
        print(f"{chain:>5}  {domain:<9} {expected:>8} {length if length is not None else '-':>8}  {result}")
    lengths = [row[3] for row in rows if row[3] is not None]
    print(f"chains {len(rows)}, flops {sum(lengths)}, longest {max(lengths, default=0)}, "
          f"shortest {min(lengths, default=0)}")
    if failures:
        raise ScanError(f"{failures} of {len(rows)} chains fail")
    print("SCAN SHIFT PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    make = commands.add_parser("prepare")
    make.add_argument("--netlist", required=True)
    make.add_argument("--chains", required=True)
    make.add_argument("--top", required=True)
    make.add_argument("--out", required=True)
    make.add_argument("--scan-in", default="scan_in")
    make.add_argument("--scan-out", default="scan_out")
    make.add_argument("--clock", nargs="+", required=True)
    make.add_argument("--high", nargs="*", default=[])
    make.add_argument("--scan-cells", required=True, help="pattern of scan flop cells")
    make.add_argument("--max-length", type=int, required=True)
    make.add_argument("--spare-prefix", required=True, help="name prefix of spare cells, which no chain holds")

    verdict = commands.add_parser("judge")
    verdict.add_argument("--plan", required=True)
    verdict.add_argument("--log", required=True)

    args = parser.parse_args()
    try:
        prepare(args) if args.command == "prepare" else judge(args)
    except (ScanError, OSError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
