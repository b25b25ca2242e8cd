import re

SCAN_FLOP = re.compile(r"^SDFH")
TIE_CELL = re.compile(r"^TIE(LO|HI)")
LINK_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


def read_view(path):
    chains = []
    total = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chains" and len(words) == 4 and total is None:
                total = (int(words[1]), int(words[3]))
            elif words[0] == "chain" and len(words) == 7 and int(words[1]) == len(chains):
                chains.append({"clock": words[2], "in": words[3], "out": words[4], "length": int(words[5]),
                               "polarity": int(words[6]), "flops": []})
            elif len(words) == 3 and chains and words[0].isdigit() and words[2] in ("0", "1"):
                chains[-1]["flops"].append((int(words[0]), words[1], int(words[2])))
            else:
                raise ValueError(f"cannot read line {number} of {path}")
    if total is None or not chains:
        raise ValueError(f"no chains in {path}")
    return total, chains


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    """Cells with their pins, and the nets that each net drives through assignments."""
    with open(path) as file:
        text = file.read()
    module = re.search(r"^module\s.*?^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"no module in {path}")
    body = module.group(0)
    cells = {}
    loads = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\w\S*)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {pin: unescape(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins)}
        cells[unescape(name)] = (master, connections)
        for pin, net in connections.items():
            loads.setdefault(net, []).append((unescape(name), pin))
    aliases = {}
    for target, source in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", body, re.M):
        aliases.setdefault(unescape(source), []).append(unescape(target))
    if not cells:
        raise ValueError(f"no cells in {path}")
    outputs = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\S+?)\s*;", body, re.M))
    return cells, loads, aliases, outputs


def idle(name, cells, loads, aliases, outputs):
    """A spare flop: its clock driven by a tie cell and its output driving nothing."""
    _, connections = cells[name]
    clock = connections.get("CLK")
    tied = clock is not None and any(TIE_CELL.match(cells[cell][0]) for cell, pin in loads.get(clock, [])
                                     if cell in cells and pin in ("L", "H"))
    output = connections.get("QN")
    unloaded = output is None or (loads.get(output) == [(name, "QN")] and output not in aliases
                                  and re.sub(r"\[\d+\]$", "", output) not in outputs)
    return tied and unloaded


def link_ends(net, parity, scan_out, cells, loads, aliases):
    ends = []
    todo = [(net, parity)]
    seen = set()
    while todo:
        net, parity = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == scan_out:
            ends.append((scan_out, parity))
        todo += [(alias, parity) for alias in aliases.get(net, [])]
        for name, pin in loads.get(net, []):
            master, connections = cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                ends.append((name, parity))
            elif LINK_CELL.match(master) and pin == "A" and "Y" in connections:
                todo.append((connections["Y"], parity ^ bool(INVERTING.match(master))))
    return ends


def check_scan(view_path, netlist_path):
    (count, total), chains = read_view(view_path)
    cells, loads, aliases, outputs = read_netlist(netlist_path)
    results = []
    broken = []
    listed = {}
    for index, chain in enumerate(chains):
        for _, flop, _ in chain["flops"]:
            listed.setdefault(flop, []).append(index)
    for index, chain in enumerate(chains):
        net, parity = chain["in"], 0
        positions = [flop[0] for flop in chain["flops"]]
        if positions != list(range(1, chain["length"] + 1)):
            broken.append(f"chain {index} lists {len(positions)} flops for a length of {chain['length']}, "
                          f"not at the positions 1 to {chain['length']}")
        for position, (_, flop, polarity) in enumerate(chain["flops"] + [(0, chain["out"], chain["polarity"])], 1):
            ends = link_ends(net, parity, chain["out"], cells, loads, aliases)
            if ends != [(flop, polarity)]:
                found = ", ".join(f"{end} at polarity {int(value)}" for end, value in ends) or "no scan input"
                broken.append(f"chain {index} link {position} from {net} reaches {found}, "
                              f"where the view has {flop} at polarity {polarity}")
                break
            if flop == chain["out"]:
                break
            if flop not in cells or "QN" not in cells[flop][1]:
                broken.append(f"chain {index} flop {flop} has no QN in the netlist")
                break
            net, parity = cells[flop][1]["QN"], not polarity
    for line in broken[:10]:
        print(f"scan {line}")
    results.append((not broken, f"{len(chains) - len({line.split()[1] for line in broken})} of {len(chains)} chains "
                    f"follow the routed netlist from scan_in to scan_out, {len(broken)} faults"))

    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    idle_flops = {name for name in scan_flops - set(listed) if idle(name, cells, loads, aliases, outputs)}
    scan_flops -= idle_flops
    twice = sorted(name for name, indices in listed.items() if len(indices) > 1)
    missing = sorted(scan_flops - set(listed))
    unknown = sorted(set(listed) - scan_flops)
    for name in (twice + missing + unknown)[:10]:
        print(f"scan flop {name}: in chains {listed.get(name, 'none')}")
    results.append((not (twice or missing or unknown) and count == len(chains) and total == len(listed),
                    f"{len(listed)} flops in {len(chains)} chains (the view counts {total} in {count}) against "
                    f"{len(scan_flops)} scan flops in the netlist, {len(twice)} listed twice, {len(missing)} on no "
                    f"chain, {len(unknown)} not scan flops, {len(idle_flops)} idle flops outside (clock tied, "
                    f"output unloaded)"))
    return results


# LAYOUT'S CHAIN LIST
def read_chain_list(path):
    """The chains as the layout stitched them: a line 'chain INDEX CLOCK LENGTH', then one flop a line."""
    chains = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 4 and words[1] == str(len(chains)) and words[3].isdigit():
                chains.append({"clock": words[2], "length": int(words[3]), "flops": []})
            elif len(words) == 1 and chains and line[:1].isspace():
                chains[-1]["flops"].append(words[0].replace("\\", ""))
            else:
                raise ValueError(f"cannot read line {number} of {path}")
    if not chains:
        raise ValueError(f"no chains in {path}")
    return chains


def check_chain_list(view_path, list_path):
    _, chains = read_view(view_path)
    stitched = read_chain_list(list_path)
    differ = []
    for index in range(max(len(chains), len(stitched))):
        if index >= len(chains) or index >= len(stitched):
            differ.append(f"chain {index} is in only one of the two")
            continue
        view = [flop for _, flop, _ in chains[index]["flops"]]
        layout = stitched[index]["flops"]
        if len(layout) != stitched[index]["length"]:
            differ.append(f"chain {index} of the layout's list has {len(layout)} flops for a length of "
                          f"{stitched[index]['length']}")
        elif chains[index]["clock"] != stitched[index]["clock"] or view != layout:
            position = next((at for at, (one, other) in enumerate(zip(view, layout), 1) if one != other),
                            min(len(view), len(layout)) + 1)
            differ.append(f"chain {index} on {chains[index]['clock']} differs from the layout's on "
                          f"{stitched[index]['clock']} at position {position} of {len(view)} and {len(layout)}")
    for line in differ[:10]:
        print(f"scan {line}")
    return [(not differ, f"{len(chains)} chains of the view against {len(stitched)} in the layout's list "
             f"{list_path}, {len(differ)} differ in clock, order or length")]
