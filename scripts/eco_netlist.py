"""Reads a synthesized hierarchical netlist into one flat graph of cells and nets, named as the layout
names them (instance paths joined by '/'), with a structural signature for every net."""

import hashlib
import re
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|fakeregfile)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")


def read_lef_pins(paths):
    """Direction of every pin of every macro in the LEF files."""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[(){}.,;:\[\]]|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def parse_modules(text):
    modules = {}
    stream = list(tokens(text))
    position = 0
    while position < len(stream):
        if stream[position] != "module":
            position += 1
            continue
        module = Module(stream[position + 1])
        position += 2
        if stream[position] == "(":
            position += 1
            while stream[position] != ")":
                if stream[position] != ",":
                    module.ports.append(stream[position])
                position += 1
        position += 2
        while stream[position] != "endmodule":
            word = stream[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if stream[position] == "[":
                    width = (int(stream[position + 1]), int(stream[position + 3]))
                    position += 5
                while stream[position] != ";":
                    if stream[position] != ",":
                        if word != "wire":
                            module.directions[stream[position]] = word
                        if width:
                            module.ranges[stream[position]] = width
                    position += 1
                position += 1
            elif word == "assign":
                # a plain alias of nets, as the layout writes for ports joined to other nets
                end = stream.index(";", position)
                statement = stream[position + 1:end]
                if statement.count("=") != 1:
                    raise SystemExit(f"eco_netlist: assign {' '.join(statement)} in {module.name} is not read")
                equal = statement.index("=")
                left = expand(statement[:equal], module)
                right = expand(statement[equal + 1:], module)
                if len(left) != len(right) or any(bit.startswith("1'b") for bit in right):
                    raise SystemExit(f"eco_netlist: assign {' '.join(statement)} in {module.name} is not read")
                module.assigns.extend(zip(left, right))
                position = end + 1
            else:
                cell = word
                name = stream[position + 1]
                position += 3
                connections = {}
                while stream[position] != ")":
                    if stream[position] == ".":
                        pin = stream[position + 1]
                        position += 3
                        parts = []
                        depth = 1
                        while depth:
                            token = stream[position]
                            if token == "(":
                                depth += 1
                            elif token == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            parts.append(token)
                            position += 1
                        position += 1
                        connections[pin] = expand(parts, module)
                    else:
                        position += 1
                position += 2
                module.instances.append((cell, name, connections))
        modules[module.name] = module
        position += 1
    return modules


def expand(parts, module):
    """Bit list of a connection: a net, a bit, a part select, a constant or a concatenation."""
    if not parts:
        return []
    if parts[0] == "{":
        bits = []
        inner = parts[1:-1]
        group = []
        depth = 0
        for token in inner + [","]:
            if token == "," and depth == 0:
                bits.extend(expand(group, module))
                group = []
                continue
            if token in ("{", "["):
                depth += 1
            elif token in ("}", "]"):
                depth -= 1
            group.append(token)
        return bits
    if len(parts) == 1:
        token = parts[0]
        constant = re.match(r"(\d+)'([bh])([0-9a-fA-F]+)", token)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
        if token in module.ranges:
            high, low = module.ranges[token]
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        return [token]
    if len(parts) == 4 and parts[1] == "[":
        return [f"{parts[0]}[{parts[2]}]"]
    if len(parts) == 6 and parts[1] == "[" and parts[3] == ":":
        high, low = int(parts[2]), int(parts[4])
        step = -1 if high >= low else 1
        return [f"{parts[0]}[{bit}]" for bit in range(high, low + step, step)]
    raise SystemExit(f"eco_netlist: connection {' '.join(parts)} in {module.name} is not read")


class Flat:
    """Cells by path name with their connections, and nets joined across the hierarchy."""

    def __init__(self, netlist, top, lef_pins):
        self.modules = parse_modules(Path(netlist).read_text())
        self.lef_pins = lef_pins
        self.parent = {}
        self.cells = {}
        self.top_ports = {}
        top_module = self.modules[top]
        for port in top_module.ports:
            for bit in expand([port], top_module):
                self.top_ports[bit] = top_module.directions[port]
        self._flatten(top_module, "", {})
        self._index()

    def _find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def _join(self, upper, lower):
        a, b = self._find(upper), self._find(lower)
        if a != b:
            self.parent[b] = a

    def _flatten(self, module, prefix, port_map):
        def net_name(bit):
            if bit.startswith("1'b"):
                return bit
            if bit in port_map:
                return port_map[bit]
            return prefix + bit

        for left, right in module.assigns:
            self._join(net_name(left), net_name(right))
        for cell, name, connections in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                child_map = {}
                for pin, bits in connections.items():
                    child_bits = expand([pin], child)
                    for child_bit, bit in zip(child_bits, bits):
                        outer = net_name(bit)
                        inner = path + "/" + child_bit
                        self._join(outer, inner)
                        child_map[child_bit] = outer
                self._flatten(child, path + "/", child_map)
            else:
                pins = {}
                for pin, bits in connections.items():
                    if len(bits) == 1:
                        pins[pin] = net_name(bits[0])
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
                self.cells[path] = (cell, pins)

    def _index(self):
        self.driver = {}
        self.loads = {}
        for path, (cell, pins) in self.cells.items():
            directions = self.lef_pins.get(cell)
            if directions is None:
                raise SystemExit(f"eco_netlist: no LEF for cell {cell} of {path}")
            for pin, net in list(pins.items()):
                net = self._find(net)
                pins[pin] = net
                if directions.get(pin) == "OUTPUT":
                    self.driver[net] = (path, pin)
                else:
                    self.loads.setdefault(net, []).append((path, pin))
        for bit, direction in self.top_ports.items():
            net = self._find(bit)
            if direction == "input":
                self.driver[net] = ("", bit)

    def net(self, name):
        return self._find(name)

    def kind(self, path):
        cell = self.cells[path][0]
        if SEQUENTIAL.match(cell):
            return "register"
        if CLOCK_GATE.match(cell):
            return "clock_gate"
        return "gate"

    def signatures(self):
        """Structural signature of every net: a top input or a register output by name, a constant, or
        a gate's type over its inputs' signatures. Equal signatures in two netlists mean equal logic."""
        memo = {}

        def signature(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                if current.startswith("1'b"):
                    memo[current] = "const:" + current
                    stack.pop()
                    continue
                driver = self.driver.get(current)
                if driver is None:
                    memo[current] = "undriven"
                    stack.pop()
                    continue
                path, pin = driver
                if path == "":
                    memo[current] = "input:" + pin
                    stack.pop()
                    continue
                cell, pins = self.cells[path]
                if SEQUENTIAL.match(cell):
                    memo[current] = f"register:{path}:{pin}"
                    stack.pop()
                    continue
                if TIE.match(cell):
                    memo[current] = "tie:" + cell[:5]
                    stack.pop()
                    continue
                inputs = sorted((p, n) for p, n in pins.items() if p != pin and self.lef_pins[cell].get(p) == "INPUT")
                missing = [n for _, n in inputs if n not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                text = cell + ":" + pin + "(" + ",".join(f"{p}={memo[n]}" for p, n in inputs) + ")"
                memo[current] = hashlib.sha1(text.encode()).hexdigest()
                stack.pop()
            return memo[net]

        for net in list(self.driver) + [n for n in self.loads if n not in self.driver]:
            signature(net)
        return memo


def read_liberty_functions(paths):
    """Output functions of the combinational cells, as Python expressions over the pin names and M
    (every bit set), from the Liberty files."""
    import gzip

    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            cell = cell_match.group(1)
            start = cell_match.end()
            depth = 1
            position = start
            while depth:
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            sequential = "ff (" in body or "latch (" in body or "statetable" in body
            chunks = re.split(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body)
            for pin, chunk in zip(chunks[1::2], chunks[2::2]):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", chunk)
                direction = re.search(r"\bdirection\s*:\s*(\w+)", chunk)
                if function and direction and direction.group(1) == "output" and not sequential:
                    functions.setdefault(cell, {})[pin] = to_python(function.group(1))
    return functions


def to_python(expression):
    """Liberty's ! * + ^ and parentheses as a Python expression on integers used as bit vectors."""
    if expression.strip() in ("0", "1"):
        return "M" if expression.strip() == "1" else "0"
    items = re.findall(r"[A-Za-z_]\w*|[!*&+|^()']", expression)
    position = 0

    def parse_or():
        nonlocal position
        terms = [parse_xor()]
        while position < len(items) and items[position] in "+|":
            position += 1
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        nonlocal position
        terms = [parse_and()]
        while position < len(items) and items[position] == "^":
            position += 1
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        nonlocal position
        terms = [parse_not()]
        while position < len(items) and (items[position] in "*&" or items[position] == "!"
                                         or items[position] == "(" or re.match(r"\w", items[position])):
            if items[position] in "*&":
                position += 1
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_not():
        nonlocal position
        if items[position] == "!":
            position += 1
            return "(M ^ " + parse_not() + ")"
        if items[position] == "(":
            position += 1
            inner = parse_or()
            position += 1
            result = inner
        else:
            result = items[position]
            position += 1
        while position < len(items) and items[position] == "'":
            position += 1
            result = "(M ^ " + result + ")"
        return result

    return parse_or()


def simulate(flat, functions, values, mask, overrides=None, nets=None):
    """Values of every net for the given values of top inputs, register states and macro outputs
    (bit vectors); values maps ('input', name) / ('register', path) / ('macro', path, pin). With nets
    given, only those nets and their cones are evaluated, and values needs only their leaves."""
    net_value = dict(overrides or {})
    compiled = {}
    visiting = set()

    def value_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in net_value:
                stack.pop()
                continue
            if current.startswith("1'b"):
                net_value[current] = mask if current.endswith("1") else 0
                stack.pop()
                continue
            driver = flat.driver.get(current)
            if driver is None:
                net_value[current] = 0
                stack.pop()
                continue
            path, pin = driver
            if path == "":
                net_value[current] = values[("input", pin)]
                stack.pop()
                continue
            cell, pins = flat.cells[path]
            if SEQUENTIAL.match(cell):
                if cell.startswith("fakeregfile"):
                    net_value[current] = values[("macro", path, pin)]
                else:
                    state = values[("register", path)]
                    net_value[current] = (mask ^ state) if pin.startswith("QN") else state
                stack.pop()
                continue
            if TIE.match(cell):
                net_value[current] = mask if cell.startswith("TIEHI") else 0
                stack.pop()
                continue
            if CLOCK_GATE.match(cell):
                net_value[current] = 0
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if flat.lef_pins[cell].get(p) == "INPUT"}
            missing = [n for n in inputs.values() if n not in net_value]
            if missing:
                if current in visiting:
                    raise SystemExit(f"eco_netlist: combinational loop through {current}")
                visiting.add(current)
                stack.extend(missing)
                continue
            visiting.discard(current)
            key = (cell, pin)
            if key not in compiled:
                compiled[key] = compile(functions[cell][pin], key[0], "eval")
            scope = {p: net_value[n] for p, n in inputs.items()}
            scope["M"] = mask
            net_value[current] = eval(compiled[key], {}, scope) & mask
            stack.pop()
        return net_value[net]

    for net in (list(flat.driver) + list(flat.loads) if nets is None else nets):
        value_of(net)
    return net_value


def cone_leaves(flat, net, limit):
    """The top inputs, register outputs and macro outputs that a net's combinational cone reads, as
    keys of simulate's values, or None if there are more than limit or the cone passes a clock gate."""
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or current.startswith("1'b"):
            continue
        seen.add(current)
        driver = flat.driver.get(current)
        if driver is None:
            return None
        path, pin = driver
        if path == "":
            leaves.add(("input", pin))
        else:
            cell, pins = flat.cells[path]
            if SEQUENTIAL.match(cell):
                leaves.add(("macro", path, pin) if cell.startswith("fakeregfile") else ("register", path))
            elif CLOCK_GATE.match(cell):
                return None
            elif not TIE.match(cell):
                stack.extend(n for p, n in pins.items() if flat.lef_pins[cell].get(p) == "INPUT")
        if len(leaves) > limit:
            return None
    return leaves
