#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mask_eco_cones.py: changed register cones for a functional ECO
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import math
import re
import sys

sys.setrecursionlimit(100000)

WIDTH = 8192
MASK = (1 << WIDTH) - 1

# ============================================================================
# Liberty
# ============================================================================


def read_liberty(path, cells):
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth, index = 1, start
        while depth:
            char = text[index]
            depth += (char == '{') - (char == '}')
            index += 1
        body = text[start:index]
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            depth, at = 1, pin.end()
            while depth:
                char = body[at]
                depth += (char == '{') - (char == '}')
                at += 1
            group = body[pin.end():at]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', group)
            function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', group)
            pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                  function.group(1) if function else None)
        pins = {re.sub(r'\[.*$', '', pin): value for pin, value in pins.items()}
        for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?', body):
            pins[bus.group(1)] = (bus.group(2), None)
        outputs = [pin for pin, (direction, _) in pins.items() if direction == 'output']
        functions = {}
        for pin in outputs:
            function = pins[pin][1]
            if function is None or re.search(r'\b(IQ|IQN|int_\w+)\b', function):
                sequential = True
                continue
            functions[pin] = compile_function(function)
        cells[name] = {
            'sequential': sequential or not functions,
            'outputs': set(outputs),
            'inputs': {pin for pin, (direction, _) in pins.items() if direction == 'input'},
            'functions': functions,
        }


def compile_function(function):
    expression = function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r'\b0\b', '0', expression)
    expression = re.sub(r'\b1\b', 'MASK', expression)
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)) - {'MASK'})
    code = compile(f'({expression}) & MASK', function, 'eval')
    return names, code

# ============================================================================
# Netlist
# ============================================================================


def clean(net):
    net = net.strip()
    if net.startswith('\\'):
        net = net[1:].strip()
    return net


def read_netlist(path):
    text = open(path).read()
    module = re.search(r'\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule', text, re.S)
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r'\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', body):
        for name in names.split(','):
            name = clean(name)
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    instances = {}
    aliases = []
    for statement in re.split(r';\s*\n', body):
        statement = statement.strip()
        if not statement or statement.startswith(('wire', 'input', 'output')):
            continue
        if statement.startswith('assign'):
            left, right = statement[len('assign'):].split('=')
            aliases.append((clean(left), clean(right)))
            continue
        head = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not head:
            sys.exit(f'mask_eco_cones: unparsed statement in {path}: {statement[:120]}')
        master, name, connections = head.group(1), clean(head.group(2)), head.group(3)
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*((?:\\\S+\s*)|\{[^{}]*\}|[^(){}]*?)\s*\)', connections):
            net = net.strip()
            if net.startswith('{'):
                bits = [clean(bit) for bit in net[1:-1].split(',')]
                for index, bit in enumerate(bits):
                    pins[f'{pin}[{len(bits) - 1 - index}]'] = bit
            elif net:
                pins[pin] = clean(net)
        instances[name] = (master, pins)
    return ports, instances, aliases


class Design:
    def __init__(self, path, cells, label):
        self.label = label
        self.ports, self.instances, self.aliases = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell is None:
                    sys.exit(f'mask_eco_cones: no Liberty for {master} ({name})')
                if re.sub(r'\[\d+\]$', '', pin) in cell['outputs']:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.alias = dict(self.aliases)
        self.values = {}

    def support(self, net):
        # Leaves of a net's cone: input ports and register outputs, by name
        if not hasattr(self, 'supports'):
            self.supports = {}
        order = []
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.supports or current in order:
                continue
            order.append(current)
            stack.extend(self.fanin(current))
        for current in reversed(order):
            if current in self.supports:
                continue
            inputs = self.fanin(current)
            if not inputs:
                self.supports[current] = frozenset([self.leaf_name(current)])
            else:
                self.supports[current] = frozenset().union(*(self.supports.get(i) or self.support(i) for i in inputs))
        return self.supports[net]

    def fanin(self, net):
        if net in self.alias:
            return [self.alias[net]]
        if self.ports.get(net) == 'input' or net not in self.driver:
            return []
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        cell = self.cells[master]
        if cell['sequential']:
            return []
        return [pins[input_pin] for input_pin in cell['functions'][pin][0]]

    def leaf_name(self, net):
        if net in self.driver:
            name, pin = self.driver[net]
            return f'{name}/{pin}'
        return f'port {net}'

    def registers(self):
        return {name for name, (master, _) in self.instances.items()
                if self.cells[master]['sequential'] and 'D' in self.instances[name][1]}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.alias:
                source = self.alias[current]
                if source not in self.values:
                    stack.append(source)
                    continue
                self.values[current] = self.values[source]
                stack.pop()
                continue
            pending = self.pending_inputs(current)
            if pending:
                stack.extend(pending)
                continue
            self.values[current] = self.evaluate(current)
            stack.pop()
        return self.values[net]

    def pending_inputs(self, net):
        if self.ports.get(net) == 'input' or net in ("1'b0", "1'b1") or net not in self.driver:
            return []
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        cell = self.cells[master]
        if cell['sequential']:
            return []
        names, _ = cell['functions'][pin]
        return [pins[input_pin] for input_pin in names if pins[input_pin] not in self.values]

    def evaluate(self, net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        if self.ports.get(net) == 'input':
            return leaf(f'port {net}')
        if net not in self.driver:
            sys.exit(f'mask_eco_cones: {self.label} net {net} has no driver')
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        cell = self.cells[master]
        if cell['sequential']:
            return leaf(f'{name}/{pin}')
        names, code = cell['functions'][pin]
        scope = {input_pin: self.values[pins[input_pin]] for input_pin in names}
        scope['MASK'] = MASK
        return eval(code, {}, scope)


def leaf(key):
    seed = hashlib.sha256(key.encode()).digest()
    value, block = 0, 0
    while value.bit_length() < WIDTH and block < WIDTH // 256 + 2:
        value = (value << 256) | int.from_bytes(hashlib.sha256(seed + block.to_bytes(4, 'big')).digest(), 'big')
        block += 1
    return value & MASK

# ============================================================================
# Placement of the start design
# ============================================================================


def read_locations(path):
    locations = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside:
                match = re.match(r'\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    name = match.group(1).replace('\\', '')
                    locations[name] = (int(match.group(2)), int(match.group(3)))
    return locations

# ============================================================================
# Cone copy
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='netlist of the start database')
    parser.add_argument('--start-def', required=True)
    parser.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--scan-twins', default='sg13g2_dfrbpq_:sg13g2_sdfrbpq_')
    parser.add_argument('--prefix', default='r11_eco')
    parser.add_argument('--changed', action='append', default=[],
                        help='registers whose RTL changed, as patterns')
    parser.add_argument('--changed-leaf', action='append', default=[],
                        help='registers and input ports that the changed decode reads')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.lib:
        read_liberty(path, cells)
    start = Design(args.start, cells, 'start')
    new = Design(args.new, cells, 'new')
    locations = read_locations(args.start_def)

    # Registers whose next state, clock or reset differs, and new ones
    start_registers = start.registers()
    changed, added, named = [], [], []
    for name in sorted(new.registers()):
        master, pins = new.instances[name]
        if name not in start_registers:
            added.append(name)
            continue
        start_pins = start.instances[name][1]
        for pin in ('D', 'CLK', 'RESET_B', 'SET_B'):
            if (pin in pins) != (pin in start_pins):
                sys.exit(f'mask_eco_cones: {name} pin {pin} differs in kind')
            if pin in pins and new.value(pins[pin]) != start.value(start_pins[pin]):
                if pin != 'D':
                    sys.exit(f'mask_eco_cones: {name} {pin} changed, which this script does not patch')
                changed.append(name)
                break
        else:
            # A difference that only a rare input pattern shows escapes the
            # random values, so the registers of the changed RTL are named.
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.changed):
                changed.append(name)
                named.append(name)
    removed = sorted(start_registers - new.registers())
    if removed:
        sys.exit(f'mask_eco_cones: registers removed by the change: {removed[:8]}')

    # Gates of the start design in the cones of the named registers, which
    # may differ from the new logic only on rare patterns
    suspect = set()
    stack = [start.instances[name][1]['D'] for name in named]
    while stack:
        net = stack.pop()
        if net in suspect or net not in start.driver:
            continue
        instance, pin = start.driver[net]
        master, pins = start.instances[instance]
        if cells[master]['sequential']:
            continue
        suspect.add(net)
        stack.extend(pins[input_pin] for input_pin in cells[master]['functions'][pin][0])

    # Only those that read a leaf of the changed decode stay suspect
    reads = {}

    def reads_changed_leaf(net):
        if net in reads:
            return reads[net]
        if start.ports.get(net) == 'input':
            reads[net] = any(fnmatch.fnmatchcase(net, pattern) for pattern in args.changed_leaf)
            return reads[net]
        if net not in start.driver:
            reads[net] = False
            return False
        instance, pin = start.driver[net]
        master, pins = start.instances[instance]
        if cells[master]['sequential']:
            reads[net] = any(fnmatch.fnmatchcase(instance, pattern) for pattern in args.changed_leaf)
            return reads[net]
        reads[net] = False
        reads[net] = any(reads_changed_leaf(pins[input_pin]) for input_pin in cells[master]['functions'][pin][0])
        return reads[net]

    # A net of one leaf is that leaf, buffered, whatever rare pattern comes
    suspect = {net for net in suspect if reads_changed_leaf(net) and len(start.support(net)) > 1}

    # Start nets by value, for reuse. Near-constant values are never reused,
    # because a rare difference can hide in them.
    floor = WIDTH // 50
    start_nets = {}
    all_nets = set(start.driver) | {net for net, direction in start.ports.items() if direction == 'input'}
    for net in all_nets:
        if net.startswith(("1'b",)) or net in suspect:
            continue
        value = start.value(net)
        ones = bin(value).count('1')
        if floor <= ones <= WIDTH - floor:
            start_nets.setdefault(value, []).append(net)

    # Nets that fed the start design's cones of the changed registers. Reusing
    # one of them for a copied gate puts the load back where the swept gate
    # had it, and leaves the other loads of that net as timed in the start.
    fed_old_cones = set()
    stack = [start.instances[name][1]['D'] for name in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in start.driver:
            continue
        seen.add(net)
        instance, pin = start.driver[net]
        master, pins = start.instances[instance]
        if cells[master]['sequential']:
            continue
        inputs = [pins[input_pin] for input_pin in cells[master]['functions'][pin][0]]
        fed_old_cones.update(inputs)
        stack.extend(inputs)

    def net_location(net):
        if net in start.driver:
            return locations.get(start.driver[net][0])
        return None

    def nearest(candidates, anchor):
        if anchor is None:
            return sorted(candidates)[0]
        def distance(net):
            where = net_location(net)
            if where is None:
                return math.inf
            return abs(where[0] - anchor[0]) + abs(where[1] - anchor[1])
        return min(sorted(candidates), key=distance)

    new_cells = {}
    new_nets = {}
    connections = []
    reused = {}

    def need(net, anchor):
        if net in new_nets:
            return new_nets[net]
        value = new.value(net)
        if net not in new.driver and net not in new.ports:
            sys.exit(f'mask_eco_cones: new net {net} has no driver')
        # A start net is reused only if it reads the same leaves, because a
        # difference on rare patterns seldom keeps the leaves alike
        candidates = [candidate for candidate in start_nets.get(value, [])
                      if start.support(candidate) == new.support(net)]
        if candidates:
            # An input port is taken only where no buffer of it is left,
            # because every port must meet a buffer before any logic
            candidates = [candidate for candidate in candidates if candidate not in start.ports] or candidates
            preferred = [candidate for candidate in candidates if candidate in fed_old_cones]
            choice = nearest(preferred or candidates, anchor)
            reused[net] = choice
            new_nets[net] = ('start', choice)
            return new_nets[net]
        if net in new.ports:
            sys.exit(f'mask_eco_cones: port {net} not found in the start design')
        name, pin = new.driver[net]
        master, pins = new.instances[name]
        if cells[master]['sequential']:
            if name not in added:
                sys.exit(f'mask_eco_cones: register output {net} of {name} has no start net')
            new_nets[net] = ('new', f'{args.prefix}_net_{len(new_nets)}')
            return new_nets[net]
        cell_name = f'{args.prefix}_cell_{len(new_cells)}'
        output_net = f'{args.prefix}_net_{len(new_nets)}'
        new_nets[net] = ('new', output_net)
        new_cells[cell_name] = master
        connections.append((cell_name, pin, output_net))
        for input_pin, input_net in sorted(pins.items()):
            if input_pin == pin or input_pin in cells[master]['outputs']:
                continue
            kind, target = need(input_net, anchor)
            connections.append((cell_name, input_pin, target))
        return new_nets[net]

    # New registers first, so that their outputs have names
    twin_plain, twin_scan = args.scan_twins.split(':')
    anchor_of_added = {}
    for name in added:
        master, pins = new.instances[name]
        twin = master.replace(twin_plain, twin_scan) if master.startswith(twin_plain) else None
        if twin is None:
            sys.exit(f'mask_eco_cones: new register {name} is a {master}, with no scan twin')
        new_cells[name] = twin
        output = pins['Q']
        new_nets[output] = ('new', f'{args.prefix}_net_{len(new_nets)}')
        connections.append((name, 'Q', new_nets[output][1]))

    # A new register goes beside the start register that shares most of its
    # reset and clock, which for the mask is the CONFIG register
    for name in added:
        stem = name.split('.')[0]
        neighbours = sorted(register for register in start_registers if register.startswith(stem + '.')
                            and register in locations)
        anchor_of_added[name] = locations[neighbours[0]] if neighbours else None

    for name in added:
        master, pins = new.instances[name]
        for pin in ('D', 'RESET_B', 'SET_B', 'CLK'):
            if pin in pins:
                kind, target = need(pins[pin], anchor_of_added[name])
                connections.append((name, pin, target))

    reconnect = []
    for name in changed:
        master, pins = new.instances[name]
        kind, target = need(pins['D'], locations.get(name))
        reconnect.append((name, 'D', target))

    # ========================================================================
    # Output
    # ========================================================================

    with open(args.tcl, 'w') as tcl:
        tcl.write('# Generated by flow/mask_eco_cones.py from the start and new netlists\n')
        tcl.write('set eco_new_cells {\n')
        for name, master in new_cells.items():
            tcl.write(f'    {{{{{name}}} {master}}}\n')
        tcl.write('}\nset eco_new_nets {\n')
        for kind, target in sorted(set(new_nets.values())):
            if kind == 'new':
                tcl.write(f'    {{{target}}}\n')
        tcl.write('}\nset eco_connections {\n')
        for cell, pin, net in connections:
            tcl.write(f'    {{{{{cell}}} {pin} {{{net}}}}}\n')
        tcl.write('}\nset eco_reconnections {\n')
        for cell, pin, net in reconnect:
            tcl.write(f'    {{{{{cell}}} {pin} {{{net}}}}}\n')
        tcl.write('}\nset eco_added_registers {\n')
        for name in added:
            tcl.write(f'    {{{name}}}\n')
        tcl.write('}\n')

    gates = [name for name in new_cells if name not in added]
    with open(args.report, 'w') as report:
        report.write(f'registers added        {len(added)}\n')
        report.write(f'registers changed      {len(changed)} ({len(named)} of them named, the rest found by value)\n')
        report.write(f'gates added            {len(gates)}\n')
        report.write(f'start nets reused      {len(set(reused.values()))}\n')
        report.write(f'new nets               {sum(1 for kind, _ in set(new_nets.values()) if kind == "new")}\n')
        report.write(f'value width            {WIDTH}\n')
        report.write(f'start nets not reused  {len(suspect)} (cones of the named registers that read the changed decode)\n')
        report.write('\nadded registers\n')
        for name in added:
            report.write(f'  {name} {new_cells[name]}\n')
        report.write('\nchanged registers\n')
        for name in changed:
            report.write(f'  {name}\n')
        report.write('\ngates by master\n')
        masters = {}
        for name in gates:
            masters[new_cells[name]] = masters.get(new_cells[name], 0) + 1
        for master, count in sorted(masters.items()):
            report.write(f'  {master:24s} {count}\n')
    print(open(args.report).read().split('\nadded registers')[0])


if __name__ == '__main__':
    main()
