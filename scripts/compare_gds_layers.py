#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTING_LAYER = re.compile(r'^[MV]\d+$')
NAME_PROPERTY = 1


class CompareError(Exception):
    pass


def read_layer_names(path):
    """Layer names by (layer, datatype) from a KLayout layer properties file."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter('properties'):
        source = entry.findtext('source') or ''
        name = entry.findtext('name') or ''
        numbers = re.match(r'^\s*(\d+)/(\d+)', source)
        if not numbers:
            continue
        name = re.sub(r'^\s*\d+\s*/\s*\d+\s*', '', name).strip()
        if name:
            names[(int(numbers.group(1)), int(numbers.group(2)))] = name
    if not names:
        raise CompareError(f'{path} names no layer')
    return names


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f'{path} has {len(tops)} top cells')
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[index] = (info.layer, info.datatype)
    return layout, tops[0], layers


def shape_key(shape):
    if shape.is_box():
        return ('box', shape.box)
    if shape.is_path():
        return ('path', shape.path)
    if shape.is_text():
        return ('text', shape.text)
    if shape.is_polygon() or shape.is_simple_polygon():
        return ('polygon', shape.polygon)
    return ('other', str(shape))


def shapes_of(cell, layers):
    found = {}
    for index, key in layers.items():
        shapes = cell.shapes(index)
        if shapes.size():
            found[key] = collections.Counter(shape_key(shape) for shape in shapes.each())
    return found


def placement(instance):
    array = ()
    if instance.is_regular_array():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb)
    return (str(instance.dcplx_trans), array)


# ROUTING CELLS
# The router's vias are cells that the top places without an instance name
# and that hold metal and via shapes alone. Their instances count as shapes
# of the top, keyed by content rather than by cell name, since a new route
# may bring new via cells.
def routing_cells(layout, top, layers, routing_layer):
    found = {}
    for instance in top.each_inst():
        if instance.property(NAME_PROPERTY) is not None or instance.cell_index in found:
            continue
        cell = layout.cell(instance.cell_index)
        content = shapes_of(cell, layers)
        if cell.child_cells() or not content or not all(routing_layer(key) for key in content):
            found[instance.cell_index] = None
            continue
        signature = tuple(sorted((key, sorted(map(str, counter.elements()))) for key, counter in content.items()))
        found[instance.cell_index] = (repr(signature), {key: sum(counter.values()) for key, counter in content.items()})
    return {index: value for index, value in found.items() if value is not None}


def top_contents(layout, top, routing):
    named = {}
    unnamed = collections.Counter()
    vias = collections.Counter()
    for instance in top.each_inst():
        name = instance.property(NAME_PROPERTY)
        if name is None and instance.cell_index in routing:
            vias[(routing[instance.cell_index][0], placement(instance))] += 1
            continue
        key = (layout.cell(instance.cell_index).name, *placement(instance))
        if name is None:
            unnamed[key] += 1
        elif name in named:
            raise CompareError(f'the instance name {name} appears twice')
        else:
            named[name] = key
    return named, unnamed, vias


def cell_contents(layout, cell, layers):
    instances = collections.Counter()
    for instance in cell.each_inst():
        properties = tuple(map(tuple, layout.properties(instance.prop_id))) if instance.prop_id else ()
        instances[(layout.cell(instance.cell_index).name, *placement(instance), properties)] += 1
    return shapes_of(cell, layers), instances


def cells_below(layout, top, routing):
    pending = {instance.cell_index for instance in top.each_inst()
               if instance.cell_index not in routing or instance.property(NAME_PROPERTY) is not None}
    found = set()
    while pending:
        index = pending.pop()
        if index in found:
            continue
        found.add(index)
        pending.update(layout.cell(index).each_child_cell())
    return {layout.cell(index).name: index for index in found}


def describe(key):
    cell, trans, array = key
    return f"{cell} at {trans}" + (f" arrayed {array}" if array else '')


def main():
    parser = argparse.ArgumentParser(
        description='Compares two GDS files of one top cell layer by layer, for a metal-only change.')
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--layers', required=True, help="the platform's KLayout layer properties (.lyp)")
    parser.add_argument('--name', default='masks')
    arguments = parser.parse_args()

    def fail(message):
        print(f'CHECK {arguments.name} FAIL {message}')
        return 1

    try:
        names = read_layer_names(arguments.layers)
        before, before_top, before_layers = read_gds(arguments.before)
        after, after_top, after_layers = read_gds(arguments.after)
    except (OSError, RuntimeError, ElementTree.ParseError, CompareError) as error:
        return fail(f'cannot read the inputs: {error}')
    if before.dbu != after.dbu:
        return fail(f'the database unit is {before.dbu:g} um before and {after.dbu:g} um after')
    if before_top.name != after_top.name:
        return fail(f'the top cell is {before_top.name} before and {after_top.name} after')

    def kind(key):
        word = names.get(key, '').split(' ')[0]
        if ROUTING_LAYER.match(word):
            return 'metal' if word.startswith('M') else 'via'
        return 'base'

    def routing_layer(key):
        return kind(key) != 'base'

    def label(key):
        return f"{names[key]} ({key[0]}/{key[1]})" if key in names else f"{key[0]}/{key[1]}"

    print(f'{arguments.name}: top cell {before_top.name}, {arguments.before} against {arguments.after}')
    problems = []

    # CELL INSTANCES
    try:
        before_routing = routing_cells(before, before_top, before_layers, routing_layer)
        after_routing = routing_cells(after, after_top, after_layers, routing_layer)
        before_named, before_unnamed, before_vias = top_contents(before, before_top, before_routing)
        after_named, after_unnamed, after_vias = top_contents(after, after_top, after_routing)
    except CompareError as error:
        return fail(str(error))
    for name in sorted(set(before_named) | set(after_named)):
        old, new = before_named.get(name), after_named.get(name)
        if old == new:
            continue
        if old is None:
            problems.append(f'instance {name} is new: {describe(new)}')
        elif new is None:
            problems.append(f'instance {name} is gone: {describe(old)}')
        else:
            problems.append(f'instance {name} was {describe(old)}, is {describe(new)}')
    for key in sorted((before_unnamed - after_unnamed).elements())[:5]:
        problems.append(f'an unnamed instance of {describe(key)} is gone')
    for key in sorted((after_unnamed - before_unnamed).elements())[:5]:
        problems.append(f'an unnamed instance of {describe(key)} is new')
    print(f'instances: {len(before_named)} named before, {len(after_named)} after; '
          f'{sum(before_vias.values())} vias before, {sum(after_vias.values())} after')

    # CHILD CELLS
    before_cells = cells_below(before, before_top, before_routing)
    after_cells = cells_below(after, after_top, after_routing)
    for name in sorted(set(before_cells) ^ set(after_cells)):
        problems.append(f"cell {name} is only in the {'first' if name in before_cells else 'second'} file")
    for name in sorted(set(before_cells) & set(after_cells)):
        old_shapes, old_instances = cell_contents(before, before.cell(before_cells[name]), before_layers)
        new_shapes, new_instances = cell_contents(after, after.cell(after_cells[name]), after_layers)
        for key in sorted(set(old_shapes) | set(new_shapes)):
            old, new = old_shapes.get(key, collections.Counter()), new_shapes.get(key, collections.Counter())
            if old != new:
                problems.append(f'cell {name} differs on {label(key)}: {sum((new - old).values())} added '
                                f'and {sum((old - new).values())} removed shapes')
        if old_instances != new_instances:
            problems.append(f'cell {name} places other instances: {sum((new_instances - old_instances).values())} '
                            f'added, {sum((old_instances - new_instances).values())} removed')
    print(f'child cells: {len(before_cells)} before, {len(after_cells)} after')

    # TOP CELL SHAPES
    before_shapes = shapes_of(before_top, before_layers)
    after_shapes = shapes_of(after_top, after_layers)
    rows = {}
    for key in set(before_shapes) | set(after_shapes):
        old, new = before_shapes.get(key, collections.Counter()), after_shapes.get(key, collections.Counter())
        rows[key] = [sum(old.values()), sum(new.values()), sum((new - old).values()), sum((old - new).values())]
    for vias, routing, column in ((before_vias, before_routing, 0), (after_vias, after_routing, 1)):
        counts = {signature: layer_counts for signature, layer_counts in routing.values()}
        for (signature, _), number in vias.items():
            for key, count in counts[signature].items():
                rows.setdefault(key, [0, 0, 0, 0])[column] += number * count
    for vias, routing, column in (((after_vias - before_vias), after_routing, 2),
                                  ((before_vias - after_vias), before_routing, 3)):
        counts = {signature: layer_counts for signature, layer_counts in routing.values()}
        for (signature, _), number in vias.items():
            for key, count in counts[signature].items():
                rows[key][column] += number * count

    header = ('layer', 'gds', 'kind', 'before', 'after', 'added', 'removed')
    table = []
    for key in sorted(rows):
        old, new, added, removed = rows[key]
        table.append((names.get(key, '-'), f'{key[0]}/{key[1]}', kind(key), old, new, added, removed))
        if not routing_layer(key) and (added or removed):
            problems.append(f'the top cell differs on {label(key)}: {added} added and {removed} removed shapes')
    widths = [max(len(str(row[column])) for row in [header] + table) for column in range(len(header))]
    for row in [header] + table:
        print('  '.join(str(cell).ljust(width) if column < 3 else str(cell).rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))).rstrip())

    added = sum(row[5] for row in table)
    removed = sum(row[6] for row in table)
    if problems:
        for problem in problems[:20]:
            print(f'FAIL {problem}')
        return fail(f"{len(problems)} difference{'s' if len(problems) > 1 else ''} that a metal-only change "
                    f"cannot make, first: {problems[0]}")
    print(f'CHECK {arguments.name} PASS only metal and via shapes differ: {added} added, {removed} removed '
          f'on {sum(1 for row in table if row[5] or row[6])} layers')
    return 0


if __name__ == '__main__':
    sys.exit(main())
