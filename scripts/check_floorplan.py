import argparse
import glob
import os
import re
import sys
import tomllib

UTILIZATION_TOLERANCE = 5.0     # points
EDGE_TOLERANCE = 1.0            # um between a pin and its edge

TOP_PIN_SIDES = [
    (r'tex_.*', 'west', 'upper'),
    (r'seed_.*', 'west', 'lower'),
    (r'(clk|rst_n)', 'west', None),
    (r'(apb_.*|pclk|presetn)', 'north', None),
    (r'(scan_en|scan_in\[\d+\])', 'north', None),
    (r'scan_out\[\d+\]', 'south', None),
]

TILE_PIN_SIDES = [
    (r'(clk|fwd_in_.*|res_in_.*|scan_in\[\d+\]|scan_en_in)', 'west', None),
    (r'(fwd_out_.*|res_out_.*|scan_out\[\d+\]|scan_en_out)', 'east', None),
]


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                macros[name] = {'class': '', 'size': (0.0, 0.0), 'pins': {}}
            elif name is None:
                continue
            elif words[0] == 'CLASS' and pin is None:
                macros[name]['class'] = ' '.join(words[1:]).rstrip(' ;')
            elif words[0] == 'SIZE':
                macros[name]['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
            elif words[0] == 'DIRECTION' and pin is not None:
                macros[name]['pins'][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == 'END' and len(words) > 1 and words[1] == name:
                name = None
    return macros


# DEF
def sections(text):
    found = {}
    for match in re.finditer(r'^(\w+)\s+\d+\s*;\s*$(.*?)^END \1', text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    for part in body.split(';'):
        part = part.strip()
        if part.startswith('-'):
            yield part[1:].split()


def read_def(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(value) / units for value in
           re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups()]
    parts = sections(text)
    design = {'units': units, 'die': die, 'components': {}, 'pins': {}, 'nets': {},
              'blockages': [], 'regions': {}, 'layers': set(), 'supply_layers': set()}

    for words in statements(parts.get('COMPONENTS', '')):
        entry = {'master': words[1], 'place': None, 'orient': None}
        for status in ('PLACED', 'FIXED', 'FIRM', 'COVER'):
            if status in words:
                at = words.index(status)
                entry['place'] = (float(words[at + 2]) / units, float(words[at + 3]) / units)
                entry['orient'] = words[at + 5]
        design['components'][words[0]] = entry

    for words in statements(parts.get('PINS', '')):
        entry = {'layers': set(), 'place': None, 'special': 'SPECIAL' in words}
        for at, word in enumerate(words):
            if word == 'LAYER':
                entry['layers'].add(words[at + 1])
            if word in ('PLACED', 'FIXED', 'COVER'):
                entry['place'] = (float(words[at + 2]) / units, float(words[at + 3]) / units)
        design['pins'][words[0]] = entry

    for words in statements(parts.get('BLOCKAGES', '')):
        if words[0] != 'PLACEMENT' or 'SOFT' in words or 'PARTIAL' in words:
            continue
        at = words.index('RECT')
        design['blockages'].append(
            tuple(float(words[at + index]) / units for index in (2, 3, 6, 7)))

    for words in statements(parts.get('REGIONS', '')):
        numbers = [float(word) / units for word in words[1:] if re.fullmatch(r'-?\d+', word)]
        design['regions'][words[0]] = tuple(numbers[:4])

    for name, part in (('NETS', 'layers'), ('SPECIALNETS', 'supply_layers')):
        for statement in parts.get(name, '').split(';'):
            statement = statement.strip()
            if not statement.startswith('-'):
                continue
            design[part].update(re.findall(r'(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+)', statement))
            if name != 'NETS':
                continue
            head = statement[1:].split('+')[0].split()
            connections = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', statement[1:].split('+')[0])
            design['nets'][head[0]] = connections
    return design


def box_of(component, macros):
    width, height = macros[component['master']]['size']
    if component['orient'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    x, y = component['place']
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def plain(name):
    return name.replace('\\', '')


# SETTINGS
def settings(level):
    floorplan = open(f'flow/{level}/floorplan.tcl').read()
    utilization = float(re.search(r'^set utilization ([0-9.]+)', floorplan, re.M).group(1))
    layers = set()
    for path in glob.glob(f'flow/{level}/*.tcl'):
        layers.update(re.findall(r'set_routing_layers\s+-signal\s+(M\d+)-(M\d+)', open(path).read()))
    with open(f'signoff/{level}.limits.toml', 'rb') as limits:
        routing = tomllib.load(limits).get('routing', {})
    return utilization, layers, routing


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        self.failed += not good


def layer_number(name):
    return int(name[1:])


# CHECKS
def check_utilization(report, level, design, macros, target):
    cells = {name: entry for name, entry in design['components'].items()
             if macros[entry['master']]['class'] == 'CORE' and entry['place']}
    if level == 'psu_tile':
        die = design['die']
        used = sum(area(box_of(entry, macros)) for entry in cells.values())
        free = area(die)
        where = 'core'
    else:
        tiles = [box_of(entry, macros) for entry in design['components'].values()
                 if entry['master'] == 'psu_tile']
        region = (0.0, 0.0, min(box[0] for box in tiles), design['die'][3])
        blocked = sum(area(box_of(entry, macros)) for entry in design['components'].values()
                      if entry['master'].startswith('fakeram'))
        blocked += sum(area(box) for name, box in design['regions'].items()
                       if name.startswith('pin_channel'))
        blocked += sum(area(box) for box in design['blockages'] if overlaps(box, region))
        used = sum(area(box_of(entry, macros)) for entry in cells.values()
                   if overlaps(box_of(entry, macros), region))
        free = area(region) - blocked
        where = 'control region less SRAMs, pin channels and halos'
    utilization = 100.0 * used / free
    report.item('utilization', abs(utilization - 100.0 * target) <= UTILIZATION_TOLERANCE,
                f'{utilization:.1f}% of the {where} ({used:.0f} of {free:.0f} um2), '
                f'target {100.0 * target:.0f}% +- {UTILIZATION_TOLERANCE:.0f}')


def check_pins(report, level, design):
    west, south, east, north = design['die']
    rules = TILE_PIN_SIDES if level == 'psu_tile' else TOP_PIN_SIDES
    wrong = []
    for name, pin in design['pins'].items():
        if pin['special']:
            continue
        for pattern, side, half in rules:
            if not re.fullmatch(pattern, name):
                continue
            x, y = pin['place']
            edges = {'west': abs(x - west), 'east': abs(x - east),
                     'south': abs(y - south), 'north': abs(y - north)}
            good = edges[side] <= EDGE_TOLERANCE
            if half == 'upper':
                good = good and y >= (south + north) / 2
            elif half == 'lower':
                good = good and y <= (south + north) / 2
            if not good:
                wrong.append(f'{name} not on the {half + " " if half else ""}{side} edge')
            break
        else:
            wrong.append(f'{name} has no rule')
    report.item('pin sides', not wrong, '; '.join(wrong[:5]) or f"{len(design['pins'])} pins")


def check_macros(report, level, design, macros):
    wrong = []
    count = 0
    for name, entry in design['components'].items():
        master = entry['master']
        if macros[master]['class'].split()[0] != 'BLOCK':
            continue
        count += 1
        if level == 'psu_tile':
            wrong.append(f'{name} is a macro inside the tile')
        elif master == 'psu_tile':
            index = int(re.search(r'\[(\d+)\]', plain(name)).group(1))
            expected = 'N' if index < 8 else 'FN'
            if entry['orient'] != expected:
                wrong.append(f'{plain(name)} is {entry["orient"]}, not {expected}')
        elif entry['orient'] != 'N':
            wrong.append(f'{plain(name)} is {entry["orient"]}, not N')
    report.item('macro orientation', not wrong, '; '.join(wrong) or f'{count} macros')


def check_keep_outs(report, level, design, macros):
    if level == 'psu_tile':
        return
    tiles = sorted((box_of(entry, macros) for entry in design['components'].values()
                    if entry['master'] == 'psu_tile'), key=lambda box: (box[1], box[0]))
    channels = []
    rows = sorted({box[1] for box in tiles})
    for row in rows:
        line = [box for box in tiles if box[1] == row]
        channels += [(left[2], row, right[0], left[3]) for left, right in zip(line, line[1:])]
    west = min(box[0] for box in tiles)
    east = max(box[2] for box in tiles)
    lower = [box for box in tiles if box[1] == rows[0]]
    upper = [box for box in tiles if box[1] == rows[-1]]
    channels.append((west, lower[0][3], east, upper[0][1]))
    channels.append((east, lower[0][1], design['die'][2], upper[0][3]))

    in_channels = []
    in_blockages = []
    for name, entry in design['components'].items():
        if not entry['place'] or macros[entry['master']]['class'].split()[0] == 'BLOCK':
            continue
        box = box_of(entry, macros)
        if any(overlaps(box, channel) for channel in channels):
            in_channels.append(plain(name))
        if any(overlaps(box, blockage) for blockage in design['blockages']):
            in_blockages.append(plain(name))
    report.item('array channels', not in_channels,
                f'{len(in_channels)} cells, such as {in_channels[0]}' if in_channels
                else f'{len(channels)} channels and the east margin are empty')
    report.item('halos and blockages', not in_blockages,
                f'{len(in_blockages)} cells, such as {in_blockages[0]}' if in_blockages
                else f"{len(design['blockages'])} hard blockages are empty")


def check_scan(report, level, design, macros, used_spares=frozenset()):
    pin_net = {}
    loads = {}
    ports = {}
    for net, connections in design['nets'].items():
        for component, pin in connections:
            if component == 'PIN':
                ports.setdefault(net, set()).add(pin)
            else:
                pin_net[(component, pin)] = net
                loads.setdefault(net, []).append((component, pin))

    # Spare flops stay outside the chains by plan; check_spares.py holds them.
    # Those that an ECO put on a chain are listed as used.
    flops = [name for name, entry in design['components'].items()
             if entry['master'].startswith('SDF') and
             (not plain(name).startswith('spare_g') or plain(name) in used_spares)]
    loose = [plain(name) for name in flops if (name, 'SI') not in pin_net]
    tied = []
    for name in flops:
        net = pin_net.get((name, 'SI'))
        if net is None:
            continue
        drivers = [design['components'][component]['master'] for component, pin in
                   design['nets'][net] if component != 'PIN' and
                   macros[design['components'][component]['master']]['pins'].get(pin) == 'OUTPUT']
        if any(master.startswith('TIE') for master in drivers) or \
                (not drivers and not ports.get(net)):
            tied.append(plain(name))

    def follow(start, target):
        stack = [(start, 0, 0)]
        seen = set()
        while stack:
            net, count, tiles = stack.pop()
            if target in ports.get(net, ()):
                return count, tiles
            if net in seen:
                continue
            seen.add(net)
            for component, pin in loads.get(net, []):
                master = design['components'][component]['master']
                step = None
                if master.startswith('SDF') and pin == 'SI':
                    step = ((component, 'QN'), 1, 0)
                elif master == 'psu_tile' and pin.startswith('scan_in'):
                    step = ((component, pin.replace('scan_in', 'scan_out')), 0, 1)
                elif re.match(r'(BUF|INV)', master) and pin == 'A':
                    step = ((component, 'Y'), 0, 0)
                if step and step[0] in pin_net:
                    stack.append((pin_net[step[0]], count + step[1], tiles + step[2]))
        return None

    chains = []
    broken = []
    on_chains = 0
    for name in sorted(design['pins'], key=lambda text: [int(number) for number in
                                                         re.findall(r'\d+', text)]):
        if not re.fullmatch(r'scan_in\[\d+\]', name):
            continue
        target = name.replace('scan_in', 'scan_out')
        start = next((net for net, names in ports.items() if name in names), None)
        found = follow(start, target) if start else None
        if found is None:
            broken.append(f'{name} does not reach {target}')
            continue
        flops_on, tiles_on = found
        on_chains += flops_on
        chains.append(f'{name} {flops_on}' + (f'+{tiles_on} tiles' if tiles_on else ''))
    missing = len(flops) - on_chains
    problems = broken[:3]
    if loose:
        problems.append(f'{len(loose)} SI unconnected, such as {loose[0]}')
    if tied:
        problems.append(f'{len(tied)} SI tied or undriven, such as {tied[0]}')
    if missing:
        problems.append(f'{missing} of {len(flops)} scan flops on no chain')
    good = not problems
    detail = '; '.join(problems)
    report.item('scan chains', good, detail or ', '.join(chains))


def check_layers(report, design, layers, routing):
    top = routing.get('top_layer')
    top_supply = routing.get('top_supply_layer', top)
    if top is None:
        report.item('routing layers', False, 'the limits name no top layer')
        return
    wrong = []
    for low, high in layers:
        if layer_number(low) < 1 or layer_number(high) > layer_number(top):
            wrong.append(f'flow routes signals on {low}-{high}, limit {top}')
    if not layers:
        wrong.append('no set_routing_layers in the flow')
    for name, pin in design['pins'].items():
        limit = top_supply if pin['special'] else top
        for layer in pin['layers']:
            if layer_number(layer) > layer_number(limit):
                wrong.append(f'pin {name} on {layer}, limit {limit}')
    for layer in design['layers']:
        if layer_number(layer) > layer_number(top):
            wrong.append(f'signal wires on {layer}, limit {top}')
    for layer in design['supply_layers']:
        if layer_number(layer) > layer_number(top_supply):
            wrong.append(f'supply wires on {layer}, limit {top_supply}')
    used = sorted(set(layer for pair in layers for layer in pair), key=layer_number)
    report.item('routing layers', not wrong,
                '; '.join(wrong[:5]) or f"signals {'-'.join(used)}, supplies up to {top_supply}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('level', choices=['psu_tile', 'psu'])
    parser.add_argument('--def', dest='def_file')
    parser.add_argument('--build', default='build')
    parser.add_argument('--used-spares', help="spares that an ECO uses, one a line in the first column")
    parser.add_argument('--no-utilization', action='store_true',
                        help="for a finished layout whose placement is an earlier release's")
    arguments = parser.parse_args()

    used_spares = set()
    if arguments.used_spares:
        if not os.path.exists(arguments.used_spares):
            sys.exit(f'FAIL {arguments.level}: {arguments.used_spares} is missing')
        for line in open(arguments.used_spares):
            words = line.split('#')[0].split()
            if words:
                used_spares.add(words[0])
        if not used_spares:
            sys.exit(f'FAIL {arguments.level}: {arguments.used_spares} names no spare')

    level = arguments.level
    def_file = arguments.def_file or f'{arguments.build}/{level}/place.def'
    platform = os.path.join(os.environ['FLOW_HOME'], 'platforms/asap7/lef')
    lefs = [os.path.join(platform, name) for name in
            ['asap7sc7p5t_28_R_1x_220121a.lef', 'asap7sc7p5t_28_L_1x_220121a.lef',
             'asap7sc7p5t_28_SL_1x_220121a.lef', 'fakeram_256x128.lef']]
    if level == 'psu':
        lefs.append(f'{arguments.build}/psu_tile/views/psu_tile.lef')
    for path in [def_file] + lefs:
        if not os.path.exists(path):
            sys.exit(f'FAIL {level}: {path} is missing')

    macros = read_lef(lefs)
    design = read_def(def_file)
    unknown = sorted({entry['master'] for entry in design['components'].values()} - set(macros))
    if unknown:
        sys.exit(f'FAIL {level}: no LEF for {", ".join(unknown[:5])}')
    utilization, layers, routing = settings(level)

    print(f'{level}: {def_file}')
    report = Report()
    if arguments.no_utilization:
        print('utilization not checked: the placement is that of the layout the ECO started from')
    else:
        check_utilization(report, level, design, macros, utilization)
    check_pins(report, level, design)
    check_macros(report, level, design, macros)
    check_keep_outs(report, level, design, macros)
    check_scan(report, level, design, macros, used_spares)
    check_layers(report, design, layers, routing)
    if report.failed:
        sys.exit(f'FAIL {level}: {report.failed} checks failed')
    print(f'PASS {level}')


if __name__ == '__main__':
    main()
