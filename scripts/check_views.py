#!/usr/bin/env python3
import argparse
import bisect
import glob
import gzip
import os
import re
import sys

# TOLERANCE
# Every term that the view leaves out is taken from sign-off itself: the
# reference pin's late and early arrival and the clock ports' driver delay and
# slew from setup.rpt and hold.rpt, and each data port's driver delay and slew
# from the same reports where the port has a path there. Elsewhere the port's
# driver is the BUFx4 table at the view's pin capacitance, less its delay into
# no load as the timer does, and the view's tables are read at those slews.
# These terms leave under 3 ps: the table driver is within 2 ps of the
# reported one up to 8 fF (scan_en), and the reports round to 0.1 ps.
#
# The views are written on sign-off's own parasitics. On the release layout
# the input arcs then agree with sign-off within 9.6 ps at SS and 4.3 ps at
# FF, either way.
#
# A clock-to-output arc of the view holds the nominal delay, as a cell's arc
# does, and a timer derates it like any cell (the top's sign-off scales the
# tile's arcs by exactly 1.05 at SS). So the arc is read here times sign-off's
# late derate for setup and its early derate for hold. Sign-off counts an
# output budget from the reference pin's late arrival in setup and from its
# early arrival in hold, with no reconvergence credit, and the expected slack
# does the same. The two arrivals lie 55.0 ps apart for clk and 11.7 ps for
# pclk at SS. Every output arc then agrees with sign-off within 2.2 ps at SS,
# TT and FF. The largest part is the wire from pclk to its first buffer,
# which sign-off counts into the port driver's delay and the view into its
# arc. Read without the derate, scan_out[11] gives 28 ps (setup) and 30 ps
# (hold) more slack than sign-off at SS, and a view derated twice gives up
# to 33 ps less.
#
# So an input arc may read up to 12 ps less slack than sign-off, an output
# arc up to 5 ps less, and no arc more than 5 ps above sign-off.
# A view with another corner's delays is off by 90 ps or more.
TOLERANCE_PS = {"input": 12.0, "output": 5.0, "optimistic": 5.0}
MINIMUM_JUDGED = 10
KINDS = (("input", "setup"), ("input", "hold"), ("output", "setup"), ("output", "hold"))
TRANSITIONS = ("rise", "fall")


class CheckError(Exception):
    pass


# LIBERTY
# A small parser for the groups, simple and complex attributes of a timing
# view or a cell of the kit. Every statement must parse.
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path} line {line} is not Liberty")
        position = match.end()
        if match.group(1) or match.group(4):
            continue
        tokens.append(match.group(2) or match.group(3) or match.group(5))
    return tokens


def parse_group(tokens, index, path):
    # Returns (children, attributes, next index) for the body after '{'.
    children = []
    attributes = {}
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            return children, attributes, index + 1
        name = token
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            value = tokens[index + 2]
            if tokens[index + 3] != ";":
                raise CheckError(f"{path}: attribute {name} is not closed")
            attributes[name] = value.strip('"')
            index += 4
        elif following == "(":
            end = tokens.index(")", index)
            arguments = [t.strip('"') for t in tokens[index + 2:end] if t != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                body, body_attributes, index = parse_group(tokens, index + 1, path)
                children.append((name, arguments, body, body_attributes))
            elif index < len(tokens) and tokens[index] == ";":
                attributes[name] = arguments
                index += 1
            else:
                raise CheckError(f"{path}: statement {name} is not closed")
        else:
            raise CheckError(f"{path}: unexpected {token!r}")
    raise CheckError(f"{path} ends inside a group")


def numbers(values):
    return [[float(x) for x in row.split(",")] for row in values]


class Table:
    def __init__(self, template, attributes):
        self.variables = template["variables"]
        self.indices = [[float(x) for x in attributes[key][0].split(",")] if key in attributes else index
                        for key, index in zip(("index_1", "index_2"), template["indices"])]
        self.values = numbers(attributes["values"])
        if len(self.indices) == 1 and len(self.values) == 1:
            self.values = [[v] for v in self.values[0]]
        if self.indices and (len(self.values) != len(self.indices[0])
                             or len(self.indices) == 2 and any(len(row) != len(self.indices[1])
                                                               for row in self.values)):
            raise CheckError("table does not fit its template")

    def lookup(self, point):
        # Linear between the two nearest index values on each axis, and
        # extended beyond the ends, as the timer does.
        def weights(axis, value):
            index = self.indices[axis]
            if len(index) == 1:
                return 0, 0, 0.0
            upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
            lower = upper - 1
            return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

        if not self.indices:
            return self.values[0][0]
        values = [point[name] for name in self.variables]
        i0, i1, a = weights(0, values[0])
        if len(self.indices) == 1:
            return self.values[i0][0] * (1 - a) + self.values[i1][0] * a
        j0, j1, b = weights(1, values[1])
        row0 = self.values[i0][j0] * (1 - b) + self.values[i0][j1] * b
        row1 = self.values[i1][j0] * (1 - b) + self.values[i1][j1] * b
        return row0 * (1 - a) + row1 * a


def read_templates(groups):
    templates = {"scalar": {"variables": [], "indices": []}}
    for name, arguments, body, attributes in groups:
        if name == "lu_table_template":
            variables = [attributes[k] for k in ("variable_1", "variable_2") if k in attributes]
            indices = [[float(x) for x in attributes[k][0].split(",")]
                       for k in ("index_1", "index_2") if k in attributes]
            templates[arguments[0]] = {"variables": variables, "indices": indices}
    return templates


def read_pins(path, cell, templates):
    pins = {}
    for name, arguments, body, body_attributes in cell:
        if name == "bus":
            members = [(n, a, b, ba) for n, a, b, ba in body if n == "pin"]
        elif name == "pin":
            members = [(name, arguments, body, body_attributes)]
        else:
            continue
        for _, pin_arguments, pin_body, pin_attributes in members:
            arcs = []
            for group, _, arc_body, arc_attributes in pin_body:
                if group != "timing":
                    continue
                tables = {}
                for table, table_arguments, _, table_attributes in arc_body:
                    template = table_arguments[0] if table_arguments else "scalar"
                    if template not in templates:
                        raise CheckError(f"{path}: pin {pin_arguments[0]} uses an undefined template {template}")
                    if "values" not in table_attributes:
                        continue
                    try:
                        tables[table] = Table(templates[template], table_attributes)
                    except (KeyError, ValueError, IndexError) as error:
                        raise CheckError(f"{path}: unparsed table on pin {pin_arguments[0]}: {error}")
                arcs.append({"related": arc_attributes.get("related_pin"),
                             "type": arc_attributes.get("timing_type", "combinational"),
                             "early": "sdf_cond" in arc_attributes,
                             "tables": tables})
            capacitance = {}
            try:
                for transition in TRANSITIONS:
                    low, high = pin_attributes.get(f"{transition}_capacitance_range",
                                                   [pin_attributes.get("capacitance", "nan")] * 2)
                    capacitance[transition] = {"early": float(low), "late": float(high)}
            except ValueError:
                raise CheckError(f"{path}: unparsed capacitance on pin {pin_arguments[0]}")
            pins[pin_arguments[0]] = {"direction": pin_attributes.get("direction"), "arcs": arcs,
                                      "clock": pin_attributes.get("clock") == "true",
                                      "capacitance": capacitance}
    return pins


def read_view(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    tokens = tokenize(text, path)
    if len(tokens) < 5 or tokens[0] != "library" or tokens[4] != "{":
        raise CheckError(f"{path} does not open with a library group")
    library = tokens[2].strip('"')
    groups, attributes, end = parse_group(tokens, 5, path)
    if end != len(tokens):
        raise CheckError(f"{path} has text after its library group")
    if attributes.get("time_unit") != "1ps":
        raise CheckError(f"{path} has time unit {attributes.get('time_unit')}, not 1ps")
    cells = [body for name, _, body, _ in groups if name == "cell"]
    if len(cells) != 1:
        raise CheckError(f"{path} holds {len(cells)} cells, not one")
    return library, read_pins(path, cells[0], read_templates(groups))


# DRIVING CELL
# The kit's libraries are large, so only the driving cell's group is cut out
# and parsed, with the library's templates.
def read_driver(folder, cell_name, corner):
    threshold = {"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(cell_name.rsplit("_", 1)[-1])
    if not threshold:
        raise CheckError(f"no threshold flavour in the driving cell name {cell_name}")
    paths = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{threshold}_{corner}_nldm_*.lib*")))
    if not paths:
        raise CheckError(f"no {threshold} {corner} Liberty in {folder}")
    header = re.compile(r'\bcell\s*\(\s*"?' + re.escape(cell_name) + r'"?\s*\)\s*\{')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        match = header.search(text)
        if not match:
            continue
        if not re.search(r'time_unit\s*:\s*"1ps"', text) or not re.search(r'capacitive_load_unit\s*\(1,\s*ff\)',
                                                                         text, re.I):
            raise CheckError(f"{path} is not in ps and fF")
        depth = 0
        for position in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            if depth == 0:
                break
        library_text = text[:re.search(r'\n\s*cell\s*\(', text).start()]
        library_tokens = tokenize(library_text + "}", path)
        groups, _, _ = parse_group(library_tokens, library_tokens.index("{") + 1, path)
        # The kit leaves the semicolon off some simple attributes (area).
        body_text = re.sub(r'^(\s*\w+\s*:\s*[^;{}\n]*[^;{}\s])[ \t]*$', r'\1;', text[match.end():position + 1],
                           flags=re.M)
        tokens = tokenize(body_text, path)
        body, _, _ = parse_group(tokens, 0, path)
        pins = read_pins(path, body, read_templates(groups))
        return path, pins
    raise CheckError(f"{cell_name} is in no {threshold} {corner} Liberty of {folder}")


def driver_terms(driver, load, transition, derate):
    # The timer adds the driving cell's delay beyond its delay into no load,
    # derated as a cell, and its slew at the full load.
    arcs = [arc for arc in driver["pins"][driver["pin"]]["arcs"] if arc["type"] == "combinational"]
    if not arcs:
        raise CheckError(f"driving cell pin {driver['pin']} has no combinational arc")
    tables = arcs[0]["tables"]
    delay_table, slew_table = tables.get(f"cell_{transition}"), tables.get(f"{transition}_transition")
    if not delay_table or not slew_table:
        raise CheckError(f"driving cell has no cell_{transition} or {transition}_transition table")
    slew_in = driver["input_transition"][transition]
    point = {"input_net_transition": slew_in, "total_output_net_capacitance": load}
    empty = {"input_net_transition": slew_in, "total_output_net_capacitance": 0.0}
    return derate * (delay_table.lookup(point) - delay_table.lookup(empty)), slew_table.lookup(point)


# SIGN-OFF TIMING
def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def read_sta(path):
    ports = {}
    references = {}
    slacks = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "port":
                ports[fields[1]] = fields[2]
            elif kind == "reference":
                references[fields[1]] = (fields[2], float(fields[3]) * 1000)
            elif kind == "slack":
                if len(fields) != 7:
                    raise ValueError(line)
                check = fields[2]
                slack = float(fields[4]) * 1000
                endpoint, startpoint = fields[5], fields[6]
                # The reset pins reach only their synchronizers' clear pins,
                # which the views leave as asynchronous inputs.
                if check in ("recovery", "removal"):
                    continue
                if check in ("setup", "hold"):
                    key = (check, startpoint)
                elif check in ("output setup", "output hold"):
                    key = (check.split()[1], endpoint)
                else:
                    raise ValueError(check)
                if key not in slacks or slack < slacks[key][0]:
                    slacks[key] = (slack, endpoint, startpoint)
        except (IndexError, ValueError):
            raise CheckError(f"{path} line {number} is not in the sign-off format")
    if not ports or not slacks or not references:
        raise CheckError(f"{path} lists no ports, no slacks or no reference pins")
    return ports, references, slacks


SDC_DELAY = re.compile(r'^set_(input|output)_delay (\S+) (.*)\[get_ports \{(.+)\}\]$')
SDC_UNCERTAINTY = re.compile(r'^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$')
SDC_CLOCK = re.compile(r'^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]$')
SDC_DERATE = re.compile(r'^set_timing_derate -(early|late) (\S+)$')
SDC_DRIVER = re.compile(r'^set_driving_cell -lib_cell (\S+) -pin \{(\S+)\} -input_transition_rise (\S+) '
                        r'-input_transition_fall (\S+) \[get_ports \{(.+)\}\]$')
SDC_LOAD = re.compile(r'^set_load -pin_load (\S+) \[get_ports \{(.+)\}\]$')


def read_sdc(path):
    statements = []
    pending = ""
    for line in read_lines(path):
        if line.startswith("#"):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        statements.append(" ".join((pending + line).split()))
        pending = ""
    sdc = {"periods": {}, "clock_ports": {}, "uncertainty": {}, "delays": {}, "derates": {},
           "drivers": {}, "loads": {}}
    patterns = (("create_clock", SDC_CLOCK), ("set_clock_uncertainty", SDC_UNCERTAINTY),
                ("set_timing_derate", SDC_DERATE), ("set_driving_cell", SDC_DRIVER), ("set_load", SDC_LOAD))
    for statement in statements:
        command = statement.split(" ", 1)[0]
        if command in ("set_input_delay", "set_output_delay"):
            match = SDC_DELAY.match(statement)
            clock = re.search(r'-clock \[get_clocks \{(\S+)\}\]', statement)
            limits = re.findall(r' -(min|max)\b', statement)
            if not match or not clock or len(limits) != 1 or "-clock_fall" in statement:
                raise CheckError(f"{path}: unparsed port delay: {statement[:160]}")
            reference = re.search(r'-reference_pin \[get_pins \{(\S+)\}\]', statement)
            sdc["delays"][(match.group(4), limits[0])] = (clock.group(1), float(match.group(2)) * 1000,
                                                          reference.group(1) if reference else None)
            continue
        pattern = dict(patterns).get(command)
        if not pattern:
            continue
        match = pattern.match(statement)
        # Derates on one class of cell (the SRAM) leave the port drivers alone.
        if command == "set_timing_derate" and "[get_lib_cells" in statement:
            continue
        if not match:
            raise CheckError(f"{path}: unparsed {command}: {statement[:160]}")
        if command == "create_clock":
            sdc["periods"][match.group(1)] = float(match.group(2)) * 1000
            sdc["clock_ports"][match.group(3)] = match.group(1)
        elif command == "set_clock_uncertainty":
            sdc["uncertainty"][(match.group(1), match.group(3))] = float(match.group(2)) * 1000
        elif command == "set_timing_derate":
            sdc["derates"][match.group(1)] = float(match.group(2))
        elif command == "set_driving_cell":
            sdc["drivers"][match.group(5)] = (match.group(1), match.group(2),
                                              {"rise": float(match.group(3)) * 1000,
                                               "fall": float(match.group(4)) * 1000})
        else:
            sdc["loads"][match.group(2)] = float(match.group(1))
    if not sdc["periods"] or not sdc["delays"] or not sdc["drivers"]:
        raise CheckError(f"{path} has no clocks, no port delays or no driving cells")
    if set(sdc["derates"]) != {"early", "late"}:
        raise CheckError(f"{path} lacks an early or a late derate")
    return sdc


# PATH REPORTS
# From each path that starts at an input port: the reference pin's arrival
# (the input external delay's time less its delay), the clock port's driver
# delay and slew at launch and at capture, and the data port's own.
ROW = re.compile(r'^\s*((?:-?\d+\.\d+|\d+)(?:\s+(?:-?\d+\.\d+|\d+))*)\s+([\^v])\s+(.+?)\s*$')


def read_report(path, clock_ports, measured):
    lines = read_lines(path)
    blocks = []
    for line in lines:
        if line.startswith("Startpoint:"):
            blocks.append([])
        if blocks:
            blocks[-1].append(line)
    if not blocks:
        raise CheckError(f"{path} holds no paths")
    found = 0
    for block in blocks:
        start = re.match(r'^Startpoint: (\S+) \(input port clocked by (\S+)\)$', block[0])
        kind = next((line.split(":", 1)[1].strip() for line in block if line.startswith("Path Type:")), None)
        if kind not in ("max", "min"):
            raise CheckError(f"{path}: a path without a type: {block[0]}")
        if not start:
            continue
        port, clock = start.groups()
        launch, capture = ("late", "early") if kind == "max" else ("early", "late")
        side = launch
        external = None
        for line in block:
            if line.strip().endswith("data arrival time"):
                side = capture
                continue
            match = ROW.match(line)
            if not match:
                continue
            values = [float(x) for x in match.group(1).split()]
            edge = "rise" if match.group(2) == "^" else "fall"
            description = match.group(3)
            if description == "input external delay":
                if len(values) != 2:
                    raise CheckError(f"{path}: unparsed line: {line.strip()}")
                external = values[1] - values[0]
                measured["reference"].setdefault((clock, launch), set()).add(round(external * 1000, 1))
            elif description.endswith(" (in)"):
                if len(values) != 5:
                    raise CheckError(f"{path}: unparsed line: {line.strip()}")
                name = description[:-5]
                terms = (round(values[3] * 1000, 1), round(values[2] * 1000, 1), values[1])
                if name in clock_ports:
                    measured["clock"].setdefault((clock_ports[name], side, edge), set()).add(terms)
                elif name == port:
                    measured["port"].setdefault((port, launch, edge), set()).add(terms)
        if external is None:
            raise CheckError(f"{path}: the path from {port} has no input external delay")
        found += 1
    return found


def measured_terms(folder, sdc, references):
    measured = {"reference": {}, "clock": {}, "port": {}}
    for report in ("setup.rpt", "hold.rpt"):
        read_report(os.path.join(folder, report), sdc["clock_ports"], measured)
    for group, entries in measured.items():
        for key, values in entries.items():
            if len(values) != 1:
                raise CheckError(f"the path reports disagree on {group} {' '.join(key)}: {sorted(values)}")
            entries[key] = values.pop()

    # Sign-off's reference line is the mean of the two arrivals, so one of
    # them from a report gives the other.
    arrivals = {}
    for clock, (pin, mean) in references.items():
        late, early = measured["reference"].get((clock, "late")), measured["reference"].get((clock, "early"))
        if late is None and early is None:
            raise CheckError(f"no path in the reports gives the reference arrival of {clock}")
        late = 2 * mean - early if late is None else late
        early = 2 * mean - late if early is None else early
        if abs((late + early) / 2 - mean) > 0.2:
            raise CheckError(f"reference arrivals of {clock} ({late:.1f}, {early:.1f} ps) "
                             f"do not average to its reference line ({mean:.1f} ps)")
        arrivals[(clock, "late")], arrivals[(clock, "early")] = late, early
    return arrivals, measured


# COMPARISON
def view_value(arc, table, point):
    if table not in arc["tables"]:
        raise CheckError(f"an arc of type {arc['type']} has no {table} table")
    return arc["tables"][table].lookup(point)


def port_terms(port, timing, transition, pin, measured, driver, derate):
    # The reported driver where sign-off has a path from the port with this
    # edge and timing, else the driving cell at the view's pin capacitance.
    reported = measured["port"].get((port, timing, transition))
    if reported:
        return reported[0], reported[1], "report"
    delay, slew = driver_terms(driver, pin["capacitance"][transition][timing], transition, derate)
    return delay, slew, "table"


def check_corner(args, corner):
    tolerances = {"input": args.tolerance, "output": args.output_tolerance}
    name = corner.lower()
    view_path = os.path.join(args.views, f"psu_{name}.lib")
    folder = os.path.join(args.timing, args.mode, corner)
    library, pins = read_view(view_path)
    if library != f"psu_{name}":
        raise CheckError(f"{view_path} holds library {library}, not psu_{name}")
    ports, references, slacks = read_sta(os.path.join(folder, "sta.tsv"))
    sdc = read_sdc(os.path.join(folder, "effective.sdc"))
    arrivals, measured = measured_terms(folder, sdc, references)
    derates = sdc["derates"]

    missing = [port for port in ports if port not in pins]
    if missing:
        raise CheckError(f"{len(missing)} ports of the top are not in {view_path}: {' '.join(missing[:8])}")
    for port, direction in ports.items():
        if pins[port]["direction"] != direction:
            raise CheckError(f"{port} is an {direction} at sign-off but {pins[port]['direction']} in the view")

    cells = {}
    for port, (cell, pin, transitions) in sdc["drivers"].items():
        if cell not in cells:
            cells[cell] = read_driver(args.liberty, cell, corner)[1]
        if pin not in cells[cell]:
            raise CheckError(f"driving cell {cell} has no pin {pin}")
    drivers = {port: {"pins": cells[cell], "pin": pin, "input_transition": transitions}
               for port, (cell, pin, transitions) in sdc["drivers"].items()}

    # Clock port terms: launch late and capture early for setup, the other
    # way for hold.
    def clock_terms(clock, timing):
        port = next((p for p, c in sdc["clock_ports"].items() if c == clock), None)
        reported = measured["clock"].get((clock, timing, "rise"))
        if reported:
            return reported[0], reported[1]
        if port not in drivers:
            raise CheckError(f"clock port {port} has no path in the reports and no driving cell")
        return driver_terms(drivers[port], pins[port]["capacitance"]["rise"][timing], "rise", derates[timing])

    results = {kind: [] for kind in KINDS}
    passed = {kind: {} for kind in KINDS}
    for port, pin in sorted(pins.items()):
        direction = ports.get(port)
        if direction not in ("input", "output") or pin["clock"]:
            continue
        for arc in pin["arcs"]:
            if direction == "input" and arc["type"] in ("setup_rising", "hold_rising"):
                check = arc["type"].split("_")[0]
            elif direction == "output" and arc["type"] == "rising_edge":
                check = "hold" if arc["early"] else "setup"
            else:
                continue
            kind = (direction, check)
            limit = "max" if check == "setup" else "min"
            clock = arc["related"]
            if (port, limit) not in sdc["delays"]:
                passed[kind]["no port budget"] = passed[kind].get("no port budget", 0) + 1
                continue
            delay_clock, budget, reference = sdc["delays"][(port, limit)]
            if delay_clock != clock:
                raise CheckError(f"{port} is budgeted against {delay_clock}, its view arc against {clock}")
            if reference and references.get(clock, (None,))[0] != reference:
                raise CheckError(f"reference pin of {clock} differs between sta.tsv and the constraints")
            if clock not in sdc["periods"]:
                raise CheckError(f"{port} is budgeted against an unknown clock {clock}")
            period = sdc["periods"][clock]
            margin = sdc["uncertainty"].get((check, clock), 0.0)
            late = arrivals[(clock, "late")] if reference else 0.0
            early = arrivals[(clock, "early")] if reference else 0.0

            # Expected slack for each data edge, the smaller taken.
            options = []
            for transition in TRANSITIONS:
                if direction == "input":
                    timing = "late" if check == "setup" else "early"
                    capture = "early" if check == "setup" else "late"
                    if port not in drivers:
                        raise CheckError(f"input {port} has no driving cell in the effective constraints")
                    port_delay, port_slew, source = port_terms(port, timing, transition, pin, measured,
                                                               drivers[port], derates[timing])
                    clock_delay, clock_slew = clock_terms(clock, capture)
                    value = view_value(arc, f"{transition}_constraint",
                                       {"related_pin_transition": clock_slew,
                                        "constrained_pin_transition": port_slew})
                    if check == "setup":
                        expected = period - margin - budget - late - port_delay + clock_delay - value
                    else:
                        expected = budget + early + port_delay - margin - clock_delay - value
                else:
                    if port not in sdc["loads"]:
                        raise CheckError(f"no set_load on output {port} in the effective constraints")
                    launch = "late" if check == "setup" else "early"
                    clock_delay, clock_slew = clock_terms(clock, launch)
                    source = "load"
                    value = derates[launch] * view_value(arc, f"cell_{transition}",
                                                         {"input_net_transition": clock_slew,
                                                          "total_output_net_capacitance": sdc["loads"][port]})
                    if check == "setup":
                        expected = period - margin - budget + late - clock_delay - value
                    else:
                        expected = clock_delay + value + budget - early - margin
                options.append((expected, transition, value, source))
            expected, transition, value, source = min(options)

            if (check, port) not in slacks:
                passed[kind]["no sign-off path"] = passed[kind].get("no sign-off path", 0) + 1
                continue
            slack, endpoint, startpoint = slacks[(check, port)]
            # An input's listed slack is the worst of the endpoints where its
            # own path is the worst one. Its true worst endpoint may be listed
            # under another start that is worse there, and then the listed
            # slack lies above the expected one. Such a port is passed over.
            # A listed slack below the expected one is always a fault.
            if direction == "input" and slack - expected > tolerances["input"]:
                passed[kind]["worst endpoint on another start"] = \
                    passed[kind].get("worst endpoint on another start", 0) + 1
                continue
            results[kind].append((abs(slack - expected), slack - expected, port, transition, value, expected,
                                  slack, endpoint if direction == "input" else startpoint, source))
    return results, passed


def main():
    parser = argparse.ArgumentParser(
        description="Compare the top's timing views with its sign-off timing on the same port paths.")
    parser.add_argument("--views", required=True, help="folder of psu_CORNER.lib")
    parser.add_argument("--timing", required=True, help="sign-off timing folder, with MODE/CORNER below it")
    parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--show", type=int, default=3, help="worst arcs printed of each kind")
    parser.add_argument("--minimum", type=int, default=MINIMUM_JUDGED, help="judged arcs needed of each kind")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS["input"], help="ps, input arcs")
    parser.add_argument("--output-tolerance", type=float, default=TOLERANCE_PS["output"],
                        help="ps, output arcs on the safe side")
    parser.add_argument("--optimistic-tolerance", type=float, default=TOLERANCE_PS["optimistic"],
                        help="ps that any arc may read above sign-off's slack")
    args = parser.parse_args()

    failed = False
    for corner in args.corners:
        try:
            results, passed = check_corner(args, corner)
        except CheckError as error:
            print(f"CHECK views_psu FAIL {corner}: {error}")
            failed = True
            continue
        problems = []
        worst = (0.0, "none", "")
        total = 0
        for kind in KINDS:
            label = " ".join(kind)
            judged = sorted(results[kind], reverse=True)
            total += len(judged)
            for error, signed, port, transition, value, expected, slack, other, source in judged[:args.show]:
                print(f"  {corner} {label:12} {port:18} {transition} view {value:8.1f} ps  "
                      f"expected {expected:8.1f}  sign-off {slack:8.1f}  off {signed:+6.1f}  ({source}, {other})")
            limit = args.tolerance if kind[0] == "input" else args.output_tolerance
            skipped = ", ".join(f"{reason} {count}" for reason, count in sorted(passed[kind].items()))
            off = judged[0][0] if judged else float("nan")
            print(f"  {corner} {label:12} judged {len(judged)}, worst off {off:.1f} ps "
                  f"(tolerance {limit:.1f} ps), passed over: {skipped or 'none'}")
            if len(judged) < args.minimum:
                problems.append(f"only {len(judged)} {label} arcs judged")
            bad = [r for r in judged if r[1] > limit or -r[1] > args.optimistic_tolerance]
            if bad:
                problems.append(f"{len(bad)} {label} arcs beyond tolerance")
            if judged and judged[0][0] >= worst[0]:
                worst = (judged[0][0], judged[0][2], label)
        verdict = "FAIL" if problems else "PASS"
        failed |= bool(problems)
        print(f"CHECK views_psu {verdict} {corner} {args.mode}: {total} port arcs judged, worst off by "
              f"{worst[0]:.1f} ps on {worst[1]} {worst[2]} (tolerance {args.tolerance:.0f} ps on inputs, "
              f"{args.output_tolerance:.0f} ps on outputs, {args.optimistic_tolerance:.0f} ps above sign-off)"
              + "".join(f", {problem}" for problem in problems))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
