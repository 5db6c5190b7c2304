#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cell_models.py
# Behavioural models of a netlist's cells from Liberty
# ------------------------------------------------------------------------------

import argparse
import re
import sys

import liberty
import netlist as netlist_reader


STATE_VALUE = {'L': "1'b0", 'H': "1'b1"}


def state_names(group):
    return {name: 'state_' + name for name in group['arguments']}


def function_of(text, names):
    return liberty.to_verilog(liberty.parse_function(text), names)


def storage_lines(cell_name, group, names):
    """Verilog for one ff or latch group of a cell."""
    kind = group['type']
    attributes = group['attributes']
    first, second = [names[name] for name in group['arguments']]
    lines = ['  reg %s;' % first, '  reg %s;' % second]
    clear = attributes.get('clear')
    preset = attributes.get('preset')
    both = ('%s <= %s; %s <= %s;' % (first, STATE_VALUE.get(attributes.get('clear_preset_var1'), "1'bx"),
                                      second, STATE_VALUE.get(attributes.get('clear_preset_var2'), "1'bx")))
    if kind == 'ff':
        next_state = function_of(attributes['next_state'], names)
        lines.append('  wire clock_edge = %s;' % function_of(attributes['clocked_on'], names))
        events = ['posedge clock_edge']
        if clear:
            lines.append('  wire clear_now = %s;' % function_of(clear, names))
            events.append('posedge clear_now')
        if preset:
            lines.append('  wire preset_now = %s;' % function_of(preset, names))
            events.append('posedge preset_now')
        lines.append('  always @(%s) begin' % ' or '.join(events))
        prefix = '    '
        if clear and preset:
            lines.append('    if (clear_now && preset_now) begin %s end' % both)
            prefix = '    else '
        if clear:
            lines.append("%sif (clear_now) begin %s <= 1'b0; %s <= 1'b1; end" % (prefix, first, second))
            prefix = '    else '
        if preset:
            lines.append("%sif (preset_now) begin %s <= 1'b1; %s <= 1'b0; end" % (prefix, first, second))
            prefix = '    else '
        lines.append('%sbegin %s <= %s; %s <= ~(%s); end' % (prefix, first, next_state, second, next_state))
        lines.append('  end')
    elif kind == 'latch':
        if clear or preset:
            raise liberty.LibertyError('%s: latch with clear or preset is not modelled' % cell_name)
        data = function_of(attributes['data_in'], names)
        lines.append('  always @(*) begin')
        lines.append('    if (%s) begin %s = %s; %s = ~(%s); end' % (
            function_of(attributes['enable'], names), first, data, second, data))
        lines.append('  end')
    return lines


def clock_gate_lines(cell_name, cell):
    """Verilog for an integrated clock gate, from its pin roles."""
    kind = cell['attributes']['clock_gating_integrated_cell']
    if kind != 'latch_posedge_precontrol':
        raise liberty.LibertyError('%s: clock gate %s is not modelled' % (cell_name, kind))
    roles = {}
    for name, group in liberty.pins_of(cell):
        for role in ('clock', 'enable', 'test', 'out'):
            if group['attributes'].get('clock_gate_%s_pin' % role) == 'true':
                roles[role] = name
    if set(roles) != {'clock', 'enable', 'test', 'out'}:
        raise liberty.LibertyError('%s: clock gate pins %s' % (cell_name, roles))
    return [
        '  reg enable_latched;',
        '  always @(*) begin',
        '    if (!%s) enable_latched = %s | %s;' % (roles['clock'], roles['enable'], roles['test']),
        '  end',
        '  assign %s = %s & enable_latched;' % (roles['out'], roles['clock']),
    ]


def model_of(cell_name, cell):
    pins = liberty.pins_of(cell)
    lines = ['module %s (%s);' % (cell_name, ', '.join(name for name, _ in pins))]
    for name, group in pins:
        lines.append('  %s %s;' % (group['attributes']['direction'], name))

    if 'clock_gating_integrated_cell' in cell['attributes']:
        lines.extend(clock_gate_lines(cell_name, cell))
        lines.append('endmodule')
        return lines

    names = {}
    storage = liberty.groups_of(cell, 'ff') + liberty.groups_of(cell, 'latch')
    if len(storage) > 1:
        raise liberty.LibertyError('%s: more than one storage group' % cell_name)
    if liberty.groups_of(cell, 'statetable') or liberty.groups_of(cell, 'ff_bank'):
        raise liberty.LibertyError('%s: statetable or bank is not modelled' % cell_name)
    for group in storage:
        names = state_names(group)
        lines.extend(storage_lines(cell_name, group, names))

    for name, group in pins:
        attributes = group['attributes']
        if attributes['direction'] == 'input':
            continue
        if 'three_state' in attributes or 'state_function' in attributes:
            raise liberty.LibertyError('%s/%s: three-state or state function is not modelled' % (cell_name, name))
        if 'function' not in attributes:
            raise liberty.LibertyError('%s/%s: output has no function' % (cell_name, name))
        lines.append('  assign %s = %s;' % (name, function_of(attributes['function'], names)))
    lines.append('endmodule')
    return lines


def main():
    parser = argparse.ArgumentParser(description='Writes behavioural models of the cells that a netlist uses.')
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--liberty', nargs='+', required=True, help='Liberty files or globs')
    parser.add_argument('--models', nargs='*', default=[], help='Verilog files that model some cells already')
    arguments = parser.parse_args()

    design = netlist_reader.read(arguments.netlist)

    # Cells that another model file covers
    provided = set()
    for path in arguments.models:
        with open(path) as handle:
            provided |= set(re.findall(r'^\s*module\s+(\w+)', handle.read(), re.M))

    wanted = set(design.cells()) - provided
    cells = liberty.read_cells(arguments.liberty, wanted)

    # Physical cells (taps, fill, decap) have no Liberty view and no pins
    connected = {}
    for instance in design.instances:
        connected[instance.cell] = connected.get(instance.cell, 0) + len(instance.pins)

    output = ['// Generated by signoff/checks/cell_models.py from %s; do not edit' % arguments.netlist,
              '`timescale 1ns/1ps', '']
    physical = []
    for cell_name in sorted(wanted):
        if cell_name in cells:
            output.extend(model_of(cell_name, cells[cell_name]))
        elif connected[cell_name] == 0:
            physical.append(cell_name)
            output.append('module %s ();' % cell_name)
            output.append('endmodule')
        else:
            raise liberty.LibertyError('cell %s has pins in the netlist but no Liberty view' % cell_name)
        output.append('')

    with open(arguments.output, 'w') as handle:
        handle.write('\n'.join(output))
    print('MODELS %d cells from Liberty, %d physical cells without pins, %d from model files' % (
        len(wanted) - len(physical), len(physical), len(set(design.cells()) & provided)))


if __name__ == '__main__':
    try:
        main()
    except (liberty.LibertyError, netlist_reader.NetlistError, OSError, KeyError) as error:
        print('MODELS ERROR %s' % error, file=sys.stderr)
        sys.exit(1)
