import argparse
import itertools
import re
import sys

X = 2
RESET_PAD = "rst_n"
SHIFT_PADS = {"test_mode": 1, "scan_en": 1}
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}
# An input of a sequential cell with such a name must be a clear or preset in Liberty.
RESET_NAME = re.compile(r"RESET|RST|CLR|CLEAR|PRESET|SET_?B|SET_?N", re.I)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")


class CheckError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\n|[{}();:,]|[^\s{}();:,"]+|"', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    text = re.sub(r"\\[ \t]*\r?\n", " ", open(path).read())
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith("/*")]
    if '"' in tokens:
        raise CheckError(f"{path}: unterminated string")
    root = Group("", [])
    stack = [root]
    index = 0
    count = len(tokens)

    def next_token(at):
        while at < count and tokens[at] == "\n":
            at += 1
        return at

    index = next_token(index)
    while index < count:
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced '}}'")
            index = next_token(index + 1)
            continue
        if token == ";":
            index = next_token(index + 1)
            continue
        after = next_token(index + 1)
        mark = tokens[after] if after < count else None
        if mark == ":":
            end = after + 1
            value = []
            while end < count and tokens[end] not in (";", "\n", "}"):
                value.append(unquote(tokens[end]))
                end += 1
            if not value:
                raise CheckError(f"{path}: attribute {token} has no value")
            stack[-1].attributes[token] = " ".join(value)
            index = next_token(end if end < count and tokens[end] == "}" else end + 1)
        elif mark == "(":
            end = after + 1
            names, name = [], ""
            while end < count and tokens[end] != ")":
                if tokens[end] == ",":
                    names.append(name)
                    name = ""
                elif tokens[end] != "\n":
                    name += unquote(tokens[end])
                end += 1
            if end >= count:
                raise CheckError(f"{path}: no ')' after {token}")
            if name or names:
                names.append(name)
            follow = next_token(end + 1)
            if follow < count and tokens[follow] == "{":
                group = Group(token, names)
                stack[-1].groups.append(group)
                stack.append(group)
                index = next_token(follow + 1)
            else:
                index = follow
        else:
            raise CheckError(f"{path}: cannot read {token!r} followed by {mark!r}")
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups left open")
    return root


# LIBERTY EXPRESSIONS
# Precedence from the Liberty reference: inversion, then XOR, then AND
# (written *, & or a space), then OR (+ or |).
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\].]*)|(.))")


def parse_expression(text):
    tokens = [(name, mark) for name, mark in EXPRESSION_TOKEN.findall(text) if name or mark.strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        name, mark = take() if position < len(tokens) else (None, None)
        if mark == "!":
            node = ("not", primary())
        elif mark == "(":
            node = disjunction()
            if take()[1] != ")":
                raise CheckError(f"unbalanced parenthesis in {text!r}")
        elif mark in ("0", "1"):
            node = ("const", int(mark))
        elif name:
            node = ("pin", name)
        else:
            raise CheckError(f"cannot parse {text!r}")
        while peek()[1] == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek()[1] == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            name, mark = peek()
            if mark in ("*", "&"):
                take()
            elif not (name or mark in ("!", "(", "0", "1")):
                return node
            node = ("and", node, exclusive())

    def disjunction():
        node = conjunction()
        while peek()[1] in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    node = disjunction()
    if position != len(tokens):
        raise CheckError(f"cannot parse {text!r} at {tokens[position]}")
    return node


def variables(node, found=None):
    found = [] if found is None else found
    if node[0] == "pin":
        if node[1] not in found:
            found.append(node[1])
    else:
        for child in node[1:]:
            if isinstance(child, tuple):
                variables(child, found)
    return found


def evaluate_binary(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate_binary(node[1], values)
    left, right = evaluate_binary(node[1], values), evaluate_binary(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# CELLS
class Output:
    def __init__(self, inputs, table, problem):
        self.inputs = inputs      # cell pins the value depends on
        self.table = table        # three-valued result, indexed in base 3
        self.problem = problem    # why the output cannot be evaluated

    def result(self, values):
        index = 0
        for value in values:
            index = index * 3 + value
        return self.table[index]


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.buses = {}           # bus name: its bit pins, left index first
        self.functions = {}
        self.three_state = {}
        self.states = set()
        self.kinds = set()
        self.resets = {}          # pin: (clear or preset, active value)
        self.problems = []
        self.outputs = {}

    @property
    def sequential(self):
        return bool(self.kinds)

    def output(self, pin):
        if pin not in self.outputs:
            self.outputs[pin] = self.build_output(pin)
        return self.outputs[pin]

    def build_output(self, pin):
        function = self.functions.get(pin)
        if function is None:
            if self.sequential:
                return Output([], [X], None)
            return Output([], [X], f"{self.name} has no function for {pin}")
        try:
            tree = parse_expression(function)
            gate = parse_expression(self.three_state[pin]) if pin in self.three_state else None
        except CheckError as error:
            return Output([], [X], f"{self.name} {pin}: {error}")
        names = variables(tree)
        if gate is not None:
            names = variables(gate, names)
        unknown = [name for name in names if name not in self.states and
                   self.directions.get(name) not in ("input", "inout", "internal")]
        if unknown:
            return Output([], [X], f"{self.name} {pin}: function names {', '.join(unknown)}")
        inputs = [name for name in names if name not in self.states and self.directions[name] != "internal"]
        if len(inputs) > 8:
            return Output([], [X], f"{self.name} {pin}: {len(inputs)} inputs")
        held = {name: None for name in names if name not in inputs}
        table = []
        for ternary in itertools.product((0, 1, X), repeat=len(inputs)):
            results = set()
            open_names = [name for name, value in zip(inputs, ternary) if value == X] + list(held)
            for guess in itertools.product((0, 1), repeat=len(open_names)):
                values = {name: value for name, value in zip(inputs, ternary)}
                values.update(zip(open_names, guess))
                if gate is not None and evaluate_binary(gate, values):
                    results.add(X)
                else:
                    results.add(evaluate_binary(tree, values))
                if len(results) > 1:
                    break
            table.append(results.pop() if len(results) == 1 else X)
        return Output(inputs, table, None)


def bus_bits(group, types, cell_types):
    kind = group.attributes.get("bus_type")
    found = cell_types.get(kind) or types.get(kind)
    if found is None:
        raise CheckError(f"bus {group.names[0]} has unknown type {kind}")
    first, last = int(found.attributes["bit_from"]), int(found.attributes["bit_to"])
    step = 1 if last >= first else -1
    return [f"{group.names[0]}[{bit}]" for bit in range(first, last + step, step)]


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in read_liberty(path).groups:
            if library.kind != "library":
                continue
            types = {group.names[0]: group for group in library.find("type")}
            for group in library.find("cell"):
                name = group.names[0]
                if name not in cells:
                    cells[name] = make_cell(group, types)
    return cells


def make_cell(group, types):
    cell = Cell(group.names[0])
    cell_types = {found.names[0]: found for found in group.find("type")}
    pins = [(name, pin) for pin in group.find("pin") for name in pin.names]
    for bus in group.find("bus"):
        bits = bus_bits(bus, types, cell_types)
        cell.buses[bus.names[0]] = bits
        pins.extend((bit, bus) for bit in bits)
    for name, pin in pins:
        cell.directions[name] = pin.attributes.get("direction", "")
        for attribute, store in (("function", cell.functions), ("state_function", cell.functions),
                                 ("three_state", cell.three_state)):
            if attribute in pin.attributes and name not in cell.buses:
                store[name] = pin.attributes[attribute]
    for pin in group.find("pg_pin"):
        cell.directions[pin.names[0]] = "supply"
    for pin in group.find("pin"):
        if pin.attributes.get("direction") == "internal" and "internal_node" in pin.attributes:
            cell.states.add(pin.attributes["internal_node"])
    for state in group.groups:
        if state.kind not in SEQUENTIAL_GROUPS:
            continue
        cell.kinds.add(state.kind)
        if state.kind == "statetable":
            cell.states.update(state.names[1].split())
            continue
        cell.states.update(name for name in state.names if name)
        for kind in ("clear", "preset"):
            if kind not in state.attributes:
                continue
            expression = state.attributes[kind]
            try:
                tree = parse_expression(expression)
            except CheckError as error:
                cell.problems.append(f"{kind} {error}")
                continue
            names = variables(tree)
            if len(names) != 1 or cell.directions.get(names[0]) != "input":
                cell.problems.append(f"{kind} \"{expression}\" is not a function of one input pin")
                continue
            active = [value for value in (0, 1) if evaluate_binary(tree, {names[0]: value})]
            if len(active) != 1:
                cell.problems.append(f"{kind} \"{expression}\" has no single active value")
                continue
            cell.resets[names[0]] = (kind, active[0])
    if cell.sequential:
        for name, direction in cell.directions.items():
            if direction == "input" and name not in cell.resets and RESET_NAME.search(name):
                cell.problems.append(f"pin {name} looks like a reset but is no clear or preset")
    return cell


# NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S",
                           re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class Netlist:
    def __init__(self):
        self.ports = {}           # port bit: direction
        self.ranges = {}          # vector: (left, right)
        self.instances = []       # (cell name, instance name, {pin: [nets]})
        self.assigns = []         # (net, source)
        self.modules = []


def net_name(token):
    if token.startswith("\\"):
        body = token[1:]
        return body if SIMPLE_NAME.fullmatch(body) else token
    return token


def shown(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(token):
    size, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].strip().replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None or not size:
        raise CheckError(f"constant {token} is not a sized binary, octal or hex value")
    bits = ""
    for digit in digits:
        bits += digit * width if digit in "xz?" else format(int(digit, 16), f"0{width}b")
    bits = bits[-int(size):].rjust(int(size), "0")
    return ["1'b" + ("x" if bit in "xz?" else bit) for bit in bits]


def read_netlist(path, top):
    tokens = [token for token in VERILOG_TOKEN.findall(open(path).read()) if token[:2] not in ("//", "/*")]
    netlist = Netlist()
    position = 0
    count = len(tokens)

    def fail(message):
        context = " ".join(tokens[max(0, position - 6):position + 6])
        raise CheckError(f"{path}: {message} near: {context}")

    def take(expected=None):
        nonlocal position
        if position >= count:
            fail("unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"expected {expected!r}, found {token!r}")
        position += 1
        return token

    def look():
        return tokens[position] if position < count else ""

    def number():
        token = take()
        if not token.isdigit():
            fail(f"expected a number, found {token!r}")
        return int(token)

    def bit_range():
        take("[")
        left = number()
        take(":")
        right = number()
        take("]")
        return left, right

    def expand(name, left, right):
        step = 1 if right >= left else -1
        return [f"{name}[{bit}]" for bit in range(left, right + step, step)]

    def bits():
        token = take()
        if token == "{":
            found = bits()
            while look() == ",":
                take()
                found.extend(bits())
            take("}")
            return found
        if "'" in token:
            return constant_bits(token)
        if not (token.startswith("\\") or SIMPLE_NAME.fullmatch(token)):
            fail(f"unexpected {token!r} in a connection")
        name = net_name(token)
        if look() == "[":
            take("[")
            left = number()
            if look() == ":":
                take(":")
                right = number()
                take("]")
                return expand(name, left, right)
            take("]")
            return [f"{name}[{left}]"]
        if name in netlist.ranges:
            return expand(name, *netlist.ranges[name])
        return [name]

    inside = None
    while position < count:
        token = take()
        if token == "module":
            inside = net_name(take())
            netlist.modules.append(inside)
            while take() != ";":
                pass
        elif inside is None:
            fail(f"{token!r} outside a module")
        elif token == "endmodule":
            inside = None
        elif inside != top:
            continue
        elif token in DECLARATIONS:
            span = bit_range() if look() == "[" else None
            while True:
                name = net_name(take())
                if span:
                    netlist.ranges[name] = span
                if token in ("input", "output", "inout"):
                    for bit in expand(name, *span) if span else [name]:
                        netlist.ports[bit] = token
                if take() == ";":
                    break
        elif token == "assign":
            target = bits()
            take("=")
            source = bits()
            take(";")
            if len(target) != len(source):
                fail(f"assign of {len(source)} bits to {len(target)}")
            netlist.assigns.extend(zip(target, source))
        elif token.startswith("\\") or SIMPLE_NAME.fullmatch(token):
            if look() == "#":
                fail("parameterised instance")
            name = shown(net_name(take()))
            take("(")
            pins = {}
            while look() != ")":
                if take() != ".":
                    fail("positional connection")
                pin = take()
                take("(")
                pins[pin] = bits() if look() != ")" else []
                take(")")
                if look() == ",":
                    take()
            take(")")
            take(";")
            netlist.instances.append((token, name, pins))
        else:
            fail(f"unexpected {token!r}")
    if top not in netlist.modules:
        raise CheckError(f"{path}: no module {top}")
    if inside is not None:
        raise CheckError(f"{path}: module {inside} has no endmodule")
    return netlist


# CONNECTIVITY
class Design:
    def __init__(self, netlist, cells):
        self.instances = []       # (name, cell, {pin: net})
        self.drivers = {}         # net: (instance index, pin), ("port", name) or ("assign", net)
        self.unknown = {}         # cell name: instance names
        self.problems = []
        for cell_name, name, pins in netlist.instances:
            cell = cells.get(cell_name)
            if cell is None:
                self.unknown.setdefault(cell_name, []).append(name)
                continue
            connections = {}
            for pin, nets in pins.items():
                targets = cell.buses.get(pin, [pin])
                if pin not in cell.directions and pin not in cell.buses:
                    self.problems.append(f"{name} ({cell_name}) has no pin {pin}")
                    continue
                if nets and len(nets) != len(targets):
                    self.problems.append(f"{name} ({cell_name}) pin {pin} takes {len(targets)} bits, "
                                         f"connected to {len(nets)}")
                    continue
                connections.update(zip(targets, nets))
            index = len(self.instances)
            self.instances.append((name, cell, connections))
            for pin, net in connections.items():
                if cell.directions.get(pin) in ("output", "inout"):
                    self.drive(net, (index, pin))
        for port, direction in netlist.ports.items():
            if direction in ("input", "inout"):
                self.drive(port, ("port", port))
        for net, source in netlist.assigns:
            self.drive(net, ("assign", source))

    def drive(self, net, driver):
        if net.startswith("1'b"):
            self.problems.append(f"constant {net} is driven by {self.describe(driver)}")
        elif net in self.drivers:
            self.problems.append(f"net {shown(net)} has two drivers: {self.describe(self.drivers[net])} "
                                 f"and {self.describe(driver)}")
        else:
            self.drivers[net] = driver

    def describe(self, driver):
        if driver[0] in ("port", "assign"):
            return f"{driver[0]} {shown(driver[1])}"
        name, cell, _ = self.instances[driver[0]]
        return f"{name} ({cell.name}) {driver[1]}"


class Pass:
    def __init__(self, design, pads):
        self.design = design
        self.pads = pads
        self.values = {}
        self.floating = set()
        self.unusable = {}        # instance name: problem
        self.loops = set()

    def source(self, net):
        """Inputs of the net's driver, and how to combine them."""
        if net.startswith("1'b"):
            return None, {"0": 0, "1": 1}.get(net[3], X)
        driver = self.design.drivers.get(net)
        if driver is None:
            self.floating.add(net)
            return None, X
        if driver[0] == "port":
            return None, self.pads.get(driver[1], X)
        if driver[0] == "assign":
            return [driver[1]], None
        name, cell, connections = self.design.instances[driver[0]]
        output = cell.output(driver[1])
        if output.problem:
            self.unusable[name] = output.problem
            return None, X
        return [connections.get(pin) for pin in output.inputs], output

    def value(self, start):
        values = self.values
        if start in values:
            return values[start]
        stack = [(start, False)]
        busy = set()
        while stack:
            net, expanded = stack.pop()
            if net in values:
                continue
            inputs, rule = self.source(net)
            if inputs is None:
                values[net] = rule
                continue
            if not expanded:
                busy.add(net)
                stack.append((net, True))
                for input_net in inputs:
                    if input_net is None or input_net in values:
                        continue
                    if input_net in busy:
                        self.loops.add(input_net)
                        values[input_net] = X
                        continue
                    stack.append((input_net, False))
                continue
            busy.discard(net)
            if rule is None:
                values[net] = values[inputs[0]]
            else:
                values[net] = rule.result([X if input_net is None else values[input_net] for input_net in inputs])
        return values[start]

    def unknown_source(self, net):
        """Follows X values back to the flop, latch, macro, pad or open net that gives them."""
        seen = set()
        while net not in seen:
            seen.add(net)
            if net.startswith("1'b"):
                return f"constant {net}"
            driver = self.design.drivers.get(net)
            if driver is None:
                return f"undriven net {shown(net)}"
            if driver[0] == "port":
                return f"pad {driver[1]}"
            if driver[0] == "assign":
                net = driver[1]
                continue
            name, cell, connections = self.design.instances[driver[0]]
            output = cell.output(driver[1])
            if cell.sequential or output.problem or not output.inputs:
                return f"{name} ({cell.name}) {driver[1]}"
            nets = [connections.get(pin) for pin in output.inputs]
            inputs = [X if input_net is None else self.values.get(input_net, X) for input_net in nets]
            # Follow the unknown input that decides the output most often.
            best, weight = None, 0
            for position, value in enumerate(inputs):
                if value != X or nets[position] is None:
                    continue
                known = sum(output.result(inputs[:position] + [guess] + inputs[position + 1:]) != X
                            for guess in (0, 1))
                if best is None or known > weight:
                    best, weight = nets[position], known
            if best is None:
                return f"{name} ({cell.name}) {driver[1]}"
            net = best
        return f"loop at {shown(net)}"


# CHECK
def state(value, active):
    return "X" if value == X else "active" if value == active else "inactive"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="furth_chip")
    parser.add_argument("--show", type=int, default=20)
    arguments = parser.parse_args()

    cells = read_cells(arguments.liberty)
    netlist = read_netlist(arguments.netlist, arguments.top)
    design = Design(netlist, cells)
    for pad in [RESET_PAD, *SHIFT_PADS]:
        if netlist.ports.get(pad) != "input":
            raise CheckError(f"{arguments.netlist}: no input port {pad}")
    failures = [f"unknown cell {name}: {len(found)} instances, first {found[0]}"
                for name, found in sorted(design.unknown.items())]
    failures.extend(design.problems)

    # PASSES
    # rst_n low and high in shift, then every pad unknown to find the pins
    # that are tied off whatever the mode.
    low = Pass(design, {**SHIFT_PADS, RESET_PAD: 0})
    high = Pass(design, {**SHIFT_PADS, RESET_PAD: 1})
    tied = Pass(design, {})

    sequential = {}
    pins = following = tied_off = 0
    pin_failures = []
    causes = {}
    for name, cell, connections in design.instances:
        if not cell.sequential:
            continue
        kind = "flops" if cell.kinds & {"ff", "ff_bank"} else "latches" if cell.kinds & {"latch", "latch_bank"} \
            else "macros" if "memory" in cell.kinds else "clock gates and other state tables"
        sequential[kind] = sequential.get(kind, 0) + 1
        for problem in cell.problems:
            pin_failures.append((name, f"{name} ({cell.name}): {problem}", None))
        for pin, (reset_kind, active) in sorted(cell.resets.items()):
            pins += 1
            net = connections.get(pin)
            if net is None:
                pin_failures.append((name, f"{pin} of {name} ({cell.name}): not connected", None))
                continue
            if tied.value(net) == 1 - active:
                tied_off += 1
                continue
            when_low, when_high = low.value(net), high.value(net)
            if when_low == active and when_high == 1 - active:
                following += 1
                continue
            cause = None
            for current, value in ((high, when_high), (low, when_low)):
                if value == X:
                    cause = f"X from {current.unknown_source(net)}"
                    break
            if cause is None and when_high == active:
                cause = "active with rst_n high"
            if cause is None:
                cause = "does not follow rst_n"
            causes[cause] = causes.get(cause, 0) + 1
            pin_failures.append((name, f"{pin} of {name} ({cell.name}) on {shown(net)}: "
                                       f"{state(when_low, active)} with rst_n low, "
                                       f"{state(when_high, active)} with rst_n high, {cause}", cause))

    for current in (low, high):
        for name, problem in sorted(current.unusable.items()):
            failures.append(f"no usable function in a reset cone: {name}: {problem}")
        for net in sorted(current.loops):
            failures.append(f"combinational loop in a reset cone at {shown(net)}")
        for net in sorted(current.floating):
            failures.append(f"undriven net in a reset cone: {shown(net)}")
    failures = sorted(set(failures))

    # REPORT
    total = sum(sequential.values())
    cones = len(set(low.values) | set(high.values))
    print(f"RESETS sequential cells: {total} of {len(netlist.instances)} in the netlist ("
          + ", ".join(f"{count} {kind}" for kind, count in sorted(sequential.items())) + ")")
    print(f"RESETS reset pins: {pins}, {following} follow rst_n, {tied_off} tied inactive, "
          f"{cones} nets evaluated in their cones")
    pin_failures.sort()
    lines = [f"fault: {line}" for line in failures] + [f"pin: {line}" for _, line, _ in pin_failures]
    for line in lines[:arguments.show]:
        print(f"RESETS {line}")
    for cause, count in sorted(causes.items(), key=lambda item: -item[1])[:5]:
        print(f"RESETS {count} pins: {cause}")
    if lines:
        print(f"RESETS FAIL {len(pin_failures)} of {pins} reset pins and {len(failures)} other faults "
              f"in {total} sequential cells")
        return 1
    print(f"RESETS PASS {pins} reset pins of {total} sequential cells follow rst_n in shift "
          f"({tied_off} tied inactive)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"RESETS ERROR {error}")
        sys.exit(2)
    except Exception as error:
        print(f"RESETS ERROR {type(error).__name__}: {error}")
        sys.exit(2)
