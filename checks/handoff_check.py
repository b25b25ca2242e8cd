#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layers_check import read_settings  # noqa: E402
import handoff_timing as timing  # noqa: E402
from handoff_scan import check_chain_list, check_scan  # noqa: E402
from handoff_spares import check_spares  # noqa: E402

LAYER = "M7"
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
STEP_TIMEOUT = 900

# MESSAGES
# Every warning or error of a step fails it, unless a kit file raised it or it is listed here. The views must read
# with no unmatched object (a port, pin, cell, net, clock or library that a name finds nothing for), no missing value
# (an unknown module or master, a black box, a SPEF net or pin that the netlist lacks, a loaded driver without
# parasitics), and no command that the reader does not know.
ALLOWED = {
    # Liberty is not read in the layout steps, so no master has a Liberty cell there.
    "abstract": [r"\[WARNING ORD-2011\] LEF master \S+ has no liberty cell"],
    "netlist": [r"\[WARNING ORD-2011\] LEF master \S+ has no liberty cell"],
    "timing": [],
}
MESSAGE = re.compile(r"^(?:\[(?:WARNING|ERROR|CRITICAL) [A-Z]+-\d+\]|(?:Warning|Error)(?: \d+)?:)")

results = []


def report(part, detail, passed):
    passed = bool(passed)
    results.append(passed)
    print(f"handoff {part}: {detail}: {'PASS' if passed else 'FAIL'}")


def read(path):
    with open(path, errors="replace") as file:
        return file.read()


# LEF
def lef_macro(path, design):
    text = read(path)
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no macro {design} in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise ValueError(f"macro {design} in {path} has no size")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        pins[name] = {"direction": direction.group(1) if direction else "", "use": use.group(1) if use else "SIGNAL",
                      "shapes": layer_rects(pin)}
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins,
            "obstructions": layer_rects(obstructions.group(1)) if obstructions else []}


def layer_rects(text):
    rects = []
    layer = None
    words = text.replace(";", " ; ").split()
    for index, word in enumerate(words):
        if word == "LAYER":
            layer = words[index + 1]
        elif word == "RECT":
            numbers = words[index + 3:index + 7] if words[index + 1] == "MASK" else words[index + 1:index + 5]
            rects.append((layer, *(float(number) for number in numbers)))
        elif word in ("POLYGON", "PATH"):
            raise ValueError(f"a {word} on {layer}, which this check does not read")
    return rects


def reserved_stripes(def_path, settings_path):
    settings = read_settings(settings_path)
    with open(def_path) as file:
        head = file.read(1_000_000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", head, re.M)
    tracks = re.search(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {LAYER} ;", head, re.M)
    if not (units and die and tracks):
        raise ValueError(f"no units, die area or {LAYER} tracks in {def_path}")
    scale = int(units.group(1))
    start, count, step = (int(value) for value in tracks.groups())
    left, bottom, right, top = (int(value) for value in die.groups())
    stripes = []
    for first in range(settings["M7_RESERVED_FIRST"], count, settings["M7_RESERVED_PERIOD"]):
        last = min(first + settings["M7_RESERVED_TRACKS"], count) - 1
        stripes.append((max(left, start + first * step - step // 2) / scale,
                        min(right, start + last * step + step // 2) / scale))
    return stripes, (left / scale, bottom / scale, right / scale, top / scale)


def check_lef(path, design, def_path, settings_path):
    macro = lef_macro(path, design)
    stripes, die = reserved_stripes(def_path, settings_path)
    width, height = macro["size"]
    report("lef", f"{design} outline {width} x {height} um against the layout's "
           f"{die[2] - die[0]:g} x {die[3] - die[1]:g} um", abs(width - (die[2] - die[0])) < 1e-3
           and abs(height - (die[3] - die[1])) < 1e-3)

    # Signal pins on the outline, by side and layer
    epsilon = 1e-4
    sides = {}
    inside = []
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, x1, y1, x2, y2 in pin["shapes"][:1]:
            side = ("west" if x1 <= epsilon else "east" if x2 >= width - epsilon else
                    "south" if y1 <= epsilon else "north" if y2 >= height - epsilon else None)
            if side is None:
                inside.append(name)
            sides[(side, layer)] = sides.get((side, layer), 0) + 1
    shapeless = [name for name, pin in macro["pins"].items() if not pin["shapes"]]
    counts = ", ".join(f"{side} {layer} {count}" for (side, layer), count in sorted(sides.items(), key=str))
    report("lef", f"{sum(sides.values())} signal pins ({counts}), {len(inside)} off the outline, "
           f"{len(shapeless)} without a shape", not inside and not shapeless and sides)
    for name in sorted(inside + shapeless)[:10]:
        print(f"pin {name} is not on the outline")

    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    supply_text = ", ".join(f"{name} {pin['use'].lower()} {len(pin['shapes'])} shapes on "
                            f"{'/'.join(sorted({shape[0] for shape in pin['shapes']}))}"
                            for name, pin in sorted(supplies.items()))
    report("lef", f"supply pins: {supply_text or 'none'}",
           {"POWER", "GROUND"} <= {pin["use"] for pin in supplies.values()} and all(
               pin["shapes"] for pin in supplies.values()))

    # Reserved stripes: open on M7, and the rest of M7 obstructed over the block
    blocked = [rect[1:] for rect in macro["obstructions"] if rect[0] == LAYER]
    pinned = [(name, shape[1:]) for name, pin in macro["pins"].items() for shape in pin["shapes"] if shape[0] == LAYER]
    crossing = []
    for number, (left, right) in enumerate(stripes):
        for x1, y1, x2, y2 in blocked:
            if x1 < right - epsilon and x2 > left + epsilon:
                crossing.append(f"{LAYER} obstruction {x1:g} {y1:g} {x2:g} {y2:g} over stripe {number} "
                                f"({left:g} to {right:g} um)")
        for name, (x1, y1, x2, y2) in pinned:
            if x1 < right - epsilon and x2 > left + epsilon:
                crossing.append(f"{LAYER} pin {name} over stripe {number} ({left:g} to {right:g} um)")
    for line in crossing[:10]:
        print(line)
    report("lef", f"{len(crossing)} {LAYER} obstructions or pins over {len(stripes)} reserved stripes", not crossing)

    # The open part of M7 must be the stripes alone. Every cell between neighbouring edges is tested.
    xs = sorted({0.0, width, *(x for rect in blocked for x in (rect[0], rect[2])),
                 *(x for stripe in stripes for x in stripe)})
    ys = sorted({0.0, height, *(y for rect in blocked for y in (rect[1], rect[3]))})
    uncovered = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        middle_x = (x1 + x2) / 2
        if any(left <= middle_x <= right for left, right in stripes) or x1 < 0 or x2 > width:
            continue
        for y1, y2 in zip(ys, ys[1:]):
            middle_y = (y1 + y2) / 2
            if not 0 <= middle_y <= height:
                continue
            if not any(rect[0] <= middle_x <= rect[2] and rect[1] <= middle_y <= rect[3] for rect in blocked):
                uncovered += (x2 - x1) * (y2 - y1)
    report("lef", f"{LAYER} outside the stripes open over {uncovered:.3f} um2 in {len(blocked)} obstructions",
           blocked and uncovered < 1e-6)
    return macro


# PORTS OF THE OTHER VIEWS
def verilog_ports(path, design):
    text = read(path)
    module = re.search(rf"^module {re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"no module {design} in {path}")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;",
                                                module.group(2), re.M):
        bits = [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)] if msb else [name]
        for bit in bits:
            ports[bit] = direction.upper()
    return ports, module.group(1)


def liberty_pins(path, design):
    text = read(path)
    cell = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(design)}"?\s*\)\s*{{', text, re.M)
    if not cell:
        raise ValueError(f"no cell {design} in {path}")
    pins = {}
    for name, direction in re.findall(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;',
                                      text[cell.end():], re.M):
        pins[name] = direction.upper()
    return pins


def compare(label, ports, reference):
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    turned = sorted(name for name in set(ports) & set(reference) if ports[name] != reference[name])
    for name in (missing + extra + turned)[:10]:
        print(f"port {name}: {label} has {ports.get(name, 'none')}, the netlist {reference.get(name, 'none')}")
    report("ports", f"{label}: {len(ports)} pins, {len(missing)} missing, {len(extra)} extra, "
           f"{len(turned)} of another direction", not (missing or extra or turned))


# SDC
def check_sdc(path):
    problems = []
    for number, line in enumerate(read(path).splitlines(), 1):
        # Braces quote names, which may hold a dollar sign, as the synthesized register names do.
        code = re.sub(r"\{[^{}]*\}", "{}", line.split("#", 1)[0])
        if (re.match(r"\s*(source|proc|set|package|namespace|eval|uplevel)\s", code) or "$" in code
                or re.search(r"\b(at_mean_arrival|mean_clock_arrival|port_budget|expr)\b", code)):
            problems.append(f"{path}:{number}: {line.strip()[:100]}")
    for problem in problems[:5]:
        print(f"unresolved {problem}")
    report("sdc", f"{os.path.basename(path)}: {len(problems)} lines that source, define or compute", not problems)


# TOOL STEPS
def run_step(name, command, environment, log_path):
    environment = {**os.environ, **environment}
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=STEP_TIMEOUT)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output, status = (error.stdout or b"").decode(errors="replace") + "\ntimed out", "timeout"
    except OSError as error:
        output, status = str(error), "not run"
    with open(log_path, "w") as log:
        log.write(output)
    return name, output, status


def judge(name, kind, output, status, kit_files, expected):
    messages = []
    for line in output.splitlines():
        if not MESSAGE.match(line):
            continue
        if any(path in line for path in kit_files):
            continue
        if any(re.search(pattern, line) for pattern in ALLOWED[kind]):
            continue
        messages.append(line)
    for line in messages[:10]:
        print(line)
    found = {key: re.search(pattern, output, re.M) for key, pattern in expected.items()}
    missing = [key for key, match in found.items() if not match]
    figures = "; ".join(match.group(0) for match in found.values() if match)
    passed = status == 0 and not messages and not missing
    detail = f"exit {status}, {len(messages)} warnings or errors" + (f", no {', '.join(missing)}" if missing else "")
    report(kind, f"{name}: {detail}" + (f"; {figures}" if figures else ""), passed)
    return found


def write_top(path, design, header, ports):
    top = os.path.splitext(os.path.basename(path))[0]
    with open(path, "w") as file:
        file.write(f"module {top} ({header});\n")
        for direction, name in ports:
            file.write(f"  {direction} {name};\n")
        names = [name.strip() for name in header.split(",")]
        file.write(f"  {design} u_{design} ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")


def verilog_declarations(path, design):
    text = read(path)
    module = re.search(rf"^module {re.escape(design)}\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
    return [(direction, f"{width}{name}") for direction, width, name in
            re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;", module.group(1), re.M)]


# GDS
def check_gds(path, design, size):
    try:
        import klayout.db as db
    except ImportError:
        report("gds", "the klayout module is missing", False)
        return
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.cell(design).dbbox() if layout.has_cell(design) else None
    fits = box is not None and abs(box.width() - size[0]) < 1e-3 and abs(box.height() - size[1]) < 1e-3
    report("gds", f"{os.path.basename(path)}: top cells {', '.join(tops)}, "
           f"{f'{box.width():g} x {box.height():g} um' if box else 'no cell ' + design}", tops == [design] and fits)


def check_manifest(folder, views):
    path = os.path.join(folder, "MANIFEST")
    if not os.path.exists(path):
        report("manifest", f"no {path}", False)
        return
    listed = {}
    for line in read(path).splitlines():
        words = line.split()
        if len(words) == 3 and words[1].isdigit():
            listed[words[0]] = (int(words[1]), words[2])
    wrong = []
    for name in views:
        file = os.path.join(folder, name)
        if name not in listed or not os.path.exists(file):
            wrong.append(name)
            continue
        digest = hashlib.sha256()
        with open(file, "rb") as data:
            for block in iter(lambda: data.read(1 << 22), b""):
                digest.update(block)
        if listed[name] != (os.path.getsize(file), digest.hexdigest()):
            wrong.append(name)
    for name in wrong:
        print(f"view {name} is missing or differs from the manifest")
    report("manifest", f"{len(views)} views, {len(wrong)} missing or changed", not wrong)


def main():
    parser = argparse.ArgumentParser(description="Reads back the hand-off views of one revision.")
    parser.add_argument("folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the revision's DEF, for the M7 track grid")
    parser.add_argument("--settings", required=True, help="make file with the M7_RESERVED_* settings")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True, help="cell and macro LEFs of the kit")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--pnr", required=True, help="layout tool command")
    parser.add_argument("--sta", required=True, help="static timing command")
    parser.add_argument("--view", action="append", default=[], metavar="NAME=FILE", help="read FILE in place of a view")
    parser.add_argument("--netlist", required=True, help="the revision's routed netlist, for the scan chains")
    parser.add_argument("--chains", required=True, help="the revision's scan chain list, as the layout stitched them")
    parser.add_argument("--synthesis", required=True, help="the revision's synthesized netlist, for its ports")
    parser.add_argument("--spare-list", action="store_true", help="the revision has a list of spare cells")
    parser.add_argument("--flat", nargs="+", required=True, metavar="MODE_CORNER=FILE",
                        help="flat timing of the revision for each mode and corner")
    parser.add_argument("--constraints", required=True, help="the committed SDC with the derates and the output load")
    parser.add_argument("--reset-sync", required=True, help="regular expression of the reset synchronizers' flops")
    parser.add_argument("--only", default="manifest,lef,ports,sdc,layout,timing,gds,correlation,bypass,scan,spares")
    parser.add_argument("--work", help="folder for logs; default FOLDER/check")
    args = parser.parse_args()

    design = args.design
    views = {name: name for name in [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}_lvs.v"]
             + [f"{design}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
             + [f"{design}_{corner}.spef" for corner in CORNERS]
             + [f"{design}_{mode}.sdc" for mode in MODES] + [f"{design}_scan_chains.txt"]
             + ([f"{design}_spare_list.csv"] if args.spare_list else [])}
    paths = {name: os.path.join(args.folder, name) for name in views}
    for replacement in args.view:
        name, _, path = replacement.partition("=")
        if name not in paths or not path:
            parser.error(f"--view names one of {', '.join(sorted(paths))}")
        paths[name] = path
    parts = set(args.only.split(","))
    work = args.work or os.path.join(args.folder, "check")
    os.makedirs(work, exist_ok=True)
    checks = os.path.dirname(os.path.abspath(__file__))

    absent = [path for path in paths.values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for path in absent:
        print(f"view {path} is missing or empty")
    report("views", f"{len(paths) - len(absent)} of {len(paths)} views in {args.folder}", not absent)
    if absent:
        return finish(args.folder)

    if "manifest" in parts:
        check_manifest(args.folder, [name for name in views if paths[name] == os.path.join(args.folder, name)])

    macro = None
    if parts & {"lef", "gds"}:
        try:
            macro = check_lef(paths[f"{design}.lef"], design, args.def_file, args.settings)
        except (OSError, ValueError, SystemExit) as error:
            report("lef", f"cannot read {paths[f'{design}.lef']} ({error})", False)

    simulation, header = verilog_ports(paths[f"{design}.v"], design)
    if "ports" in parts:
        try:
            compare(f"the synthesis {args.synthesis}", verilog_ports(args.synthesis, design)[0], simulation)
        except (OSError, ValueError) as error:
            report("ports", f"cannot read the ports of the synthesis ({error})", False)
        if macro is None:
            try:
                macro = lef_macro(paths[f"{design}.lef"], design)
            except (OSError, ValueError) as error:
                report("ports", f"cannot read the supply pins of {paths[f'{design}.lef']} ({error})", False)
        lvs, _ = verilog_ports(paths[f"{design}_lvs.v"], design)
        supplies = {name for name, pin in (macro or {"pins": {}})["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        compare(f"{design}_lvs.v less supplies", {name: value for name, value in lvs.items() if name not in supplies},
                simulation)
        if macro:
            compare(f"{design}.lef", {name: pin["direction"] for name, pin in macro["pins"].items()
                                      if name not in supplies}, simulation)
        for mode in MODES:
            for corner in CORNERS:
                model = f"{design}_{mode}_{corner}.lib"
                compare(model, liberty_pins(paths[model], design), simulation)

    if "sdc" in parts:
        for mode in MODES:
            check_sdc(paths[f"{design}_{mode}.sdc"])

    # Layout and timing steps, at most four at once
    kit = {"slow": args.slow_libs, "fast": args.fast_libs}
    kit_files = set(args.slow_libs + args.fast_libs + [args.tech_lef] + args.cell_lefs)
    steps = []
    if "layout" in parts:
        top = os.path.join(work, f"{design}_top.v")
        write_top(top, design, header, verilog_declarations(paths[f"{design}.v"], design))
        steps.append(("abstract", "abstract", shlex.split(args.pnr) + [os.path.join(checks, "handoff_check.tcl")],
                      {"HANDOFF_CHECK_STEP": "abstract", "HANDOFF_CHECK_TECH_LEF": args.tech_lef,
                       "HANDOFF_CHECK_LEF": paths[f"{design}.lef"], "HANDOFF_CHECK_TOP": top},
                      {"pins": r"^abstract \S+: \d+ pins, 0 signal pins left open, 0 of another direction$"}))
        steps.append(("netlist", "netlist", shlex.split(args.pnr) + [os.path.join(checks, "handoff_check.tcl")],
                      {"HANDOFF_CHECK_STEP": "netlist", "HANDOFF_CHECK_LEFS": " ".join([args.tech_lef] + args.cell_lefs),
                       "HANDOFF_CHECK_LEF": paths[f"{design}.lef"], "HANDOFF_CHECK_NETLIST": paths[f"{design}_lvs.v"]},
                      {"ports": r"^netlist \S+: \d+ instances, \d+ ports, 0 differ from the abstract's pins$"}))
    if "timing" in parts:
        for corner in CORNERS:
            for mode in MODES:
                steps.append((f"{corner} {mode}", "timing", shlex.split(args.sta) + [os.path.join(checks, "handoff_check.tcl")],
                              {"HANDOFF_CHECK_STEP": "timing", "HANDOFF_CHECK_LIBS": " ".join(kit[corner]),
                               "HANDOFF_CHECK_MODEL": paths[f"{design}_{mode}_{corner}.lib"],
                               "HANDOFF_CHECK_NETLIST": paths[f"{design}.v"],
                               "HANDOFF_CHECK_SDC": paths[f"{design}_{mode}.sdc"],
                               "HANDOFF_CHECK_SPEF": paths[f"{design}_{corner}.spef"]},
                              {"parasitics": r"^timing parasitics: 0 loaded drivers without, \d+ unloaded drivers without$",
                               "clocks": r"^timing clocks: clk pclk$"}))
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        futures = []
        for name, kind, command, environment, expected in steps:
            environment = {"HANDOFF_CHECK_DESIGN": design, **environment}
            log = os.path.join(work, f"{name.replace(' ', '_')}.log")
            futures.append((kind, expected, pool.submit(run_step, name, command, environment, log)))
        for kind, expected, future in futures:
            name, output, status = future.result()
            judge(name, kind, output, status, kit_files, expected)

    if "gds" in parts:
        check_gds(paths[f"{design}.gds"], design, macro["size"] if macro else (0, 0))

    if parts & {"correlation", "bypass"}:
        flat = dict(item.partition("=")[::2] for item in args.flat)
        check_models(design, paths, flat, args.constraints, args.reset_sync, parts, work)
    if "scan" in parts:
        try:
            for passed, line in check_scan(paths[f"{design}_scan_chains.txt"], args.netlist):
                report("scan", line, passed)
        except (OSError, ValueError) as error:
            report("scan", f"cannot read the scan chains against {args.netlist} ({error})", False)
        try:
            for passed, line in check_chain_list(paths[f"{design}_scan_chains.txt"], args.chains):
                report("scan", line, passed)
        except (OSError, ValueError) as error:
            report("scan", f"cannot read the scan chains against {args.chains} ({error})", False)
    if "spares" in parts and args.spare_list:
        try:
            for passed, line in check_spares(paths[f"{design}_spare_list.csv"], args.def_file, args.cell_lefs):
                report("spares", line, passed)
        except (OSError, ValueError) as error:
            report("spares", f"cannot read the spare list against {args.def_file} ({error})", False)
    return finish(args.folder)


# MODELS AGAINST FLAT TIMING
def block_conditions(path):
    text = read(path)
    early = re.search(r"^set_timing_derate -early ([\d.]+) -cell_delay -net_delay\s*$", text, re.M)
    late = re.search(r"^set_timing_derate -late ([\d.]+) -cell_delay -net_delay\s*$", text, re.M)
    load = re.search(r"^set_load ([\d.]+) \[all_outputs\]\s*$", text, re.M)
    if not (early and late and load):
        raise ValueError(f"no early and late derate on cells and nets, or no output load, in {path}")
    return float(early.group(1)), float(late.group(1)), float(load.group(1))


def check_models(design, paths, flat_files, constraints, reset_sync, parts, work):
    try:
        early_derate, late_derate, load = block_conditions(constraints)
    except (OSError, ValueError) as error:
        report("correlation", str(error), False)
        return
    table = []
    for mode in MODES:
        for corner in CORNERS:
            name = f"{design}_{mode}_{corner}.lib"
            key = f"{mode}_{corner}"
            try:
                model, others = timing.model_figures(timing.read_model(paths[name], design), load)
                head, flat, ends = timing.read_flat(flat_files[key])
            except KeyError:
                report("correlation", f"{name}: no flat timing for {key}", False)
                continue
            except (OSError, ValueError) as error:
                report("correlation", f"{name}: {error}", False)
                continue

            # Clock-to-output arcs are delays, which the top derates as the block does.
            for figure in model:
                if figure[2] == "late":
                    model[figure] *= late_derate
                elif figure[2] == "early":
                    model[figure] *= early_derate

            if "bypass" in parts and mode == "func":
                check_bypass(name, model, flat, ends, others, reset_sync)
            if "correlation" in parts:
                rows = correlate_model(name, mode, corner, model, flat, others)
                if not rows:
                    report("correlation", f"{name}: no arc compared with flat timing", False)
                table += rows

    if table:
        with open(os.path.join(work, "correlation.txt"), "w") as file:
            file.write("mode corner interface kind arcs worst_ps port edge model_ps flat_ps\n")
            for row in table:
                file.write(" ".join(str(value) for value in row) + "\n")


def check_bypass(name, model, flat, ends, others, reset_sync):
    # Outputs: any arc from a port reset. Registers: a reset's model arc beyond the flat path to its synchronizer.
    to_outputs = [f"{port} from {related} ({kind})" for port, related, kind in others if related in timing.RESETS]
    beyond = []
    for (port, clock, kind, edge), value in model.items():
        if port not in timing.RESETS:
            continue
        reached = ends.get(port, [])
        stray = [end for end in reached if not re.search(reset_sync, end)]
        flat_values = [flat[key] for key in flat if key[0] == port and key[2] == kind]
        if stray or not flat_values or value > max(flat_values) + timing.OPTIMISTIC:
            beyond.append(f"{port} {kind} {edge} {value:.1f} ps to {clock}"
                          + (f" against {max(flat_values):.1f} ps to {', '.join(reached)}" if flat_values else
                             ", which flat timing does not time"))
    for line in (to_outputs + beyond)[:10]:
        print(f"bypass arc {line}")
    resets = ", ".join(f"{port} to {', '.join(ends.get(port, [])) or 'nothing'}" for port in timing.RESETS)
    report("bypass", f"{name}: {len(to_outputs)} arcs from rst_n or presetn to outputs, {len(beyond)} to registers "
           f"beyond their synchronizers (flat: {resets})", not to_outputs and not beyond)


def correlate_model(name, mode, corner, model, flat, others):
    rows = []
    groups = {}
    for interface, kind, edge, port, clock, model_value, flat_value in timing.correlate(model, flat):
        groups.setdefault(interface, []).append((kind, edge, port, clock, model_value, flat_value))
    for interface, _ in timing.INTERFACES:
        arcs = groups.pop(interface, [])
        worst = {}
        one_sided = []
        for kind, edge, port, clock, model_value, flat_value in arcs:
            if model_value is None or flat_value is None:
                one_sided.append(f"{port} {kind} {edge} to {clock}: "
                                 + ("flat timing only" if model_value is None else "model only"))
                continue
            label = timing.KINDS[kind]
            difference = timing.optimism(kind, model_value, flat_value)
            score = difference / timing.OPTIMISTIC if difference > 0 else -difference / timing.PESSIMISTIC
            if label not in worst or score > worst[label][0]:
                worst[label] = (score, difference, port, edge, model_value, flat_value, kind)
        for line in one_sided[:5]:
            print(f"correlation {name}: {line}")
        if not arcs:
            continue
        failed = bool(one_sided) or any(item[0] > 1 for item in worst.values())
        parts = []
        for label in ("setup", "hold", "clock-to-output"):
            if label in worst:
                score, difference, port, edge, model_value, flat_value, kind = worst[label]
                parts.append(f"{label} {difference:+.2f} ps ({port} {edge})")
                rows.append((mode, corner, interface.replace(" ", "_"), label, len(arcs), f"{difference:+.2f}", port,
                             edge, f"{model_value:.2f}", f"{flat_value:.2f}"))
        report("correlation", f"{mode} {corner} {interface}: {len(arcs)} arcs, {len(one_sided)} on one side only, "
               f"worst {', '.join(parts) or 'none'}", not failed)
    for interface, arcs in groups.items():
        report("correlation", f"{mode} {corner}: {len(arcs)} arcs on ports of no interface "
               f"({', '.join(sorted({arc[2] for arc in arcs})[:5])})", False)
    return rows


def finish(folder):
    failed = results.count(False)
    verdict = "PASS" if results and not failed else "FAIL"
    print(f"handoff {folder}: {len(results)} checks, {failed} failed: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
