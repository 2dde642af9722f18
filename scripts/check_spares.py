import argparse
import fnmatch
import os
import re
import sys

from check_floorplan import box_of, plain, read_def, read_lef

NAME = re.compile(r'^spare_g(\d+)_([a-z0-9]+_\d+)$')
CLOCK_BUFFER = re.compile(r'^(BUF|INV|HB|CKINV|CLKBUF)')
TOLERANCE = 1e-3


class Report:
    def __init__(self):
        self.failed = 0
        self.items = 0
        self.missed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        self.failed += not good
        self.items += 1

    # A figure against the plan that is reported and never fails the check.
    def figure(self, name, good, detail):
        print(f"{'MET' if good else 'MISS'} {name}: {detail}")
        self.missed += not good


def read_mix(path):
    mix = []
    for line in open(path):
        line = line.split('#')[0].split()
        if not line:
            continue
        row, master, count = line
        mix.append((int(row), master, int(count)))
    return mix


def read_plan(path):
    units = []
    for line in open(path):
        words = line.split('#')[0].split()
        if not words:
            continue
        if len(words) != 5:
            raise ValueError(f'{path}: cannot read the line {line.strip()!r}')
        name, groups, clock, reach, pattern = words
        units.append({'name': name, 'groups': int(groups), 'clock': clock,
                      'reach': float(reach), 'pattern': pattern})
    return units


def read_used(path):
    used = {}
    for number, line in enumerate(open(path), 1):
        words = line.split('#')[0].split(None, 1)
        if not words:
            continue
        if words[0] in used:
            raise ValueError(f'{path} line {number}: {words[0]} is listed twice')
        used[words[0]] = words[1].strip() if len(words) > 1 else ''
    if not used:
        raise ValueError(f'{path} lists no spare cell')
    return used


def kind_of(master):
    return master.split('_')[0].lower()


def fail(name, message):
    print(f'CHECK {name} FAIL {message}')
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description='Holds the spare cells of a layout to its spare plan.')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--plan', required=True, help="the level's spare plan (flow/LEVEL/spares.txt)")
    parser.add_argument('--mix', required=True, help='the mix of a group (flow/common/spare_group.txt)')
    parser.add_argument('--used', help='spare cells that an ECO uses, one instance name and its use a line')
    parser.add_argument('--name', default='spares')
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.plan, arguments.mix] + arguments.lef + \
            ([arguments.used] if arguments.used else []):
        if not os.path.exists(path):
            fail(arguments.name, f'{path} is missing')
    try:
        macros = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        mix = read_mix(arguments.mix)
        units = read_plan(arguments.plan)
        used = read_used(arguments.used) if arguments.used else {}
    except (OSError, ValueError, AttributeError, IndexError) as error:
        fail(arguments.name, f'cannot read the inputs: {error}')
    if not mix or not units:
        fail(arguments.name, 'the mix or the plan is empty')
    unknown = sorted({entry['master'] for entry in design['components'].values()} - set(macros))
    if unknown:
        fail(arguments.name, f'no LEF for {", ".join(unknown[:5])}')
    components = design['components']
    print(f'{arguments.name}: {arguments.def_file}')
    report = Report()

    # EXPECTED GROUP
    # Cells are numbered by kind across both rows, in the mix's order.
    expected = {}
    row_of = {}
    tie_of_row = {}
    row_width = {}
    kind_count = {}
    for row, master, count in mix:
        kind = kind_of(master)
        for _ in range(count):
            member = f'{kind}_{kind_count.get(kind, 0)}'
            kind_count[kind] = kind_count.get(kind, 0) + 1
            expected[member] = master
            row_of[member] = row
            if master.startswith('TIE'):
                tie_of_row[row] = member
        row_width[row] = row_width.get(row, 0.0) + count * macros[master]['size'][0]
    if sorted(tie_of_row) != [0, 1]:
        fail(arguments.name, 'the mix does not give each row a tie cell')
    group_width = max(row_width.values())
    row_height = macros[mix[0][1]]['size'][1]
    planned = sum(unit['groups'] for unit in units)

    # NAMES, COUNT AND MIX
    groups = {}
    bad_names = []
    for name, entry in components.items():
        text = plain(name)
        if not text.startswith('spare_'):
            continue
        match = NAME.match(text)
        if not match:
            bad_names.append(text)
            continue
        groups.setdefault(int(match.group(1)), {})[match.group(2)] = name
    problems = []
    if bad_names:
        problems.append(f'{len(bad_names)} names outside the scheme, such as {bad_names[0]}')
    if len(groups) != planned:
        problems.append(f'{len(groups)} groups against {planned} planned')
    if sorted(groups) != list(range(len(groups))):
        problems.append('group numbers are not 0 to N-1')
    for number, members in sorted(groups.items()):
        missing = sorted(set(expected) - set(members))
        extra = sorted(set(members) - set(expected))
        wrong = sorted(member for member in set(members) & set(expected)
                       if components[members[member]]['master'] != expected[member])
        for label, found in (('misses', missing), ('has extra', extra), ('has the wrong master for', wrong)):
            if found:
                problems.append(f'spare_g{number:02d} {label} {", ".join(found[:4])}')
    report.item('spare groups', not problems,
                '; '.join(problems[:6]) or f'{len(groups)} groups of {len(expected)} cells, as planned')

    # USED SPARES
    # A used spare keeps its place and master, so the groups above are
    # still complete. What is left for a later edit is the plan's mix minus
    # the used cells.
    member_of_name = {}
    for number, members in groups.items():
        for member, component in members.items():
            member_of_name[plain(component)] = (number, member, component)
    used_cells = {}
    used_problems = []
    for text in used:
        found = member_of_name.get(text)
        if found is None:
            used_problems.append(f'{text} is not a spare cell of the plan in {arguments.def_file}')
        elif found[1] in tie_of_row.values():
            used_problems.append(f'{text} is a tie cell')
        else:
            used_cells[found[2]] = found[:2]

    # CONNECTIONS
    pin_net = {}
    for net, connections in design['nets'].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net

    def direction(component, pin):
        return macros[components[component]['master']]['pins'].get(pin)

    tie_masters = {master for master in macros if master.startswith('TIE')}
    tied_nets = {net for net, connections in design['nets'].items()
                if any(component != 'PIN' and components[component]['master'] in tie_masters
                       for component, _ in connections)}

    def drivers(net):
        found = []
        for component, pin in design['nets'].get(net, []):
            if component == 'PIN' or direction(component, pin) == 'OUTPUT':
                found.append((component, pin))
        return found

    def clock_port(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            found = drivers(net)
            if len(found) != 1:
                return None
            component, pin = found[0]
            if component == 'PIN':
                return pin
            if not CLOCK_BUFFER.match(components[component]['master']):
                return None
            inputs = [name for name, way in macros[components[component]['master']]['pins'].items()
                      if way == 'INPUT']
            if len(inputs) != 1 or (component, inputs[0]) not in pin_net:
                return None
            net = pin_net[(component, inputs[0])]
        return None

    # Groups are numbered unit by unit in the plan's order.
    clock_of_group = {}
    for unit in units:
        for _ in range(unit['groups']):
            clock_of_group[len(clock_of_group)] = unit['clock']
    tie_problems = []
    output_problems = []
    clock_problems = []
    clock_counted = 0
    tied_counted = 0
    for number, members in sorted(groups.items()):
        ties = {row: members.get(tie_of_row[row]) for row in (0, 1)}
        tie_nets = {row: pin_net.get((tie, 'L')) if tie else None for row, tie in ties.items()}
        for row, net in tie_nets.items():
            if ties[row] is None:
                continue
            if net is None:
                tie_problems.append(f'{plain(ties[row])} drives no net')
                continue
            loads = [(component, pin) for component, pin in design['nets'][net]
                     if (component, pin) != (ties[row], 'L')]
            member_of = {component: member for member, component in members.items()}
            strangers = [f'{plain(component)}/{pin}' for component, pin in loads
                         if row_of.get(member_of.get(component)) != row]
            if strangers:
                tie_problems.append(f'tie net {net} also reaches {strangers[0]}')
        for member, component in members.items():
            if member in tie_of_row.values():
                continue
            master = components[component]['master']
            for pin, way in macros[master]['pins'].items():
                net = pin_net.get((component, pin))
                if component in used_cells and pin != 'CLK':
                    continue
                if way == 'OUTPUT':
                    if net is not None and len(design['nets'][net]) > 1:
                        output_problems.append(f'{plain(component)}/{pin} drives {net}')
                    continue
                if way != 'INPUT':
                    continue
                if pin == 'CLK':
                    port = clock_port(net) if net else None
                    if port is None:
                        clock_problems.append(f'{plain(component)}/CLK reaches no clock port'
                                              + ('' if net else ' (unconnected)'))
                    elif port != clock_of_group.get(number):
                        clock_problems.append(f'{plain(component)}/CLK is on {port}, '
                                              f'its unit\'s clock is {clock_of_group.get(number)}')
                    else:
                        clock_counted += 1
                    continue
                if net is None:
                    tie_problems.append(f'{plain(component)}/{pin} is floating')
                elif net != tie_nets.get(row_of.get(member)):
                    tie_problems.append(f'{plain(component)}/{pin} is on {net}, not its row\'s tie')
                else:
                    tied_counted += 1
    for component in sorted(used_cells, key=plain):
        master = components[component]['master']
        detail = used[plain(component)] or 'no use given'
        print(f'USED {plain(component)} ({master.split("_")[0]}): {detail}')
        for pin, way in macros[master]['pins'].items():
            net = pin_net.get((component, pin))
            if way == 'OUTPUT' and (net is None or len(design['nets'][net]) < 2):
                used_problems.append(f'{plain(component)}/{pin} drives nothing')
            elif way == 'INPUT' and net is None:
                used_problems.append(f'{plain(component)}/{pin} is floating')
            elif way == 'INPUT' and net in tied_nets:
                used_problems.append(f'{plain(component)}/{pin} is on the tie net {net}')
    if arguments.used:
        report.item('spare used', not used_problems,
                    '; '.join(used_problems[:5]) + (f' ({len(used_problems)} in all)' if used_problems else '')
                    or f'{len(used_cells)} spares from {arguments.used}, every input on a signal net '
                    f'and every output driving one')
    report.item('spare ties', not tie_problems,
                '; '.join(tie_problems[:5]) + (f' ({len(tie_problems)} in all)' if tie_problems else '')
                or f'{tied_counted} inputs, each on its own row\'s tie net, which reaches nothing else'
                + (', on every spare not used' if arguments.used else ''))
    report.item('spare outputs', not output_problems,
                '; '.join(output_problems[:5])
                or ('no output of a spare not used is connected' if arguments.used else 'no spare output is connected'))
    report.item('spare clocks', not clock_problems,
                '; '.join(clock_problems[:5]) or f'{clock_counted} flop clocks reach their unit\'s clock port through buffers')

    # PLACEMENT
    complete = {}
    place_problems = []
    for number, members in sorted(groups.items()):
        if set(members) != set(expected):
            continue
        boxes = {}
        for member, component in members.items():
            entry = components[component]
            if entry['place'] is None:
                place_problems.append(f'{plain(component)} is not placed')
                break
            boxes[member] = box_of(entry, macros)
        else:
            rows = {0: set(), 1: set()}
            for member, box in boxes.items():
                rows[row_of[member]].add(round(box[1], 3))
            if len(rows[0]) != 1 or len(rows[1]) != 1 or \
                    abs(abs(min(rows[0]) - min(rows[1])) - row_height) > TOLERANCE:
                place_problems.append(f'spare_g{number:02d} is not in two adjacent rows')
                continue
            x0 = min(box[0] for box in boxes.values())
            x1 = max(box[2] for box in boxes.values())
            if x1 - x0 > group_width + TOLERANCE:
                place_problems.append(f'spare_g{number:02d} spreads over {x1 - x0:.3f} um '
                                      f'against {group_width:.3f}')
                continue
            y0 = min(box[1] for box in boxes.values())
            y1 = max(box[3] for box in boxes.values())
            complete[number] = ((x0 + x1) / 2, (y0 + y1) / 2)
    report.item('spare placement', not place_problems,
                '; '.join(place_problems[:5]) or f'{len(complete)} complete groups, each in two adjacent rows')

    # REACH
    registers_of = {}
    for name, entry in components.items():
        text = plain(name)
        pins = macros[entry['master']]['pins']
        if text.startswith('spare_') or 'CLK' not in pins or not ({'Q', 'QN'} & set(pins)):
            continue
        for unit in units:
            if fnmatch.fnmatchcase(text, unit['pattern']):
                registers_of.setdefault(unit['name'], []).append((text, entry))

    def reach(registers, centres):
        worst = 0.0
        farthest = ''
        for text, entry in registers:
            if entry['place'] is None:
                return float('inf'), f'{text} (not placed)'
            box = box_of(entry, macros)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            nearest = min(abs(x - gx) + abs(y - gy) for gx, gy in centres)
            if nearest > worst:
                worst = nearest
                farthest = f'{text} ({x:.1f}, {y:.1f})'
        return worst, farthest

    # After an ECO the reach is a consequence of the edit, so it is
    # reported against the plan's limit and fails nothing.
    used_members = set(used_cells.values())
    used_groups = {number for number, _ in used_members}
    used_masters = []
    for _, master, _ in mix:
        if any(expected[member] == master for _, member in used_cells.values()) and master not in used_masters:
            used_masters.append(master)
    for master in used_masters:
        planned_cells = [(number, member) for number, members in groups.items() for member in members
                         if expected.get(member) == master]
        taken = sorted({f'g{number:02d}' for number, member in used_cells.values() if expected[member] == master})
        free = sum(1 for number, member in planned_cells if (number, member) not in used_members)
        print(f"FREE {master.split('_')[0]}: {free} of {len(planned_cells)}, used in {', '.join(taken)}")

    for unit in units:
        registers = registers_of.get(unit['name'], [])
        if not registers:
            report.item(f"reach {unit['name']}", False, f"no register matches {unit['pattern']}")
            continue
        # Only a group on the unit's own clock serves it: a flop of another
        # clock would make a new crossing.
        on_clock = [number for number in complete if clock_of_group.get(number) == unit['clock']]
        if not arguments.used:
            centres = [complete[number] for number in on_clock]
            if not centres:
                report.item(f"reach {unit['name']}", False, f"no complete group on {unit['clock']}")
                continue
            worst, farthest = reach(registers, centres)
            report.item(f"reach {unit['name']}", worst <= unit['reach'],
                        f"{worst:.2f} um against {unit['reach']:g} um over {len(registers)} registers on "
                        f"{unit['clock']}, "
                        f"farthest {farthest}")
            continue
        targets = [('complete group', [number for number in on_clock if number not in used_groups])]
        for master in used_masters:
            targets.append((f"free {master.split('_')[0]}",
                            [number for number in on_clock
                             if any(expected[member] == master and (number, member) not in used_members
                                    for member in groups[number])]))
        # A kind's line is left out where its groups are the complete ones.
        for label, numbers in targets:
            if label != 'complete group' and numbers == targets[0][1]:
                continue
            name = f"reach {unit['name']} to a {label}"
            if not numbers:
                report.figure(name, False, f"none left on {unit['clock']}")
                continue
            worst, farthest = reach(registers, [complete[number] for number in numbers])
            report.figure(name, worst <= unit['reach'],
                          f"{worst:.2f} um against {unit['reach']:g} um over {len(registers)} registers, "
                          f"{len(numbers)} group{'s' if len(numbers) > 1 else ''} on {unit['clock']}, "
                          f"farthest {farthest}")

    if report.failed:
        fail(arguments.name, f'{report.failed} of {report.items} items failed')
    if arguments.used:
        print(f'CHECK {arguments.name} PASS {len(groups)} groups, {report.items} items, {len(used_cells)} used spares, '
              f'{report.missed} reach figures over the plan\'s limit reported')
    else:
        print(f'CHECK {arguments.name} PASS {len(groups)} groups, {report.items} items')


if __name__ == '__main__':
    main()
