#!/usr/bin/env python3
"""Works out a functional ECO as edits of a routed netlist.

The new logic comes from the netlist synthesized from the patched RTL. Every register of that
netlist whose next state differs from the routed netlist's, and every new register, gets its
fan-in cone copied into the routed netlist, down to signals that the routed netlist already has.
A signal counts as present where a net of the routed netlist has the same value as the new one
in every pattern of a random simulation of both netlists, with registers, macro outputs and
input ports as the shared variables. The equivalence proof of the final netlist against the
patched RTL is what decides; the match only keeps the copied cones small.

The edits are written as Tcl lists for the layout stage that carries them out.
"""

import argparse
import gzip
import random
import re
import subprocess
import sys
from collections import defaultdict

# LIBERTY

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block(text, match.end() - 1)
            kind = 'comb'
            if re.search(r'\bclock_gating_integrated_cell\b', body):
                kind = 'gate'
            elif re.search(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body) or re.search(r'\bis_macro_cell\s*:\s*true', body):
                kind = 'seq'
            pins = {}
            for pin_match in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = block(body, pin_match.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin_match.group(1)] = (direction.group(1) if direction else 'input',
                                            function.group(1) if function else None)
            for bus_match in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                bus_body = block(body, bus_match.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)', bus_body)
                pins[bus_match.group(1)] = (direction.group(1) if direction else 'input', None)
                kind = 'seq'
            if kind == 'comb' and not any(d == 'output' and f for d, f in pins.values()):
                kind = 'seq'
            cells.setdefault(name, (kind, pins))
    return cells


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError('unbalanced braces')


def compile_function(expression):
    """Liberty function to a Python expression over pin values and the pattern mask."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '(':
            value = alternatives()
            take()
        elif token == '!':
            value = '(MASK ^ %s)' % primary()
        elif token == '0':
            value = '0'
        elif token == '1':
            value = 'MASK'
        else:
            value = 'v[%r]' % token
        while peek() == "'":
            take()
            value = '(MASK ^ %s)' % value
        return value

    def factor():
        value = primary()
        while peek() == '^':
            take()
            value = '(%s ^ %s)' % (value, primary())
        return value

    def term():
        value = factor()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', ')')):
            if peek() in ('*', '&'):
                take()
            value = '(%s & %s)' % (value, factor())
        return value

    def alternatives():
        value = term()
        while peek() in ('+', '|'):
            take()
            value = '(%s | %s)' % (value, term())
        return value

    return alternatives()

# NETLIST

INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)')
DECLARATION = re.compile(r'^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);', re.M)


def pin_direction(library_pins, pin):
    entry = library_pins.get(pin) or library_pins.get(pin.split('[')[0])
    return entry[0] if entry else 'input'


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith('\\') else text


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        self.cells = cells
        self.inputs = []
        self.outputs = []
        for match in DECLARATION.finditer(text):
            names = [net_name(n) for n in match.group(5).split(',')]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = ['%s[%d]' % (name, i) for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if match.group(1) == 'input' else self.outputs).extend(bits)
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for match in INSTANCE.finditer(text):
            master, name = match.group(1), net_name(match.group(2))
            if master in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
                continue
            if master not in cells:
                raise SystemExit('no Liberty view of %s (%s)' % (master, name))
            pins = {}
            for connection in CONNECTION.finditer(match.group(3)):
                value = connection.group(2)
                if value is None:
                    continue
                if value.startswith('{'):
                    bits = [net_name(bit) for bit in value[1:-1].split(',')]
                    for index, bit in enumerate(bits):
                        pins['%s[%d]' % (connection.group(1), len(bits) - 1 - index)] = bit
                else:
                    pins[connection.group(1)] = net_name(value)
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                direction = pin_direction(cells[master][1], pin)
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        return self.cells[self.instances[name][0]][0]

# SIMULATION

def patterns(seed, widths):
    """Random values with three densities of ones, so that rare conditions still show."""
    generator = random.Random(seed)
    value = 0
    shift = 0
    for width, density in widths:
        part = 0
        for bit in range(width):
            if generator.random() < density:
                part |= 1 << bit
        value |= part << shift
        shift += width
    return value


def simulate(netlist, widths, mask, variable_of):
    values = {'1\'b0': 0, '1\'b1': mask, '1\'h0': 0, '1\'h1': mask}
    for port in netlist.inputs:
        values[port] = patterns('port:' + port, widths)
    pending = {}
    ready = []
    compiled = {}
    for name, (master, pins) in netlist.instances.items():
        kind, library_pins = netlist.cells[master]
        if kind != 'comb':
            for pin, net in pins.items():
                if pin_direction(library_pins, pin) == 'output':
                    values[net] = patterns(variable_of(name, pin, master), widths)
    for name, (master, pins) in netlist.instances.items():
        kind, library_pins = netlist.cells[master]
        if kind != 'comb':
            continue
        inputs = [net for pin, net in pins.items() if pin_direction(library_pins, pin) != 'output']
        pending[name] = sum(1 for net in inputs if net not in values)
    order = []
    for name, count in pending.items():
        if count == 0:
            ready.append(name)
    waiting = defaultdict(list)
    for name in pending:
        master, pins = netlist.instances[name]
        for pin, net in pins.items():
            if pin_direction(netlist.cells[master][1], pin) != 'output' and net not in values:
                waiting[net].append(name)
    while ready:
        name = ready.pop()
        master, pins = netlist.instances[name]
        library_pins = netlist.cells[master][1]
        pin_values = {pin: values.get(net, 0) for pin, net in pins.items()
                      if pin_direction(library_pins, pin) != 'output'}
        for pin, net in pins.items():
            direction, function = library_pins.get(pin, ('input', None))
            if direction != 'output':
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile(compile_function(function), key[0], 'eval')
            values[net] = eval(compiled[key], {'MASK': mask, 'v': pin_values}) & mask
            for load in waiting.pop(net, []):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
        order.append(name)
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        raise SystemExit('combinational loop or undriven input at %d cells, for example %s' % (len(stuck), stuck[:5]))
    return values

# EXHAUSTIVE CHECK OF A MATCH
# A match on random patterns is checked over every assignment of its inputs where the two cones
# together read at most SMALL_SUPPORT variables, since a condition on an 8-bit address is seen
# too rarely at random.

SMALL_SUPPORT = 20


def variable_key(netlist, net):
    if net in netlist.inputs:
        return 'port:' + net
    driver = netlist.driver.get(net)
    if driver is None:
        return 'const:' + net
    if netlist.kind(driver[0]) != 'comb':
        return 'state:%s:%s' % driver
    return None


def support(netlist, net, limit, found, seen):
    if net in seen:
        return True
    seen.add(net)
    key = variable_key(netlist, net)
    if key is not None:
        found.add(key)
        return len(found) <= limit
    master, pins = netlist.instances[netlist.driver[net][0]]
    for pin, input_net in pins.items():
        if pin_direction(netlist.cells[master][1], pin) != 'output':
            if not support(netlist, input_net, limit, found, seen):
                return False
    return True


def evaluate(netlist, net, assignment, mask, memo):
    if net in memo:
        return memo[net]
    key = variable_key(netlist, net)
    if key is not None:
        if key.startswith('const:'):
            value = mask if net.endswith('1') else 0
        else:
            value = assignment[key]
        memo[net] = value
        return value
    instance, output_pin = netlist.driver[net]
    master, pins = netlist.instances[instance]
    library_pins = netlist.cells[master][1]
    pin_values = {pin: evaluate(netlist, input_net, assignment, mask, memo) for pin, input_net in pins.items()
                  if pin_direction(library_pins, pin) != 'output'}
    value = eval(compile_function(library_pins[output_pin][1]), {'MASK': mask, 'v': pin_values}) & mask
    memo[net] = value
    return value


# Larger matches go to an SMT solver, which decides within SMT_SECONDS or leaves them unproved.
SMT_SECONDS = 30


def smt_function(expression, pins):
    """Liberty function to an SMT-LIB Boolean term over the given pin terms."""
    python = compile_function(expression)
    tokens = re.findall(r"\(|\)|MASK \^|v\['[^']*'\]|[&|^]|0|MASK", python)

    def parse(position):
        token = tokens[position]
        if token == '(':
            if tokens[position + 1] == 'MASK ^':
                inner, position = parse(position + 2)
                return '(not %s)' % inner, position + 1
            left, position = parse(position + 1)
            operator = {'&': 'and', '|': 'or', '^': 'xor'}[tokens[position]]
            right, position = parse(position + 1)
            return '(%s %s %s)' % (operator, left, right), position + 1
        if token == '0':
            return 'false', position + 1
        if token == 'MASK':
            return 'true', position + 1
        return pins[token[3:-2]], position + 1

    term, _ = parse(0)
    return term


def smt_cone(netlist, net, prefix, lines, names, variables):
    """Defines the net's cone as SMT-LIB constants and returns its term."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in names:
            stack.pop()
            continue
        key = variable_key(netlist, current)
        if key is not None:
            if key.startswith('const:'):
                names[current] = 'true' if current.endswith('1') else 'false'
            else:
                symbol = '|%s|' % key.replace('|', '/')
                variables.add(symbol)
                names[current] = symbol
            stack.pop()
            continue
        instance, output_pin = netlist.driver[current]
        master, pins = netlist.instances[instance]
        library_pins = netlist.cells[master][1]
        inputs = {pin: input_net for pin, input_net in pins.items() if pin_direction(library_pins, pin) != 'output'}
        waiting = [input_net for input_net in inputs.values() if input_net not in names]
        if waiting:
            stack.extend(waiting)
            continue
        stack.pop()
        symbol = '|%s%d|' % (prefix, len(names))
        term = smt_function(library_pins[output_pin][1], {pin: names[n] for pin, n in inputs.items()})
        lines.append('(define-fun %s () Bool %s)' % (symbol, term))
        names[current] = symbol
    return names[net]


def smt_same(first, first_net, second, second_net, inverted):
    lines = []
    variables = set()
    a = smt_cone(first, first_net, 'a', lines, {}, variables)
    b = smt_cone(second, second_net, 'b', lines, {}, variables)
    query = ['(set-option :timeout %d)' % (SMT_SECONDS * 1000)]
    query += ['(declare-const %s Bool)' % symbol for symbol in sorted(variables)]
    query += lines
    query.append('(assert (not (= %s %s)))' % (a, '(not %s)' % b if inverted else b))
    query.append('(check-sat)')
    result = subprocess.run(['z3', '-in'], input='\n'.join(query), capture_output=True, text=True)
    verdict = result.stdout.strip()
    if verdict == 'unsat':
        return True
    if verdict == 'sat':
        return False
    return None


def same_function(first, first_net, second, second_net, inverted):
    """True or False, or None where neither every assignment nor the solver decides."""
    variables = set()
    if not support(first, first_net, SMALL_SUPPORT, variables, set()) or \
       not support(second, second_net, SMALL_SUPPORT, variables, set()):
        return smt_same(first, first_net, second, second_net, inverted)
    variables = sorted(variables)
    size = 1 << len(variables)
    mask = (1 << size) - 1
    assignment = {}
    for index, key in enumerate(variables):
        period = 1 << index
        unit = ((1 << period) - 1) << period
        pattern = 0
        for start in range(0, size, 2 * period):
            pattern |= unit << start
        assignment[key] = pattern
    a = evaluate(first, first_net, assignment, mask, {})
    b = evaluate(second, second_net, assignment, mask, {})
    return a == (b ^ mask if inverted else b)


# CLOCK GATING OF A REGISTER

def gating(netlist, values, instance, mask):
    """AND of the enables of the clock gates on a register's clock path, and the path's root."""
    enable = mask
    master, pins = netlist.instances[instance]
    net = pins.get('CLK')
    for _ in range(200):
        if net is None or net not in netlist.driver:
            return enable, net
        driver, pin = netlist.driver[net]
        driver_master, driver_pins = netlist.instances[driver]
        kind = netlist.kind(driver)
        if kind == 'gate':
            enable &= values[driver_pins['ENA']]
            net = driver_pins['CLK']
        elif kind == 'comb' and len([p for p in driver_pins if pin_direction(netlist.cells[driver_master][1], p) != 'output']) == 1:
            net = next(n for p, n in driver_pins.items() if pin_direction(netlist.cells[driver_master][1], p) != 'output')
        else:
            return enable, net
    raise SystemExit('clock path of %s does not end' % instance)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True, help='netlist of the routed level')
    parser.add_argument('--frozen', required=True, help='netlist synthesized from the frozen RTL')
    parser.add_argument('--patched', required=True, help='netlist synthesized from the patched RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--clock', action='append', default=[], help='NET=CLOCK for each root clock net of the synthesized netlist')
    parser.add_argument('--prefix', default='eco')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    routed = Netlist(arguments.routed, cells)
    frozen = Netlist(arguments.frozen, cells)
    patched = Netlist(arguments.patched, cells)
    clock_of_root = dict(item.split('=', 1) for item in arguments.clock)

    widths = [(2048, 0.5), (1024, 0.1), (1024, 0.9)]
    width = sum(w for w, _ in widths)
    mask = (1 << width) - 1
    entropy = 24

    # Registers and macros are variables by instance name and pin, so that the same register
    # has the same values in both netlists. Clock gates and their clones get their own.
    def variable_of(instance, pin, master):
        return 'state:%s:%s' % (instance, pin)

    routed_values = simulate(routed, widths, mask, variable_of)
    patched_values = simulate(patched, widths, mask, variable_of)

    # SIGNALS PRESENT IN THE ROUTED NETLIST
    present = {}
    for net, value in routed_values.items():
        if net.startswith("1'"):
            continue
        ones = bin(value).count('1')
        if ones < entropy or ones > width - entropy:
            continue
        driver = routed.driver.get(net)
        if driver and routed.kind(driver[0]) == 'gate':
            continue
        if driver is None:
            continue
        present.setdefault(value, []).append(net)
    # Port nets serve only where no cell drives the same signal, so that the ports' loads stay.
    for net in routed.inputs:
        present.setdefault(routed_values[net], [net])

    # REGISTERS TO CHANGE OR ADD
    registers = [name for name in patched.instances if patched.kind(name) == 'seq'
                 and patched.instances[name][0].startswith('DFF')]
    new_registers = [name for name in registers if name not in frozen.instances]
    missing = [name for name in registers if name not in new_registers and name not in routed.instances
               and patched.kind(name) == 'seq']
    if missing:
        raise SystemExit('registers of the frozen netlist missing in the routed one: %s' % missing[:10])
    # Nets of the patched netlist that depend on a new register. Random patterns rarely show the
    # difference where a new register is read under a rare condition (a register read at one
    # address), so these are never taken as present and their registers always count as changed.
    depends = set()
    front = [patched.instances[name][1]['QN'] for name in new_registers]
    while front:
        net = front.pop()
        if net in depends:
            continue
        depends.add(net)
        for instance, pin in patched.loads.get(net, []):
            if patched.kind(instance) == 'comb':
                master, pins = patched.instances[instance]
                front.extend(n for p, n in pins.items() if pin_direction(cells[master][1], p) == 'output')

    changed = []
    for name in registers:
        if name in new_registers or patched.kind(name) != 'seq':
            continue
        new_data = patched_values[patched.instances[name][1]['D']]
        old_data = routed_values[routed.instances[name][1]['D']]
        new_enable, _ = gating(patched, patched_values, name, mask)
        old_enable, _ = gating(routed, routed_values, name, mask)
        if new_enable != old_enable:
            print(name, bin(new_enable).count('1'), bin(old_enable).count('1'))
            raise SystemExit('clock gating of %s changed, which this script does not carry over' % name)
        if (new_data ^ old_data) & new_enable or patched.instances[name][1]['D'] in depends:
            changed.append(name)

    # COPY OF THE CONES
    new_cells = []
    new_nets = []
    connections = []
    realized = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return '%s_%s_%d' % (arguments.prefix, kind, counter[0])

    # The other nets with the same patterns as a proved one are kept where they are proved equal
    # to it, which for the copies of a buffer tree is quick.
    def copies(nets):
        return [nets[0]] + [other for other in nets[1:] if same_function(routed, other, routed, nets[0], False)]

    def realize(net):
        if net in realized:
            return realized[net]
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            tie = fresh('tie')
            output = fresh('net')
            high = net.endswith('1')
            new_cells.append((tie, 'TIEHIx1_ASAP7_75t_R' if high else 'TIELOx1_ASAP7_75t_R'))
            new_nets.append(output)
            connections.append((tie, 'H' if high else 'L', output))
            realized[net] = output
            return output
        value = patched_values[net]
        if value in present and net not in depends and same_function(patched, net, routed, present[value][0], False):
            realized[net] = ' '.join(copies(present[value]))
            return realized[net]
        driver = patched.driver.get(net)
        if driver is None:
            if net in patched.inputs:
                realized[net] = net
                return net
            raise SystemExit('net %s of the patched netlist has no driver' % net)
        instance, pin = driver
        if instance in new_registers:
            output = add_register(instance)
            realized[net] = output
            return output
        if patched.kind(instance) != 'comb':
            raise SystemExit('%s reaches %s, which the routed netlist lacks' % (net, instance))
        complement = mask ^ value
        if complement in present and net not in depends and same_function(patched, net, routed, present[complement][0], True):
            inverter = fresh('cell')
            output = fresh('net')
            new_cells.append((inverter, 'INVx1_ASAP7_75t_R'))
            new_nets.append(output)
            connections.append((inverter, 'A', ' '.join(copies(present[complement]))))
            connections.append((inverter, 'Y', output))
            realized[net] = output
            return output
        master, pins = patched.instances[instance]
        copy = fresh('cell')
        new_cells.append((copy, master))
        outputs = {}
        for cell_pin, cell_net in pins.items():
            if pin_direction(cells[master][1], cell_pin) == 'output':
                outputs[cell_pin] = cell_net
        for cell_pin, cell_net in outputs.items():
            name = fresh('net')
            new_nets.append(name)
            connections.append((copy, cell_pin, name))
            realized[cell_net] = name
        for cell_pin, cell_net in pins.items():
            if cell_pin not in outputs:
                connections.append((copy, cell_pin, realize(cell_net)))
        return realized[net]

    added = {}
    clocked = []
    scan_flops = []

    def add_register(instance):
        if instance in added:
            return added[instance]
        master, pins = patched.instances[instance]
        if master.startswith('DFF'):
            edge, drive, flavour = re.match(r'DFF([HL])QNx(\d)_ASAP7_75t_(\w+)', master).groups()
            scan_master = 'SDF%sx%s_ASAP7_75t_%s' % (edge, drive, flavour)
            output = fresh('net')
            added[instance] = output
            new_cells.append((instance, scan_master))
            new_nets.append(output)
            connections.append((instance, 'QN', output))
            scan_flops.append(instance)
            realized[pins['QN']] = output
            connections.append((instance, 'D', realize(pins['D'])))
            clock_pin(instance, pins['CLK'])
            return output
        # A clock gate gets a new name, because synthesis numbers its gates afresh.
        gate = fresh('gate')
        output = fresh('net')
        added[instance] = output
        new_cells.append((gate, master))
        new_nets.append(output)
        connections.append((gate, 'GCLK', output))
        realized[pins['GCLK']] = output
        connections.append((gate, 'ENA', realize(pins['ENA'])))
        clock_pin(gate, pins['CLK'])
        return output

    def clock_pin(instance, net):
        if net in clock_of_root:
            clocked.append((instance, net))
            return
        # A new register behind a clock gate gets a new gate. The gate's enable is a new
        # condition (a write of a new register), which random patterns cannot tell from the enable
        # of a gate that serves another address, so no gate of the routed netlist is reused.
        driver = patched.driver.get(net)
        if driver and patched.kind(driver[0]) == 'gate':
            connections.append((instance, 'CLK', add_register(driver[0])))
            return
        raise SystemExit('clock of %s comes from %s, which is neither a root nor a new clock gate' % (instance, net))

    for name in new_registers:
        add_register(name)

    # TREE BRANCHES AND SCAN NEIGHBOURS
    # A new register or gate on a root clock joins the leaf net of a register of the same unit
    # whose clock path has the same gates and root, so that it sits on the same branch of the
    # tree. A new register enters a scan chain after a scan register of its unit on the same
    # root clock, so that no chain changes clock there. The layout stage takes the nearest.
    def unit(name):
        return name.split('.')[0]

    routed_branch = {}
    for name, (master, pins) in routed.instances.items():
        if routed.kind(name) == 'seq' and master.startswith('SDF'):
            enable, root = gating(routed, routed_values, name, mask)
            routed_branch[name] = (enable, routed_values.get(root))
    clock_rows = []
    for instance, root_net in clocked:
        owner = instance
        if instance not in patched.instances:
            gate_output = next(net for inst, pin, net in connections if inst == instance and pin == 'GCLK')
            owner = next(inst for inst, pin, net in connections if pin == 'CLK' and net == gate_output)
        root_value = patched_values[root_net]
        branch = (mask, root_value) if instance not in patched.instances else gating(patched, patched_values, instance, mask)
        if instance in patched.instances:
            branch = (branch[0], patched_values.get(branch[1]))
        siblings = [name for name, key in routed_branch.items() if key == branch and unit(name) == unit(owner)]
        if not siblings:
            siblings = [name for name, key in routed_branch.items() if key == branch]
        if not siblings:
            raise SystemExit('no register of the routed netlist shares the clock branch of %s' % instance)
        clock_rows.append((instance, ' '.join(sorted(siblings)[:2000])))
    scan_rows = []
    for instance in scan_flops:
        _, root = gating(patched, patched_values, instance, mask)
        root_value = patched_values.get(root)
        neighbours = [name for name, key in routed_branch.items() if key[1] == root_value and unit(name) == unit(instance)]
        if not neighbours:
            raise SystemExit('no scan register of the routed netlist shares the root clock of %s' % instance)
        scan_rows.append((instance, ' '.join(sorted(neighbours)[:2000])))
    data_pins = []
    for name in changed:
        data_pins.append((name, 'D', realize(patched.instances[name][1]['D'])))

    # DEAD CELLS
    # Cells of the routed netlist that drove only the replaced data pins, and so on back.
    loads = {net: set(load for load in routed.loads[net]) for net in routed.loads}
    for name, pin, _ in data_pins:
        loads[routed.instances[name][1][pin]].discard((name, pin))
    used = set(name for _, _, nets in connections + data_pins for name in nets.split())
    removed = []
    candidates = [routed.driver.get(routed.instances[name][1]['D']) for name, _, _ in data_pins]
    seen = set()
    while candidates:
        candidate = candidates.pop()
        if candidate is None or candidate[0] in seen:
            continue
        instance = candidate[0]
        if routed.kind(instance) != 'comb':
            continue
        master, pins = routed.instances[instance]
        outputs = [net for pin, net in pins.items() if pin_direction(cells[master][1], pin) == 'output']
        if any(loads.get(net) or net in routed.outputs or net in used for net in outputs):
            continue
        seen.add(instance)
        removed.append(instance)
        for pin, net in pins.items():
            if pin_direction(cells[master][1], pin) != 'output':
                loads[net].discard((instance, pin))
                candidates.append(routed.driver.get(net))

    def tcl_list(rows):
        return '\n'.join('  {%s}' % ' '.join('{%s}' % field for field in row) for row in rows)

    with open(arguments.out, 'w') as out:
        out.write('# Generated by flow/eco/functional_patch.py from %s and %s; do not edit.\n'
                  % (arguments.routed, arguments.patched))
        out.write('set eco_changed_registers {\n%s\n}\n' % tcl_list([(name,) for name in changed]))
        out.write('set eco_new_cells {\n%s\n}\n' % tcl_list(new_cells))
        out.write('set eco_new_nets {\n%s\n}\n' % tcl_list([(name,) for name in new_nets]))
        out.write('set eco_connections {\n%s\n}\n' % tcl_list(connections))
        out.write('set eco_data_pins {\n%s\n}\n' % tcl_list(data_pins))
        out.write('set eco_clocked {\n%s\n}\n' % tcl_list(clock_rows))
        out.write('set eco_scan_flops {\n%s\n}\n' % tcl_list(scan_rows))
        out.write('set eco_removed {\n%s\n}\n' % tcl_list([(name,) for name in removed]))
    print('%d registers changed: %s' % (len(changed), ' '.join(changed)))
    print('%d new registers and clock gates, %d cells added in all, %d removed'
          % (len(added), len(new_cells), len(removed)))


if __name__ == '__main__':
    main()
