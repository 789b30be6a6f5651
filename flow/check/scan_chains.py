import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\[\d+:\d+\]|\d+|[(){},;.=:]|\S")

# cells that pass a scan bit on, and whether they invert it
PASSING = [
    (re.compile(r"sg13g2_(buf|dlygate4sd\d|dlygate\d+sd\d|dlygate)_\d+$"), ("A",), False),
    (re.compile(r"sg13g2_inv_\d+$"), ("A",), True),
    (re.compile(r"sg13g2_and2_\d+$"), ("A", "B"), False),
]
# Cells between two flops of a chain: the engine's routed repairs on the
# maximum RC put more than 12 buffers and delay cells on one scan net.
SEARCH_DEPTH = 64


class Unreadable(Exception):
    pass


def liberty_directions(path):
    directions = {}
    cell = None
    pin = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                directions[cell] = {}
                continue
            found = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*direction\s*:\s*"?(\w+)"?\s*;', line)
            if found and cell and pin:
                directions[cell][pin] = found.group(1)
    return directions


def tokens_of(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


def statements(tokens):
    statement = []
    for token in tokens:
        statement.append(token)
        if token == ";" or token == "endmodule":
            yield statement
            statement = []
    if statement and statement != ["endmodule"]:
        raise Unreadable(f"text after the last statement: {' '.join(statement[:8])}")


def expression_bits(tokens, widths):
    """Net names, most significant bit first, of a connection's expression."""
    if tokens and tokens[0] == "{":
        if tokens[-1] != "}":
            raise Unreadable(f"unclosed concatenation: {' '.join(tokens[:6])}")
        bits = []
        part = []
        for token in tokens[1:-1]:
            if token == ",":
                bits += expression_bits(part, widths)
                part = []
            else:
                part.append(token)
        return bits + expression_bits(part, widths)
    if len(tokens) != 1:
        raise Unreadable(f"connection not understood: {' '.join(tokens)}")
    name = tokens[0]
    if re.match(r"\d+'", name):
        return [f"const:{name}"]
    if name in widths:
        high, low = widths[name]
        return [f"{name}[{index}]" for index in range(high, low - 1, -1)]
    return [name]


def read_modules(path):
    modules = {}
    module = None
    for statement in statements(tokens_of(path)):
        head = statement[0]
        if head == "module":
            module = {"name": statement[1], "ports": {}, "widths": {}, "instances": [], "assigns": []}
            modules[module["name"]] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            raise Unreadable(f"{path}: statement outside a module: {' '.join(statement[:6])}")
        elif head in ("input", "output", "inout", "wire"):
            width = None
            names = statement[1:-1]
            if names and re.match(r"\[\d+:\d+\]", names[0]):
                high, low = map(int, names[0][1:-1].split(":"))
                width = (high, low)
                names = names[1:]
            for name in names:
                if name == ",":
                    continue
                if width:
                    module["widths"][name] = width
                if head != "wire":
                    module["ports"][name] = head
        elif head == "assign":
            if len(statement) != 5 or statement[2] != "=":
                raise Unreadable(f"{path}: assignment not understood: {' '.join(statement)}")
            module["assigns"].append((statement[1], statement[3]))
        elif len(statement) >= 4 and statement[2] == "(":
            connections = {}
            body = statement[3:-2]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    raise Unreadable(f"{path}: instance {statement[1]} not understood near {' '.join(body[index:index + 6])}")
                pin = body[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                connections[pin] = body[index + 3:end]
                index = end + 1
            module["instances"].append((statement[0], statement[1], connections))
        else:
            raise Unreadable(f"{path}: statement not understood: {' '.join(statement[:8])}")
    return modules


class Design:
    def __init__(self, modules, directions, top):
        self.parent = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.cells = {}
        self.flatten(modules, directions, modules[top], "")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def flatten(self, modules, directions, module, prefix):
        for left, right in module["assigns"]:
            self.join(prefix + left, prefix + right)
        for kind, name, connections in module["instances"]:
            if kind in modules:
                child = modules[kind]
                for pin, expression in connections.items():
                    if pin not in child["ports"]:
                        raise Unreadable(f"{prefix}{name}: {kind} has no port {pin}")
                    outer = expression_bits(expression, module["widths"])
                    inner = expression_bits([pin], child["widths"])
                    if len(outer) != len(inner):
                        raise Unreadable(f"{prefix}{name}.{pin}: {len(outer)} bits against {len(inner)}")
                    for outside, inside in zip(outer, inner):
                        if not outside.startswith("const:"):
                            self.join(prefix + outside, f"{prefix}{name}/{inside}")
                self.flatten(modules, directions, child, f"{prefix}{name}/")
                continue
            if kind not in directions:
                raise Unreadable(f"{prefix}{name}: no Liberty cell {kind}")
            instance = prefix + name
            self.cells[instance] = (kind, {})
            for pin, expression in connections.items():
                if pin not in directions[kind]:
                    raise Unreadable(f"{instance}: {kind} has no pin {pin}")
                bits = expression_bits(expression, module["widths"])
                role = self.drivers if directions[kind][pin] == "output" else self.loads
                for index, bit in enumerate(reversed(bits)):
                    if bit.startswith("const:"):
                        continue
                    name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    self.cells[instance][1][name] = prefix + bit
                    role[prefix + bit].append((instance, name))

    def settle(self):
        loads = defaultdict(list)
        drivers = defaultdict(list)
        for net, pins in self.loads.items():
            loads[self.find(net)] += pins
        for net, pins in self.drivers.items():
            drivers[self.find(net)] += pins
        self.loads, self.drivers = loads, drivers

    def next_stops(self, net, ports):
        """Scan inputs or output ports that a net reaches through buffers, inverters and clamps."""
        found = []
        frontier = [(self.find(net), False)]
        for _ in range(SEARCH_DEPTH):
            following = []
            for current, inverted in frontier:
                if current in ports:
                    found.append((ports[current], inverted))
                for instance, pin in self.loads.get(current, []):
                    kind, pins = self.cells[instance]
                    if pin == "SCD":
                        found.append((instance, inverted))
                        continue
                    for pattern, inputs, inverting in PASSING:
                        if pattern.match(kind) and pin in inputs:
                            output = pins.get("X") or pins.get("Y")
                            if output:
                                following.append((self.find(output), inverted != inverting))
            frontier = following
            if not frontier:
                break
        return found


def trace(design, chains):
    ports = {design.find(f"scan_out[{chain}]"): f"scan_out[{chain}]" for chain in range(chains)}
    results = []
    visited = set()
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        length = 0
        inverted = False
        while True:
            stops = design.next_stops(net, ports)
            if len(stops) != 1:
                names = ", ".join(stop for stop, _ in stops[:4]) or "nothing"
                return results, f"chain {chain} after {length} flops: {net} reaches {names}"
            stop, flip = stops[0]
            inverted = inverted != flip
            if stop.startswith("scan_out["):
                if stop != f"scan_out[{chain}]":
                    return results, f"chain {chain} ends at {stop}"
                drivers = design.drivers.get(design.find(stop), [])
                if len(drivers) != 1:
                    names = ", ".join(instance for instance, _ in drivers)
                    return results, f"chain {chain}: {stop} has {len(drivers)} drivers ({names})"
                break
            if stop in visited:
                return results, f"chain {chain} comes back to {stop}"
            visited.add(stop)
            length += 1
            kind, pins = design.cells[stop]
            if "Q" in pins:
                net = pins["Q"]
            elif "Q_N" in pins:
                net = pins["Q_N"]
                inverted = not inverted
            else:
                return results, f"chain {chain}: {stop} has no output connected"
        results.append((chain, length, inverted))
    scan_flops = [name for name, (kind, pins) in design.cells.items() if "SCD" in pins]
    outside = [name for name in scan_flops if name not in visited]
    if outside:
        return results, f"{len(outside)} scan flops on no chain, such as {outside[0]}"
    return results, None


def main(arguments):
    if len(arguments) < 5:
        print("usage: scan_chains.py TOP.v ENGINE.v CHAINS PLUSARGS_OUT LIBERTY...")
        return 2
    top_netlist, engine_netlist, chains, output = arguments[:4]
    try:
        directions = {}
        for liberty in arguments[4:]:
            directions.update(liberty_directions(liberty))
        modules = read_modules(engine_netlist)
        modules.update(read_modules(top_netlist))
        if "ide_tx" not in modules or "ide_engine" not in modules:
            raise Unreadable("the netlists lack ide_tx or ide_engine")
        design = Design(modules, directions, "ide_tx")
        design.settle()
    except (OSError, Unreadable, IndexError) as error:
        print(f"scan chains: cannot read the netlists: {error}")
        print("SCAN FAIL")
        return 2
    results, problem = trace(design, int(chains))
    for chain, length, inverted in results:
        print(f"scan chain {chain}: {length} flops{', inverting' if inverted else ''}")
    if problem:
        print(f"scan chains: {problem}")
        print("SCAN FAIL")
        return 1
    with open(output, "w") as stream:
        lengths = ",".join(str(length) for _, length, _ in results)
        inverts = ",".join(str(int(inverted)) for _, _, inverted in results)
        stream.write(f"+lengths={lengths} +inverts={inverts}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
