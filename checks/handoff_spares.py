import csv
import re

COLUMNS = ["instance", "cell", "x", "y", "cluster", "state"]
TIE_CLASSES = ("TIELOW", "TIEHIGH")


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_masters(paths):
    """Class and pins of every master: pin name to (direction, use)."""
    masters = {}
    for path in paths:
        with open(path, errors="replace") as file:
            text = file.read()
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
            masters[name] = {"class": kind.group(1).split() if kind else [], "pins": pins}
    return masters


# DEF
def read_def(path, prefix):
    """Placed components, and the connections of every net that reaches a spare cell."""
    components = {}
    nets = {}
    scale = None
    section = None
    net = None
    pins = []
    routing = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                scale = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                if net is not None:
                    nets[net] = pins
                section, net = None, None
            elif section == "COMPONENTS" and words[0] == "-":
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                components[unescape(words[1])] = {"cell": words[2], "place": (int(place.group(1)), int(place.group(2)))
                                                  if place else None}
            elif section == "NETS":
                if words[0] == "-":
                    if net is not None and any(name.startswith(prefix) for name, _ in pins):
                        nets[net] = pins
                    net, pins, routing = unescape(words[1]), [], False
                    words = words[2:]
                if routing or net is None:
                    continue
                for index, word in enumerate(words):
                    if word == "+":
                        routing = True
                        break
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        pins.append((unescape(words[index + 1]), words[index + 2]))
    if scale is None:
        raise ValueError(f"no units in {path}")
    return scale, components, nets


def read_list(path):
    with open(path, newline="") as file:
        rows = list(csv.reader(file))
    if not rows or [cell.strip() for cell in rows[0]] != COLUMNS:
        raise ValueError(f"{path} does not begin with the columns {','.join(COLUMNS)}")
    listed = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(COLUMNS) or row[5] not in ("used", "free"):
            raise ValueError(f"cannot read line {number} of {path}")
        try:
            listed[row[0]] = {"cell": row[1], "x": float(row[2]), "y": float(row[3]), "cluster": int(row[4]),
                              "state": row[5], "line": number}
        except ValueError:
            raise ValueError(f"cannot read line {number} of {path}") from None
    return listed


# READ-BACK
def check_spares(list_path, def_path, lef_paths, prefix="spare_"):
    listed = read_list(list_path)
    masters = read_masters(lef_paths)
    scale, components, nets = read_def(def_path, prefix)
    placed = {name: item for name, item in components.items() if name.startswith(prefix)}
    results = []

    # Cells and places
    unlisted = sorted(set(placed) - set(listed))
    missing = sorted(set(listed) - set(placed))
    other_cell = sorted(name for name in set(listed) & set(placed) if listed[name]["cell"] != placed[name]["cell"])
    elsewhere = sorted(name for name in set(listed) & set(placed) if placed[name]["place"] is None or max(
        abs(listed[name]["x"] - placed[name]["place"][0] / scale),
        abs(listed[name]["y"] - placed[name]["place"][1] / scale)) > 0.0015)
    named = [name for name in listed if not re.match(rf"^{re.escape(prefix)}c0*{listed[name]['cluster']}_", name)]
    for name in unlisted[:5]:
        print(f"spare {name} ({placed[name]['cell']}) is placed but not listed")
    for name in missing[:5]:
        print(f"spare {name} on line {listed[name]['line']} is not in the layout")
    for name in (other_cell + elsewhere)[:5]:
        place = placed[name]["place"]
        print(f"spare {name}: listed as {listed[name]['cell']} at {listed[name]['x']:g} {listed[name]['y']:g}, placed as "
              f"{placed[name]['cell']} at " + (f"{place[0] / scale:g} {place[1] / scale:g}" if place else "no place"))
    for name in named[:5]:
        print(f"spare {name} is listed in cluster {listed[name]['cluster']}")
    results.append((placed and not (unlisted or missing or other_cell or elsewhere or named),
                    f"{len(placed)} spare cells in the layout, {len(listed)} listed, {len(unlisted)} not listed, "
                    f"{len(missing)} listed but not placed, {len(other_cell)} of another cell, {len(elsewhere)} "
                    f"elsewhere, {len(named)} in a cluster other than their name's"))

    # Used or free, from the connections: a spare is used when an output drives an input or a port, or when its
    # clock is driven by other than a tie cell.
    pins_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pins_of.setdefault(instance, []).append((pin, net))
    unknown = sorted({placed[name]["cell"] for name in placed if placed[name]["cell"] not in masters})
    if unknown:
        raise ValueError(f"no LEF for {', '.join(unknown[:5])}")

    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        master = masters.get(components.get(instance, {}).get("cell"))
        if master is None or pin not in master["pins"]:
            raise ValueError(f"no LEF pin {pin} of {instance}")
        return master["pins"][pin][0]

    disagree = []
    counts = {"used": 0, "free": 0}
    for name in sorted(set(listed) & set(placed)):
        master = masters[placed[name]["cell"]]
        used = False
        for pin, net in pins_of.get(name, []):
            kind, use = master["pins"].get(pin, ("", ""))
            others = [(instance, other) for instance, other in nets[net] if (instance, other) != (name, pin)]
            if kind == "OUTPUT" and any(direction(instance, other) in ("INPUT", "INOUT", "PORT")
                                        for instance, other in others):
                used = True
            elif kind == "INPUT" and use == "CLOCK":
                drivers = [instance for instance, other in others if direction(instance, other) == "OUTPUT"]
                if not all(set(masters[components[instance]["cell"]]["class"]) & set(TIE_CLASSES)
                           for instance in drivers) or not drivers:
                    used = True
        state = "used" if used else "free"
        counts[state] += 1
        if state != listed[name]["state"]:
            disagree.append(f"spare {name} is listed {listed[name]['state']} on line {listed[name]['line']}, "
                            f"its connections make it {state}")
    for line in disagree[:5]:
        print(line)
    results.append((not disagree, f"{counts['used']} used and {counts['free']} free by their connections, "
                    f"{len(disagree)} disagree with the list"))
    return results
