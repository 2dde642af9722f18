import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # names in the header's order
        self.directions = {}     # port name to input, output or inout
        self.ranges = {}         # vector name to (msb, lsb)
        self.instances = []      # (master, name, {pin: [bits]})
        self.assigns = []        # ([left bits], [right bits])

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base != "b":
        digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
    width = int(width)
    return [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]]


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            tokens = tokens_of(netlist.read())
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module, position = parse_module(tokens, position + 1)
            modules[module.name] = module
    if not modules:
        raise NetlistError(f"no module in {', '.join(paths)}")
    return modules


def parse_module(tokens, position):
    module = Module(clean(tokens[position]))
    position += 1
    statement = []
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "endmodule":
            return module, position
        if token != ";":
            statement.append(token)
            continue
        parse_statement(module, statement)
        statement = []
    raise NetlistError(f"module {module.name} has no endmodule")


def parse_range(statement, index):
    if index < len(statement) and statement[index] == "[":
        close = statement.index("]", index)
        msb = int(statement[index + 1])
        lsb = int(statement[index + 3]) if statement[index + 2] == ":" else msb
        return (msb, lsb), close + 1
    return None, index


def parse_statement(module, statement):
    if not statement:
        return
    head = statement[0]
    if head == "(" and not module.ports:
        module.ports = [clean(token) for token in statement if token not in "(),"]
    elif head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
        vector, index = parse_range(statement, 1)
        for token in statement[index:]:
            if token == ",":
                continue
            name = clean(token)
            if vector is not None:
                module.ranges[name] = vector
            if head in ("input", "output", "inout"):
                module.directions[name] = head
    elif head == "assign":
        equal = statement.index("=")
        module.assigns.append((expression_bits(module, statement[1:equal]),
                               expression_bits(module, statement[equal + 1:])))
    elif len(statement) > 2:
        master = clean(head)
        index = 1
        if statement[index] == "#":
            depth = 0
            for index in range(2, len(statement)):
                depth += {"(": 1, ")": -1}.get(statement[index], 0)
                if depth == 0:
                    break
            index += 1
        name = clean(statement[index])
        pins = {}
        index += 2
        while index < len(statement):
            if statement[index] == ".":
                pin = clean(statement[index + 1])
                depth = 0
                start = index + 2
                for close in range(start, len(statement)):
                    depth += {"(": 1, ")": -1}.get(statement[close], 0)
                    if depth == 0:
                        break
                pins[pin] = expression_bits(module, statement[start + 1:close])
                index = close + 1
            else:
                index += 1
        module.instances.append((master, name, pins))


def expression_bits(module, tokens):
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        part = []
        depth = 0
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += expression_bits(module, part)
                part = []
                continue
            depth += {"{": 1, "}": -1}.get(token, 0)
            part.append(token)
        return bits + expression_bits(module, part)
    if "'" in tokens[0]:
        return constant_bits(tokens[0])
    name = clean(tokens[0])
    if len(tokens) == 1:
        return module.bits(name)
    msb = int(tokens[2])
    if tokens[3] == ":":
        lsb = int(tokens[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [f"{name}[{msb}]"]


# FLAT VIEW
# Leaf cells with every pin bit on a net number, through the hierarchy. Ports
# and assigns join nets, so a net number stands for all its names.
class Flat:
    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top}")
        self.modules = modules
        self.parent = []
        self.cells = []          # (path, master, {pin: [net numbers]})
        self.top = modules[top]
        self.top_nets = self.scope_of(self.top, {})
        self.walk(self.top, "", self.top_nets)

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def scope_of(self, module, bound):
        scope = dict(bound)
        for port in module.ports:
            for bit in module.bits(port):
                if bit not in scope:
                    scope[bit] = self.new_net()
        return scope

    def net_of(self, scope, bit):
        if bit not in scope:
            scope[bit] = self.new_net()
        return scope[bit]

    def walk(self, module, path, scope):
        for left, right in module.assigns:
            for first, second in zip(left, right):
                self.join(self.net_of(scope, first), self.net_of(scope, second))
        for master, name, pins in module.instances:
            child_path = f"{path}{name}/"
            if master in self.modules:
                child = self.modules[master]
                bound = {}
                for pin, bits in pins.items():
                    for child_bit, bit in zip(child.bits(pin), bits):
                        bound[child_bit] = self.net_of(scope, bit)
                self.walk(child, child_path, self.scope_of(child, bound))
            else:
                self.cells.append((path + name, master,
                                   {pin: [self.net_of(scope, bit) for bit in bits] for pin, bits in pins.items()}))

    def port_nets(self, port):
        return [self.find(self.top_nets[bit]) for bit in self.top.bits(port)]
