"""Map the fan-in cones of changed registers onto the spare cells of a routed layout."""
import argparse
import csv
import hashlib
import itertools
import re
import sys

from cone_patch import find_drivers, parse_netlist, read_cells, read_text

# Leaves are drawn with these chances of a one, word by word, so that wide AND and OR trees toggle too.
ONE_CHANCES = [(1, 1), (1, 2), (2, 1), (1, 4), (4, 1), (1, 6), (6, 1), (1, 8), (8, 1)]
WORDS_PER_CHANCE = 8
WIDTH = 64 * WORDS_PER_CHANCE * len(ONE_CHANCES)
MASK = (1 << WIDTH) - 1

SPARE_NAME = re.compile(r"^spare_c(\d+)_")

# Spare cells that can give a function, with what each input pin takes: an input of the gate (a to d) or a tie
# cell of the spare's own cluster (0, 1).
SUBSTITUTES = {
    "INV": [("INV", "a"), ("NAND2", "a1"), ("NOR2", "a0"), ("XOR2", "a1"), ("AOI22", "a100"), ("OAI22", "a011")],
    "BUF": [("BUF", "a"), ("XOR2", "a0"), ("AND2", "a1"), ("OR2", "a0")],
    "NAND2": [("NAND2", "ab"), ("AOI22", "ab00"), ("OAI22", "a0b0")],
    "NOR2": [("NOR2", "ab"), ("OAI22", "ab11"), ("AOI22", "a1b1")],
    "AND2": [("AND2", "ab")],
    "OR2": [("OR2", "ab")],
    "XOR2": [("XOR2", "ab")],
    "AOI22": [("AOI22", "abcd")],
    "OAI22": [("OAI22", "abcd")],
}
PINS = {"INV": ["A"], "BUF": ["A"], "AND2": ["A", "B"], "OR2": ["A", "B"], "NAND2": ["A", "B"], "NOR2": ["A", "B"],
        "XOR2": ["A", "B"], "AOI22": ["A1", "A2", "B1", "B2"], "OAI22": ["A1", "A2", "B1", "B2"]}
SPLITS = {"AND2": "NAND2", "OR2": "NOR2"}
SPLIT_DISTANCE = 10.0      # um that a direct AND2 or OR2 may lie beyond an inverter and a NAND2 or NOR2
LATE_DEPTH = 8             # gates below a layout net that make it the late input of the cones


def fail(message):
    sys.exit(f"spare_map.py: {message}")


def function_of(master):
    return re.sub(r"x\d+(p\d+)?(_ASAP7_75t_(R|L|SL))?$", "", master)


# LIBRARY FUNCTIONS
def read_functions(paths):
    """Boolean function of each output pin, as a Python expression over the input pin names."""
    functions = {}
    for path in paths:
        text = read_text(path)
        starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():pin.end() + 3000]
                rest = rest[:rest.find("pin (")] if "pin (" in rest else rest
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", rest)
                if function and re.search(r"direction\s*:\s*output", rest):
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(match.group(1), pin.group(1))] = expression
    return functions


def evaluator(expression):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, "<liberty>", "eval")
    return names, code


# SIGNATURES
def leaf_value(key, seed):
    """Random words for one leaf, the same in every netlist, drawn word by word with the chances above."""
    words = []
    state = hashlib.sha256(f"{seed} {key}".encode()).digest()
    counter = 0

    def draw():
        nonlocal counter
        counter += 1
        return int.from_bytes(hashlib.sha256(state + counter.to_bytes(4, "little")).digest()[:8], "little")

    for ones, zeros in ONE_CHANCES:
        for _ in range(WORDS_PER_CHANCE):
            if ones == zeros:
                word = draw()
            elif ones < zeros:
                word = draw()
                for _ in range(zeros - 1):
                    word &= draw()
            else:
                word = draw()
                for _ in range(ones - 1):
                    word |= draw()
            words.append(word)
    value = 0
    for word in reversed(words):
        value = (value << 64) | word
    return value


class Simulator:
    """Evaluates nets of one netlist, with register, macro and port outputs as random leaves."""

    def __init__(self, instances, drivers, combinational, functions, held, seed):
        self.instances = instances
        self.drivers = drivers
        self.combinational = combinational
        self.functions = functions
        self.held = held
        self.seed = seed
        self.values = {}
        self.compiled = {}
        self.force = None
        self.plain = None

    def leaf_key(self, net):
        if re.fullmatch(r"1'b[01]", net):
            return None
        inst, pin = self.drivers[net]
        if inst == "":
            return f"port {pin}"
        if self.instances[inst][0] not in self.combinational:
            return f"leaf {inst} {pin}"
        return None

    def value(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            if re.fullmatch(r"1'b[01]", net):
                self.values[net] = MASK if net.endswith("1") else 0
                stack.pop()
                continue
            if net not in self.drivers:
                fail(f"net {net} has no driver")
            key = self.leaf_key(net)
            if key is not None:
                port = key.split(" ", 1)[1] if key.startswith("port ") else None
                self.values[net] = self.held[port] if port in self.held else leaf_value(key, self.seed)
                stack.pop()
                continue
            inst, pin = self.drivers[net]
            master, connections = self.instances[inst]
            if self.force is not None:
                plain = self.plain.value(net)
                if plain in (self.force[0], self.force[0] ^ MASK):
                    self.values[net] = MASK if (plain == self.force[0]) == bool(self.force[1]) else 0
                    stack.pop()
                    continue
            if (master, pin) not in self.compiled:
                if (master, pin) not in self.functions:
                    fail(f"no function for {master}/{pin}")
                self.compiled[(master, pin)] = evaluator(self.functions[(master, pin)])
            names, code = self.compiled[(master, pin)]
            missing = [connections[name] for name in names if connections.get(name) not in self.values]
            if any(name not in connections for name in names):
                fail(f"{inst} ({master}) leaves an input of {pin} open")
            if missing:
                stack.extend(missing)
                continue
            arguments = {name: self.values[connections[name]] for name in names}
            if names:
                self.values[net] = eval(code, {}, arguments) & MASK
            else:
                self.values[net] = MASK if eval(code, {}, {}) & 1 else 0
            stack.pop()
        return self.values[start]


# GATE EXPRESSIONS
def expression_of(master, inputs):
    """The function of a cell as a tree of AND, OR, XOR and NOT over its pins, from the kit's naming."""
    function = function_of(master)
    if re.fullmatch(r"INV|CKINV", function):
        return ("not", ("pin", "A"))
    if re.fullmatch(r"BUF|HB\d", function):
        return ("pin", "A")
    match = re.fullmatch(r"(AND|OR|NAND|NOR)([2-5])", function)
    if match:
        operation = "and" if match.group(1) in ("AND", "NAND") else "or"
        tree = (operation, [("pin", letter) for letter in "ABCDE"[:int(match.group(2))]])
        return ("not", tree) if match.group(1).startswith("N") else tree
    match = re.fullmatch(r"(XOR|XNOR)2", function)
    if match:
        tree = ("xor", [("pin", "A"), ("pin", "B")])
        return ("not", tree) if match.group(1) == "XNOR" else tree
    match = re.fullmatch(r"(AO|OA|AOI|OAI)(\d+)", function)
    if match:
        inner, outer = ("and", "or") if match.group(1).startswith("AO") else ("or", "and")
        groups = []
        for index, size in enumerate(int(digit) for digit in match.group(2)):
            letter = "ABCDEFGH"[index]
            pins = [letter] if size == 1 and letter in inputs else [f"{letter}{bit}" for bit in range(1, size + 1)]
            groups.append(("pin", pins[0]) if len(pins) == 1 else (inner, [("pin", pin) for pin in pins]))
        tree = (outer, groups)
        return ("not", tree) if match.group(1).endswith("I") else tree
    return None


def evaluate_tree(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate_tree(tree[1], values)
    results = [evaluate_tree(child, values) for child in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return results[0] ^ results[1]


def checked_expression(master, pin, inputs, functions):
    tree = expression_of(master, inputs)
    if tree is None:
        fail(f"no spare form for {master}")
    names, code = evaluator(functions[(master, pin)])
    if set(names) != set(inputs):
        fail(f"{master} has inputs {names} in its library and {sorted(inputs)} in the netlist")
    for bits in itertools.product((0, 1), repeat=len(names)):
        values = dict(zip(names, bits))
        if evaluate_tree(tree, values) != eval(code, {}, dict(values)) & 1:
            fail(f"the spare form of {master} differs from its library function at {values}")
    return tree


def expand_buses(instances):
    """Split a bus connection such as .rdata_out({a, b}) into one pin a bit, the first being the highest."""
    for master, connections in instances.values():
        for pin, net in list(connections.items()):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{}").split(",")]
                del connections[pin]
                for index, bit in enumerate(bits):
                    if bit:
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit


def layout_depth(instances, drivers, combinational):
    """Gates between each net and the registers, macros and ports that it reads."""
    depth = {}
    for start in drivers:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in depth:
                stack.pop()
                continue
            inst, _ = drivers.get(net, ("", None))
            if not inst or instances[inst][0] not in combinational:
                depth[net] = 0
                stack.pop()
                continue
            master, connections = instances[inst]
            inputs = [input_net for pin, input_net in connections.items() if pin not in combinational[master]
                      and input_net in drivers]
            missing = [input_net for input_net in inputs if input_net not in depth]
            if missing:
                stack.extend(missing)
                continue
            depth[net] = 1 + max((depth[input_net] for input_net in inputs), default=0)
            stack.pop()
    return depth


# POSITIONS
def read_positions(path):
    positions = {}
    units = 1000.0
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    positions[match.group(1).replace("\\", "")] = (int(match.group(2)) / units,
                                                                  int(match.group(3)) / units)
    if not positions:
        fail(f"no placed component in {path}")
    return positions


def main():
    parser = argparse.ArgumentParser(description="Map changed cones onto free spare cells of a layout.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout-netlist", required=True)
    parser.add_argument("--layout-def", required=True)
    parser.add_argument("--spares", required=True, help="spare list of the layout")
    parser.add_argument("--changed", required=True, help="one changed register a line, added ones included")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=["scan_en=0"], help="PORT=VALUE held in both netlists")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--data-pin", default="D")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    combinational, others = read_cells(args.lib)
    functions = read_functions(args.lib)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0

    ports, instances = parse_netlist(args.netlist)
    expand_buses(instances)
    drivers = find_drivers(instances, ports, combinational, others)
    layout_ports, layout_instances = parse_netlist(args.layout_netlist)
    expand_buses(layout_instances)
    layout_drivers = find_drivers(layout_instances, layout_ports, combinational, others)
    positions = read_positions(args.layout_def)

    # SPARES
    spares = {}
    with open(args.spares) as handle:
        for row in csv.DictReader(handle):
            if row["instance"] not in layout_instances:
                fail(f"spare {row['instance']} of {args.spares} is not in {args.layout_netlist}")
            spares[row["instance"]] = {"cell": row["cell"], "function": function_of(row["cell"]),
                                       "x": float(row["x"]), "y": float(row["y"]), "cluster": int(row["cluster"]),
                                       "free": row["state"] == "free"}
    free_count = {}
    for spare in spares.values():
        if spare["free"]:
            free_count[spare["function"]] = free_count.get(spare["function"], 0) + 1

    registers = [line.strip() for line in open(args.changed) if line.strip()]
    added = [register for register in registers if register not in layout_instances]
    for register in registers:
        if register not in instances:
            fail(f"register {register} is not in {args.netlist}")

    # LAYOUT SIGNATURES
    # Every net of the layout driven by logic or a leaf gets a signature. A new net with the signature of a layout
    # net reuses it. A chance match is not trusted: the paired proof of the patched netlist decides.
    layout = Simulator(layout_instances, layout_drivers, combinational, functions, held, args.seed)
    by_signature = {}
    for net, (inst, pin) in layout_drivers.items():
        if inst and SPARE_NAME.match(inst):
            continue
        value = layout.value(net)
        if value in (0, MASK):
            continue
        by_signature.setdefault(value, []).append(net)
    new = Simulator(instances, drivers, combinational, functions, held, args.seed)

    # The new register's output has no partner in the layout, so it stands apart as a leaf of its own.
    flops = {}
    for register in added:
        free = [name for name, spare in spares.items() if spare["free"] and spare["function"].startswith("SDF")]
        if not free:
            fail(f"no free spare flop for {register}")
        neighbours = [name for name in positions if name.startswith(register.split("[")[0] + "[")]
        if not neighbours:
            fail(f"no placed bit of {register.split('[')[0]} to place {register} beside")
        x = sum(positions[name][0] for name in neighbours) / len(neighbours)
        y = sum(positions[name][1] for name in neighbours) / len(neighbours)
        flop = min(free, key=lambda name: abs(spares[name]["x"] - x) + abs(spares[name]["y"] - y))
        nearest = min(neighbours, key=lambda name: abs(positions[name][0] - spares[flop]["x"])
                      + abs(positions[name][1] - spares[flop]["y"]))
        spares[flop]["free"] = False
        flops[register] = {"spare": flop, "reference": nearest}
        positions[register] = (spares[flop]["x"], spares[flop]["y"])

    # CONES
    # Gates become two-input ones that the spares offer, or AOI22 and OAI22 where a pair of ANDs or ORs feeds one
    # NOR or NAND.
    gates = []

    def driver_place(source):
        kind = source[0]
        if kind == "leaf":
            return positions.get(source[1])
        if kind == "existing":
            inst, _ = layout_drivers[source[1]]
            return positions.get(inst) if inst else None
        return None

    def add_gate(function, inputs):
        gates.append({"function": function, "inputs": list(inputs), "loads": []})
        return ("gate", len(gates) - 1)

    def invert(source):
        return ("const", 1 - source[1]) if source[0] == "const" else add_gate("INV", [source])

    def build(tree, pins, visit):
        kind = tree[0]
        if kind == "pin":
            return visit(pins[tree[1]])
        if kind == "not":
            return invert(build(tree[1], pins, visit))
        children = [build(child, pins, visit) for child in tree[1]]
        if kind == "xor":
            constant = [child for child in children if child[0] == "const"]
            other = [child for child in children if child[0] != "const"]
            if len(constant) == 2:
                return ("const", constant[0][1] ^ constant[1][1])
            if constant:
                return invert(other[0]) if constant[0][1] else other[0]
            return add_gate("XOR2", children)
        absorbing = 0 if kind == "and" else 1
        if ("const", absorbing) in children:
            return ("const", absorbing)
        children = list(dict.fromkeys(child for child in children if child[0] != "const"))
        if not children:
            return ("const", 1 - absorbing)
        function = "AND2" if kind == "and" else "OR2"
        while len(children) > 1:
            paired = [add_gate(function, children[index:index + 2]) for index in range(0, len(children) - 1, 2)]
            if len(children) % 2:
                paired.append(children[-1])
            children = paired
        return children[0]

    def make_visit(simulator, late=None):
        """A walk of the new cones. With a late net and its value, the walk gives the cofactor of the cones."""
        sources = {}

        def visit(net):
            if net in sources:
                return sources[net]
            if re.fullmatch(r"1'b[01]", net):
                return ("const", int(net[-1]))
            inst, pin = drivers[net]
            if inst == "":
                fail(f"the cones read port {pin} directly")
            master, connections = instances[inst]
            if inst in flops:
                source = ("leaf", flops[inst]["spare"], pin)
            elif master not in combinational:
                if inst not in layout_instances:
                    fail(f"leaf {inst} of the cones is not in the layout")
                source = ("leaf", inst, pin)
            else:
                value = simulator.value(net)
                matches = [candidate for candidate in by_signature.get(value, []) if late is None
                           or candidate != late]
                inverted = [candidate for candidate in by_signature.get(value ^ MASK, []) if late is None
                            or candidate != late]
                if late is not None and value in (0, MASK):
                    source = ("const", int(value == MASK))
                elif matches:
                    source = ("existing", min(matches, key=lambda candidate: distance_to_cone(candidate)))
                elif inverted:
                    source = add_gate("INV", [("existing", min(inverted, key=distance_to_cone))])
                else:
                    inputs = [name for name in connections if name not in combinational[master]]
                    tree = checked_expression(master, pin, inputs, functions)
                    source = build(tree, connections, visit)
            sources[net] = source
            return source

        return visit

    cone_x = sum(positions[name][0] for name in registers) / len(registers)
    cone_y = sum(positions[name][1] for name in registers) / len(registers)

    def distance_to_cone(net):
        inst, _ = layout_drivers[net]
        x, y = positions.get(inst, (cone_x, cone_y)) if inst else (cone_x, cone_y)
        return abs(x - cone_x) + abs(y - cone_y)

    # LATE NET
    # A first walk finds the layout nets that the cones read. Where the deepest of them lies far down the layout's
    # logic, each cone is split on it (Shannon): both cofactors are built from the other inputs, and the late net
    # only selects between them in the last two gates.
    data_nets = {}
    for register in registers:
        connections = instances[register][1]
        if args.data_pin not in connections:
            fail(f"register {register} has no pin {args.data_pin}")
        data_nets[register] = connections[args.data_pin]
    visit = make_visit(new)
    for net in data_nets.values():
        visit(net)
    depth = layout_depth(layout_instances, layout_drivers, combinational)
    used = {source[1] for gate in gates for source in gate["inputs"] if source[0] == "existing"}
    late = max(used, key=lambda net: (depth[net], net)) if used else None
    if late is not None and depth[late] < LATE_DEPTH:
        late = None
    if late is not None:
        print(f"spare map: cones split on {late}, {depth[late]} gates deep in the layout")
    gates.clear()

    roots = []
    visit = make_visit(new)
    split = []
    for value in (0, 1):
        simulator = Simulator(instances, drivers, combinational, functions, held, args.seed)
        simulator.force = (layout.value(late), value) if late is not None else None
        simulator.plain = new
        split.append((simulator, make_visit(simulator, late)))
    for register, net in data_nets.items():
        layout_register = flops[register]["spare"] if register in flops else register
        if late is None or split[0][0].value(net) == split[1][0].value(net):
            roots.append((layout_register, args.data_pin, visit(net)))
            continue
        low, high = (walk(net) for _, walk in split)
        select = ("existing", late)
        if low[0] == "const" and high[0] == "const":
            fail(f"the data of {register} does not depend on anything but {late}")
        elif low == ("const", 0):
            root = add_gate("AND2", [select, high])
        elif high == ("const", 0):
            root = add_gate("NOR2", [select, invert(low)])
        elif low == ("const", 1):
            root = add_gate("NAND2", [select, invert(high)])
        elif high == ("const", 1):
            root = add_gate("OR2", [select, low])
        else:
            root = add_gate("AOI22", [select, invert(high), add_gate("INV", [select]), invert(low)])
        roots.append((layout_register, args.data_pin, root))

    # MERGES
    def count_loads():
        for gate in gates:
            gate["loads"] = []
        for index, gate in enumerate(gates):
            if gate.get("gone"):
                continue
            for source in gate["inputs"]:
                if source[0] == "gate":
                    gates[source[1]]["loads"].append(index)
        for _, _, source in roots:
            if source[0] == "gate":
                gates[source[1]]["loads"].append("root")

    def single(source, function):
        if source[0] != "gate":
            return None
        gate = gates[source[1]]
        return gate if gate["function"] == function and len(gate["loads"]) == 1 and not gate.get("gone") else None

    def resolve(source):
        while source[0] == "gate" and "alias" in gates[source[1]]:
            source = gates[source[1]]["alias"]
        return source

    changed = True
    while changed:
        changed = False
        for gate in gates:
            gate["inputs"] = [resolve(source) for source in gate["inputs"]]
        roots[:] = [(register, pin, resolve(source)) for register, pin, source in roots]
        count_loads()
        for index, gate in enumerate(gates):
            if gate.get("gone"):
                continue
            if gate["function"] == "INV":
                inner = gate["inputs"][0]
                for function, merged in (("AND2", "NAND2"), ("OR2", "NOR2"), ("NAND2", "AND2"), ("NOR2", "OR2")):
                    below = single(inner, function)
                    if below:
                        gate["function"], gate["inputs"] = merged, below["inputs"]
                        below["gone"] = True
                        changed = True
                        break
                else:
                    below = single(inner, "INV")
                    if below:
                        gate["gone"] = True
                        gate["alias"] = below["inputs"][0]
                        below["gone"] = True
                        changed = True
            elif gate["function"] in ("AND2", "OR2") and all(single(source, "INV") for source in gate["inputs"]):
                below = [single(source, "INV") for source in gate["inputs"]]
                gate["function"] = "NOR2" if gate["function"] == "AND2" else "NAND2"
                gate["inputs"] = below[0]["inputs"] + below[1]["inputs"]
                for item in below:
                    item["gone"] = True
                changed = True
            elif gate["function"] in ("NOR2", "NAND2"):
                function, merged = ("AND2", "AOI22") if gate["function"] == "NOR2" else ("OR2", "OAI22")
                below = [single(source, function) for source in gate["inputs"]]
                if all(below) and free_count.get(merged, 0) > sum(g["function"] == merged for g in gates
                                                                  if not g.get("gone")):
                    gate["function"] = merged
                    gate["inputs"] = below[0]["inputs"] + below[1]["inputs"]
                    for item in below:
                        item["gone"] = True
                    changed = True
            if changed:
                break

    # DEAD GATES
    # A merge can leave a gate that nothing reads any more, which would take a spare for nothing.
    count_loads()
    dead = [gate for gate in gates if not gate.get("gone") and not gate["loads"]]
    while dead:
        for gate in dead:
            gate["gone"] = True
        count_loads()
        dead = [gate for gate in gates if not gate.get("gone") and not gate["loads"]]

    # SPARE CHOICE
    # Gates are placed from the registers back, each on the nearest free spare that can give its function, at the
    # mean of its loads and of the fixed drivers that it reads. An AND2 or OR2 whose nearest spare is far is split
    # into a NAND2 or NOR2 and an inverter, which most clusters can give several times over.
    count_loads()
    root_places = {}
    for register, _, source in roots:
        if source[0] == "gate":
            root_places.setdefault(source[1], []).append(positions[register])
    ties = {}
    for name, spare in spares.items():
        if spare["function"] in ("TIELO", "TIEHI"):
            nets = [net for net in layout_instances[name][1].values()]
            if len(nets) != 1:
                fail(f"tie cell {name} drives {len(nets)} nets")
            ties[(spare["cluster"], "0" if spare["function"] == "TIELO" else "1")] = nets[0]

    def nearest(function, x, y):
        best = None
        for spare_function, pins in SUBSTITUTES[function]:
            for name, spare in spares.items():
                if not spare["free"] or spare["function"] != spare_function:
                    continue
                if any(pin in "01" and (spare["cluster"], pin) not in ties for pin in pins):
                    continue
                cost = (abs(spare["x"] - x) + abs(spare["y"] - y), SUBSTITUTES[function].index((spare_function, pins)),
                        name)
                if best is None or cost < best[0]:
                    best = (cost, name, pins)
        return best

    assigned = {}
    pending = {index for index, gate in enumerate(gates) if not gate.get("gone")}
    while pending:
        ready = [index for index in pending
                 if all(load == "root" or load in assigned for load in gates[index]["loads"])]
        if not ready:
            fail("the patch has a loop")
        for index in sorted(ready):
            gate = gates[index]
            points = list(root_places.get(index, []))
            points += [(spares[assigned[load][0]]["x"], spares[assigned[load][0]]["y"]) for load in gate["loads"]
                       if load != "root"]
            points += [place for place in (driver_place(source) for source in gate["inputs"]) if place]
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            direct = nearest(gate["function"], x, y)
            if gate["function"] in SPLITS:
                inverter, inner = nearest("INV", x, y), nearest(SPLITS[gate["function"]], x, y)
                if inverter and inner and (direct is None or direct[0][0] > max(inverter[0][0], inner[0][0])
                                           + SPLIT_DISTANCE):
                    gates.append({"function": SPLITS[gate["function"]], "inputs": gate["inputs"], "loads": [index]})
                    gate["function"], gate["inputs"] = "INV", [("gate", len(gates) - 1)]
                    pending.add(len(gates) - 1)
                    direct = inverter
            if direct is None:
                fail(f"no free spare can give {gate['function']}")
            _, name, pins = direct
            spares[name]["free"] = False
            assigned[index] = (name, pins)
            pending.discard(index)

    # PATCH
    net_names = {index: f"metal_net_{number}" for number, index in enumerate(sorted(assigned))}

    def source_words(source):
        if source[0] == "gate":
            return [net_names[source[1]], "new", net_names[source[1]], ""]
        if source[0] == "existing":
            return [source[1], "existing", source[1], ""]
        return [f"{source[1]}/{source[2]}", "leaf", source[1], source[2]]

    def braced(word):
        if re.search(r"[{}\\\s]", str(word)):
            fail(f"name {word} can't be written as a Tcl word")
        return "{" + str(word) + "}"

    nets = {}
    for index, (spare, logical) in assigned.items():
        for source in gates[index]["inputs"] + [("gate", index)]:
            words = source_words(source)
            nets[words[0]] = words
        for role in logical:
            if role in "01":
                tie = ties[(spares[spare]["cluster"], role)]
                nets[tie] = [tie, "existing", tie, ""]
    for _, _, source in roots:
        words = source_words(source)
        nets[words[0]] = words
    with open(args.out, "w") as handle:
        handle.write("# Generated by eco/spare_map.py from the synthesized netlist of the changed RTL.\n")
        handle.write("set patch_roots {\n")
        for register, pin, source in roots:
            handle.write(f"    {{{braced(register)} {braced(pin)} {braced(source_words(source)[0])}}}\n")
        handle.write("}\nset patch_nets {\n")
        for words in sorted(nets.values()):
            handle.write("    {" + " ".join(braced(word) for word in words) + "}\n")
        handle.write("}\nset patch_cells {\n")
        for index in sorted(assigned, key=lambda item: assigned[item]):
            gate = gates[index]
            spare, logical = assigned[index]
            pins = []
            for pin, role in zip(PINS[spares[spare]["function"]], logical):
                if role in "01":
                    pins.append((pin, ties[(spares[spare]["cluster"], role)]))
                else:
                    pins.append((pin, source_words(gate["inputs"]["abcd".index(role)])[0]))
            pins.append(("Y", net_names[index]))
            words = " ".join(f"{braced(pin)} {braced(net)}" for pin, net in pins)
            handle.write(f"    {{{braced(spare)} {braced(spares[spare]['cell'])} {{{words}}}}}\n")
        handle.write("}\nset patch_flops {\n")
        for register, flop in flops.items():
            handle.write(f"    {{{braced(flop['spare'])} {braced(register)} {braced(flop['reference'])}}}\n")
        handle.write("}\n")

    used = {}
    for spare, _ in assigned.values():
        used[spares[spare]["function"]] = used.get(spares[spare]["function"], 0) + 1
    for index, (spare, logical) in sorted(assigned.items(), key=lambda item: item[1][0]):
        print(f"spare map: {spare} ({spares[spare]['x']:.1f}, {spares[spare]['y']:.1f}) as "
              f"{gates[index]['function']} with pins {' '.join(logical)}")
    for register, flop in flops.items():
        print(f"spare map: {register} on {flop['spare']}, clocked as {flop['reference']}")
    kinds = {}
    for words in nets.values():
        kinds[words[1]] = kinds.get(words[1], 0) + 1
    print(f"spare map: {len(roots)} registers, {len(assigned)} spare gates ("
          + ", ".join(f"{count} {function}" for function, count in sorted(used.items())) + "), nets "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()
