#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_trace.py
# Expected scan chain lengths and polarities from a netlist
# ------------------------------------------------------------------------------

import argparse
import sys

import liberty
import netlist as netlist_reader


class Cells:
    """Pin directions and the few functions that the trace needs, per cell."""

    def __init__(self, cells):
        self.cells = cells

    def direction(self, cell, pin):
        for name, group in liberty.pins_of(self.cells[cell]):
            if name == pin:
                return group['attributes']['direction']
        raise liberty.LibertyError('%s has no pin %s' % (cell, pin))

    def outputs(self, cell):
        return [name for name, group in liberty.pins_of(self.cells[cell]) if group['attributes']['direction'] == 'output']

    def repeater(self, cell):
        """Returns (input, output, inverts) for a buffer or an inverter, else None."""
        if cell not in self.cells:
            return None
        definition = self.cells[cell]
        if liberty.groups_of(definition, 'ff') or liberty.groups_of(definition, 'latch'):
            return None
        if 'clock_gating_integrated_cell' in definition['attributes']:
            return None
        pins = liberty.pins_of(definition)
        inputs = [name for name, group in pins if group['attributes']['direction'] == 'input']
        outputs = [(name, group) for name, group in pins if group['attributes']['direction'] == 'output']
        if len(inputs) != 1 or len(outputs) != 1 or 'function' not in outputs[0][1]['attributes']:
            return None
        tree = liberty.parse_function(outputs[0][1]['attributes']['function'])
        if liberty.variables(tree) != {inputs[0]}:
            return None
        low = liberty.evaluate(tree, {inputs[0]: 0})
        high = liberty.evaluate(tree, {inputs[0]: 1})
        if low == high:
            return None
        return inputs[0], outputs[0][0], low == 1

    def scan_output(self, cell):
        """Returns (output pin, inverts) of a scan flop in shift (SE = 1), else None."""
        if cell not in self.cells:
            return None
        definition = self.cells[cell]
        flops = liberty.groups_of(definition, 'ff')
        pins = dict(liberty.pins_of(definition))
        if len(flops) != 1 or 'SI' not in pins or 'SE' not in pins:
            return None
        state, inverse = flops[0]['arguments']
        next_state = liberty.parse_function(flops[0]['attributes']['next_state'])
        outputs = self.outputs(cell)
        if len(outputs) != 1:
            raise liberty.LibertyError('scan flop %s has %d outputs' % (cell, len(outputs)))
        function = liberty.parse_function(pins[outputs[0]]['attributes']['function'])
        seen = []
        for shift_in in (0, 1):
            values = {'SE': 1, 'SI': shift_in}
            values.update({name: 0 for name in liberty.variables(next_state) if name not in values})
            stored = liberty.evaluate(next_state, values)
            seen.append(liberty.evaluate(function, {state: stored, inverse: 1 - stored}))
        if seen[0] == seen[1]:
            raise liberty.LibertyError('scan flop %s does not pass SI in shift' % cell)
        return outputs[0], seen[0] == 1


def trace(design, cells, chain_count):
    """Returns [(length, inverts, note, flop names)] for each chain."""
    loads = {}
    drivers_of_port = {}
    for instance in design.instances:
        for pin, net in instance.pins.items():
            if net is None or isinstance(net, tuple) or net.startswith('const:'):
                continue
            if instance.cell in cells.cells and cells.direction(instance.cell, pin) == 'input':
                loads.setdefault(net, []).append((instance, pin))
    for left, right in design.assigns:
        loads.setdefault(right, []).append((None, left))
        drivers_of_port[left] = right

    def chain_loads(net):
        """Scan inputs and ports reached from a net through repeaters, with their inversion."""
        found = []
        queue = [(net, False)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in design.ports:
                found.append(('port', current, inverted))
            for instance, pin in loads.get(current, []):
                if instance is None:
                    queue.append((pin, inverted))
                    continue
                repeater = cells.repeater(instance.cell)
                if repeater and repeater[0] == pin:
                    output = instance.pins.get(repeater[1])
                    if output is not None:
                        queue.append((output, inverted ^ repeater[2]))
                elif pin == 'SI':
                    found.append(('flop', instance, inverted))
        return found

    results = []
    for chain in range(chain_count):
        net = 'scan_in[%d]' % chain
        target = 'scan_out[%d]' % chain
        length = 0
        inverts = False
        note = ''
        visited = set()
        order = []
        while True:
            found = chain_loads(net)
            flops = [item for item in found if item[0] == 'flop']
            ends = [item for item in found if item[0] == 'port' and item[1] == target]
            if ends and not flops:
                inverts ^= ends[0][2]
                break
            if len(flops) != 1:
                note = 'fork after %d flops' % length if flops else 'open after %d flops' % length
                break
            _, instance, inverted = flops[0]
            if instance.name in visited:
                note = 'loop at %s' % instance.name
                break
            visited.add(instance.name)
            order.append(instance.name)
            scan = cells.scan_output(instance.cell)
            if scan is None:
                note = '%s (%s) is no scan flop' % (instance.name, instance.cell)
                break
            length += 1
            inverts ^= inverted ^ scan[1]
            net = instance.pins.get(scan[0])
            if net is None:
                note = 'open at %s' % instance.name
                break
        results.append((length, inverts, note, order))
    return results


def main():
    parser = argparse.ArgumentParser(description='Traces each scan chain of a netlist from scan_in[i] to scan_out[i].')
    parser.add_argument('netlist')
    parser.add_argument('expected', help='output: one hex word per chain, bit 24 inverts, bits 23:0 length')
    parser.add_argument('--chains', type=int, default=16)
    parser.add_argument('--list', help='output: the flops of each chain in shift order')
    parser.add_argument('--liberty', nargs='+', required=True)
    arguments = parser.parse_args()

    design = netlist_reader.read(arguments.netlist)
    cells = Cells(liberty.read_cells(arguments.liberty, set(design.cells())))
    results = trace(design, cells, arguments.chains)

    broken = 0
    with open(arguments.expected, 'w') as handle:
        for chain, (length, inverts, note, _) in enumerate(results):
            if note:
                broken += 1
                print('TRACE chain %d broken: %s' % (chain, note))
                length = 0
            else:
                print('TRACE chain %d length %d %s' % (chain, length, 'inverting' if inverts else 'true'))
            handle.write('%08x\n' % ((int(inverts) << 24) | length))
    if arguments.list:
        with open(arguments.list, 'w') as handle:
            for chain, (_, _, _, order) in enumerate(results):
                handle.write('chain %d\n' % chain)
                handle.writelines('  %s\n' % name for name in order)
    print('TRACE %d of %d chains whole' % (arguments.chains - broken, arguments.chains))
    return 1 if broken else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (liberty.LibertyError, netlist_reader.NetlistError, OSError, KeyError) as error:
        print('TRACE ERROR %s' % error, file=sys.stderr)
        sys.exit(1)
