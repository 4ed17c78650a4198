#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import defaultdict

# LIBERTY

def group_end(text, start):
    """Index just past the brace that closes the group opened before start."""
    depth = 1
    index = start
    while depth:
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
        index += 1
    return index


def read_liberty(path):
    """Cell name -> (inputs, {output: function}, is_sequential)."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        body = text[match.end():group_end(text, match.end())]
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
        inputs = []
        outputs = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = body[pin.end():group_end(body, pin.end())]
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            if not direction:
                continue
            if direction.group(1) == 'input':
                inputs.append(pin.group(1))
            elif direction.group(1) == 'output':
                outputs[pin.group(1)] = function.group(1) if function else None
        cells[match.group(1)] = (inputs, outputs, sequential)
    return cells


def compile_function(text, inputs):
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b0\b', 'ZERO', expression)
    expression = re.sub(r'\b1\b', 'ONE', expression)
    return compile(expression, '<liberty>', 'eval'), inputs


# NETLIST

def strip_name(token):
    token = token.strip()
    if token.startswith('\\'):
        return token[1:].strip()
    return token


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r'\(\*.*?\*\)', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}   # name -> (master, {pin: [net per bit, MSB first]})
        self.aliases = {}
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        for statement in self.statements(body):
            self.parse(statement)

    @staticmethod
    def statements(body):
        current = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == '\\':
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[index:end + 1])
                index = end + 1
                continue
            if char == ';':
                statement = ''.join(current).strip()
                if statement:
                    yield statement
                current = []
            else:
                current.append(char)
            index += 1

    def declare(self, kind, rest):
        match = re.match(r'\[(\d+):(\d+)\]\s*(.*)', rest.strip())
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
        else:
            high = low = None
            names = rest
        for name in names.split(','):
            name = strip_name(name)
            if not name:
                continue
            self.widths[name] = (high, low)
            if kind == 'input':
                self.inputs.append(name)
            elif kind == 'output':
                self.outputs.append(name)

    def bits(self, expression):
        """Net names of an expression, MSB first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith('{'):
            inner = expression[1:expression.rindex('}')]
            result = []
            for part in self.split_top(inner):
                result.extend(self.bits(part))
            return result
        constant = re.match(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[constant.group(2)])
            return ['1' if (value >> bit) & 1 else '0' for bit in reversed(range(width))]
        if expression.startswith('\\'):
            return [strip_name(expression)]
        select = re.match(r'([\w$.]+)\s*\[(\d+)(?::(\d+))?\]$', expression)
        if select:
            name = select.group(1)
            high = int(select.group(2))
            low = int(select.group(3)) if select.group(3) else high
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
        name = expression
        high, low = self.widths.get(name, (None, None))
        if high is None:
            return [name]
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]

    @staticmethod
    def split_top(text):
        parts = []
        depth = 0
        current = ''
        index = 0
        while index < len(text):
            char = text[index]
            if char == '\\':
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                current += text[index:end + 1]
                index = end + 1
                continue
            if char == '{':
                depth += 1
            elif char == '}':
                depth -= 1
            if char == ',' and depth == 0:
                parts.append(current)
                current = ''
            else:
                current += char
            index += 1
        if current.strip():
            parts.append(current)
        return parts

    def parse(self, statement):
        words = statement.split(None, 1)
        if words[0] in ('input', 'output', 'wire', 'inout'):
            self.declare(words[0], words[1] if len(words) > 1 else '')
            return
        if words[0] == 'assign':
            left, right = words[1].split('=', 1)
            for target, source in zip(self.bits(left), self.bits(right)):
                self.aliases[target] = source
            return
        match = re.match(r'(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$', statement, re.S)
        if not match:
            raise ValueError('unparsed statement: %s' % statement[:200])
        master = match.group(1)
        name = strip_name(match.group(2))
        pins = {}
        for connection in re.finditer(r'\.(\w+)\s*\(', match.group(3)):
            start = connection.end()
            depth = 1
            index = start
            while depth:
                char = match.group(3)[index]
                if char == '\\':
                    while not match.group(3)[index].isspace():
                        index += 1
                elif char == '(':
                    depth += 1
                elif char == ')':
                    depth -= 1
                index += 1
            pins[connection.group(1)] = self.bits(match.group(3)[start:index - 1])
        self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


# CONNECTIVITY

class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}          # net -> (instance, pin) or ('port', name) or ('const', value)
        self.loads = defaultdict(list)
        self.registers = {}       # name -> pins
        self.logic = {}           # name -> (master, pins)
        for port in netlist.inputs:
            for net in netlist.bits(port):
                self.driver[netlist.resolve(net)] = ('port', net)
        self.driver['0'] = ('const', 0)
        self.driver['1'] = ('const', 1)
        for name, (master, pins) in netlist.instances.items():
            cell = library.get(master)
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    net = netlist.resolve(net)
                    width = len(nets)
                    pin_bit = pin if width == 1 else '%s[%d]' % (pin, width - 1 - bit)
                    if cell and pin in cell[1]:
                        self.driver[net] = (name, pin_bit)
                    elif cell:
                        self.loads[net].append((name, pin_bit))
                    else:
                        # macros and black boxes: outputs are found by elimination below
                        self.loads[net].append((name, pin_bit))
            if cell is None:
                continue
            if cell[2]:
                self.registers[name] = (master, pins)
            else:
                self.logic[name] = (master, pins)
        # A net loaded by a macro pin and driven by nothing else is the macro's output.
        for net, loads in list(self.loads.items()):
            if net in self.driver:
                continue
            macros = [(inst, pin) for inst, pin in loads if netlist.instances[inst][0] not in library]
            if macros:
                self.driver[net] = macros[0]

    def net(self, instance, pin):
        return self.netlist.resolve(self.netlist.instances[instance][1][pin][0])

    def leaf_key(self, net):
        """Name of what drives a net at the edge of the logic, or None inside it."""
        driver = self.driver.get(net)
        if driver is None:
            return ('undriven', net)
        if driver[0] == 'const':
            return ('const', driver[1])
        if driver[0] == 'port':
            return ('port', driver[1])
        instance, pin = driver
        if instance in self.registers:
            return ('register', instance, pin)
        if instance in self.logic:
            return None
        return ('macro', instance, pin)

    def order(self):
        """Logic cells in topological order."""
        result = []
        state = {}
        for start in self.logic:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    result.append(name)
                    continue
                if state.get(name):
                    continue
                state[name] = 1
                stack.append((name, True))
                master, pins = self.logic[name]
                for pin in self.library[master][0]:
                    if pin not in pins:
                        continue
                    driver = self.driver.get(self.netlist.resolve(pins[pin][0]))
                    if driver and driver[0] in self.logic and not state.get(driver[0]):
                        stack.append((driver[0], False))
        return result

    def simulate(self, leaf_value, functions):
        values = {}

        def value(net):
            if net in values:
                return values[net]
            key = self.leaf_key(net)
            values[net] = leaf_value(key)
            return values[net]

        for name in self.order():
            master, pins = self.logic[name]
            inputs, outputs, _ = self.library[master]
            scope = {'ZERO': 0, 'ONE': MASK}
            for pin in inputs:
                scope[pin] = value(self.netlist.resolve(pins[pin][0])) if pin in pins else 0
            for pin, function in outputs.items():
                if pin not in pins:
                    continue
                code = functions[(master, pin)]
                values[self.netlist.resolve(pins[pin][0])] = eval(code, {}, scope) & MASK
        return value


MASK = (1 << 256) - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--out', required=True, help='Tcl file of the patch')
    parser.add_argument('--rounds', type=int, default=4)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    functions = {}
    for master, (inputs, outputs, sequential) in library.items():
        for pin, function in outputs.items():
            if function and not sequential:
                functions[(master, pin)] = compile_function(function, inputs)[0]

    old = Design(Netlist(arguments.old), library)
    new_netlist = Netlist(arguments.new)
    new = Design(new_netlist, library)

    # Registers that synthesis named after a number are matched by their output net.
    def output_nets(design, names):
        result = {}
        for name in names:
            master, pins = design.registers[name]
            for pin in library[master][1]:
                if pin in pins:
                    result[design.netlist.resolve(pins[pin][0])] = name
        return result

    old_only = output_nets(old, set(old.registers) - set(new.registers))
    new_only = output_nets(new, set(new.registers) - set(old.registers))
    renames = {}
    for net, name in new_only.items():
        if net in old_only and not net.startswith('_'):
            renames[name] = old_only[net]
    if renames:
        for name, target in sorted(renames.items()):
            print('register %s of the new netlist is %s of the old' % (name, target))
            if target in new_netlist.instances:
                new_netlist.instances[target + '_moved'] = new_netlist.instances.pop(target)
            new_netlist.instances[target] = new_netlist.instances.pop(name)
        new = Design(new_netlist, library)
    print('old: %d registers, %d logic cells; new: %d registers, %d logic cells'
          % (len(old.registers), len(old.logic), len(new.registers), len(new.logic)))

    # NEXT STATES
    # A register whose inputs differ, or that only the new netlist has, gets its fan-in cone from
    # the new netlist. Both netlists are simulated on the same random register, port and macro
    # values, so a difference is certain and an equality likely. Sign-off's equivalence check
    # proves the patched netlist.
    changed = set()
    changed_pins = defaultdict(set)
    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    if removed:
        print('registers only in the old netlist: %s' % ' '.join(removed))
    common = sorted(set(new.registers) & set(old.registers))
    macro_pins = defaultdict(set)
    for design in (old, new):
        for name, (master, pins) in design.netlist.instances.items():
            if master not in library:
                macro_pins[name].update(pins)
    for round_index in range(arguments.rounds):
        generator = random.Random(round_index)
        leaves = {}

        def leaf_value(key):
            if key[0] == 'const':
                return MASK if key[1] else 0
            if key not in leaves:
                leaves[key] = generator.getrandbits(256)
            return leaves[key]

        old_value = old.simulate(leaf_value, functions)
        new_value = new.simulate(leaf_value, functions)
        for name in common:
            for pin in new.registers[name][1]:
                if pin in ('CLK',):
                    continue
                if pin in library[new.registers[name][0]][1]:
                    continue
                if pin not in old.registers[name][1]:
                    changed.add(name)
                    changed_pins[name].add(pin)
                    continue
                if old_value(old.net(name, pin)) != new_value(new.net(name, pin)):
                    changed.add(name)
                    changed_pins[name].add(pin)
        for port in new.netlist.outputs:
            for net in new.netlist.bits(port):
                old_net = old.netlist.resolve(net)
                if old_value(old_net) != new_value(new.netlist.resolve(net)):
                    sys.exit('output %s changes, which this patch does not handle' % net)
        for instance, pins in macro_pins.items():
            for pin in pins:
                if instance not in old.netlist.instances or instance not in new.netlist.instances:
                    sys.exit('macro %s is not in both netlists' % instance)
                old_nets = old.netlist.instances[instance][1].get(pin, [])
                new_nets = new.netlist.instances[instance][1].get(pin, [])
                for old_net, new_net in zip(old_nets, new_nets):
                    old_net = old.netlist.resolve(old_net)
                    new_net = new.netlist.resolve(new_net)
                    if old.driver.get(old_net, ('',))[0] == instance:
                        continue
                    if old_value(old_net) != new_value(new_net):
                        sys.exit('macro input %s/%s changes, which this patch does not handle' % (instance, pin))
    changed = sorted(changed)
    print('%d registers added, %d changed' % (len(added), len(changed)))

    # CONES
    # Each target register's inputs are traced back through the new logic to
    # the leaves. Buffers are passed through, since repair buffers again.
    cells = {}
    nets = {}

    def net_id(net):
        if net not in nets:
            nets[net] = 'eco_net_%d' % len(nets)
        return nets[net]

    def source(net):
        while True:
            key = new.leaf_key(net)
            if key is not None:
                return key
            instance, pin = new.driver[net]
            master, pins = new.logic[instance]
            if re.match(r'sg13g2_buf_\d+$', master):
                net = new.netlist.resolve(pins['A'][0])
                continue
            return ('cell', instance, pin, net)

    def reference(net):
        key = source(net)
        if key[0] == 'cell':
            visit(key[1])
            return 'net %s' % net_id(key[3])
        if key[0] == 'const':
            return 'const %d' % key[1]
        if key[0] == 'register':
            if key[1] not in old.registers and key[1] not in added:
                sys.exit('leaf register %s is in neither netlist' % key[1])
            return 'register {%s} %s' % (key[1], key[2])
        if key[0] == 'port':
            return 'port {%s}' % key[1]
        if key[0] == 'macro':
            return 'pin {%s} {%s}' % (key[1], key[2])
        sys.exit('undriven net %s in a cone' % key[1])

    pending = []

    def visit(instance):
        if instance in cells:
            return
        cells[instance] = None
        pending.append(instance)

    # A new register's reset joins the reset net of a register near it that
    # shares its reset, so the reset tree is not copied.
    peers = {}
    common_set = set(common)
    reset_loads = defaultdict(list)
    for name in common:
        pins = new.registers[name][1]
        if 'RESET_B' in pins:
            reset_loads[new.netlist.resolve(pins['RESET_B'][0])].append(name)

    targets = []
    for name in added + changed:
        master, pins = new.registers[name]
        connections = []
        for pin, net_list in sorted(pins.items()):
            if pin in library[master][1] or pin == 'CLK':
                continue
            if name in changed and pin not in changed_pins[name]:
                continue
            net = new.netlist.resolve(net_list[0])
            if pin == 'RESET_B' and reset_loads.get(net):
                peers.setdefault(net, len(peers))
                connections.append('%s {peers %d}' % (pin, peers[net]))
                continue
            connections.append('%s {%s}' % (pin, reference(net)))
        targets.append((name, master, 'added' if name in added else 'changed', connections))
    while pending:
        instance = pending.pop()
        master, pins = new.logic[instance]
        connections = []
        for pin in library[master][0]:
            if pin in pins:
                connections.append('%s {%s}' % (pin, reference(new.netlist.resolve(pins[pin][0]))))
        for pin in library[master][1]:
            if pin in pins:
                connections.append('%s {net %s}' % (pin, net_id(new.netlist.resolve(pins[pin][0]))))
        cells[instance] = (master, connections)

    with open(arguments.out, 'w') as out:
        out.write('# Generated by eco/cones.py from %s and %s\n' % (arguments.old, arguments.new))
        out.write('set eco_registers {\n')
        for name, master, kind, connections in targets:
            out.write('  {{%s} %s %s {%s}}\n' % (name, master, kind, ' '.join(connections)))
        out.write('}\n')
        for net, index in peers.items():
            out.write('set eco_peers(%d) {\n' % index)
            for name in sorted(reset_loads[net]):
                out.write('  {%s}\n' % name)
            out.write('}\n')
        out.write('set eco_cells {\n')
        for index, instance in enumerate(sorted(cells)):
            master, connections = cells[instance]
            out.write('  {eco_cell_%d %s {%s}}\n' % (index, master, ' '.join(connections)))
        out.write('}\n')
    print('%d cone cells over %d nets written to %s' % (len(cells), len(nets), arguments.out))


if __name__ == '__main__':
    main()
