#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 47.0          # percent of the core, at the floorplan
UTILIZATION_SPREAD = 5.0    # points that repair may add, or area that snapping may lose
ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
CHANNEL = (8.0, 12.0)       # um between the pin edges of a macro pair
MIN_HALO = 1.0              # um
SCAN_CHAINS = {"clk": 15, "pclk": 1}
ROUTING_LAYERS = ("M2", "M7")
M7_PERIOD, M7_RESERVED = 120, 40
EDGES = {
    "west": ["mesh_wr_*"],
    "east": ["bisnp_*", "birsp_*", "rwd_*"],
    "south": ["apb_*", "pclk", "presetn", "clk", "rst_n", "scan_*", "test_mode"],
}
SETTINGS = {
    "CORE_UTILIZATION": "47",
    "CORE_ASPECT": "1.6",
    "MIN_ROUTING_LAYER": "M2",
    "MAX_ROUTING_LAYER": "M7",
    "SCAN_CHAINS": "16",
    "M7_RESERVED_PERIOD": "120",
    "M7_RESERVED_TRACKS": "40",
}
PASS_THROUGH = {"A": "Y", "CLK": "GCLK"}   # buffer, inverter and clock gate pins on clock and scan paths


class Check:
    def __init__(self):
        self.names = {}

    def expect(self, name, ok, message):
        failures = self.names.setdefault(name, [])
        if not ok:
            failures.append(message)

    def report(self):
        failed = 0
        for name, failures in self.names.items():
            for message in failures[:5]:
                print(f"FAIL {name}: {message}")
            if len(failures) > 5:
                print(f"FAIL {name}: ... and {len(failures) - 5} more")
            failed += bool(failures)
        print(f"floorplan check: {len(self.names) - failed} passed, {failed} failed")
        return 1 if failed else 0


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^(?:export\s+)?([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    sizes, outputs, pitches, grid = {}, defaultdict(set), {}, 0.001
    macro = layer = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "LAYER" and len(words) == 2 and macro is None:
                layer = words[1]
            elif words[0] == "PITCH" and layer and layer not in pitches:
                pitches[layer] = float(words[1])
            elif words[0] == "MANUFACTURINGGRID":
                grid = float(words[1])
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = pin = None
    return sizes, outputs, pitches, grid


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": [], "wires": []}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = tuple(int(words[i]) for i in (2, 3, 6, 7))
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
            continue
        statement += " " + line.strip()
        if not line.rstrip().endswith(";"):
            continue
        words, statement = statement.split(), ""
        if section == "COMPONENTS":
            status = next(i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "UNPLACED", "COVER"))
            location = (int(words[status + 2]), int(words[status + 3])) if words[status] != "UNPLACED" else None
            design["components"][words[1]] = (words[2], location, words[status + 5] if location else None)
        elif section == "PINS":
            text = " ".join(words)
            layer = re.search(r"\+ LAYER (\S+)", text)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            use = re.search(r"\+ USE (\S+)", text)
            design["pins"][words[1]] = (layer.group(1) if layer else None,
                                        (int(place.group(1)), int(place.group(2))) if place else None,
                                        use.group(1) if use else "SIGNAL")
        elif section == "NETS":
            text = " ".join(words)
            design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
            design["wires"] += [(words[1], layer) for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", text)]
        elif section == "BLOCKAGES" and "LAYER" in words and "RECT" in words:
            rect = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["blockages"].append((words[words.index("LAYER") + 1], tuple(rect[-4:])))
        elif section == "SPECIALNETS":
            for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE ((?:\( \S+ \S+ \) ?)+)",
                                                   " ".join(words)):
                coordinates = re.findall(r"\( (\S+) (\S+) \)", points)
                design["wires"].append(("supply", layer, int(width), coordinates))
    return design


def macro_boxes(design, sizes, master):
    boxes = {}
    for name, (cell, location, orient) in design["components"].items():
        if cell == master:
            width, height = (round(value * design["units"]) for value in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (location[0], location[1], location[0] + width, location[1] + height, orient)
    return boxes


def check_outline(check, design, sizes, settings):
    for key, value in SETTINGS.items():
        check.expect("settings", settings.get(key) == value, f"{key} is {settings.get(key)!r}, the target is {value}")
    units = design["units"]
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + round(0.27 * units))
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    check.expect("aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                 f"core is {width / units:.1f} x {height / units:.1f} um, aspect {aspect:.3f}, target {ASPECT} within 5%")
    area = 0.0
    for cell, location, _ in design["components"].values():
        if cell not in sizes:
            check.expect("cells", False, f"cell {cell} is in no LEF")
            continue
        if not cell.startswith(("FILLER", "DECAP")):
            area += sizes[cell][0] * sizes[cell][1]
    utilization = 100 * area / (width * height / units / units)
    check.expect("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_SPREAD,
                 f"cells, taps and macros fill {utilization:.1f}% of the core, target {UTILIZATION}% "
                 f"within {UTILIZATION_SPREAD} points")
    return core


def check_macros(check, design, sizes, grid, settings, core):
    units, master = design["units"], settings["MACRO_MASTER"]
    boxes = macro_boxes(design, sizes, master)
    check.expect("macros", len(boxes) == 20, f"{len(boxes)} instances of {master}, expected 20")
    step = round(grid * units)
    halo = float(settings.get("MACRO_HALO", 0))
    check.expect("halo", halo >= MIN_HALO, f"MACRO_HALO is {halo} um, at least {MIN_HALO} um is needed")
    rows = {"north": core[3], "south": core[1]}
    for bank, edge in ((0, "north"), (1, "south")):
        members = []
        for name, box in boxes.items():
            match = re.search(settings["MACRO_BANK_REGEXP"], name)
            if match and int(match.group(1)) == bank:
                members.append((box, name))
        members.sort()
        edge_y = [box[3] if edge == "north" else box[1] for box, _ in members]
        check.expect("macro rows", len(members) == 10 and all(abs(y - rows[edge]) < 0.3 * units for y in edge_y),
                     f"bank {bank} must be 10 macros flush with the {edge} core edge: {len(members)} found at {edge_y}")
        slices = []
        for name in [name for _, name in members]:
            data = re.search(settings["MACRO_DATA_REGEXP"], name)
            slices.append(int(data.group(1)) if data else 8 if re.search(settings["MACRO_MASK_REGEXP"], name) else 9)
        check.expect("slice order", slices == list(range(10)),
                     f"bank {bank} runs {slices} from west to east, expected data 0 to 7, mask, parity")
        for index, (box, name) in enumerate(members):
            expected = "FN" if index % 2 == 0 else "N"
            check.expect("orientation", box[4] == expected, f"{name} is {box[4]}, expected {expected} (pair member {index % 2})")
            check.expect("grid", box[0] % step == 0 and box[1] % step == 0, f"{name} is off the manufacturing grid")
            if index % 2:
                channel = (box[0] - members[index - 1][0][2]) / units
                check.expect("channel", CHANNEL[0] <= channel <= CHANNEL[1],
                             f"channel left of {name} is {channel:.2f} um, expected {CHANNEL[0]} to {CHANNEL[1]}")
    keepout = round(halo * units)
    intruders = []
    for name, (cell, location, _) in design["components"].items():
        if cell == master or location is None:
            continue
        width, height = (round(value * units) for value in sizes.get(cell, (0, 0)))
        for box in boxes.values():
            if (location[0] < box[2] + keepout and location[0] + width > box[0] - keepout
                    and location[1] < box[3] + keepout and location[1] + height > box[1] - keepout):
                intruders.append(name)
    check.expect("halo", not intruders, f"{len(intruders)} cells inside the macro halos, such as {intruders[:3]}")
    return boxes


def check_pins(check, design, boxes):
    die, units = design["die"], design["units"]
    south_row_end = max(box[2] for box in boxes.values() if box[1] < (die[1] + die[3]) / 2)
    for name, (layer, location, use) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        if location is None:
            check.expect("pins", False, f"port {name} is not placed")
            continue
        x, y = location
        edges = {"west": x <= die[0] + units, "east": x >= die[2] - units, "south": y <= die[1] + units}
        wanted = [edge for edge, patterns in EDGES.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if len(wanted) != 1:
            check.expect("pins", False, f"port {name} belongs to no interface edge")
            continue
        check.expect("pins", edges[wanted[0]], f"port {name} is at ({x / units:.2f}, {y / units:.2f}), not on the {wanted[0]} edge")
        if wanted[0] == "south":
            check.expect("pins", x > south_row_end, f"port {name} is west of the end of the southern macro row")
        low, high = ROUTING_LAYERS
        check.expect("layers", layer and int(low[1:]) <= int(layer[1:]) <= int(high[1:]),
                     f"port {name} is on {layer}, outside {low} to {high}")


def check_m7(check, design, pitches):
    units, die = design["units"], design["die"]
    pitch = round(pitches["M7"] * units)
    stripes = sorted(rect for layer, rect in design["blockages"] if layer == "M7")
    check.expect("M7 stripes", len(stripes) >= 2, "no reserved M7 stripes as routing blockages")
    if len(stripes) < 2:
        return
    # A stripe at either edge may be cut at the last M7 track inside the die.
    full = [rect for rect in stripes if rect[0] > die[0] + pitch and rect[2] < die[2] - pitch]
    period = M7_PERIOD * pitch
    check.expect("M7 stripes", all(rect[2] - rect[0] == M7_RESERVED * pitch for rect in full),
                 f"a reserved M7 stripe is not {M7_RESERVED} tracks wide")
    check.expect("M7 stripes", all(rect[1] <= die[1] and rect[3] >= die[3] for rect in stripes),
                 "a reserved M7 stripe does not span the die height")
    starts = [rect[0] for rect in stripes]
    check.expect("M7 stripes", all(b - a == period for a, b in zip(starts, starts[1:]))
                 and starts[0] < die[0] + period and stripes[-1][2] > die[2] - period,
                 f"reserved M7 stripes do not repeat every {M7_PERIOD} tracks across the die")
    for wire in design["wires"]:
        if wire[0] == "supply" and wire[1] == "M7":
            xs = [int(x) for x, _ in wire[3] if x != "*"]
            left, right = min(xs) - wire[2] // 2, max(xs) + wire[2] // 2
            check.expect("M7 stripes", not any(left < rect[2] and right > rect[0] for rect in stripes),
                         f"an M7 supply strap at x {left / units:.2f} to {right / units:.2f} lies in a reserved stripe")


def check_layers(check, design):
    # The router reaches the cells' pins on M1, which the specification allows for signals.
    low, high = 1, int(ROUTING_LAYERS[1][1:])
    for wire in design["wires"]:
        if wire[0] != "supply":
            check.expect("layers", low <= int(wire[1][1:]) <= high, f"net {wire[0]} is routed on {wire[1]}")


def check_scan(check, design, outputs, settings):
    components, nets = design["components"], design["nets"]
    pin_net = {}
    loads = defaultdict(list)
    for net, terminals in nets.items():
        for inst, pin in terminals:
            pin_net[(inst, pin)] = net
            if inst != "PIN" and pin not in outputs[components[inst][0]]:
                loads[net].append((inst, pin))
    ports = {terminal[1]: net for net, terminals in nets.items() for terminal in terminals if terminal[0] == "PIN"}

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst != "PIN" and pin in outputs[components[inst][0]]:
                return inst, pin
        return None

    def clock_root(net):
        for _ in range(50):
            port = [pin for inst, pin in nets.get(net, []) if inst == "PIN"]
            if port:
                return port[0]
            source = driver(net)
            inputs = [pin for pin, out in PASS_THROUGH.items() if source and out == source[1]]
            if not inputs or (source[0], inputs[0]) not in pin_net:
                return None
            net = pin_net[(source[0], inputs[0])]
        return None

    def next_scan_inputs(net):
        found, stack, seen = [], [net], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads[net]:
                cell = components[inst][0]
                if cell.startswith("SDFH") and pin == "SI":
                    found.append(inst)
                elif re.match(r"(BUF|INV|HB)", cell) and pin == "A" and (inst, "Y") in pin_net:
                    stack.append(pin_net[(inst, "Y")])
        return found, seen

    # A scan flop whose clock comes from a tie cell and whose output drives nothing, as a spare flop's, belongs to no
    # chain and takes no scan enable.
    def tied_off(flop):
        clock = driver(pin_net.get((flop, "CLK")))
        output = pin_net.get((flop, "QN"))
        return (clock is not None and components[clock[0]][0].startswith("TIE")
                and (output is None or not loads[output] and all(inst != "PIN" for inst, _ in nets[output])))

    flops = {name for name, (cell, _, _) in components.items() if cell.startswith("SDFH") and not tied_off(name)}
    plain = [name for name, (cell, _, _) in components.items()
             if re.match(r"(DFF|DHL|DLL|SDFL)", cell) and not re.search(settings["RESET_SYNC_REGEXP"], name)]
    check.expect("scan flops", not plain, f"{len(plain)} flops are not scan flops, such as {plain[:3]}")
    enables = {clock_root(pin_net.get((flop, "SE"))) for flop in flops}
    check.expect("scan enable", enables == {settings["SCAN_ENABLE"]}, f"scan flops take SE from {sorted(map(str, enables))}")
    visited, clocks = set(), defaultdict(list)
    chain_count = int(settings["SCAN_CHAINS"])
    for index in range(chain_count):
        net = ports.get(f"scan_in[{index}]")
        chain = []
        while net is not None:
            following, reached = next_scan_inputs(net)
            ends = any(ports.get(f"scan_out[{index}]") == other for other in reached)
            if ends or len(following) != 1 or following[0] in visited:
                break
            chain.append(following[0])
            visited.add(following[0])
            net = pin_net.get((following[0], "QN"))
        check.expect("scan chains", chain and ends, f"chain {index} does not run from scan_in[{index}] to scan_out[{index}] "
                                                    f"({len(chain)} flops traced)")
        if not chain:
            continue
        roots = {clock_root(pin_net.get((flop, "CLK"))) for flop in chain}
        check.expect("scan clocks", len(roots) == 1, f"chain {index} mixes clocks {sorted(map(str, roots))}")
        clocks[roots.pop()].append(len(chain))
        check.expect("scan ends", not re.search(settings["SCAN_SYNC_FIRST_REGEXP"], chain[-1]),
                     f"chain {index} ends on the synchronizer stage {chain[-1]}")
    check.expect("scan chains", visited == flops, f"{len(flops - visited)} scan flops are on no chain")
    counts = {clock: len(lengths) for clock, lengths in clocks.items()}
    check.expect("scan clocks", counts == SCAN_CHAINS, f"chains per clock are {counts}, expected {SCAN_CHAINS}")
    core_lengths = clocks.get("clk", [])
    check.expect("scan balance", core_lengths and max(core_lengths) - min(core_lengths) <= max(2, max(core_lengths) // 100),
                 f"clk chains hold {min(core_lengths, default=0)} to {max(core_lengths, default=0)} flops")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the layout settings to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--settings", default="flow/flow.mk")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        lefs = [os.path.join(args.platform, "lef", name) for name in
                ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", settings.get("MACRO_MASTER", "missing") + ".lef")]
        sizes, outputs, pitches, grid = read_lefs(lefs)
        design = read_def(args.def_file)
        missing = [key for key in ("units", "die") if key not in design]
        if missing or not design["rows"] or not design["components"]:
            raise ValueError(f"{args.def_file} has no {', '.join(missing) or 'rows or components'}")
    except (OSError, ValueError, IndexError, StopIteration) as error:
        print(f"FAIL input: {error}")
        print("floorplan check: 0 passed, 1 failed")
        return 1

    check = Check()
    try:
        core = check_outline(check, design, sizes, settings)
        boxes = check_macros(check, design, sizes, grid, settings, core)
        if boxes:
            check_pins(check, design, boxes)
        check_m7(check, design, pitches)
        check_layers(check, design)
        check_scan(check, design, outputs, settings)
    except KeyError as error:
        check.expect("settings", False, f"{args.settings} or the LEFs lack {error}")
    return check.report()


if __name__ == "__main__":
    sys.exit(main())
