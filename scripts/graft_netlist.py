#!/usr/bin/env python3
"""Graft the input cones of changed registers from one synthesized netlist into another."""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r'^  (\w+) (\\\S+|\S+)\s+\((.*?)\n  \);\n', re.S | re.M)
PIN = re.compile(r'\.(\w+)\((\{[^}]*\}|[^()]*)\)')
OUTPUTS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}
SEQUENTIAL = ('DFF', 'SDF', 'ICG', 'DHL', 'DLL', 'fakeregfile')


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            self.text = stream.read()
        start = self.text.index('\n  wire ')
        self.head = self.text[:start + 1]
        self.instances = {}
        self.order = []
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            pins = {}
            for pin, net in PIN.findall(body):
                pins[pin] = [item.strip() for item in net.strip('{}').split(',')] if net.startswith('{') else net.strip()
            self.instances[name] = (cell, pins)
            self.order.append(name)
            for pin, net in pins.items():
                for each in (net if isinstance(net, list) else [net]):
                    if pin in OUTPUTS or cell.startswith('fakeregfile') and pin.startswith('rdata'):
                        self.driver[each] = (name, pin)
                    else:
                        self.loads.setdefault(each, []).append((name, pin))
        if not self.instances:
            sys.exit(f'FAIL {path}: no instances read')
        self.wires = set(re.findall(r'^  wire (?:\[\d+:\d+\] )?(\S+);', self.text, re.M))
        self.ports = set(re.findall(r'^  (?:input|output) (?:\[\d+:\d+\] )?(\S+);', self.text, re.M))

    def is_sequential(self, name):
        return self.instances[name][0].startswith(SEQUENTIAL)


def port_bit(net):
    match = re.match(r'^(\S+)\[(\d+)\]$', net)
    return match.group(1) if match else net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('base', help='synthesized netlist of the unchanged design')
    parser.add_argument('changed', help='synthesized netlist of the changed design')
    parser.add_argument('--register', action='append', required=True,
                        help='instance pattern of a changed register, given once a pattern')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    base = Netlist(arguments.base)
    changed = Netlist(arguments.changed)

    # CHANGED REGISTERS
    targets = [name for name in changed.order if changed.is_sequential(name)
               and any(fnmatch.fnmatchcase(name.lstrip('\\'), pattern) for pattern in arguments.register)]
    if not targets:
        sys.exit('FAIL no register of the changed netlist matches ' + ', '.join(arguments.register))

    # CONES
    # Each target's data input is traced back to register, macro and clock
    # gate outputs and to ports, which must exist under the same name in the
    # base. Every gate on the way is copied with a prefix.
    copied = {}
    net_map = {}
    status = 0

    def leaf(net):
        nonlocal status
        if net in changed.ports or port_bit(net) in changed.ports:
            return net
        owner, pin = changed.driver[net]
        if owner not in base.instances or pin not in base.instances[owner][1]:
            print(f'FAIL {net}: its driver {owner}/{pin} is not in the base')
            status = 1
            return net
        mapped = base.instances[owner][1].get(pin)
        if isinstance(mapped, list):
            index = changed.instances[owner][1][pin].index(net)
            mapped = mapped[index]
        return mapped

    def trace(net):
        if net in net_map:
            return net_map[net]
        if net in changed.ports or port_bit(net) in changed.ports or net not in changed.driver:
            net_map[net] = leaf(net)
            return net_map[net]
        owner, pin = changed.driver[net]
        if changed.is_sequential(owner) and owner not in targets:
            net_map[net] = leaf(net)
            return net_map[net]
        if changed.is_sequential(owner):
            net_map[net] = 'graft' + net if owner not in base.instances else base.instances[owner][1][pin]
            return net_map[net]
        new_net = 'graft' + net
        net_map[net] = new_net
        cell, pins = changed.instances[owner]
        copied[owner] = (cell, {pin_name: (new_net if pin_name == pin else trace(value))
                                for pin_name, value in pins.items()})
        return new_net

    grafted = {}
    for name in targets:
        cell, pins = changed.instances[name]
        grafted[name] = (cell, {pin: (trace(net) if pin != 'QN' else None) for pin, net in pins.items()})
    if status:
        sys.exit('graft: FAIL')

    # NETLIST
    # A target that the base has keeps its instance and output and takes the
    # new data input. A new target is added with its output under its own
    # name. Gates of the base that drove only replaced inputs are swept.
    removed_inputs = []
    instances = dict(base.instances)
    for name, (cell, pins) in grafted.items():
        if name in base.instances:
            base_pins = dict(base.instances[name][1])
            for pin, net in pins.items():
                if net is not None and base_pins.get(pin) != net:
                    removed_inputs.append(base_pins.get(pin))
                    base_pins[pin] = net
            instances[name] = (cell, base_pins)
        else:
            output = changed.instances[name][1]['QN']
            instances[name] = (cell, {pin: (net if net is not None else 'graft' + output) for pin, net in pins.items()})
    for owner, (cell, pins) in copied.items():
        instances['\\graft' + owner.lstrip('\\')] = (cell, pins)

    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                for each in (net if isinstance(net, list) else [net]):
                    loads[each] = loads.get(each, 0) + 1
    swept = 0
    queue = [net for net in removed_inputs if net]
    while queue:
        net = queue.pop()
        if loads.get(net, 0) or net not in base.driver or net in base.ports or port_bit(net) in base.ports:
            continue
        owner, _ = base.driver[net]
        if owner not in instances or base.is_sequential(owner):
            continue
        cell, pins = instances.pop(owner)
        swept += 1
        for pin, value in pins.items():
            if pin not in OUTPUTS and isinstance(value, str):
                loads[value] -= 1
                queue.append(value)

    nets = set()
    for cell, pins in instances.values():
        for net in pins.values():
            nets.update(net if isinstance(net, list) else [net])
    wires = sorted(net for net in nets if net not in base.ports and port_bit(net) not in base.ports and net not in base.wires)
    with open(arguments.out, 'w') as stream:
        stream.write('/* grafted by scripts/graft_netlist.py: ' + ', '.join(targets) + ' */\n')
        stream.write(base.head)
        for wire in sorted(base.wires) + wires:
            stream.write(f'  wire {wire};\n')
        for name in base.order + [name for name in instances if name not in base.instances]:
            if name not in instances:
                continue
            cell, pins = instances[name]
            connections = []
            for pin, net in pins.items():
                text = '{ ' + ', '.join(net) + ' }' if isinstance(net, list) else net
                connections.append(f'    .{pin}({text})')
            stream.write(f'  {cell} {name}  (\n' + ',\n'.join(connections) + '\n  );\n')
        stream.write('endmodule\n')
    print(f'graft: PASS, {len(targets)} registers, {len(copied)} gates copied, {swept} gates swept, '
          f'{len(instances)} instances')


if __name__ == '__main__':
    main()
