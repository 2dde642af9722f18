#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import random
import re
import sys

from netlist import NetlistError, read_modules

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TRANSPARENT = re.compile(r"^(BUF|HB)")
DRIVE = re.compile(r"x(p?\d+)(p\d+)?f?_ASAP7_75t_(R|L|SL)$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
PATTERNS = 8192


def function_of(master):
    return DRIVE.sub("", master)


def odb_instance(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def register_of(name):
    """The register's name without the synthesis suffix ($_DFF_P_ and the like)."""
    return name.split("$")[0]


def tcl_list(words):
    return " ".join("{" + word + "}" for word in words)


# LIBRARY
def read_directions(paths):
    """Pin directions of every macro in the LEF files, by master and pin bit."""
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].lower()
                elif words[0] == "END" and words[1] == pin:
                    pin = None
    return directions


def compile_function(text):
    """A Liberty function as Python code over the pin values p and the constants zero and one."""
    code = []
    after_operand = False
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|\S", text):
        if token in ("^", "'"):
            raise ValueError(f"function '{text}' uses {token}, which is not read")
        starts_operand = token not in "*&+|)"
        if starts_operand and after_operand:
            code.append("&")
        if token == "!":
            code.append("~")
        elif token in "*&":
            code.append("&")
        elif token in "+|":
            code.append("|")
        elif token in "()":
            code.append(token)
        elif token == "0":
            code.append("zero")
        elif token == "1":
            code.append("one")
        elif re.match(r"^[A-Za-z_]", token):
            code.append(f"p[{token!r}]")
        else:
            raise ValueError(f"function '{text}' has an unknown token {token}")
        after_operand = token not in "!*&+|("
    return compile(" ".join(code), text, "eval")


def read_functions(paths):
    """Output functions of the combinational cells, by master and pin."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = cell[:cell.index(")")].strip().strip('"')
            pins = {}
            for chunk in re.split(r"\n\s*pin\s*\(", cell)[1:]:
                pin = chunk[:chunk.index(")")].strip().strip('"')
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                if direction and direction.group(1) == "output" and function:
                    pins[pin] = compile_function(function.group(1))
            functions[name] = pins
    return functions


# BINARY DECISION DIAGRAMS
# Exact functions of the small cones around the change, over the leaves of
# the cones as variables.
class Diagrams:
    def __init__(self, limit=2_000_000):
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.cache = {}
        self.variables = {}
        self.limit = limit

    def make(self, variable, low, high):
        if low == high:
            return low
        key = (variable, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.nodes) >= self.limit:
                raise OverflowError("decision diagram over its size limit")
            found = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = found
        return found

    def variable(self, name):
        if name not in self.variables:
            self.variables[name] = len(self.variables)
        return Diagram(self, self.make(self.variables[name], 0, 1))

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        if key in self.cache:
            return self.cache[key]
        top = min(self.nodes[f][0], self.nodes[g][0], self.nodes[h][0])

        def cofactors(node):
            variable, low, high = self.nodes[node]
            return (low, high) if variable == top else (node, node)

        f0, f1 = cofactors(f)
        g0, g1 = cofactors(g)
        h0, h1 = cofactors(h)
        result = self.make(top, self.ite(f0, g0, h0), self.ite(f1, g1, h1))
        self.cache[key] = result
        return result


class Diagram:
    def __init__(self, manager, node):
        self.manager = manager
        self.node = node

    def __and__(self, other):
        return Diagram(self.manager, self.manager.ite(self.node, other.node, 0))

    def __or__(self, other):
        return Diagram(self.manager, self.manager.ite(self.node, 1, other.node))

    def __xor__(self, other):
        inverse = self.manager.ite(other.node, 0, 1)
        return Diagram(self.manager, self.manager.ite(self.node, inverse, other.node))

    def __invert__(self):
        return Diagram(self.manager, self.manager.ite(self.node, 0, 1))


# NETLISTS
class Design:
    """A flat netlist of one module, with the driver and loads of every net."""

    def __init__(self, path, top, directions, functions):
        module = read_modules([path]).get(top)
        if module is None:
            raise NetlistError(f"no module {top} in {path}")
        self.path = path
        self.module = module
        self.functions = functions
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for port, direction in module.directions.items():
            for bit in module.bits(port):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        aliases = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                aliases[target] = source
        for master, name, pins in module.instances:
            if master not in directions:
                raise NetlistError(f"{path}: no LEF for {master} ({name})")
            known = directions[master]
            bit_pins = {}
            for pin, bits in pins.items():
                if len(bits) == 1 and pin in known:
                    bit_pins[pin] = bits[0]
                    continue
                indices = sorted((int(match.group(2)) for match in map(BIT.match, known)
                                  if match and match.group(1) == pin), reverse=True)
                if len(indices) != len(bits):
                    raise NetlistError(f"{path}: {name} connects {len(bits)} bits to {master}/{pin}")
                for index, bit in zip(indices, bits):
                    bit_pins[f"{pin}[{index}]"] = bit
            for pin, bit in list(bit_pins.items()):
                bit = aliases.get(bit, bit)
                bit_pins[pin] = bit
                if bit.startswith("1'b"):
                    continue
                if known.get(pin) == "output":
                    if bit in self.driver:
                        raise NetlistError(f"{path}: net {bit} has two drivers")
                    self.driver[bit] = (name, pin)
                else:
                    self.loads.setdefault(bit, []).append((name, pin))
            self.cells[name] = (master, bit_pins, known)
            if not self.is_boundary(name) and self.function(name) is None:
                raise NetlistError(f"{path}: no Liberty function for {master}")

    def is_boundary(self, name):
        master = self.cells[name][0]
        return SEQUENTIAL.match(master) is not None or STANDARD_CELL.search(master) is None

    def function(self, name):
        master = self.cells[name][0]
        return self.functions.get(STANDARD_CELL.sub("_ASAP7_75t_R", master))

    def inputs(self, name):
        master, pins, known = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if known.get(pin) == "input")

    def endpoints(self):
        """Input pins of registers and macros, and output ports."""
        found = []
        for name in self.cells:
            if self.is_boundary(name):
                found += [(name, pin) for pin, _ in self.inputs(name)]
        for port, direction in self.module.directions.items():
            if direction == "output":
                found += [("port", bit) for bit in self.module.bits(port)]
        return found

    def endpoint_net(self, endpoint):
        name, pin = endpoint
        return pin if name == "port" else self.cells[name][1][pin]

    def leaf(self, net):
        """The name of the leaf that drives a net, or None behind a gate."""
        if net.startswith("1'b"):
            return net
        driver = self.driver.get(net)
        if driver is None:
            return f"open {net}"
        name, pin = driver
        if name == "port":
            return f"port {net}"
        if self.is_boundary(name):
            return f"{name}/{pin}"
        return None

    def cone(self, net, stop=lambda net: False):
        """Gates behind a net, down to leaves and the nets that stop asks to keep."""
        gates = []
        seen = set()
        pending = [net]
        while pending:
            net = pending.pop()
            if self.leaf(net) is not None or stop(net):
                continue
            name = self.driver[net][0]
            if name in seen:
                continue
            seen.add(name)
            gates.append(name)
            pending += [other for _, other in self.inputs(name)]
        return gates

    def odb_net(self, bit):
        """The name of a net as the layout database keeps it."""
        match = BIT.match(bit)
        if match and match.group(1) in self.module.ranges:
            return bit
        return bit.replace("[", "\\[").replace("]", "\\]")


class Values:
    """Net values of one design, under a rule for the leaves and one kind of value."""

    def __init__(self, design, leaf_value, zero, one):
        self.design = design
        self.leaf_value = leaf_value
        self.constants = {"zero": zero, "one": one}
        self.memo = {}

    def net(self, start):
        design = self.design
        pending = [start]
        while pending:
            net = pending[-1]
            if net in self.memo:
                pending.pop()
                continue
            leaf = design.leaf(net)
            if leaf is not None:
                if leaf == "1'b0":
                    self.memo[net] = self.constants["zero"]
                elif leaf == "1'b1":
                    self.memo[net] = self.constants["one"]
                else:
                    self.memo[net] = self.leaf_value(leaf)
                pending.pop()
                continue
            name, pin = design.driver[net]
            inputs = design.inputs(name)
            missing = [other for _, other in inputs if other not in self.memo]
            if missing:
                if len(pending) > 2 * len(design.driver) + 2:
                    raise NetlistError(f"combinational loop through {name}")
                pending += missing
                continue
            values = {each: self.memo[other] for each, other in inputs}
            function = design.function(name)[pin]
            self.memo[net] = self.evaluate(function, values)
            pending.pop()
        return self.memo[start]

    def evaluate(self, code, values):
        return eval(code, {}, {"p": values, **self.constants})


def signature_of(leaf):
    seed = int.from_bytes(hashlib.blake2b(leaf.encode(), digest_size=8).digest(), "little")
    return random.Random(seed).getrandbits(PATTERNS)


def read_expected(path):
    expected = {"changed": set(), "added": set(), "removed": set()}
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in expected or len(words) != 2:
                raise NetlistError(f"{path}: cannot read '{line.strip()}'")
            expected[words[0]].add(words[1])
    return expected


def main():
    parser = argparse.ArgumentParser(
        description="Compares the register functions of two synthesized netlists and writes the edit that "
                    "gives the routed netlist of the first the function of the second.")
    parser.add_argument("--old", required=True, help="synthesized netlist of the released design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="libraries that give the cell functions")
    parser.add_argument("--scope", required=True, help="the only instance whose registers may change")
    parser.add_argument("--expect", required=True, help="registers expected to change, be added or removed")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--edit", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    def fail(message):
        print(f"CHECK eco_edit FAIL {message}")
        return 1

    try:
        directions = read_directions(args.lef)
        functions = read_functions(args.liberty)
        old = Design(args.old, args.top, directions, functions)
        new = Design(args.new, args.top, directions, functions)
        layout = Design(args.layout, args.top, directions, functions)
        expected = read_expected(args.expect)
    except (OSError, NetlistError, KeyError, ValueError, IndexError, SyntaxError) as error:
        return fail(f"cannot read the inputs: {error}")

    # CHANGED REGISTERS
    # Every endpoint is compared by simulation, with each leaf given the same
    # random values in both netlists. Endpoints within the scope are also
    # compared exactly, which catches a change that shows only at one
    # address or state.
    mask = (1 << PATTERNS) - 1
    try:
        old_signatures = Values(old, signature_of, 0, mask)
        new_signatures = Values(new, signature_of, 0, mask)
        old_ends = {end: old_signatures.net(old.endpoint_net(end)) & mask for end in old.endpoints()}
        new_ends = {end: new_signatures.net(new.endpoint_net(end)) & mask for end in new.endpoints()}
        in_scope = [end for end in new_ends if end in old_ends and end[0] != "port"
                    and register_of(end[0]).startswith(args.scope + ".")]
        changed = set()
        for end in in_scope:
            diagrams = Diagrams()
            zero, one = Diagram(diagrams, 0), Diagram(diagrams, 1)
            before = Values(old, diagrams.variable, zero, one).net(old.endpoint_net(end))
            after = Values(new, diagrams.variable, zero, one).net(new.endpoint_net(end))
            if before.node != after.node:
                changed.add(end)
        changed |= {end for end in new_ends if end in old_ends and new_ends[end] != old_ends[end]}
        changed = sorted(changed)
    except (NetlistError, KeyError, OverflowError) as error:
        return fail(f"cannot compare the netlists: {error}")
    added_ends = sorted(end for end in new_ends if end not in old_ends)
    removed_ends = sorted(end for end in old_ends if end not in new_ends)
    old_boundary = {name for name in old.cells if old.is_boundary(name)}
    new_boundary = {name for name in new.cells if new.is_boundary(name)}
    added_registers = sorted(new_boundary - old_boundary)
    removed_registers = sorted(old_boundary - new_boundary)

    # CHECK AGAINST THE EXPECTED CHANGE
    problems = []
    for name, pin in changed + added_ends + removed_ends:
        if name == "port" or not register_of(name).startswith(args.scope + "."):
            problems.append(f"{name}/{pin} changes outside {args.scope}")
    seen = {
        "changed": {register_of(name) for name, _ in changed if name != "port"},
        "added": {register_of(name) for name in added_registers},
        "removed": {register_of(name) for name in removed_registers},
    }
    for kind in ("changed", "added", "removed"):
        for name in sorted(seen[kind] - expected[kind]):
            problems.append(f"{name} is {kind}, which {args.expect} does not expect")
        for name in sorted(expected[kind] - seen[kind]):
            problems.append(f"{name} is not {kind}, which {args.expect} expects")
    for name in added_registers:
        if not new.cells[name][0].startswith("DFFHQN"):
            problems.append(f"new register {name} is a {new.cells[name][0]}, not a DFFHQN")
        elif new.cells[name][1].get("CLK") != "pclk":
            problems.append(f"new register {name} is not clocked by pclk")
    if problems:
        for problem in problems[:50]:
            print(f"eco_patch: {problem}")
        return fail(f"{len(problems)} differences from the expected change")

    # NETS OF THE LAYOUT TO KEEP
    # A net of the new cones whose function the layout already has, in the old
    # cones of the changed registers, is taken from there. Functions are
    # compared exactly, over the same leaves.
    diagrams = Diagrams()
    zero, one = Diagram(diagrams, 0), Diagram(diagrams, 1)
    new_exact = Values(new, diagrams.variable, zero, one)
    layout_exact = Values(layout, diagrams.variable, zero, one)
    old_cone_nets = set()
    for name, pin in changed:
        for gate in layout.cone(layout.cells[name][1][pin]):
            master, pins, known = layout.cells[gate]
            old_cone_nets |= {net for each, net in pins.items() if known.get(each) == "output"}
    by_function = {}
    try:
        for net in sorted(old_cone_nets):
            by_function.setdefault(layout_exact.net(net).node, net)
    except (NetlistError, KeyError, OverflowError) as error:
        return fail(f"cannot take the functions of the layout's cones: {error}")

    def layout_port_net(port):
        # The net behind the port's input buffer, where the layout has one.
        loads = layout.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] != "port" and TRANSPARENT.match(layout.cells[loads[0][0]][0]):
            return layout.cells[loads[0][0]][1]["Y"]
        return port

    # NEW CONES
    def eco_name(name):
        return args.prefix + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")

    net_map = {}
    new_nets = set()
    add_cells = {}
    port_buffers = []
    boundaries = set()

    def map_net(net):
        if net in net_map:
            return net_map[net]
        if net.startswith("1'b"):
            raise NetlistError(f"constant {net} in a new cone")
        name, pin = new.driver[net]
        if name == "port":
            if layout.loads.get(net):
                mapped = layout_port_net(net)
                boundaries.add((layout.odb_net(mapped), "port", net))
            else:
                mapped = eco_name(f"{net}_in")
                new_nets.add(mapped)
                port_buffers.append((eco_name(f"input_{net}"), net, mapped))
                boundaries.add((net, "port", "read first by the change, given an input buffer"))
            net_map[net] = layout.odb_net(mapped) if mapped not in new_nets else mapped
            return net_map[net]
        if name in added_registers:
            mapped = eco_name(net)
            new_nets.add(mapped)
            net_map[net] = mapped
            return mapped
        if new.is_boundary(name):
            if name not in layout.cells or pin not in layout.cells[name][1]:
                raise NetlistError(f"the layout has no {name}/{pin}")
            mapped = layout.odb_net(layout.cells[name][1][pin])
            boundaries.add((mapped, "register", f"{name}/{pin}"))
            net_map[net] = mapped
            return mapped
        node = new_exact.net(net).node
        if node in leaf_nets:
            net_map[net] = map_net(leaf_nets[node])
            return net_map[net]
        kept = by_function.get(node)
        if kept is not None:
            mapped = layout.odb_net(kept)
            boundaries.add((mapped, "kept", f"driven by {layout.driver[kept][0]}"))
            net_map[net] = mapped
            return mapped
        mapped = eco_name(net)
        new_nets.add(mapped)
        net_map[net] = mapped
        if name not in add_cells:
            master, pins, known = new.cells[name]
            add_cells[name] = (eco_name(name), master, {})
            for each, other in sorted(pins.items()):
                if known.get(each) == "input":
                    add_cells[name][2][each] = map_net(other)
        add_cells[name][2][pin] = mapped
        return mapped

    # A net that carries a leaf's own value, such as one behind two inverters,
    # is taken to be the leaf's net.
    try:
        for name in added_registers:
            new_exact.net(new.cells[name][1]["D"])
        for name, pin in changed:
            new_exact.net(new.cells[name][1][pin])
    except (NetlistError, KeyError, OverflowError) as error:
        return fail(f"cannot take the functions of the new cones: {error}")
    leaf_nets = {value.node: net for net, value in sorted(new_exact.memo.items())
                 if net in new.driver and new.leaf(net) is not None}

    try:
        new_flops = []
        for name in added_registers:
            pins = new.cells[name][1]
            new_flops.append((name, new.cells[name][0], map_net(pins["D"]), map_net(pins["QN"])))
        rewires = []
        for name, pin in changed:
            if name not in layout.cells:
                raise NetlistError(f"the layout has no {name}")
            rewires.append((name, pin, map_net(new.cells[name][1][pin])))
    except (NetlistError, KeyError, OverflowError) as error:
        return fail(f"cannot build the edit: {error}")

    # DEAD GATES OF THE OLD CONES
    # The rewired pins leave their old nets, and every gate that then drives
    # nothing goes, back to the kept nets, registers, macros and ports.
    kept_nets = set(net_map.values())
    removed_pins = {(name, pin) for name, pin, _ in rewires}
    dead = set()
    pending = [layout.cells[name][1][pin] for name, pin, _ in rewires]
    while pending:
        net = pending.pop()
        if layout.odb_net(net) in kept_nets or layout.leaf(net) is not None:
            continue
        name = layout.driver[net][0]
        if name in dead:
            continue
        master, pins, known = layout.cells[name]
        outputs = [other for each, other in pins.items() if known.get(each) == "output"]
        if any(layout.odb_net(other) in kept_nets for other in outputs):
            continue
        if any(load not in removed_pins and load[0] not in dead
               for other in outputs for load in layout.loads.get(other, [])):
            continue
        dead.add(name)
        pending += [other for _, other in layout.inputs(name) if not other.startswith("1'b")]

    # EDIT
    with open(args.edit, "w") as edit:
        for net in sorted(new_nets):
            edit.write(tcl_list(["net", net]) + "\n")
        for cell, port, net in port_buffers:
            edit.write(tcl_list(["buffer", cell, port, net]) + "\n")
        for source in sorted(add_cells):
            cell, master, connections = add_cells[source]
            pairs = [word for pin in sorted(connections) for word in (pin, connections[pin])]
            edit.write(tcl_list(["cell", cell, master]) + " {" + tcl_list(pairs) + "}\n")
        for name, master, d_net, q_net in new_flops:
            edit.write(tcl_list(["flop", odb_instance(name), master, d_net, q_net]) + "\n")
        for name, pin, net in rewires:
            edit.write(tcl_list(["rewire", odb_instance(name), pin, net]) + "\n")
        for name in sorted(dead):
            edit.write(tcl_list(["remove", odb_instance(name), layout.cells[name][0]]) + "\n")

    # REPORT
    lines = [
        f"released synthesis {args.old}: {len(old.cells)} cells",
        f"new synthesis      {args.new}: {len(new.cells)} cells",
        f"released layout    {args.layout}: {len(layout.cells)} cells",
        "",
        f"endpoints compared by simulation of {PATTERNS} patterns: {len(old_ends)}, "
        f"of them {len(in_scope)} in {args.scope} also exactly",
        f"endpoints changed {len(changed)}, added {len(added_ends)}, removed {len(removed_ends)}",
        "",
        "changed endpoints",
    ]
    lines += [f"  {name}/{pin}" for name, pin in changed]
    lines += ["", "added registers"] + [f"  {name} {new.cells[name][0]}" for name in added_registers]
    lines += ["", "removed registers"] + [f"  {name}" for name in removed_registers]
    lines += ["", f"boundary nets {len(boundaries)}"]
    lines += [f"  {kind:9s} {net:44s} {what}" for net, kind, what in sorted(boundaries, key=lambda b: (b[1], b[0]))]
    lines += ["", f"cells to add {len(add_cells) + len(port_buffers)}, and {len(new_flops)} registers"]
    lines += [f"  {cell:24s} {master:24s} from {source}" for source, (cell, master, _) in sorted(add_cells.items())]
    lines += [f"  {cell:24s} input buffer of {port}" for cell, port, _ in port_buffers]
    lines += ["", f"dead cells to remove {len(dead)}"]
    lines += [f"  {name:24s} {layout.cells[name][0]}" for name in sorted(dead)]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"CHECK eco_edit PASS {len(changed)} changed endpoints, {len(added_registers)} new registers, "
          f"{len(add_cells) + len(port_buffers)} cells to add, {len(dead)} to remove, "
          f"{len(boundaries)} boundary nets; edit in {args.edit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
