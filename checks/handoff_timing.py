import bisect
import re

# Interfaces by port name, in the order of the integration notes
INTERFACES = [
    ("mesh_wr", r"^mesh_wr_"),
    ("bisnp", r"^bisnp_"),
    ("birsp", r"^birsp_"),
    ("rwd", r"^rwd_"),
    ("apb", r"^apb_"),
    ("scan and test", r"^(scan_|test_mode$)"),
    ("resets", r"^(rst_n|presetn)$"),
]
RESETS = ("rst_n", "presetn")


def interface(port):
    for name, pattern in INTERFACES:
        if re.match(pattern, port):
            return name
    return None


# LIBERTY
def read_model(path, design):
    with open(path, errors="replace") as file:
        text = file.read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        indices = {number: [float(value) for value in values.split(",")]
                   for number, values in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', body)}
        templates[name] = [(variables[number], indices[number]) for number in sorted(variables)]
    cell = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(design)}"?\s*\)\s*\{{', text, re.M)
    if not cell:
        raise ValueError(f"no cell {design} in {path}")
    pins = {}
    for match in re.finditer(r'^    pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{(.*?)^    \}', text[cell.end():], re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = []
        for group in re.split(r"^      timing\s*\(\s*\)\s*\{", body, flags=re.M)[1:]:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            tables = {}
            for table, template, values in re.findall(r"(\w+)\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(([^;]*)\)\s*;",
                                                       group):
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
                tables[table] = (template, rows)
            arcs.append({"related": related.group(1) if related else "", "type": kind.group(1) if kind else
                         "combinational", "early": "sdf_cond" in group, "tables": tables})
        capacitance = re.search(r"^\s*capacitance\s*:\s*([-\d.eE+]+)\s*;", body, re.M)
        pins[name] = {"direction": direction.group(1) if direction else "", "arcs": arcs,
                      "capacitance": float(capacitance.group(1)) if capacitance else None}
    if not pins:
        raise ValueError(f"no pins in the cell {design} of {path}")
    return {"templates": templates, "pins": pins}


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    at = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return at, at + 1, (value - axis[at]) / (axis[at + 1] - axis[at])


def lookup(model, table, point):
    template, rows = table
    if template == "scalar":
        return rows[0][0]
    axes = model["templates"][template]
    if len(axes) == 1:
        rows = [rows[0]] if len(rows) == 1 else [[row[0] for row in rows]]
        low, high, share = interpolate(axes[0][1], point[axes[0][0]])
        return rows[0][low] + share * (rows[0][high] - rows[0][low])
    (first, first_axis), (second, second_axis) = axes[:2]
    row_low, row_high, row_share = interpolate(first_axis, point[first])
    column_low, column_high, column_share = interpolate(second_axis, point[second])

    def along(row):
        return rows[row][column_low] + column_share * (rows[row][column_high] - rows[row][column_low])
    return along(row_low) + row_share * (along(row_high) - along(row_low))


def model_figures(model, load):
    """Setup and hold at the inputs and clock-to-output at the outputs, with sharp edges and the given load."""
    figures = {}
    others = []
    for name, pin in model["pins"].items():
        # The load axis of an output's arcs is the whole load on its driver, the block's own wire to the pin
        # included, and the model gives that wire as the pin's capacitance. A timer adds the capacitance of the
        # pin to the load of the net, and so does this lookup.
        total = load
        if pin["direction"] == "output" and pin["arcs"]:
            if pin["capacitance"] is None:
                raise ValueError(f"output {name} has no capacitance, which the load of its arcs includes")
            total += pin["capacitance"]
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "total_output_net_capacitance": total}
        for arc in pin["arcs"]:
            if arc["type"] in ("setup_rising", "hold_rising"):
                kind = arc["type"].split("_")[0]
                names = ("rise_constraint", "fall_constraint")
            elif arc["type"] == "rising_edge":
                kind = "early" if arc["early"] else "late"
                names = ("cell_rise", "cell_fall")
            elif arc["type"] in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            else:
                others.append((name, arc["related"], arc["type"]))
                continue
            values = [lookup(model, arc["tables"][table], point) for table in names if table in arc["tables"]]
            if len(values) != 2:
                raise ValueError(f"the {arc['type']} arc of {name} lacks a rise or fall table")
            for edge, value in zip(("rise", "fall"), values):
                figures[(name, arc["related"], kind, edge)] = value
    return figures, others


# FLAT TIMING
def read_flat(path):
    figures = {}
    ends = {}
    head = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if words[:1] == ["corner"] and len(words) == 4:
                head = {"corner": words[1], "unannotated": int(words[3])}
            elif words[:1] in (["input"], ["output"]) and len(words) == 3 and words[2] == "none":
                continue
            elif words[:1] == ["input"] and len(words) in (10, 11) and words[3] == "setup" and words[6] == "hold":
                for kind, edge, value in (("setup", "rise", words[4]), ("setup", "fall", words[5]),
                                          ("hold", "rise", words[7]), ("hold", "fall", words[8])):
                    if value != "none":
                        figures[(words[1], words[2], kind, edge)] = float(value)
                ends[words[1]] = words[10].split(",") if len(words) == 11 else []
            elif words[:1] == ["output"] and len(words) == 9 and words[3] == "late" and words[6] == "early":
                for kind, edge, value in (("late", "rise", words[4]), ("late", "fall", words[5]),
                                          ("early", "rise", words[7]), ("early", "fall", words[8])):
                    figures[(words[1], words[2], kind, edge)] = float(value)
            else:
                raise ValueError(f"cannot read line {number} of {path}")
    if head is None:
        raise ValueError(f"no corner line in {path}")
    return head, figures, ends


def correlate(model_figures_, flat_figures):
    """Rows of (interface, kind, port, clock, model, flat) for every arc that either side has."""
    rows = []
    for key in sorted(set(model_figures_) | set(flat_figures)):
        port, clock, kind, edge = key
        rows.append((interface(port), kind, edge, port, clock, model_figures_.get(key), flat_figures.get(key)))
    return rows


# TOLERANCE
# A difference that makes the model look better than the block is limited to OPTIMISTIC, one that makes it look
# worse to PESSIMISTIC, in ps. The integration notes give the reasons.
OPTIMISTIC = 3.0
PESSIMISTIC = 10.0
KINDS = {"setup": "setup", "hold": "hold", "late": "clock-to-output", "early": "clock-to-output"}


def optimism(kind, model, flat):
    """How much less the model asks of the top than the block needs; negative where it asks more."""
    return model - flat if kind == "early" else flat - model


def within(kind, model, flat):
    difference = optimism(kind, model, flat)
    return -PESSIMISTIC <= difference <= OPTIMISTIC
