"""Cut the fan-in cones of changed registers out of a synthesized netlist, as a patch for the layout."""
import argparse
import gzip
import hashlib
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_cells(paths):
    """Output pins of each combinational cell, and the names of all other cells."""
    combinational = {}
    others = set()
    for path in paths:
        text = read_text(path)
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell|\bbus\s*\(", body):
                others.add(name)
                continue
            outputs = []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():pin.end() + 400]
                if re.match(r"[^}]*?direction\s*:\s*output", rest, re.S):
                    outputs.append(pin.group(1))
            combinational[name] = outputs
    return combinational, others


def parse_netlist(path):
    """Instances with their pin connections, and the top-level ports."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    token = r"(\\\S+|[A-Za-z_][\w$]*)"
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            direction, msb, lsb = match.group(1), match.group(3), match.group(4)
            for name in match.group(5).split(","):
                name = name.strip()
                if msb is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if first in KEYWORDS:
            if first == "assign":
                sys.exit(f"cone_patch.py: assign statements are not handled: {statement[:80]}")
            continue
        match = re.match(token + r"\s+" + token + r"\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"cone_patch.py: unparsed statement: {statement[:120]}")
        master, name, pins = match.group(1), match.group(2), match.group(3)
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            net = pin.group(2).strip()
            if net:
                connections[pin.group(1)] = net[1:].strip() if net.startswith("\\") else net
        instances[name] = (master, connections)
    return ports, instances


def find_drivers(instances, ports, combinational, others):
    """The driving instance and pin of every net; top-level inputs drive their own nets."""
    drivers = {}
    for name, (master, connections) in instances.items():
        if master in combinational:
            outputs = combinational[master]
        elif master in others:
            outputs = None
        elif not connections:
            continue
        else:
            sys.exit(f"cone_patch.py: cell {master} of {name} is in no library")
        for pin, net in connections.items():
            if outputs is None and not re.fullmatch(r"Q|QN|GCLK|rdata_out\[\d+\]|rdata_out", pin):
                continue
            if outputs is not None and pin not in outputs:
                continue
            if net in drivers:
                sys.exit(f"cone_patch.py: net {net} has two drivers")
            drivers[net] = (name, pin)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("", name)
    return drivers


def structure_hashes(instances, drivers, combinational):
    """A hash of each net's logic in terms of registers, ports and constants, equal for equal structure."""
    hashes = {}

    def leaf_text(net):
        if re.fullmatch(r"1'b[01]", net):
            return "constant " + net[-1]
        if net not in drivers:
            return "undriven " + net
        inst, pin = drivers[net]
        if inst == "":
            return "port " + pin
        if instances[inst][0] not in combinational:
            return f"leaf {inst} {pin}"
        return None

    for start in drivers:
        if start in hashes:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in hashes:
                stack.pop()
                continue
            text = leaf_text(net)
            if text is not None:
                hashes[net] = hashlib.sha256(text.encode()).hexdigest()
                stack.pop()
                continue
            inst, out_pin = drivers[net]
            master, connections = instances[inst]
            inputs = sorted((pin, input_net) for pin, input_net in connections.items() if pin not in combinational[master])
            missing = [input_net for _, input_net in inputs if input_net not in hashes]
            if missing:
                stack.extend(missing)
                continue
            # Drive strength and threshold voltage do not count, a buffer passes its input's hash, an inverter
            # marks it, and an inverter pair cancels. Inputs of a symmetric gate are compared as a set.
            function = re.sub(r"x\d+(p\d+)?(_ASAP7_75t_(R|L|SL))?$", "", master)
            if function in ("BUF", "HB1", "HB2", "HB3", "HB4") and len(inputs) == 1:
                hashes[net] = hashes[inputs[0][1]]
            elif function == "INV" and len(inputs) == 1:
                value = hashes[inputs[0][1]]
                hashes[net] = value[1:] if value.startswith("!") else "!" + value
            else:
                if re.fullmatch(r"(AND|OR|NAND|NOR|XOR|XNOR)\d+", function):
                    text = f"{function} {out_pin} " + " ".join(sorted(hashes[input_net] for _, input_net in inputs))
                else:
                    text = f"{function} {out_pin} " + " ".join(f"{pin}={hashes[input_net]}" for pin, input_net in inputs)
                hashes[net] = hashlib.sha256(text.encode()).hexdigest()
            stack.pop()
    return hashes


def main():
    parser = argparse.ArgumentParser(description="Write the fan-in cones of changed registers as a layout patch.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout-netlist", required=True, help="netlist written from the layout")
    parser.add_argument("--changed", required=True, help="one changed register a line")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--data-pin", default="D")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    combinational, others = read_cells(args.lib)
    ports, instances = parse_netlist(args.netlist)
    registers = [line.strip() for line in open(args.changed) if line.strip()]
    if not registers:
        sys.exit("cone_patch.py: no changed register listed")

    # DRIVERS AND STRUCTURE
    drivers = find_drivers(instances, ports, combinational, others)
    hashes = structure_hashes(instances, drivers, combinational)
    layout_ports, layout_instances = parse_netlist(args.layout_netlist)
    layout_drivers = find_drivers(layout_instances, layout_ports, combinational, others)
    layout_hashes = structure_hashes(layout_instances, layout_drivers, combinational)

    # A net of the layout with the same structure is reused. The layout's own netlist is hashed, because repair
    # has buffered, resized and inverted its nets since synthesis.
    reusable = {}
    for net, value in sorted(layout_hashes.items()):
        driver = layout_drivers.get(net)
        if driver and driver[0] and layout_instances[driver[0]][0] in combinational:
            reusable.setdefault(value, net)

    # CONES
    cells = {}
    nets = {}

    def leaf_of(net):
        if re.fullmatch(r"1'b[01]", net):
            return {"kind": "constant", "value": int(net[-1])}
        if net not in drivers:
            sys.exit(f"cone_patch.py: net {net} has no driver")
        inst, pin = drivers[net]
        if inst == "":
            return {"kind": "port", "name": pin}
        if instances[inst][0] in combinational:
            return None
        return {"kind": "leaf", "instance": inst, "pin": pin}

    def visit(net):
        if net in nets:
            return
        leaf = leaf_of(net)
        if leaf is not None:
            nets[net] = leaf
            return
        if hashes[net] in reusable:
            nets[net] = {"kind": "existing", "name": reusable[hashes[net]]}
            return
        nets[net] = {"kind": "new", "name": f"{args.prefix}net_{len(nets)}"}
        inst, _ = drivers[net]
        if inst in cells:
            return
        master, connections = instances[inst]
        cells[inst] = {"name": f"{args.prefix}{len(cells)}", "master": master, "pins": connections}
        for pin, input_net in connections.items():
            if pin not in combinational[master]:
                visit(input_net)

    roots = []
    for register in registers:
        if register not in instances:
            sys.exit(f"cone_patch.py: register {register} is not in the netlist")
        master, connections = instances[register]
        if args.data_pin not in connections:
            sys.exit(f"cone_patch.py: register {register} has no pin {args.data_pin}")
        visit(connections[args.data_pin])
        roots.append({"register": register, "pin": args.data_pin, "net": connections[args.data_pin]})

    def braced(word):
        if re.search(r"[{}\\\s]", str(word)):
            sys.exit(f"cone_patch.py: name {word} can't be written as a Tcl word")
        return "{" + str(word) + "}"

    with open(args.out, "w") as handle:
        handle.write("# Generated by eco/cone_patch.py from the synthesized netlist of the changed RTL.\n")
        handle.write("set patch_roots {\n")
        for root in roots:
            handle.write(f"    {{{braced(root['register'])} {braced(root['pin'])} {braced(root['net'])}}}\n")
        handle.write("}\nset patch_nets {\n")
        for source, net in sorted(nets.items()):
            if net["kind"] == "leaf":
                words = [source, "leaf", net["instance"], net["pin"]]
            elif net["kind"] == "constant":
                words = [source, "constant", net["value"], ""]
            else:
                words = [source, net["kind"], net["name"], ""]
            handle.write("    {" + " ".join(braced(word) for word in words) + "}\n")
        handle.write("}\nset patch_cells {\n")
        for source, cell in cells.items():
            # An output that the cones do not read stays unconnected.
            pins = " ".join(f"{braced(pin)} {braced(net)}" for pin, net in sorted(cell["pins"].items()) if net in nets)
            handle.write(f"    {{{braced(cell['name'])} {braced(cell['master'])} {{{pins}}}}}\n")
        handle.write("}\n")
    kinds = {}
    for net in nets.values():
        kinds[net["kind"]] = kinds.get(net["kind"], 0) + 1
    print(f"cone patch: {len(roots)} registers, {len(cells)} cells, nets "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()
