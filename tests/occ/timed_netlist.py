#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Icarus finds each SDF instance by a linear search of its scope, which takes
# hours on a flat netlist of this size, and it splits instance names on every
# dot, which the flat names of this netlist contain. Each cell therefore gets
# an SDF file of its own, annotated with the cell as the scope. Every
# INTERCONNECT entry becomes a delay cell (pdw_pulse_wire) in front of its load
# pin, since Icarus can only join two ports of one scope.

SDF_TOKEN = re.compile(r'\(|\)|"[^"]*"|[^\s()]+')
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def sdf_tree(text):
    stack = [[]]
    for match in SDF_TOKEN.finditer(text):
        token = match.group()
        if token == '(':
            node = []
            stack[-1].append(node)
            stack.append(node)
        elif token == ')':
            stack.pop()
        else:
            stack[-1].append(token)
    return stack[0][0]


def sdf_text(node):
    if isinstance(node, str):
        return node
    return '(' + ' '.join(sdf_text(item) for item in node) + ')'


def unescape(text):
    return re.sub(r'\\(.)', r'\1', text)


# An SDF pin path: instance (None for a port of the design), pin, bit index.
def split_pin(text):
    chars = []
    position = 0
    while position < len(text):
        if text[position] == '\\':
            chars.append((text[position + 1], True))
            position += 2
        else:
            chars.append((text[position], False))
            position += 1
    index = None
    if chars and chars[-1] == (']', False):
        opening = max(place for place, item in enumerate(chars) if item == ('[', False))
        index = int(''.join(char for char, _ in chars[opening + 1:-1]))
        chars = chars[:opening]
    dots = [place for place, item in enumerate(chars) if item == ('.', False)]
    if not dots:
        return None, ''.join(char for char, _ in chars), index
    return (''.join(char for char, _ in chars[:dots[-1]]),
            ''.join(char for char, _ in chars[dots[-1] + 1:]), index)


# One value of a triple, min::max as OpenSTA writes it without a typical value.
def pick(value, side):
    if not value:
        return None
    parts = value[0].split(':')
    chosen = parts[0] if side == 'min' else parts[-1]
    return float(chosen) if chosen else None


def clamp_node(node, counts):
    if isinstance(node, list) and len(node) == 1 and isinstance(node[0], str) and ':' in node[0]:
        parts = node[0].split(':')
        fixed = []
        for part in parts:
            if part and float(part) < 0:
                counts['negative'] += 1
                part = '0.000'
            fixed.append(part)
        node[0] = ':'.join(fixed)
    elif isinstance(node, list):
        for item in node:
            clamp_node(item, counts)


# NETLIST
class Instance:
    def __init__(self, cell, name, start, end, pins):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = end
        self.pins = pins                  # pin -> list of net tokens, MSB first


def verilog_name(token):
    return token[1:] if token.startswith('\\') else token


def render(token):
    return token + ' ' if token.startswith('\\') else token


def read_netlist(text):
    tokens = [(match.group(), match.start(), match.end()) for match in VERILOG_TOKEN.finditer(text)]
    instances = {}
    header_end = None
    keywords = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign', 'reg'}
    position = 0
    while position < len(tokens):
        token, start, _ = tokens[position]
        if token in keywords or token == ';':
            while position < len(tokens) and tokens[position][0] != ';' and tokens[position][0] != 'endmodule':
                position += 1
            if token == 'module':
                header_end = tokens[position][2]
            position += 1
            continue
        cell = token
        name = tokens[position + 1][0]
        position += 3
        pins = {}
        while tokens[position][0] != ')':
            if tokens[position][0] == ',':
                position += 1
                continue
            pin = tokens[position + 1][0]
            position += 3
            nets = []
            depth = 0
            while depth or tokens[position][0] != ')':
                item = tokens[position][0]
                if item == '{':
                    depth += 1
                elif item == '}':
                    depth -= 1
                elif item == '[':
                    nets[-1] += '[' + tokens[position + 1][0] + ']'
                    position += 2
                elif item != ',':
                    nets.append(item)
                position += 1
            pins[pin] = nets
            position += 1
        end = tokens[position + 1][2]
        instances[verilog_name(name)] = Instance(cell, name, start, end, pins)
        position += 2
    return instances, header_end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--sdf', required=True)
    parser.add_argument('--side', choices=['min', 'max'], required=True)
    parser.add_argument('--out-netlist', required=True)
    parser.add_argument('--sdf-dir', required=True)
    parser.add_argument('--annotate', required=True)
    parser.add_argument('--report', required=True)
    options = parser.parse_args()

    netlist = open(options.netlist).read()
    instances, header_end = read_netlist(netlist)
    tree = sdf_tree(open(options.sdf).read())
    if tree[0] != 'DELAYFILE':
        sys.exit(f'{options.sdf}: not an SDF file')
    header = {item[0]: item[1:] for item in tree[1:] if isinstance(item, list) and item[0] != 'CELL'}
    if header.get('TIMESCALE') != ['1ns']:
        sys.exit(f'{options.sdf}: timescale {header.get("TIMESCALE")}, expected 1ns')

    counts = dict.fromkeys([
        'cells', 'cells_missing', 'cells_wrong_type', 'iopath', 'iopath_bus', 'cond', 'timing_checks',
        'interconnect', 'wires', 'wires_zero', 'wires_output_port', 'wires_unresolved', 'wires_wrong_net',
        'negative'], 0)
    bus_cells = {}
    unresolved = []
    cond_difference = 0.0
    os.makedirs(options.sdf_dir, exist_ok=True)
    calls = []
    wires = []                            # (instance, pin, bit position, rise, fall)

    # CELLS AND WIRES
    for cell in (item for item in tree[1:] if isinstance(item, list) and item[0] == 'CELL'):
        fields = {item[0]: item for item in cell[1:]}
        cell_type = fields['CELLTYPE'][1].strip('"')
        instance_path = unescape(fields['INSTANCE'][1]) if len(fields['INSTANCE']) > 1 else ''
        delays = [entry for item in cell[1:] if item[0] == 'DELAY'
                  for block in item[1:] if block[0] == 'ABSOLUTE' for entry in block[1:]]
        for item in cell[1:]:
            if item[0] == 'TIMINGCHECK':
                counts['timing_checks'] += len(item) - 1

        if instance_path == '':
            for entry in delays:
                if entry[0] != 'INTERCONNECT':
                    sys.exit(f'{options.sdf}: {entry[0]} in the design cell')
                counts['interconnect'] += 1
                rise = pick(entry[3], options.side)
                fall = pick(entry[4], options.side) if len(entry) > 4 else rise
                driver = split_pin(entry[1])
                load = split_pin(entry[2])
                if load[0] is None:
                    counts['wires_output_port'] += 1
                    continue
                if load[0] not in instances or load[1] not in instances[load[0]].pins:
                    counts['wires_unresolved'] += 1
                    unresolved.append(f'{entry[2]}: no such pin in the netlist')
                    continue
                nets = instances[load[0]].pins[load[1]]
                position = 0 if load[2] is None else len(nets) - 1 - load[2]
                if not 0 <= position < len(nets):
                    counts['wires_unresolved'] += 1
                    unresolved.append(f'{entry[2]}: bit outside the connection')
                    continue
                load_net = verilog_name(nets[position])
                if driver[0] is None:
                    driver_net = driver[1] if driver[2] is None else f'{driver[1]}[{driver[2]}]'
                elif driver[0] in instances and driver[1] in instances[driver[0]].pins:
                    driver_nets = instances[driver[0]].pins[driver[1]]
                    driver_position = 0 if driver[2] is None else len(driver_nets) - 1 - driver[2]
                    driver_net = verilog_name(driver_nets[driver_position])
                else:
                    driver_net = None
                if driver_net != load_net:
                    counts['wires_wrong_net'] += 1
                    unresolved.append(f'{entry[1]} -> {entry[2]}: driver not on the net of the load')
                    continue
                rise = max(rise or 0.0, 0.0)
                fall = max(fall or 0.0, 0.0)
                if rise == 0.0 and fall == 0.0:
                    counts['wires_zero'] += 1
                    continue
                wires.append((load[0], load[1], position, rise, fall))
            continue

        counts['cells'] += 1
        if instance_path not in instances:
            counts['cells_missing'] += 1
            unresolved.append(f'cell {instance_path}: not in the netlist')
            continue
        if instances[instance_path].cell != cell_type:
            counts['cells_wrong_type'] += 1
            unresolved.append(f'cell {instance_path}: {cell_type} in the SDF, {instances[instance_path].cell} in the netlist')
            continue

        kept = []
        plain = {}
        conditional = []
        for entry in delays:
            if entry[0] == 'COND':
                counts['cond'] += 1
                conditional.append(entry[-1])
                continue
            if entry[0] != 'IOPATH':
                sys.exit(f'{options.sdf}: {entry[0]} in cell {instance_path}')
            ports = [entry[1] if isinstance(entry[1], str) else entry[1][-1], entry[2]]
            if any('[' in port for port in ports):
                counts['iopath_bus'] += 1
                bus_cells[cell_type] = bus_cells.get(cell_type, 0) + 1
                continue
            counts['iopath'] += 1
            clamp_node(entry, counts)
            kept.append(entry)
            plain[(sdf_text(entry[1]), entry[2])] = entry
        for entry in conditional:
            match = plain.get((sdf_text(entry[1]), entry[2]))
            if match is None:
                continue
            for index in (3, 4):
                if index < len(entry) and index < len(match):
                    if pick(entry[index], options.side) is not None and pick(match[index], options.side) is not None:
                        cond_difference = max(cond_difference,
                                              abs(pick(entry[index], options.side) - pick(match[index], options.side)))
        if not kept:
            continue
        number = len(calls)
        path = os.path.join(options.sdf_dir, f'{number}.sdf')
        with open(path, 'w') as output:
            output.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DIVIDER .)\n (TIMESCALE 1ns)\n')
            output.write(f' (CELL\n  (CELLTYPE "{cell_type}")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n')
            for entry in kept:
                output.write(f'    {sdf_text(entry)}\n')
            output.write('   )\n  )\n )\n)\n')
        calls.append(f'$sdf_annotate("{path}", dut.\\{instance_path} );')

    # TIMED NETLIST
    by_instance = {}
    for number, (instance_name, pin, position, rise, fall) in enumerate(wires):
        by_instance.setdefault(instance_name, []).append((pin, position, number))
    edits = []
    for instance_name, changes in by_instance.items():
        instance = instances[instance_name]
        pins = {pin: list(nets) for pin, nets in instance.pins.items()}
        for pin, position, number in changes:
            pins[pin][position] = f'pulse_wire_{number}'
        connections = []
        for pin, nets in pins.items():
            if len(nets) == 1 and len(instance.pins[pin]) == 1:
                connections.append(f'.{pin}({render(nets[0])})')
            else:
                connections.append(f'.{pin}({{' + ', '.join(render(net) for net in nets) + '})')
        edits.append((instance.start, instance.end,
                      f'{instance.cell} {render(instance.name)} (' + ',\n    '.join(connections) + ');'))
    edits.sort()
    declarations = ''.join(f' wire pulse_wire_{number};\n' for number in range(len(wires)))
    pieces = [netlist[:header_end], '\n', declarations]
    last = header_end
    for start, end, text in edits:
        pieces.append(netlist[last:start])
        pieces.append(text)
        last = end
    pieces.append(netlist[last:])
    timed = ''.join(pieces)
    if 'pulse_wire_' in netlist:
        sys.exit(f'{options.netlist}: already holds pulse_wire_ names')
    added = []
    for number, (instance_name, pin, position, rise, fall) in enumerate(wires):
        nets = instances[instance_name].pins[pin]
        added.append(f' pdw_pulse_wire #(.RISE({rise:.3f}), .FALL({fall:.3f})) u_pulse_wire_{number} '
                     f'(.A({render(nets[position])}), .X(pulse_wire_{number}));\n')
    closing = timed.rindex('endmodule')
    with open(options.out_netlist, 'w') as output:
        output.write(timed[:closing])
        output.write(''.join(added))
        output.write(timed[closing:])

    with open(options.annotate, 'w') as output:
        output.write(f'// Generated by tests/occ/timed_netlist.py from {os.path.basename(options.sdf)}.\n')
        output.write('\n'.join(calls) + '\n')

    # REPORT
    lines = [
        f'SDF {options.sdf}, {options.side} values',
        f'cells {counts["cells"]}: {len(calls)} annotated, {counts["cells_missing"]} not in the netlist, '
        f'{counts["cells_wrong_type"]} of another type',
        f'IOPATH {counts["iopath"]} written, {counts["iopath_bus"]} on bus bits left out ('
        + ', '.join(f'{cell} {count}' for cell, count in sorted(bus_cells.items())) + ')',
        f'COND {counts["cond"]} left out, up to {cond_difference:.3f} ns from the plain entry of their arc',
        f'TIMINGCHECK {counts["timing_checks"]} left out',
        f'INTERCONNECT {counts["interconnect"]}: {len(wires)} wire delays, {counts["wires_zero"]} zero, '
        f'{counts["wires_output_port"]} to output ports, {counts["wires_unresolved"]} unresolved, '
        f'{counts["wires_wrong_net"]} with the driver on another net',
        f'negative values set to 0: {counts["negative"]}',
    ]
    with open(options.report, 'w') as output:
        output.write('\n'.join(lines) + '\n')
        for line in unresolved[:50]:
            output.write(f'  {line}\n')
    print('\n'.join(lines))
    if counts['cells_missing'] or counts['cells_wrong_type'] or counts['wires_unresolved'] or counts['wires_wrong_net']:
        sys.exit('timed netlist: some SDF entries do not resolve, see ' + options.report)


if __name__ == '__main__':
    main()
