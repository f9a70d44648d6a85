#!/usr/bin/env python3
# ECO cone extraction

import argparse
import fnmatch
import itertools
import os
import random
import re
import subprocess
import sys


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        depth = 0
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                group = re.match(r'(\w+)\s*\(([^)]*)\)\s*\{', text)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    if kind == 'cell' and cell is None:
                        cell = {'pins': {}, 'functions': {}, 'sequential': False}
                        cells[name] = cell
                        cell_depth = depth
                    elif cell is not None and depth == cell_depth + 1:
                        if kind in ('pin', 'bus'):
                            pin = name
                            pin_depth = depth
                        elif kind in ('ff', 'latch', 'statetable', 'test_cell'):
                            cell['sequential'] = True
                elif cell is not None:
                    attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                    if attribute:
                        key, value = attribute.groups()
                        if key == 'clock_gating_integrated_cell':
                            cell['sequential'] = True
                        elif pin is not None and depth == pin_depth + 1:
                            if key == 'direction':
                                cell['pins'][pin] = value
                            elif key == 'function':
                                cell['functions'][pin] = value
                depth += text.count('{') - text.count('}')
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def truth_table(function, inputs):
    rows = 1 << len(inputs)
    mask = (1 << rows) - 1
    values = {}
    for index, name in enumerate(inputs):
        column = 0
        for row in range(rows):
            if row >> index & 1:
                column |= 1 << row
        values[name] = column
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b(\w+)\b', lambda m: m.group(1) if not m.group(1).isdigit() else ('MASK' if m.group(1) == '1' else '0'), expression)
    return eval(expression, {'MASK': mask}, values) & mask


class Gate:
    """Truth table of one output of a combinational cell"""

    def __init__(self, function, inputs):
        self.inputs = sorted(inputs)
        self.table = truth_table(function, self.inputs)
        self.transparent = len(self.inputs) == 1 and self.table == 0b10
        self.constant = None if self.inputs else self.table


class Library:
    def __init__(self, cells):
        self.cells = cells
        self.gates = {}

    def outputs(self, master):
        return [pin for pin, direction in self.cells[master]['pins'].items() if direction == 'output']

    def inputs(self, master):
        return [pin for pin, direction in self.cells[master]['pins'].items() if direction == 'input']

    def sequential(self, master):
        cell = self.cells[master]
        return cell['sequential'] or not cell['functions'] and bool(self.outputs(master))

    def gate(self, master, pin):
        key = (master, pin)
        if key not in self.gates:
            function = self.cells[master]['functions'][pin]
            names = set(re.findall(r'[A-Za-z_]\w*', function))
            self.gates[key] = Gate(function, [name for name in self.inputs(master) if name in names])
        return self.gates[key]


class Netlist:
    """One flat netlist: cells with pin-to-net maps, and ports"""

    def __init__(self):
        self.cells = {}
        self.ports = {}
        self.driver = {}

    def finish(self, library):
        for name, (master, pins) in self.cells.items():
            if master not in library.cells:
                raise SystemExit(f'eco_cones: no Liberty view of {master} ({name})')
            for pin in library.outputs(master):
                for bit_pin, net in pins.items():
                    if bit_pin == pin or bit_pin.startswith(pin + '['):
                        if net is not None:
                            self.driver[net] = (name, bit_pin)
        for port, (direction, net) in self.ports.items():
            if direction == 'input':
                self.driver[net] = ('', port)


def verilog_name(token):
    token = token.strip()
    if token.startswith('\\'):
        return token[1:].strip()
    return token


def read_verilog(path, library):
    netlist = Netlist()
    text = open(path).read()
    widths = {}
    for kind, msb, lsb, name in re.findall(r'^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|[\w$]+)\s*;', text, re.M):
        name = verilog_name(name)
        if msb:
            widths[name] = (int(msb), int(lsb))
        if kind != 'wire':
            bits = [f'{name}[{index}]' for index in bit_range(widths[name])] if msb else [name]
            for bit in bits:
                netlist.ports[bit] = (kind, bit)

    def bits_of(expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith('{'):
            result = []
            for part in split_concatenation(expression[1:-1]):
                result.extend(bits_of(part))
            return result
        constant = re.fullmatch(r"(\d+)'[hb]([0-9a-fA-F]+)", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(2), 16 if "'h" in expression else 2)
            return [f'const{value >> index & 1}' for index in reversed(range(width))]
        match = re.fullmatch(r'(\\\S+(?:\s|$)|[\w$.]+)\s*(?:\[(\d+)(?::(\d+))?\])?', expression)
        if not match:
            raise SystemExit(f'eco_cones: cannot read connection {expression!r} in {path}')
        name = verilog_name(match.group(1))
        if match.group(2) is None:
            if name in widths:
                return [f'{name}[{index}]' for index in bit_range(widths[name])]
            return [name]
        if match.group(3) is None:
            return [f'{name}[{match.group(2)}]']
        return [f'{name}[{index}]' for index in bit_range((int(match.group(2)), int(match.group(3))))]

    for master, name, body in re.findall(r'^\s*(\w+)\s+(\\\S+\s|[\w$]+)\s*\(\s*\n(\s*\..*?)\n\s*\);', text, re.M | re.S):
        name = verilog_name(name)
        pins = {}
        for pin, expression in re.findall(r'\.(\w+)\((.*?)\)\s*(?:,|$)', body, re.S):
            bits = bits_of(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            elif bits:
                for index, bit in zip(reversed(range(len(bits))), bits):
                    pins[f'{pin}[{index}]'] = bit
        netlist.cells[name] = (master, pins)
    for target, source in re.findall(r'^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;', text, re.M):
        for left, right in zip(bits_of(target), bits_of(source)):
            netlist.cells[f'assign {left}'] = ('assign', {'A': right, 'X': left})
    library.cells.setdefault('assign', {'pins': {'A': 'input', 'X': 'output'}, 'functions': {'X': 'A'}, 'sequential': False})
    netlist.finish(library)
    return netlist


def bit_range(bounds):
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def split_concatenation(text):
    parts = []
    current = ''
    escaped = False
    for character in text:
        if character == '\\' and not escaped:
            escaped = True
        elif escaped and character.isspace():
            escaped = False
        if character == ',' and not escaped:
            parts.append(current)
            current = ''
        else:
            current += character
    parts.append(current)
    return [part for part in parts if part.strip()]


def read_database(path):
    netlist = Netlist()
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'inst':
                pins = dict(field.split('=', 1) for field in fields[3:])
                netlist.cells[fields[1]] = (fields[2], pins)
            elif fields[0] == 'port':
                netlist.ports[fields[1]] = (fields[2], fields[3])
    return netlist


def database_name(name):
    return re.sub(r'([\[\]])', r'\\\1', name)


class Simulation:
    """Random values of every net, from values of the registers, macros and ports that are the same in every netlist"""

    def __init__(self, library, width):
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.functions = {}

    def source(self, key):
        return random.Random(key).getrandbits(self.width)

    def function(self, master, pin):
        if (master, pin) not in self.functions:
            gate = self.library.gate(master, pin)
            expression = self.library.cells[master]['functions'][pin]
            expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
            expression = re.sub(r'\b1\b', 'MASK', re.sub(r'\b0\b', 'ZERO', expression))
            arguments = ', '.join(gate.inputs) if gate.inputs else ''
            self.functions[(master, pin)] = (gate.inputs, eval(f'lambda {arguments}: ({expression}) & MASK', {'MASK': self.mask, 'ZERO': 0}))
        return self.functions[(master, pin)]

    def run(self, netlist, rename=lambda name: name):
        values = {'const0': 0, 'const1': self.mask}
        for net in netlist.driver:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current not in netlist.driver:
                    values[current] = self.source(f'floating:{current}')
                    stack.pop()
                    continue
                inst, pin = netlist.driver[current]
                if inst == '':
                    values[current] = self.source(f'port:{pin}')
                    stack.pop()
                    continue
                master, pins = netlist.cells[inst]
                if self.library.sequential(master):
                    values[current] = self.source(f'register:{rename(inst)}:{pin}')
                    stack.pop()
                    continue
                inputs, function = self.function(master, pin)
                sources = [pins.get(name, 'const0') for name in inputs]
                pending = [source for source in sources if source not in values]
                if pending:
                    stack.extend(pending)
                    continue
                values[current] = function(*(values[source] for source in sources))
                stack.pop()
        return values


class Miter:
    """Pairs of nets from several netlists, written as one BLIF network and swept by ABC"""

    def __init__(self, library):
        self.library = library
        self.lines = []
        self.written = {}
        self.inputs = {}
        self.outputs = []

    def node(self, tag, netlist, net, rename):
        key = (tag, net)
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.written:
                stack.pop()
                continue
            name = f'n{len(self.written)}'
            driver = netlist.driver.get(current)
            if current in ('const0', 'const1') or driver is None:
                self.lines.append(f'.names {name}' + ('\n1' if current == 'const1' else ''))
                if driver is None and current not in ('const0', 'const1'):
                    self.lines[-1] = f'.names {self.input(f"floating:{current}")} {name}\n1 1'
            elif driver[0] == '':
                self.lines.append(f'.names {self.input(f"port:{driver[1]}")} {name}\n1 1')
            else:
                inst, pin = driver
                master, pins = netlist.cells[inst]
                if self.library.sequential(master):
                    self.lines.append(f'.names {self.input(f"register:{rename(inst)}:{pin}")} {name}\n1 1')
                else:
                    gate = self.library.gate(master, pin)
                    sources = [pins.get(input_pin, 'const0') for input_pin in gate.inputs]
                    pending = [source for source in sources if (tag, source) not in self.written]
                    if pending:
                        stack.extend(pending)
                        continue
                    cover = [f'.names {" ".join(self.written[(tag, source)] for source in sources)} {name}']
                    for row in range(1 << len(sources)):
                        if gate.table >> row & 1:
                            bits = ''.join(str(row >> index & 1) for index in range(len(sources)))
                            cover.append(f'{bits} 1' if sources else '1')
                    self.lines.append('\n'.join(cover))
            self.written[(tag, current)] = name
            stack.pop()
        return self.written[key]

    def input(self, key):
        return self.inputs.setdefault(key, f'i{len(self.inputs)}')

    def cells(self, created, resolve):
        """Write new cells, whose references to existing nets resolve to nodes of another netlist"""
        names = {}
        for name, master, connections in created:
            names[connections[0][1]] = f'c{len(names)}'
        for name, master, connections in created:
            output_pin, output = connections[0]
            gate = self.library.gate(master, output_pin)
            sources = dict(connections[1:])
            signals = [names[sources[pin]] if sources[pin] in names else resolve(sources[pin]) for pin in gate.inputs]
            cover = [f'.names {" ".join(signals)} {names[output]}']
            for row in range(1 << len(signals)):
                if gate.table >> row & 1:
                    cover.append(''.join(str(row >> index & 1) for index in range(len(signals))) + ' 1')
            self.lines.append('\n'.join(cover))
        return names

    def and_not(self, first, second):
        name = f'x{len(self.lines)}'
        self.lines.append(f'.names {first} {second} {name}\n10 1')
        return name

    def xor(self, first, second):
        name = f'x{len(self.lines)}'
        self.lines.append(f'.names {first} {second} {name}\n10 1\n01 1')
        return name

    def pair(self, first, second, inverted=False):
        name = f'o{len(self.outputs)}'
        self.lines.append(f'.names {first} {second} {name}\n' + ('11 1\n00 1' if inverted else '10 1\n01 1'))
        self.outputs.append(name)
        return len(self.outputs) - 1

    def prove(self, folder, stem):
        """Return the indices of the pairs that ABC proves equal"""
        if not self.outputs:
            return set()
        blif = os.path.join(folder, f'{stem}.blif')
        swept = os.path.join(folder, f'{stem}_swept.blif')
        with open(blif, 'w') as out:
            out.write(f'.model {stem}\n.inputs {" ".join(self.inputs.values())}\n.outputs {" ".join(self.outputs)}\n')
            out.write('\n'.join(self.lines))
            out.write('\n.end\n')
        script = f'read_blif {blif}; strash; &get -n; &fraig -x; &put; write_blif {swept}'
        result = subprocess.run(['yosys-abc', '-c', script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(swept):
            raise SystemExit(f'eco_cones: ABC failed on {blif}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}')
        covers = {}
        signals = None
        for line in open(swept).read().replace('\\\n', ' ').splitlines():
            if line.startswith('.'):
                signals = line.split()[1:] if line.startswith('.names') else None
                if signals:
                    covers[signals[-1]] = (len(signals), [])
            elif signals and line.strip():
                covers[signals[-1]][1].append(line.strip())
        # ABC writes a constant 0 as a node without inputs whose only row is 0
        proved = set()
        for index, name in enumerate(self.outputs):
            count, rows = covers.get(name, (0, ['?']))
            if count == 1 and rows in ([], ['0']):
                proved.add(index)
        return proved


def remap(library, created, connects, registers, liberty, dont_use, folder):
    """Map the copied logic again for delay, from the nets that it reads to the endpoints that it drives"""
    stem = 'eco_remap'
    counter = itertools.count()
    inputs = {}
    lines = []
    for name, master, connections in created:
        output_pin, output = connections[0]
        gate = library.gate(master, output_pin)
        sources = dict(connections[1:])
        signals = []
        for pin in gate.inputs:
            reference = sources[pin]
            if not reference.startswith('net '):
                reference = inputs.setdefault(reference, f'x{len(inputs)}')
            else:
                reference = reference[4:]
            signals.append(reference)
        cover = [f'.names {" ".join(signals)} {output[4:]}']
        for row in range(1 << len(signals)):
            if gate.table >> row & 1:
                bits = ''.join(str(row >> index & 1) for index in range(len(signals)))
                cover.append(f'{bits} 1' if signals else '1')
        lines.append('\n'.join(cover))
    driven = {connections[0][1][4:] for name, master, connections in created}
    outputs = []
    for reference in [entry[2] for entry in connects] + [ref for register in registers for pin, ref in register[2]]:
        if reference.startswith('net ') and reference[4:] in driven and reference[4:] not in outputs:
            outputs.append(reference[4:])
    if not outputs:
        return created, {}
    blif = os.path.join(folder, f'{stem}.blif')
    mapped = os.path.join(folder, f'{stem}_mapped.blif')
    with open(blif, 'w') as out:
        out.write(f'.model eco_remap\n.inputs {" ".join(inputs.values())}\n.outputs {" ".join(outputs)}\n')
        out.write('\n'.join(lines))
        out.write('\n.end\n')
    excluded = ' '.join(f'-X {name}' for name in sorted(dont_use))
    script = (f'read_lib -w {excluded} {liberty}; read_blif {blif}; strash; &get -n; &dch -f; &nf; &put; '
              f'upsize; dnsize; stime -p; write_blif {mapped}')
    result = subprocess.run(['yosys-abc', '-c', script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(mapped):
        raise SystemExit(f'eco_cones: ABC mapping failed on {blif}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}')
    for line in result.stdout.splitlines():
        if 'Delay =' in line:
            summary = ' '.join(line.split(':', 1)[-1].split())
            print(f'eco_cones: {stem}, {summary}')

    # read the mapped gates back, keeping the names of the nets that leave the logic
    reference_of = {name: reference for reference, name in inputs.items()}
    for name in outputs:
        reference_of[name] = f'net {name}'
    text = open(mapped).read().replace('\\\n', ' ')
    gates = []
    aliases = {}
    block = None
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == '.gate':
            pins = dict(field.split('=', 1) for field in fields[2:])
            gates.append((fields[1], pins))
            block = None
        elif fields[0] == '.names':
            block = [fields[1:], []]
            aliases[fields[-1]] = block
        elif block is not None and not fields[0].startswith('.'):
            block[1].append(line.strip())
    renamed = {}

    def signal(name):
        if name in reference_of:
            return reference_of[name]
        if name not in renamed:
            renamed[name] = f'net eco_net_m{next(counter)}'
        return renamed[name]

    result_cells = []
    replaced = {}
    for name, (signals, rows) in aliases.items():
        if len(signals) == 2 and rows == ['1 1']:
            replaced[name] = signals[0]
        elif len(signals) == 2 and rows == ['0 1']:
            index = next(counter)
            result_cells.append([f'eco_cell_m{index}', 'sky130_fd_sc_hd__inv_1', [('Y', signal(name)), ('A', signal(signals[0]))]])
        elif len(signals) == 1:
            index = next(counter)
            pin = 'HI' if rows == ['1'] else 'LO'
            result_cells.append([f'eco_cell_m{index}', 'sky130_fd_sc_hd__conb_1', [(pin, signal(name))]])
        else:
            raise SystemExit(f'eco_cones: unexpected node {name} in {mapped}')
    for master, pins in gates:
        index = next(counter)
        outputs_of = library.outputs(master)
        connections = [(pin, signal(net)) for pin, net in pins.items() if pin in outputs_of]
        connections += [(pin, signal(net)) for pin, net in pins.items() if pin not in outputs_of]
        result_cells.append([f'eco_cell_m{index}', master, connections])

    # An output that ABC wrote as a plain copy of another signal takes that signal's reference
    substitutions = {}
    for name, source in replaced.items():
        while source in replaced:
            source = replaced[source]
        if name in outputs:
            substitutions[f'net {name}'] = signal(source)
    return result_cells, substitutions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--base', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--database', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--patterns', type=int, default=512)
    parser.add_argument('--dont-use', nargs='*', default=[])
    parser.add_argument('--incrementer', choices=['and-nand', 'nand-nor'], default='and-nand',
                        help='form of the incrementers of a computed carry: AND, NAND and XNOR, or NAND, NOR and XOR')
    arguments = parser.parse_args()
    folder = os.path.dirname(os.path.abspath(arguments.out))

    library = Library(read_liberty(arguments.liberty))
    print('eco_cones: reading netlists', flush=True)
    base = read_verilog(arguments.base, library)
    eco = read_verilog(arguments.eco, library)
    database = read_database(arguments.database)
    database.finish(library)
    print(f'eco_cones: {len(base.cells)} base cells, {len(eco.cells)} ECO cells, {len(database.cells)} database cells', flush=True)

    # simulate all three from the same register, macro and port values
    simulation = Simulation(library, arguments.patterns)
    base_values = simulation.run(base, database_name)
    eco_values = simulation.run(eco, database_name)
    database_values = simulation.run(database)
    print('eco_cones: simulated', flush=True)

    # list the endpoints: inputs of registers, clock gates and macros, and output ports
    def endpoints(netlist):
        found = {}
        for inst, (master, pins) in netlist.cells.items():
            if master == 'assign' or not library.sequential(master):
                continue
            for pin, net in pins.items():
                if library.cells[master]['pins'].get(pin.split('[')[0]) == 'input' and pin not in ('CLK', 'clk0', 'clk1'):
                    found[(database_name(inst), pin)] = net
        for port, (direction, net) in netlist.ports.items():
            if direction == 'output':
                found[('', port)] = net
        return found

    base_ends = endpoints(base)
    eco_ends = endpoints(eco)

    # prove the endpoints that simulate alike
    miter = Miter(library)
    pairs = {}
    changed = set()
    for end, net in eco_ends.items():
        if end not in base_ends:
            continue
        if eco_values.get(net) != base_values.get(base_ends[end]):
            changed.add(end)
            continue
        pairs[miter.pair(miter.node('base', base, base_ends[end], database_name), miter.node('eco', eco, net, database_name))] = end
    proved = miter.prove(folder, 'eco_endpoints')
    unproved = [end for index, end in pairs.items() if index not in proved]
    changed.update(unproved)
    changed = sorted(changed)
    new_cells = sorted({inst for inst, pin in eco_ends if inst and (inst, pin) not in base_ends})
    removed = sorted({inst for inst, pin in base_ends if inst and (inst, pin) not in eco_ends})
    print(f'eco_cones: {len(pairs) - len(unproved)} endpoints proved unchanged, {len(changed)} changed '
          f'({len(unproved)} of them alike in simulation), {len(new_cells)} new registers, {len(removed)} removed', flush=True)
    for inst in removed:
        print(f'eco_cones: removed by the ECO, kept in the database: {inst}')
    for inst, pin in changed:
        print(f'eco_cones: changed {inst or "port"} {pin}')

    # offer a database net for every simulated value, the driver that the synthesized netlist already had first
    base_names = {database_name(name) for name in base.cells}
    offer = {}
    for net, value in database_values.items():
        if net not in database.driver:
            continue
        inst, pin = database.driver[net]
        rank = 0
        if inst:
            master = database.cells[inst][0]
            if not library.sequential(master) and library.gate(master, pin).transparent:
                rank += 2
            if inst not in base_names:
                rank += 1
        if value not in offer or rank < offer[value][0]:
            offer[value] = (rank, net)
    # an inverted net costs an inverter, so it comes after every net of the same value
    for value, (rank, net) in list(offer.items()):
        inverse = value ^ simulation.mask
        if inverse not in offer or offer[inverse][0] > 9:
            if inverse not in offer or rank + 10 < offer[inverse][0]:
                offer[inverse] = (rank + 10, net)

    # find the ECO nets in the changed cones that the database may already hold, and prove them
    eco_inst_of = {database_name(name): name for name in eco.cells}
    roots = [eco.ports[pin][1] if not inst else eco.cells[eco_inst_of[inst]][1][pin] for inst, pin in changed]
    for inst in new_cells:
        master, pins = eco.cells[eco_inst_of[inst]]
        roots.extend(net for pin, net in pins.items() if library.cells[master]['pins'].get(pin) == 'input' and pin != 'CLK')
    miter = Miter(library)
    candidates = {}
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen or net not in eco.driver:
            continue
        seen.add(net)
        inst, pin = eco.driver[net]
        if inst == '' or library.sequential(eco.cells[inst][0]):
            continue
        value = eco_values[net]
        if value in offer and library.gate(eco.cells[inst][0], pin).constant is None:
            rank, offered = offer[value]
            index = miter.pair(miter.node('eco', eco, net, database_name), miter.node('database', database, offered, lambda name: name), rank > 9)
            candidates[index] = net
        master, pins = eco.cells[inst]
        stack.extend(pins[name] for name in library.gate(master, pin).inputs if name in pins)
    proved = miter.prove(folder, 'eco_cones')
    reusable = {net: (offer[eco_values[net]][1], offer[eco_values[net]][0] > 9) for index, net in candidates.items() if index in proved}
    print(f'eco_cones: {len(seen)} nets in the changed cones, {len(candidates)} alike in simulation, {len(reusable)} proved', flush=True)

    # copy the ECO cones back to nets that the database holds
    created = []
    copied = {}
    inverter = 'sky130_fd_sc_hd__inv_1'
    counter = itertools.count()

    def database_reference(net):
        inst, pin = database.driver[net]
        return f'port {{{pin}}}' if inst == '' else f'pin {{{inst}}} {pin}'

    def reference(net):
        if net in reusable:
            source, inverted = reusable[net]
            if not inverted:
                return database_reference(source)
            if net not in copied:
                index = next(counter)
                copied[net] = f'eco_net_{index}'
                created.append([f'eco_cell_{index}', inverter, [('Y', f'net eco_net_{index}'), ('A', database_reference(source))]])
            return f'net {copied[net]}'
        if net not in eco.driver:
            raise SystemExit(f'eco_cones: ECO net {net} has no driver')
        inst, pin = eco.driver[net]
        if inst == '':
            return f'port {{{pin}}}'
        master, pins = eco.cells[inst]
        if library.sequential(master):
            return f'pin {{{database_name(inst)}}} {pin}'
        gate = library.gate(master, pin)
        if gate.transparent:
            return reference(pins[gate.inputs[0]])
        if gate.constant is None and net in copied:
            return f'net {copied[net]}'
        index = next(counter)
        name = f'eco_cell_{index}'
        output = f'eco_net_{index}'
        if gate.constant is None:
            copied[net] = output
        connections = [(pin, f'net {output}')]
        created.append([name, master, connections])
        for input_pin in library.inputs(master):
            if input_pin in pins:
                connections.append((input_pin, reference(pins[input_pin])))
        return f'net {output}'

    # Connect in front of the buffers that the flow put before an endpoint (SRAM input drivers, hold and port buffers)
    loads = {}
    for inst, (master, pins) in database.cells.items():
        for pin, net in pins.items():
            if library.cells[master]['pins'].get(pin.split('[')[0]) == 'input':
                loads.setdefault(net, []).append((inst, pin))
    for port, (direction, net) in database.ports.items():
        if direction == 'output':
            loads.setdefault(net, []).append(('', port))

    def entry(inst, pin):
        net = database.ports[pin][1] if not inst else database.cells[inst][1][pin]
        while len(loads.get(net, [])) == 1 and database.driver.get(net, ('', ''))[0]:
            driver, driver_pin = database.driver[net]
            master, pins = database.cells[driver]
            if driver in base_names or library.sequential(master) or not library.gate(master, driver_pin).transparent:
                break
            inst, pin = driver, library.gate(master, driver_pin).inputs[0]
            net = pins[pin]
        return inst, pin

    # Find register banks whose new value is the old value plus one bit, as a rounding adds. Such a bank gets an
    # incrementer on its old inputs, which is smaller and later in the cycle than a copy of the new adder.
    banks = {}
    for inst, pin in changed:
        match = re.fullmatch(r'(.*)\\\[(\d+)\\\]_reg', inst)
        if pin == 'D' and match:
            banks.setdefault(match.group(1), []).append((int(match.group(2)), inst))
    increments = {}
    for bank, members in banks.items():
        indices = [index for index, inst in sorted(members)]
        if len(indices) < 2 or indices != list(range(indices[0], indices[0] + len(indices))):
            continue
        bits = []
        for index, inst in sorted(members):
            entry_inst, entry_pin = entry(inst, 'D')
            old = database.cells[entry_inst][1][entry_pin]
            new = eco.cells[eco_inst_of[inst]][1]['D']
            bits.append((inst, old, new))
        steps = set()
        for pattern in range(simulation.width):
            old_value = sum((database_values[old] >> pattern & 1) << rank for rank, (inst, old, new) in enumerate(bits))
            new_value = sum((eco_values[new] >> pattern & 1) << rank for rank, (inst, old, new) in enumerate(bits))
            steps.add((new_value - old_value) % (1 << len(bits)))
        if steps <= {0, 1}:
            increments[bank] = bits
    print(f'eco_cones: {len(increments)} register banks change by an increment: {", ".join(sorted(increments))}')

    built = []

    def new_cell(master, inputs, output_pin, cells=built):
        index = next(counter)
        cells.append([f'eco_cell_{index}', master, [(output_pin, f'net eco_net_{index}')] + inputs])
        return f'net eco_net_{index}'

    def and_tree(terms):
        while len(terms) > 1:
            groups = [terms[start:start + 4] for start in range(0, len(terms), 4)]
            terms = [group[0] if len(group) == 1 else
                     new_cell(f'sky130_fd_sc_hd__and{len(group)}_2', list(zip('ABCD', group)), 'X') for group in groups]
        return terms[0]

    # Registers of the ECO netlist by the value of their output, to find a carry that a register holds
    register_outputs = {}
    for name, (master, pins) in eco.cells.items():
        if master == 'assign' or not library.sequential(master):
            continue
        for pin in library.outputs(master):
            if pin in pins and pins[pin] in eco_values:
                register_outputs.setdefault(eco_values[pins[pin]], f'pin {{{database_name(name)}}} {pin}')

    # Nets of the ECO netlist by value, for a carry that the ECO netlist computes itself
    carry_nets = {}
    for net in sorted(eco.driver):
        inst, pin = eco.driver[net]
        if not inst or net not in eco_values or library.sequential(eco.cells[inst][0]):
            continue
        if not library.gate(eco.cells[inst][0], pin).transparent:
            carry_nets.setdefault(eco_values[net], net)

    # Build each incrementer. A carry that a register holds is early, so it enters ANDs of four bits with the bank's
    # lower bits. A computed carry arrives with the old value, so every new bit is the old bit XNOR the NAND of the
    # ANDs of the quads below, and of the bits below in its own quad with the carry. Each new bit is then an AND, a
    # NAND and an XNOR behind the latest input, which at the slow corner is faster than NAND and NOR. A bank that holds
    # its value while its top bit is 1 gives every NAND the inverted top bit as one more input.
    connects = []
    incremented = {}
    carries = []
    for bank, bits in increments.items():
        lowest_inst, lowest_old, lowest_new = bits[0]
        old_references = [database_reference(old) for inst, old, new in bits]
        carry_value = eco_values[lowest_new] ^ database_values[lowest_old]
        held = register_outputs.get(carry_value)
        named = f"{bank.rsplit('.', 1)[0].replace(chr(92), '')}.round_up"
        plain_value = eco_values.get(named) if named in eco.driver else None
        holding = False
        if plain_value is not None and not held:
            # Prove whether the bank adds its rounding carry alone, or only while its old top bit is 0
            miter = Miter(library)
            change = miter.xor(miter.node('eco', eco, lowest_new, database_name),
                               miter.node('database', database, lowest_old, lambda name: name))
            plain = miter.node('eco', eco, named, database_name)
            miter.pair(change, plain)
            miter.pair(change, miter.and_not(plain, miter.node('database', database, bits[-1][1], lambda name: name)))
            proved = miter.prove(folder, 'eco_carry')
            if 0 not in proved and 1 not in proved:
                raise SystemExit(f'eco_cones: {bank} changes neither by its rounding carry nor by it while its top bit is 0')
            holding = 0 not in proved
            print(f"eco_cones: {bank} {'adds its carry while its top bit is 0' if holding else 'adds its carry alone'}")
        if held:
            carry = held
            print(f'eco_cones: {bank} increments by {held.split()[1]}')
        elif plain_value is not None:
            carry = reference(named)
            print(f'eco_cones: {bank} increments by the rounding carry {named}')
        elif carry_value in carry_nets:
            carry = reference(carry_nets[carry_value])
            print(f'eco_cones: {bank} increments by the ECO net {carry_nets[carry_value]}')
        else:
            carry = new_cell('sky130_fd_sc_hd__xor2_1', [('A', reference(lowest_new)), ('B', old_references[0])], 'X', created)
            print(f'eco_cones: {bank} increments by a computed carry')
        carries.append((bank, carry))
        if held:
            incremented[lowest_inst] = new_cell('sky130_fd_sc_hd__xor2_2', [('A', old_references[0]), ('B', carry)], 'X')
            quads = {}
            early_terms = {}
            for rank in range(1, len(bits)):
                if rank // 4 not in early_terms:
                    terms = [carry]
                    for quad in range(rank // 4):
                        if quad not in quads:
                            quads[quad] = and_tree(old_references[4 * quad:4 * quad + 4])
                        terms.append(quads[quad])
                    early_terms[rank // 4] = and_tree(terms)
                product = and_tree([early_terms[rank // 4]] + old_references[4 * (rank // 4):rank])
                incremented[bits[rank][0]] = new_cell('sky130_fd_sc_hd__xor2_2', [('A', old_references[rank]), ('B', product)], 'X')
            continue

        quads = [old_references[start:start + 4] for start in range(0, len(bits), 4)]
        if len(quads) > 4 or holding and len(quads) > 3:
            raise SystemExit(f'eco_cones: {bank} has {len(bits)} bits, more than one NAND of the quads covers')

        # share each quad's AND (or NAND) among at most three gates
        copies = {}
        nand_nor = arguments.incrementer == 'nand-nor'

        def group(quad):
            made = copies.setdefault(quad, [])
            if not made or made[-1][1] == 3:
                kind = 'nand' if nand_nor else 'and'
                made.append([new_cell(f'sky130_fd_sc_hd__{kind}{len(quads[quad])}_2', list(zip('ABCD', quads[quad])),
                                      'Y' if nand_nor else 'X'), 0])
            made[-1][1] += 1
            return made[-1][0]

        if nand_nor:
            # Each bit adds M = NOR of the quads' NANDs below it, the NAND of its own lower bits with the carry (or the
            # inverted carry alone) and, in a held bank, the old top bit; every input then passes a NAND, a NOR and the
            # XOR of the bit, one gate stage fewer than an AND, a NAND and an XNOR.
            carry_low = []
            for rank in range(len(bits)):
                full, partial = divmod(rank, 4)
                terms = [group(quad) for quad in range(full)]
                lower = old_references[4 * full:rank] + [carry]
                if len(lower) > 1:
                    terms.append(new_cell(f'sky130_fd_sc_hd__nand{len(lower)}_2', list(zip('ABCD', lower)), 'Y'))
                elif terms or holding:
                    if not carry_low:
                        carry_low.append(new_cell('sky130_fd_sc_hd__inv_2', [('A', carry)], 'Y'))
                    terms.append(carry_low[0])
                if holding:
                    terms.append(old_references[-1])
                if not terms:
                    incremented[bits[rank][0]] = new_cell('sky130_fd_sc_hd__xor2_2', [('A', old_references[rank]), ('B', carry)], 'X')
                    continue
                if len(terms) == 1:
                    incremented[bits[rank][0]] = new_cell('sky130_fd_sc_hd__xnor2_2', [('A', old_references[rank]), ('B', terms[0])], 'Y')
                    continue
                add = new_cell(f'sky130_fd_sc_hd__nor{len(terms)}_2', list(zip('ABCD', terms)), 'Y')
                incremented[bits[rank][0]] = new_cell('sky130_fd_sc_hd__xor2_2', [('A', old_references[rank]), ('B', add)], 'X')
            continue

        top_low = new_cell('sky130_fd_sc_hd__inv_2', [('A', old_references[-1])], 'Y') if holding else None
        for rank in range(len(bits)):
            full, partial = divmod(rank, 4)
            terms = [group(quad) for quad in range(full)]
            lower = old_references[4 * full:rank] + [carry]
            terms.append(lower[0] if len(lower) == 1 else
                         new_cell(f'sky130_fd_sc_hd__and{len(lower)}_2', list(zip('ABCD', lower)), 'X'))
            if holding:
                terms.append(top_low)
            if len(terms) == 1:
                incremented[bits[rank][0]] = new_cell('sky130_fd_sc_hd__xor2_2', [('A', old_references[rank]), ('B', terms[0])], 'X')
            else:
                product = new_cell(f'sky130_fd_sc_hd__nand{len(terms)}_2', list(zip('ABCD', terms)), 'Y')
                incremented[bits[rank][0]] = new_cell('sky130_fd_sc_hd__xnor2_2', [('A', old_references[rank]), ('B', product)], 'Y')
    # An incremented register takes its new value at its own input. A buffer that the flow put in front of it then
    # drives nothing and is swept, which saves its delay on the longer path.
    for (inst, pin), root in zip(changed, roots):
        if pin == 'D' and inst in incremented:
            connects.append((inst, pin, incremented[inst]))
        else:
            connects.append((*entry(inst, pin), reference(root)))
    # List the registers that share the clock of each new one
    clock_loads = {}
    for name, (master, pins) in eco.cells.items():
        if 'CLK' in pins and 'Q' in pins and library.sequential(master):
            clock_loads.setdefault(pins['CLK'], []).append(database_name(name))
    present = set(database.cells)

    registers = []
    for inst in new_cells:
        master, pins = eco.cells[eco_inst_of[inst]]
        connections = []
        for pin, net in pins.items():
            if library.cells[master]['pins'].get(pin) == 'input' and pin != 'CLK':
                connections.append((pin, reference(net)))
        neighbours = sorted(other for other in clock_loads.get(pins.get('CLK'), []) if other in present)
        registers.append((inst, master, connections, neighbours))

    # Map the copied cones again for delay, since the ECO netlist mapped them together with logic that the database
    # already holds. The incrementers stay as built, because the mapper takes every input as equally early.
    if created:
        excluded = {name for name in library.cells if any(fnmatch.fnmatch(name, pattern) for pattern in arguments.dont_use)}
        excluded |= {name for name in library.cells if re.search(r'__(clk|dly|probe|lpflow|ebuf|einv|diode|fill|decap|tap|conb)', name)}
        copied_count = len(created)
        created, substitutions = remap(library, created, connects + [('', '', ref) for cell in built for pin, ref in cell[2][1:]],
                                       registers, arguments.liberty[0], excluded, folder)
        built = [[name, master, [(pin, substitutions.get(ref, ref)) for pin, ref in connections]] for name, master, connections in built]
        carries = [(bank, substitutions.get(ref, ref)) for bank, ref in carries]
        connects = [(inst, pin, substitutions.get(ref, ref)) for inst, pin, ref in connects]
        registers = [(inst, master, [(pin, substitutions.get(ref, ref)) for pin, ref in connections], neighbours)
                     for inst, master, connections, neighbours in registers]
        print(f'eco_cones: {copied_count} copied gates mapped again into {len(created)}')

    created = created + built

    # Prove that every moved endpoint and every new register input now gets the function of the ECO netlist
    miter = Miter(library)

    def resolve(reference):
        kind, name, pin = re.fullmatch(r'(pin|port) \{(.*)\}(?: (\S+))?', reference).groups()
        if kind == 'port':
            return miter.node('database', database, database.ports[name][1], lambda name: name)
        if name in database.cells:
            return miter.node('database', database, database.cells[name][1][pin], lambda name: name)
        return miter.input(f'register:{name}:{pin}')

    names = miter.cells(created, resolve)

    def node(reference):
        return names[reference] if reference in names else resolve(reference)

    for (inst, pin, ref), root in zip(connects, roots):
        miter.pair(node(ref), miter.node('eco', eco, root, database_name))
    for inst, master, connections, neighbours in registers:
        pins = eco.cells[eco_inst_of[inst]][1]
        for pin, ref in connections:
            miter.pair(node(ref), miter.node('eco', eco, pins[pin], database_name))
    proved = miter.prove(folder, 'eco_result')
    if len(proved) != len(miter.outputs):
        raise SystemExit(f'eco_cones: {len(miter.outputs) - len(proved)} of {len(miter.outputs)} new functions differ from the ECO netlist')
    print(f'eco_cones: all {len(miter.outputs)} new functions proved equal to the ECO netlist')

    # write the edit as Tcl lists
    with open(arguments.out, 'w') as out:
        out.write('# Generated by scripts/eco_cones.py from the base and ECO netlists and the database\n')
        out.write('set eco_registers {\n')
        for inst, master, connections, neighbours in registers:
            out.write(f'  {{{{{inst}}} {master} {{{" ".join(f"{pin} {{{ref}}}" for pin, ref in connections)}}} {{{" ".join(f"{{{name}}}" for name in neighbours)}}}}}\n')
        out.write('}\nset eco_cells {\n')
        for name, master, connections in created:
            out.write(f'  {{{name} {master} {{{" ".join(f"{pin} {{{ref}}}" for pin, ref in connections)}}}}}\n')
        out.write('}\nset eco_connects {\n')
        for inst, pin, ref in connects:
            out.write(f'  {{{{{inst}}} {pin} {{{ref}}}}}\n')
        out.write('}\nset eco_carries {\n')
        for bank, ref in carries:
            out.write(f'  {{{{{bank}}} {{{ref}}}}}\n')
        out.write('}\n')
    print(f'eco_cones: {len(registers)} registers and {len(created)} gates to add, {len(connects)} pins to reconnect, in {arguments.out}')


if __name__ == '__main__':
    sys.setrecursionlimit(100000)
    main()
