#!/usr/bin/env python3
# ============================================================================
# view_arcs.py : measured arcs into a Liberty view
# ============================================================================

import os
import re
import sys


class Group:
    def __init__(self, header):
        self.header = header
        self.items = []

    def name(self):
        match = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)', self.header)
        return (match.group(1), match.group(2)) if match else (None, None)


# ============================================================================
# Liberty text
# ============================================================================

# write_timing_model puts every group opening, attribute and closing brace
# on a line of its own, and the parser accepts nothing else.
def parse_liberty(path):
    root = Group('')
    stack = [root]
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip('\n')
            stripped = text.strip()
            if stripped.endswith('{'):
                group = Group(text)
                stack[-1].items.append(group)
                stack.append(group)
            elif stripped == '}':
                stack.pop()
                if not stack:
                    sys.exit(f'{path}:{number}: unbalanced brace')
            elif stripped == '' or stripped.endswith(';') or stripped.startswith('/*'):
                stack[-1].items.append(text)
            elif re.fullmatch(r'\w+\s*:\s*[^;{}"]+', stripped):
                # OpenSTA leaves the semicolon off the cell's area
                stack[-1].items.append(text.rstrip() + ';')
            else:
                sys.exit(f'{path}:{number}: unparsed line: {stripped}')
    if len(stack) != 1:
        sys.exit(f'{path}: {len(stack) - 1} groups left open')
    return root


def write_group(group, stream):
    for item in group.items:
        if isinstance(item, Group):
            stream.write(item.header + '\n')
            write_group(item, stream)
            closing = re.match(r'\s*', item.header).group(0)
            stream.write(closing + '}\n')
        else:
            stream.write(item + '\n')


def find_groups(group, kind):
    for item in group.items:
        if isinstance(item, Group):
            if item.name()[0] == kind:
                yield item
            yield from find_groups(item, kind)


# ============================================================================
# Measured arcs
# ============================================================================

def read_arcs(path):
    loads = None
    trees = {}
    checks = {}
    delays = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == 'loads':
                    loads = [float(value) for value in fields[1:]]
                elif kind == 'tree':
                    pin, min_max, clock_rf, end_rf, value = fields[1:]
                    trees.setdefault(pin, {})[(min_max, clock_rf, end_rf)] = float(value)
                elif kind == 'check':
                    pin, role, clock_pin, clock_rf, data_rf, value = fields[1:]
                    checks.setdefault(pin, {})[(role, clock_pin, clock_rf, data_rf)] = float(value)
                elif kind == 'delay':
                    pin, related, arc_type, related_rf, out_rf, min_max = fields[1:7]
                    values = [float(value) for value in fields[7:]]
                    count = len(values) // 2
                    if count == 0 or len(values) != 2 * count:
                        raise ValueError('odd table')
                    key = (related, arc_type, related_rf, out_rf, min_max)
                    delays.setdefault(pin, {})[key] = (values[:count], values[count:])
                else:
                    raise ValueError(kind)
            except ValueError as error:
                sys.exit(f'{path}:{number}: unparsed line ({error}): {line.strip()}')
    if loads is None:
        sys.exit(f'{path}: no loads line')
    for pin_delays in delays.values():
        for key, (table, slews) in pin_delays.items():
            if len(table) != len(loads):
                sys.exit(f'{path}: arc {key} has {len(table)} values for {len(loads)} loads')
    return loads, trees, checks, delays


# ============================================================================
# Timing groups
# ============================================================================

def number(value):
    return f'{value:.5f}'


def scalar(indent, kind, value):
    return [f'{indent}{kind}(scalar) {{',
            f'{indent}  values("{number(value)}");',
            f'{indent}}}']


def table(indent, kind, index, values):
    return [f'{indent}{kind}(output_load) {{',
            f'{indent}  index_1("{",".join(number(value) for value in index)}");',
            f'{indent}  values("{",".join(number(value) for value in values)}");',
            f'{indent}}}']


def timing_group(indent, attributes, tables):
    group = Group(f'{indent}timing() {{')
    group.items += [f'{indent}  {name} : {value};' for name, value in attributes]
    group.items += tables
    return group


def tree_groups(indent, arcs):
    groups = []
    inner = indent + '  '
    for min_max in ('min', 'max'):
        for sense, same in (('positive_unate', True), ('negative_unate', False)):
            tables = []
            for end_rf in ('rise', 'fall'):
                clock_rf = end_rf if same else ('fall' if end_rf == 'rise' else 'rise')
                value = arcs.get((min_max, clock_rf, end_rf))
                if value is not None:
                    tables += scalar(inner, f'cell_{end_rf}', value)
            if tables:
                groups.append(timing_group(indent, [
                    ('timing_sense', sense),
                    ('timing_type', f'{min_max}_clock_tree_path')], tables))
    return groups


def check_groups(indent, arcs):
    groups = []
    inner = indent + '  '
    keys = sorted({(role, clock_pin, clock_rf) for role, clock_pin, clock_rf, _ in arcs})
    for role, clock_pin, clock_rf in keys:
        tables = []
        for data_rf in ('rise', 'fall'):
            value = arcs.get((role, clock_pin, clock_rf, data_rf))
            if value is not None:
                tables += scalar(inner, f'{data_rf}_constraint', value)
        edge = 'rising' if clock_rf == 'rise' else 'falling'
        groups.append(timing_group(indent, [
            ('related_pin', f'"{clock_pin}"'),
            ('timing_type', f'{role}_{edge}')], tables))
    return groups


# Each delay arc is written twice, with the earliest and the latest delay,
# under complementary conditions on its related pin. STA takes the later of
# the two for setup and the earlier for hold, because no case analysis can
# tell them apart. Liberty has no other way to give one arc two delays.
def delay_groups(indent, arcs, index):
    groups = []
    inner = indent + '  '
    keys = sorted({(related, arc_type, related_rf if arc_type == 'edge' else '')
                   for related, arc_type, related_rf, _, _ in arcs})
    for related, arc_type, related_rf in keys:
        if arc_type == 'edge':
            timing_type = 'rising_edge' if related_rf == 'rise' else 'falling_edge'
            sense = None
            members = {(out_rf, min_max): value
                       for (rel, kind, rf, out_rf, min_max), value in arcs.items()
                       if rel == related and kind == arc_type and rf == related_rf}
        else:
            timing_type = 'combinational'
            pairs = {(rf, out_rf) for (rel, kind, rf, out_rf, _) in arcs
                     if rel == related and kind == arc_type}
            if pairs <= {('rise', 'rise'), ('fall', 'fall')}:
                sense = 'positive_unate'
            elif pairs <= {('rise', 'fall'), ('fall', 'rise')}:
                sense = 'negative_unate'
            else:
                sense = 'non_unate'
            members = {}
            for (rel, kind, rf, out_rf, min_max), (delays, slews) in arcs.items():
                if rel != related or kind != arc_type:
                    continue
                pick = max if min_max == 'max' else min
                old = members.get((out_rf, min_max))
                if old is None:
                    members[(out_rf, min_max)] = (delays, slews)
                else:
                    members[(out_rf, min_max)] = (
                        [pick(a, b) for a, b in zip(old[0], delays)],
                        [pick(a, b) for a, b in zip(old[1], slews)])
        for min_max, condition in (('max', f'{related}'), ('min', f'!{related}')):
            tables = []
            for out_rf in ('rise', 'fall'):
                member = members.get((out_rf, min_max))
                if member is not None:
                    tables += table(inner, f'cell_{out_rf}', index, member[0])
                    tables += table(inner, f'{out_rf}_transition', index, member[1])
            if not tables:
                continue
            attributes = [('related_pin', f'"{related}"')]
            if sense:
                attributes.append(('timing_sense', sense))
            attributes += [('timing_type', timing_type), ('when', f'"{condition}"')]
            groups.append(timing_group(indent, attributes, tables))
    return groups


# ============================================================================
# Rewrite
# ============================================================================

# ============================================================================
# Fault for the check's self-test
# ============================================================================

# Every delay of the first output pin that has delay arcs is made later.
def shift_first_output(shift, source, target):
    root = parse_liberty(source)
    for pin in find_groups(root, 'pin'):
        if not any(isinstance(item, str) and re.match(r'\s*direction\s*:\s*output', item)
                   for item in pin.items):
            continue
        tables = [table for timing in pin.items
                  if isinstance(timing, Group) and timing.name()[0] == 'timing'
                  for table in timing.items
                  if isinstance(table, Group) and table.name()[0] in ('cell_rise', 'cell_fall')]
        if not tables:
            continue
        for table_group in tables:
            table_group.items = [
                re.sub(r'values\("([^"]*)"\)', lambda match: 'values("' + ','.join(
                    number(float(value) + shift) for value in match.group(1).split(',')) + '")', item)
                if isinstance(item, str) else item
                for item in table_group.items]
        with open(target, 'w') as stream:
            write_group(root, stream)
        print(pin.name()[1])
        return
    sys.exit(f'{source}: no output pin with delay arcs')


def main():
    if len(sys.argv) == 5 and sys.argv[1] == '--shift':
        shift_first_output(float(sys.argv[2]), sys.argv[3], sys.argv[4])
        return
    if len(sys.argv) != 3:
        sys.exit('usage: view_arcs.py LIBERTY ARCS | view_arcs.py --shift PS LIBERTY COPY')
    liberty_path, arcs_path = sys.argv[1:]
    root = parse_liberty(liberty_path)
    loads, trees, checks, delays = read_arcs(arcs_path)

    libraries = list(find_groups(root, 'library'))
    if len(libraries) != 1:
        sys.exit(f'{liberty_path}: {len(libraries)} library groups')
    library = libraries[0]

    # Load template after the last existing template
    position = 0
    for index, item in enumerate(library.items):
        if isinstance(item, Group) and item.name()[0] in ('lu_table_template', 'type'):
            position = index + 1
    indent = '  '
    template = Group(f'{indent}lu_table_template(output_load) {{')
    template.items = [
        f'{indent}  variable_1 : total_output_net_capacitance;',
        f'{indent}  index_1("{",".join(number(load) for load in loads)}");']
    library.items.insert(position, template)

    pins = {}
    for pin in find_groups(library, 'pin'):
        pins[pin.name()[1]] = pin
    for source, kind in ((trees, 'tree'), (checks, 'check'), (delays, 'delay')):
        missing = sorted(set(source) - set(pins))
        if missing:
            sys.exit(f'{liberty_path}: {kind} arcs of pins not in the view: {" ".join(missing[:5])}')

    for name, pin in pins.items():
        pin.items = [item for item in pin.items
                     if not (isinstance(item, Group) and item.name()[0] == 'timing')]
        indent = re.match(r'\s*', pin.header).group(0) + '  '
        pin.items += tree_groups(indent, trees.get(name, {}))
        pin.items += check_groups(indent, checks.get(name, {}))
        # The level above adds the pin's own capacitance, the wire inside the
        # view, to the load outside, while the arcs were measured against
        # the load outside alone.
        capacitance = 0.0
        for item in pin.items:
            match = isinstance(item, str) and re.match(r'\s*capacitance\s*:\s*(\S+);', item)
            if match:
                capacitance = float(match.group(1))
        index = [load + capacitance for load in loads]
        pin.items += delay_groups(indent, delays.get(name, {}), index)

    with open(liberty_path + '.new', 'w') as stream:
        write_group(root, stream)
    os.replace(liberty_path + '.new', liberty_path)


if __name__ == '__main__':
    main()
