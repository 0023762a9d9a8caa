#!/usr/bin/env python3
"""Netlist delta of a functional ECO, as a Tcl list file for flow/eco.tcl.

Both netlists come from the same synthesis script, which keeps register
names, so registers, memories, partitions and ports pair by name. Every
input of a register, memory, partition or clock gate and every output port
is a sink. We compare each sink's function of the paired sources in the two
netlists by bit-parallel random simulation, and exhaustively where its
support is small. A sink that is new or whose function or support changed
gets the patched netlist's cone, cut wherever a net of the released netlist
that still exists in the routed database has the same function. Sign-off's
equivalence check then proves the result against the patched RTL.
"""

import argparse
import hashlib
import random
import re
import sys

WIDTH = 8192
EXHAUSTIVE_SUPPORT = 18


def read_liberty(path):
    cells = {}
    name = None
    pin = None
    depth = 0
    cell_depth = None
    pin_depth = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
            if match:
                name = match.group(1)
                cells[name] = {'inputs': [], 'outputs': {}, 'sequential': False}
                cell_depth = depth
            elif name is not None:
                match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', stripped)
                if match:
                    pin = match.group(1)
                    pin_depth = depth
                elif re.match(r'(ff|latch|statetable|clock_gating_integrated_cell)\b', stripped):
                    cells[name]['sequential'] = True
                elif pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                    if match:
                        if match.group(1) == 'input':
                            cells[name]['inputs'].append(pin)
                        else:
                            cells[name]['outputs'].setdefault(pin, None)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match:
                        cells[name]['outputs'][pin] = match.group(1)
            depth += stripped.count('{') - stripped.count('}')
            if pin is not None and depth <= pin_depth:
                pin = None
            if name is not None and depth <= cell_depth:
                name = None
    return cells


def compile_function(text, inputs):
    expression = text.replace('*', ' & ').replace('+', ' | ').replace('!', ' ~ ')
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', lambda m: f'v["{m.group(1)}"]', expression)
    expression = re.sub(r'\b1\b', 'MASK', expression)
    expression = re.sub(r'\b0\b', '0', expression)
    code = compile(f'({expression}) & MASK', text, 'eval')
    return lambda v, mask: eval(code, {'MASK': mask}, {'v': v})


def split_connections(text):
    """'.A(x), .B({ a, b })' into {pin: [nets, MSB first]}."""
    connections = {}
    for match in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', text):
        pin, value = match.group(1), match.group(2).strip()
        if value.startswith('{'):
            nets = [part.strip() for part in value[1:-1].split(',')]
        elif value == '':
            nets = []
        else:
            nets = [value]
        connections[pin] = [net.rstrip() for net in nets]
    return connections


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    module = re.search(r'module\s+(\w+)\s*\((.*?)\);(.*)endmodule', text, re.S)
    body = module.group(3)
    ports = {'input': [], 'output': []}
    widths = {}
    for match in re.finditer(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;', body, re.M):
        direction, name = match.group(1), match.group(5)
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            bits = [f'{name}[{index}]' for index in range(high, low - 1, -1)]
        else:
            bits = [name]
        widths[name] = bits
        ports[direction].extend(bits)
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
    for match in pattern.finditer(body):
        master, name, connections = match.group(1), match.group(2), match.group(3)
        if master in ('input', 'output', 'wire', 'assign', 'module'):
            continue
        pins = split_connections(connections)
        for pin, nets in pins.items():
            pins[pin] = [expand_bus(net, widths) for net in nets]
        instances[name.lstrip('\\')] = {'master': master, 'pins': pins}
    return ports, instances


def expand_bus(net, widths):
    net = net.lstrip('\\').strip()
    if net in widths and len(widths[net]) > 1:
        raise ValueError(f'whole bus {net} on one pin')
    return net


def register_key(name):
    return name.split('$')[0]


class Design:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.sources = {}
        self.sinks = {}
        self.comb = []
        for port in self.ports['input']:
            self.driver[port] = ('port', port)
            self.sources[port] = ('port', port)
        for port in self.ports['output']:
            self.loads.setdefault(port, []).append(('port', port))
            self.sinks[('port', port)] = port
        for name, instance in self.instances.items():
            master = instance['master']
            cell = cells.get(master)
            state = cell is None or cell['sequential'] or not cell['inputs'] and not cell['outputs']
            instance['state'] = state
            for pin, nets in instance['pins'].items():
                width = len(nets)
                for index, net in enumerate(nets):
                    bit = pin if width == 1 else f'{pin}[{width - 1 - index}]'
                    if self.is_output(master, pin):
                        self.driver[net] = (name, bit)
                        if state:
                            self.sources[net] = (register_key(name), bit)
                    else:
                        self.loads.setdefault(net, []).append((name, bit))
                        if state:
                            self.sinks[(register_key(name), bit)] = net
            if not state:
                self.comb.append(name)
        self.order_comb()

    def is_output(self, master, pin):
        cell = self.cells.get(master)
        if cell is not None:
            return pin in cell['outputs']
        return pin in MACRO_OUTPUTS.get(master, ()) or re.match(MACRO_OUTPUT_PATTERN, pin) is not None

    def order_comb(self):
        ready = set(self.sources)
        pending = list(self.comb)
        order = []
        while pending:
            waiting = []
            for name in pending:
                instance = self.instances[name]
                inputs = [net for pin, nets in instance['pins'].items()
                          if not self.is_output(instance['master'], pin) for net in nets]
                if all(net in ready or net not in self.driver for net in inputs):
                    order.append(name)
                    for pin, nets in instance['pins'].items():
                        if self.is_output(instance['master'], pin):
                            ready.update(nets)
                else:
                    waiting.append(name)
            if len(waiting) == len(pending):
                raise ValueError(f'combinational loop through {waiting[:5]}')
            pending = waiting
        self.comb = order

    def simulate(self, values, mask, nets=None):
        """Net values from source values; only the cone of NETS when given."""
        result = dict(values)
        names = self.comb if nets is None else self.cone_order(nets)
        for name in names:
            instance = self.instances[name]
            cell = self.cells[instance['master']]
            inputs = {pin: result.get(instance['pins'][pin][0], 0)
                      for pin in cell['inputs'] if pin in instance['pins']}
            for pin, function in cell['outputs'].items():
                if pin in instance['pins'] and function is not None:
                    result[instance['pins'][pin][0]] = cell['evaluate'][pin](inputs, mask)
        return result

    def cone(self, net):
        """Comb cells and source nets behind NET."""
        cells = set()
        support = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.sources:
                support.add(current)
                continue
            driver = self.driver.get(current)
            if driver is None:
                continue
            name = driver[0]
            cells.add(name)
            instance = self.instances[name]
            for pin, nets in instance['pins'].items():
                if not self.is_output(instance['master'], pin):
                    stack.extend(nets)
        return cells, support

    def cone_order(self, nets):
        cells = set()
        for net in nets:
            cells |= self.cone(net)[0]
        return [name for name in self.comb if name in cells]


# Output pins of the memories and of the partition, which have no cell
# function in the standard-cell library
MACRO_OUTPUTS = {}
MACRO_OUTPUT_PATTERN = r'^(A_DOUT|ro_valid|ro_last|ro_data|scan_out)$'


def source_values(design, mask_width):
    values = {}
    for net, key in design.sources.items():
        seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], 'big')
        values[net] = random.Random(seed).getrandbits(mask_width)
    return values


def exhaustive_equal(released, released_net, patched, patched_net):
    """Both nets over every assignment of their joint support, by source key."""
    released_support = released.cone(released_net)[1]
    patched_support = patched.cone(patched_net)[1]
    keys = sorted({released.sources[net] for net in released_support}
                  | {patched.sources[net] for net in patched_support}, key=repr)
    if len(keys) > EXHAUSTIVE_SUPPORT:
        return None
    size = 1 << len(keys)
    mask = (1 << size) - 1
    patterns = {}
    for index, key in enumerate(keys):
        block = (1 << (1 << index)) - 1
        pattern = 0
        period = 1 << (index + 1)
        for start in range(1 << index, size, period):
            pattern |= block << start
        patterns[key] = pattern & mask
    released_values = {net: patterns[released.sources[net]] for net in released_support}
    patched_values = {net: patterns[patched.sources[net]] for net in patched_support}
    left = released.simulate(released_values, mask, [released_net]).get(released_net, 0)
    right = patched.simulate(patched_values, mask, [patched_net]).get(patched_net, 0)
    return left == right


def db_name(name):
    """An instance name as the layout database holds it, brackets escaped."""
    return name.replace('[', '\\[').replace(']', '\\]')


def tcl_list(items):
    """A Tcl list with every element braced, so that backslashes stay."""
    return ' '.join('{' + item + '}' for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--released', required=True, help='synthesized netlist of the routed release')
    parser.add_argument('--patched', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--routed', required=True, help='Verilog of the routed database')
    parser.add_argument('--lib', required=True)
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--scan-twins', required=True, help='MASTER=TWIN,...')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    for cell in cells.values():
        cell['evaluate'] = {pin: compile_function(function, cell['inputs'])
                            for pin, function in cell['outputs'].items() if function}
    released = Design(args.released, cells)
    patched = Design(args.patched, cells)
    routed_nets = set()
    routed_instances = set()
    for match in re.finditer(r'^\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)\s*;', open(args.routed).read(), re.M):
        routed_nets.add(match.group(1).lstrip('\\'))
    for match in re.finditer(r'^\s*\w+\s+(\\\S+|\w+)\s*\(', open(args.routed).read(), re.M):
        routed_instances.add(match.group(1).lstrip('\\'))
    routed_nets.update(released.ports['input'])
    twins = dict(pair.split('=') for pair in args.scan_twins.split(','))

    mask = (1 << WIDTH) - 1
    released_values = released.simulate(source_values(released, WIDTH), mask)
    patched_values = patched.simulate(source_values(patched, WIDTH), mask)

    released_instance = {register_key(name): name for name, instance in released.instances.items()
                         if instance['state']}
    patched_instance = {register_key(name): name for name, instance in patched.instances.items()
                        if instance['state']}
    for key in released_instance:
        if key not in patched_instance:
            sys.exit(f'ECO DELTA FAIL: {released_instance[key]} is gone from the patched netlist')
    new_states = sorted(key for key in patched_instance if key not in released_instance)
    for key in new_states:
        name = patched_instance[key]
        master = patched.instances[name]['master']
        if master not in twins:
            sys.exit(f'ECO DELTA FAIL: new {name} ({master}) has no scan twin')

    # Sinks whose function or support changed
    def support_keys(design, net):
        return frozenset(design.sources[source] for source in design.cone(net)[1])

    clock_pins = ('CLK', 'A_CLK', 'clk')
    changed = []
    like = {}
    released_by_signature = {}
    for (key, pin), net in released.sinks.items():
        signature = released_values.get(net, 0)
        released_by_signature.setdefault((pin, signature, support_keys(released, net)), []).append(key)
    for (key, pin), net in sorted(patched.sinks.items()):
        if key in new_states:
            if pin in clock_pins:
                source = patched.driver.get(net)
                candidates = [other for (other, other_pin), other_net in released.sinks.items()
                              if other_pin == pin and released.driver.get(other_net) == source
                              and other in released_instance and released_instance[other] in routed_instances
                              and released.instances[released_instance[other]]['master'] in twins]
                like[(key, pin)] = candidates
                continue
            signature = patched_values.get(net, 0)
            candidates = released_by_signature.get((pin, signature, support_keys(patched, net)), [])
            candidates = [other for other in candidates if other in released_instance
                          and released_instance[other] in routed_instances
                          and released.instances[released_instance[other]]['master'] in twins]
            if pin == 'RESET_B' and candidates:
                like[(key, pin)] = candidates
                continue
            changed.append((key, pin))
            continue
        if pin in clock_pins:
            continue
        released_net = released.sinks.get((key, pin))
        if released_net is None:
            sys.exit(f'ECO DELTA FAIL: sink {key}/{pin} is new on an old cell')
        if released_values.get(released_net, 0) != patched_values.get(net, 0) \
           or support_keys(released, released_net) != support_keys(patched, net):
            changed.append((key, pin))

    # Released nets by function, for cutting the new cones
    by_signature = {}
    for net, value in released_values.items():
        if net in routed_nets and net not in released.sources:
            by_signature.setdefault(value, []).append(net)

    new_cells = {}
    new_nets = {}
    reused = {}

    def connection(net):
        """Tcl connection of a patched net, building its cone as needed."""
        if net in patched.sources:
            key, pin = patched.sources[net]
            if key == 'port':
                return ['port', pin]
            if key in new_states:
                return ['newpin', db_name(patched_instance[key]), pin]
            return ['pin', db_name(released_instance[key]), pin]
        driver = patched.driver.get(net)
        if driver is None:
            sys.exit(f'ECO DELTA FAIL: net {net} of the patched netlist has no driver')
        name, pin = driver
        instance = patched.instances[name]
        constant = not cells[instance['master']]['inputs']
        if not constant:
            value = patched_values.get(net, 0)
            for candidate in by_signature.get(value, []):
                if support_keys(released, candidate) != support_keys(patched, net):
                    continue
                verdict = exhaustive_equal(released, candidate, patched, net)
                if verdict:
                    reused[net] = candidate
                    return ['net', candidate]
        if net not in new_nets:
            new_nets[net] = f'{args.prefix}net{len(new_nets)}'
            cell_name = args.prefix + name.lstrip('_').replace('$', '_')
            new_cells[name] = {'name': cell_name, 'master': instance['master'], 'pins': {}}
            for other_pin, nets in instance['pins'].items():
                if patched.is_output(instance['master'], other_pin):
                    for other_net in nets:
                        new_nets.setdefault(other_net, f'{args.prefix}net{len(new_nets)}')
                        new_cells[name]['pins'][other_pin] = ['new', new_nets[other_net]]
            for other_pin, nets in instance['pins'].items():
                if not patched.is_output(instance['master'], other_pin):
                    new_cells[name]['pins'][other_pin] = connection(nets[0])
        return ['new', new_nets[net]]

    reconnect = []
    new_flops = []
    for key, pin in changed:
        net = patched.sinks[(key, pin)]
        target = connection(net)
        if key in new_states:
            continue
        if key == 'port':
            reconnect.append(['port', pin, target])
        else:
            reconnect.append([db_name(released_instance[key]), pin, target])
    for key in new_states:
        name = patched_instance[key]
        instance = patched.instances[name]
        pins = {}
        for pin, nets in instance['pins'].items():
            if patched.is_output(instance['master'], pin):
                continue
            if (key, pin) in like:
                pins[pin] = ['like', pin] + [db_name(released_instance[other]) for other in like[(key, pin)]]
            else:
                pins[pin] = connection(nets[0])
        new_flops.append({'name': db_name(name), 'master': twins[instance['master']], 'pins': pins})

    with open(args.out, 'w') as out:
        out.write('# Generated by flow/eco_netlist.py from\n')
        out.write(f'#   {args.released}\n#   {args.patched}\n')
        out.write('set eco_cells {\n')
        for cell in new_cells.values():
            pins = tcl_list(item for pin, conn in sorted(cell['pins'].items()) for item in (pin, tcl_list(conn)))
            out.write(f'  {{{tcl_list([cell["name"], cell["master"], pins])}}}\n')
        out.write('}\n')
        out.write('set eco_flops {\n')
        for flop in new_flops:
            pins = tcl_list(item for pin, conn in sorted(flop['pins'].items()) for item in (pin, tcl_list(conn)))
            out.write(f'  {{{tcl_list([flop["name"], flop["master"], pins])}}}\n')
        out.write('}\n')
        out.write('set eco_reconnect {\n')
        for inst, pin, conn in reconnect:
            out.write(f'  {{{tcl_list([inst, pin, tcl_list(conn)])}}}\n')
        out.write('}\n')

    masters = {}
    for cell in new_cells.values():
        masters[cell['master']] = masters.get(cell['master'], 0) + 1
    with open(args.report, 'w') as report:
        report.write(f'released netlist {args.released}: {len(released.instances)} cells\n')
        report.write(f'patched netlist {args.patched}: {len(patched.instances)} cells\n')
        report.write(f'new registers: {len(new_states)}\n')
        for key in new_states:
            report.write(f'  {key}\n')
        report.write(f'changed sinks: {len(changed) - sum(1 for key, pin in changed if key in new_states)} of old cells, '
                     f'{sum(1 for key, pin in changed if key in new_states)} of new registers\n')
        for key, pin in changed:
            report.write(f'  {key}/{pin}\n')
        report.write(f'new logic cells: {len(new_cells)}\n')
        for master, count in sorted(masters.items()):
            report.write(f'  {master} {count}\n')
        report.write(f'released nets reused as cone inputs: {len(reused)}\n')
        report.write(f'cells added by the delta: {len(new_cells) + len(new_flops)}\n')
        report.write('ECO DELTA DONE\n')
    print(open(args.report).read(), end='')


if __name__ == '__main__':
    main()
