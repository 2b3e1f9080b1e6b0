#!/usr/bin/env python3
# ============================================================================
# compare_views.py : port slacks of a database against its view
# ============================================================================

import argparse
import re
import sys

NUMBER = r'-?\d+(?:\.\d+)?'
SLACK = rf'(?:{NUMBER}|none)'
LINES = {
    'header': re.compile(r'corner (\S+) side (database|view) design (\S+)$'),
    'clock_port': re.compile(r'port (\S+) (clock|supply)$'),
    'port': re.compile(rf'port (\S+) (input|output) ({SLACK}) ({SLACK})$'),
    'clock': re.compile(rf'clock (\S+) (rise|fall) (rise|fall) ({NUMBER}) ({NUMBER})$'),
    'end': re.compile(r'end$'),
}


def read_table(path, side):
    try:
        with open(path) as stream:
            lines = [line.strip() for line in stream if line.strip()]
    except OSError as error:
        sys.exit(f'{path}: {error.strerror}')
    if not lines or not LINES['header'].match(lines[0]):
        sys.exit(f'{path}: no header line')
    corner, found_side, design = LINES['header'].match(lines[0]).groups()
    if found_side != side:
        sys.exit(f'{path}: {found_side} table where the {side} table belongs')
    if lines[-1] != 'end':
        sys.exit(f'{path}: no end line, so the session stopped early')
    ports = {}
    clocks = {}
    for number, line in enumerate(lines[1:-1], 2):
        match = LINES['port'].match(line)
        if match:
            name, direction, setup, hold = match.groups()
            ports[name] = (direction, setup, hold)
            continue
        match = LINES['clock_port'].match(line)
        if match:
            ports[match.group(1)] = (match.group(2), None, None)
            continue
        match = LINES['clock'].match(line)
        if match:
            clock, source_rf, end_rf, early, late = match.groups()
            clocks[(clock, source_rf, end_rf)] = (float(early), float(late))
            continue
        sys.exit(f'{path}:{number}: unparsed line: {line}')
    if not ports:
        sys.exit(f'{path}: no ports')
    return corner, design, ports, clocks


def difference(database, view):
    if database == 'none' and view == 'none':
        return 0.0
    if database == 'none' or view == 'none':
        return None
    return float(view) - float(database)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('database')
    parser.add_argument('view')
    parser.add_argument('--bound', type=float, required=True, help='ps')
    parser.add_argument('--label', default='')
    parser.add_argument('--details', action='store_true')
    options = parser.parse_args()

    corner, design, database_ports, database_clocks = read_table(options.database, 'database')
    view_corner, view_design, view_ports, view_clocks = read_table(options.view, 'view')
    faults = []
    if (corner, design) != (view_corner, view_design):
        faults.append(f'tables are for {design} {corner} and {view_design} {view_corner}')

    # Ports
    worst = {'setup': (0.0, '-'), 'hold': (0.0, '-')}
    for name in sorted(set(database_ports) | set(view_ports)):
        if name not in view_ports:
            faults.append(f'port {name} is missing from the view')
            continue
        if name not in database_ports:
            faults.append(f'port {name} of the view is not in the database')
            continue
        database_direction, *database_slacks = database_ports[name]
        view_direction, *view_slacks = view_ports[name]
        # write_timing_model gives the supply ports as plain inputs
        if database_direction == 'supply' and view_ports[name] == ('input', 'none', 'none'):
            continue
        if database_direction != view_direction:
            faults.append(f'port {name} is {database_direction} in the database '
                          f'and {view_direction} in the view')
            continue
        if database_direction == 'clock':
            continue
        for check, database_slack, view_slack in zip(('setup', 'hold'), database_slacks, view_slacks):
            delta = difference(database_slack, view_slack)
            if options.details:
                print(f'{name} {check} {database_slack} {view_slack}')
            if delta is None:
                faults.append(f'port {name} {check} slack is {database_slack} in the database '
                              f'and {view_slack} in the view')
                continue
            if abs(delta) > abs(worst[check][0]):
                worst[check] = (delta, name)
            if abs(delta) > options.bound:
                faults.append(f'port {name} {check} slack {database_slack} in the database, '
                              f'{view_slack} in the view')

    # Clock latency
    worst_clock = (0.0, '-')
    for key in sorted(set(database_clocks) | set(view_clocks)):
        label = ' '.join(key)
        if key not in database_clocks or key not in view_clocks:
            faults.append(f'clock latency {label} is given on one side only')
            continue
        for bound_name, database_value, view_value in zip(
                ('early', 'late'), database_clocks[key], view_clocks[key]):
            delta = view_value - database_value
            if abs(delta) > abs(worst_clock[0]):
                worst_clock = (delta, f'{label} {bound_name}')
            if abs(delta) > options.bound:
                faults.append(f'clock latency {label} {bound_name} {database_value} '
                              f'in the database, {view_value} in the view')

    verdict = 'FAIL' if faults else 'PASS'
    print(f'{options.label:<28} ports {len(database_ports):4d}  '
          f'setup {worst["setup"][0]:+8.2f} ({worst["setup"][1]})  '
          f'hold {worst["hold"][0]:+8.2f} ({worst["hold"][1]})  '
          f'clock {worst_clock[0]:+8.2f} ({worst_clock[1]})  {verdict}')
    for fault in faults[:20]:
        print(f'  {fault}')
    if len(faults) > 20:
        print(f'  and {len(faults) - 20} more')
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
