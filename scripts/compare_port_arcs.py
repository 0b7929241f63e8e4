#!/usr/bin/env python3
import argparse
import re
import sys

GROUP_OPEN = re.compile(r'^(\w+)\s*\((.*)\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;?$')
NUMBER = re.compile(r'^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$')


class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []


class LibertyError(Exception):
    pass


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def parse(path):
    with open(path) as handle:
        text = handle.read()

    # Comments and line continuations
    text = re.sub(r'/\*.*?\*/', lambda match: '\n' * match.group(0).count('\n'), text, flags=re.S)
    text = text.replace('\\\n', ' ')

    root = Group('file', path, 0)
    stack = [root]
    for number, raw in enumerate(text.split('\n'), start=1):
        line = raw.strip()
        if not line:
            continue
        if line == '}':
            if len(stack) == 1:
                raise LibertyError(f'{path}:{number}: closing brace with no open group')
            stack.pop()
            continue
        match = GROUP_OPEN.match(line)
        if match:
            group = Group(match.group(1), unquote(match.group(2)), number)
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        match = COMPLEX.match(line)
        if match:
            stack[-1].complex.setdefault(match.group(1), []).append(match.group(2))
            continue
        match = SIMPLE.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = unquote(match.group(2))
            continue
        raise LibertyError(f'{path}:{number}: unparsed line: {line}')
    if len(stack) != 1:
        raise LibertyError(f'{path}: group {stack[-1].kind} at line {stack[-1].line} is never closed')
    return root


def numbers(argument, where):
    values = []
    for row in re.findall(r'"([^"]*)"', argument):
        for item in row.split(','):
            item = item.strip()
            if not NUMBER.match(item):
                raise LibertyError(f'{where}: not a number: {item!r}')
            values.append(float(item))
    if not values:
        raise LibertyError(f'{where}: empty table')
    return values


def only_cell(root, path):
    libraries = [group for group in root.groups if group.kind == 'library']
    if len(libraries) != 1:
        raise LibertyError(f'{path}: {len(libraries)} library groups, expected one')
    cells = [group for group in libraries[0].groups if group.kind == 'cell']
    if len(cells) != 1:
        raise LibertyError(f'{path}: {len(cells)} cells, expected one')
    library = libraries[0]
    if library.attributes.get('time_unit') != '1ns':
        raise LibertyError(f'{path}: time unit is {library.attributes.get("time_unit")!r}, not 1ns')
    return cells[0]


def pins(cell):
    found = {}
    for group in cell.groups:
        if group.kind == 'pin':
            found[group.name] = group
        elif group.kind == 'bus':
            for member in group.groups:
                if member.kind == 'pin':
                    found[member.name] = member
    return found


# Each arc is keyed by its pin, related pin, type and sense, and each of its
# tables holds the index vectors and the values.
def arcs(cell, path):
    found = {}
    for name, pin in pins(cell).items():
        for timing in pin.groups:
            if timing.kind != 'timing':
                continue
            key = (name,
                   timing.attributes.get('related_pin', '-'),
                   timing.attributes.get('timing_type', 'combinational'),
                   timing.attributes.get('timing_sense', '-'),
                   timing.attributes.get('when', '-'))
            if key in found:
                raise LibertyError(f'{path}:{timing.line}: second arc {" ".join(key)}')
            tables = {}
            for table in timing.groups:
                where = f'{path}:{table.line}'
                indices = tuple(tuple(numbers(value, where) for value in table.complex.get(index, []))
                                for index in ('index_1', 'index_2', 'index_3'))
                values = table.complex.get('values', [])
                if len(values) != 1:
                    raise LibertyError(f'{where}: {table.kind} has {len(values)} values attributes')
                tables[table.kind] = (indices, numbers(values[0], where))
            if not tables:
                raise LibertyError(f'{path}:{timing.line}: arc {" ".join(key)} has no table')
            found[key] = tables
    return found


def label(key, table=None, index=None):
    pin, related, kind, sense, when = key
    text = f'{pin} {kind}'
    if related != '-':
        text += f' from {related}'
    if sense != '-':
        text += f' {sense}'
    if when != '-':
        text += f' when {when}'
    if table is not None:
        text += f' {table}[{index}]'
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('corner')
    parser.add_argument('reference')
    parser.add_argument('compared')
    parser.add_argument('--limit', type=float, default=0.3)
    options = parser.parse_args()
    corner = options.corner

    try:
        cells = [only_cell(parse(path), path) for path in (options.reference, options.compared)]
        models = [arcs(cell, path) for cell, path in zip(cells, (options.reference, options.compared))]
    except (OSError, LibertyError) as error:
        print(f'{corner}: error: {error}')
        return 2

    problems = []

    # PINS
    reference_pins, compared_pins = (pins(cell) for cell in cells)
    for name in sorted(reference_pins.keys() - compared_pins.keys()):
        problems.append(f'pin {name} missing')
    for name in sorted(compared_pins.keys() - reference_pins.keys()):
        problems.append(f'extra pin {name}')
    for name in sorted(reference_pins.keys() & compared_pins.keys()):
        for attribute in ('direction', 'clock'):
            before = reference_pins[name].attributes.get(attribute)
            after = compared_pins[name].attributes.get(attribute)
            if before != after:
                problems.append(f'pin {name} {attribute} {before} against {after}')

    # ARCS
    reference, compared = models
    for key in sorted(reference.keys() - compared.keys()):
        problems.append(f'arc {label(key)} missing')
    for key in sorted(compared.keys() - reference.keys()):
        problems.append(f'extra arc {label(key)}')

    # TABLE VALUES
    worst = None
    compared_values = 0
    over = {}
    for key in sorted(reference.keys() & compared.keys()):
        before_tables = reference[key]
        after_tables = compared[key]
        for table in sorted(before_tables.keys() - after_tables.keys()):
            problems.append(f'{label(key)} has no {table} table')
        for table in sorted(after_tables.keys() - before_tables.keys()):
            problems.append(f'{label(key)} has an extra {table} table')
        for table in sorted(before_tables.keys() & after_tables.keys()):
            before_indices, before_values = before_tables[table]
            after_indices, after_values = after_tables[table]
            if before_indices != after_indices or len(before_values) != len(after_values):
                problems.append(f'{label(key)} {table} has other indices')
                continue
            for index, (before, after) in enumerate(zip(before_values, after_values)):
                difference = after - before
                compared_values += 1
                entry = (difference, label(key, table, index), before, after)
                if abs(difference) > options.limit and abs(difference) > abs(over.get(key, entry)[0]) - 1e-12:
                    over[key] = entry
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = entry

    if worst is None:
        print(f'{corner}: error: no table value to compare')
        return 2
    print(f'{corner}: {len(reference_pins)} pins, {len(reference)} arcs, {compared_values} values,'
          f' {len(over)} arcs over {options.limit:.3f} ns')
    difference, where, before, after = worst
    print(f'{corner}: worst {difference:+.5f} ns at {where} ({before:.5f} against {after:.5f})')
    for difference, where, before, after in sorted(over.values(), key=lambda entry: -abs(entry[0])):
        print(f'{corner}: over: {difference:+.5f} ns at {where} ({before:.5f} against {after:.5f})')
    for problem in problems:
        print(f'{corner}: mismatch: {problem}')
    return 1 if problems or over else 0


if __name__ == '__main__':
    sys.exit(main())
