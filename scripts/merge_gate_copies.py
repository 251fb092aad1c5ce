#!/usr/bin/env python3
"""Merge the clock tree stage's clock gate copies back onto their gates, for the equivalence proof.

The clock tree stage copies a clock gate NAME as NAME_copyN, with the gate's own enable, test enable
and clock. The equivalence checker finds no partner in the RTL for such a copy. In the zero-delay
model of the proof, a copy whose every input pin reaches, through buffers alone, the same net as the
same pin of its gate has the gate's output from the first low phase of its clock on, since its latch
then holds the same value. Timing repair may also split a load by copying a logic cell, so that an
enable reaches a copy through a clone of the cell that drives its gate's: two instances of one
combinational cell (--clones) whose input pins reach the same nets drive equal nets in that model,
and are taken as one. Each such copy is written as a buffer from its gate's output to its own
output net, under its own name. A gate may hang from another gate's output: a copy of the lower gate
is clocked from a copy of the upper one, so copies are merged in rounds, and a merged copy counts as
a buffer when the next round traces the clocks of the copies below it.

A copy whose inputs do not trace back to its gate's nets, or a copy without its gate, is an error:
the script then writes nothing and exits 1, so that no proof runs on a netlist that it did not merge
in full. A buffer whose output is open, such as a spare cell, is passed over; one that drives a net
without an input pin is an error. A netlist without copies is written unchanged.

Usage: merge_gate_copies.py --gates CELL... --buffers GLOB... [--clones GLOB...] --buffer-cell CELL --output-pin PIN
       IN.v OUT.v
"""

import argparse
import fnmatch
import re
import sys

# One instance statement of a structural netlist: cell, instance name, pin list.
INSTANCE = re.compile(r'^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);[ \t]*\n',
                      re.M | re.S)
PIN = re.compile(r'\.([A-Za-z_]\w*)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)')


def net_name(text):
    return text.strip()


def written(net):
    # An escaped identifier ends at white space.
    return net + ' ' if net.startswith('\\') else net


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--gates', nargs='+', required=True, help='clock gate cells')
    parser.add_argument('--buffers', nargs='+', required=True, help='buffer cells, as glob patterns')
    parser.add_argument('--buffer-cell', required=True, help='cell written in place of a merged copy')
    parser.add_argument('--buffer-pins', nargs=2, default=['A', 'X'], help='input and output pin of buffers')
    parser.add_argument('--output-pin', required=True, help="a gate's output pin")
    parser.add_argument('--clones', nargs='*', default=[], help='combinational cells whose clones count as one, as glob patterns')
    parser.add_argument('--clone-outputs', nargs='+', default=['X', 'Y'], help='output pins of those cells')
    parser.add_argument('netlist')
    parser.add_argument('out')
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f'merge_gate_copies: {error}')

    # Buffers: each output net to the input net.
    buffer_in, buffer_out = args.buffer_pins
    driven_by = {}
    gates = {}
    logic = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        if cell in ('module', 'endmodule', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.buffers):
            if buffer_out not in pins:
                # An open output (a spare buffer) drives no net that a trace could pass through.
                continue
            if buffer_in not in pins:
                sys.exit(f'merge_gate_copies: buffer {name} drives {pins[buffer_out]} without pin {buffer_in}')
            driven_by[pins[buffer_out]] = pins[buffer_in]
        elif cell in args.gates:
            gates[name] = (cell, pins, match.span())
        elif any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.clones):
            outputs = [pin for pin in pins if pin in args.clone_outputs]
            if len(outputs) == 1:
                inputs = tuple(sorted((pin, net) for pin, net in pins.items() if pin != outputs[0]))
                logic[pins[outputs[0]]] = (cell, inputs)

    def root(net):
        seen = set()
        while net in driven_by and net not in seen:
            seen.add(net)
            net = driven_by[net]
        return net

    # Nets that reach the same net through buffers, or are driven by clones with such inputs.
    def same(first, second, depth=8):
        first, second = root(first), root(second)
        if first == second:
            return True
        if depth == 0 or first not in logic or second not in logic:
            return False
        (cell, inputs), (other_cell, other_inputs) = logic[first], logic[second]
        if cell != other_cell or [pin for pin, _ in inputs] != [pin for pin, _ in other_inputs]:
            return False
        return all(same(net, other, depth - 1) for (_, net), (_, other) in zip(inputs, other_inputs))

    copy_name = re.compile(r'^(.*)_copy\d+$')

    def check_copy(name, cell, pins):
        found = copy_name.match(name)
        gate = found.group(1)
        if gate not in gates:
            return f'{name}: no gate {gate}'
        gate_cell, gate_pins, _ = gates[gate]
        if gate_cell != cell:
            return f'{name}: cell {cell}, its gate {gate_cell}'
        inputs = sorted(pin for pin in pins if pin != args.output_pin)
        if inputs != sorted(pin for pin in gate_pins if pin != args.output_pin):
            return f'{name}: pins {inputs} differ from its gate\'s'
        differ = [pin for pin in inputs if not same(pins[pin], gate_pins[pin])]
        if differ:
            return f'{name}: pins {", ".join(differ)} reach other nets than its gate\'s'
        if args.output_pin not in pins or args.output_pin not in gate_pins:
            return f'{name}: no {args.output_pin} on the copy or its gate'
        return None

    # Escaped names end before the space: the copy suffix sits inside the escape.
    pending = {name: entry for name, entry in gates.items() if copy_name.match(name)}
    edits = []
    while True:
        merged = []
        for name, (cell, pins, span) in pending.items():
            if check_copy(name, cell, pins) is None:
                gate_output = gates[copy_name.match(name).group(1)][1][args.output_pin]
                edits.append((span, f' {args.buffer_cell} {written(name)} (.{buffer_in}({written(gate_output)}),\n'
                                     f'    .{buffer_out}({written(pins[args.output_pin])}));\n'))
                merged.append((name, pins[args.output_pin], gate_output))
        if not merged:
            break
        for name, output, gate_output in merged:
            del pending[name]
            driven_by[output] = gate_output
    faults = [check_copy(name, cell, pins) for name, (cell, pins, span) in pending.items()]

    if faults:
        for fault in faults[:20]:
            print(f'merge_gate_copies: {fault}', file=sys.stderr)
        sys.exit(f'merge_gate_copies: FAIL: {len(faults)} copies not merged, nothing written')

    parts = []
    last = 0
    for (start, end), replacement in sorted(edits):
        parts.append(text[last:start])
        parts.append(replacement)
        last = end
    parts.append(text[last:])
    with open(args.out, 'w') as out:
        out.write(''.join(parts))
    print(f'merge_gate_copies: {len(edits)} clock gate copies merged onto their gates, '
          f'{len(gates) - len(edits)} gates kept')


if __name__ == '__main__':
    main()
