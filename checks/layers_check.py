#!/usr/bin/env python3
import argparse
import re
import sys

LAYER = "M7"
ROUTING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NUMBER = r"(-?[\d.]+)"


def fail(message):
    print(f"m7_stripes {message}: FAIL")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        return []
    statements = [part.strip() for part in match.group(2).split(";") if part.strip()]
    if len(statements) != int(match.group(1)):
        fail(f"{path} declares {match.group(1)} {name} and lists {len(statements)}")
    return statements


def read_settings(path):
    settings = dict(re.findall(r"^(M7_RESERVED_\w+)\s*\??=\s*(\d+)\s*$", read(path), re.M))
    for name in ("M7_RESERVED_PERIOD", "M7_RESERVED_FIRST", "M7_RESERVED_TRACKS"):
        if name not in settings:
            fail(f"no {name} in {path}")
    return {name: int(value) for name, value in settings.items()}


# TECHNOLOGY
def read_tech(path, units):
    text = read(path)
    widths = {name: round(float(width) * units) for name, width in
              re.findall(r"^LAYER (\S+)\s+TYPE ROUTING.*?^\s*WIDTH ([\d.]+) ;", text, re.M | re.S)}
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
        vias[name] = via_rects(re.findall(rf"LAYER (\S+) ;\s*RECT {NUMBER} {NUMBER} {NUMBER} {NUMBER}", body), units)
    if LAYER not in widths:
        fail(f"no routing layer {LAYER} in {path}")
    return widths, vias


def via_rects(found, scale):
    return [(layer, *(round(float(value) * scale) for value in rect)) for layer, *rect in found]


# Vias that the router generates from a rule carry their cut array instead of their shapes.
def generated_via(statement):
    words = dict(re.findall(r"\+ (\w+) ([^+]*)", statement))
    bottom, _, top = words["LAYERS"].split()
    cut_x, cut_y = map(int, words["CUTSIZE"].split())
    space_x, space_y = map(int, words["CUTSPACING"].split())
    bottom_x, bottom_y, top_x, top_y = map(int, words["ENCLOSURE"].split())
    rows, columns = map(int, words.get("ROWCOL", "1 1").split())
    origin_x, origin_y = map(int, words.get("ORIGIN", "0 0").split())
    offsets = list(map(int, words.get("OFFSET", "0 0 0 0").split()))
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    rects = []
    for layer, enclose_x, enclose_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, *offsets[:2]),
                                                          (top, top_x, top_y, *offsets[2:])):
        x, y = origin_x + shift_x, origin_y + shift_y
        rects.append((layer, x - half_x - enclose_x, y - half_y - enclose_y, x + half_x + enclose_x,
                      y + half_y + enclose_y))
    return rects


# SIGNAL SHAPES
# The x extent of each wire, patch and via landing of one net, by layer
def net_shapes(statement, widths, vias):
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    index = 0
    layer = None
    point = previous = None
    in_routing = False
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == "+":
            in_routing = tokens[index] in ROUTING_STARTS
            if in_routing:
                layer = tokens[index + 1]
                point = previous = None
                index += 2
            continue
        if not in_routing:
            continue
        if token == "NEW":
            layer = tokens[index]
            point = previous = None
            index += 1
        elif token == "TAPER":
            pass
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 1
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index:end]
            index = end + 1
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            previous, point = point, (x, y)
            if previous is not None:
                half = widths[layer] // 2
                yield layer, min(previous[0], x) - half, max(previous[0], x) + half
        elif token == "RECT":
            left, _, right, _ = (int(value) for value in tokens[index + 1:index + 5])
            index += 6
            yield layer, point[0] + left, point[0] + right
        elif token == "VIRTUAL":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            index = end + 1
            point = (point[0] if values[0] == "*" else int(values[0]), point[1] if values[1] == "*" else int(values[1]))
            previous = None
        elif token in vias:
            turned = index < len(tokens) and tokens[index] in ORIENTS and tokens[index] != "N"
            if index < len(tokens) and tokens[index] in ORIENTS:
                index += 1
            for via_layer, left, bottom, right, top in vias[token]:
                if turned:
                    reach = max(abs(value) for value in (left, bottom, right, top))
                    left, right = -reach, reach
                yield via_layer, point[0] + left, point[0] + right
            previous = None
        else:
            raise ValueError(f"unknown word '{token}'")


# Special wiring states its width after the layer, and may repeat a via as an array.
def special_shapes(statement, vias):
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    index = 0
    layer = None
    half = 0
    point = previous = None
    in_routing = False
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == "+":
            word = tokens[index]
            in_routing = word in ROUTING_STARTS or word == "SHIELD"
            if in_routing:
                index += 3 if word == "SHIELD" else 1
                layer, half = tokens[index], int(tokens[index + 1]) // 2
                point = previous = None
                index += 2
            elif word in ("RECT", "POLYGON"):
                shape_layer = tokens[index + 1]
                end = len(tokens) if "+" not in tokens[index:] else tokens.index("+", index)
                xs = [int(value) for value in re.findall(r"-?\d+", " ".join(tokens[index + 2:end]))][0::2]
                index = end
                yield shape_layer, min(xs), max(xs)
            elif word in ("SHAPE", "STYLE", "MASK"):
                index += 2
                in_routing = True
            continue
        if not in_routing:
            continue
        if token == "NEW":
            layer, half = tokens[index], int(tokens[index + 1]) // 2
            point = previous = None
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index:end]
            index = end + 1
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            previous, point = point, (x, y)
            if previous is not None:
                yield layer, min(previous[0], x) - half, max(previous[0], x) + half
        elif token in vias:
            if index < len(tokens) and tokens[index] in ORIENTS:
                index += 1
            span = 0
            if index < len(tokens) and tokens[index] == "DO":
                columns, step_x = int(tokens[index + 1]), int(tokens[index + 5])
                span = (columns - 1) * step_x
                index += 7
            for via_layer, left, _, right, _ in vias[token]:
                reach = max(abs(left), abs(right))
                yield via_layer, point[0] - reach, point[0] + span + reach
            previous = None
        else:
            raise ValueError(f"unknown word '{token}'")


def main():
    parser = argparse.ArgumentParser(description="Signal wiring against the reserved M7 stripes of a routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True, help="make file with the M7_RESERVED_* settings")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    text = read(args.def_file)
    settings = read_settings(args.settings)
    units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    tracks = re.search(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {LAYER} ;", text, re.M)
    if not (units_match and die and tracks):
        fail(f"no units, die area or {LAYER} tracks in {args.def_file}")
    widths, vias = read_tech(args.tech_lef, int(units_match.group(1)))
    die_left, die_right = int(die.group(1)), int(die.group(3))

    # RESERVED STRIPES
    # Derived from the settings and the track grid, as the floorplan made them, so that a DEF
    # that lost its blockages is still judged. Any M7 blockage in the DEF is added.
    start, count, step = (int(value) for value in tracks.groups())
    stripes = []
    for first in range(settings["M7_RESERVED_FIRST"], count, settings["M7_RESERVED_PERIOD"]):
        last = min(first + settings["M7_RESERVED_TRACKS"], count) - 1
        stripes.append((max(die_left, start + first * step - step // 2), min(die_right, start + last * step + step // 2)))
    for statement in section(text, "BLOCKAGES", args.def_file):
        match = re.match(rf"- LAYER {LAYER}\b.*?RECT \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", statement)
        if match:
            stripes.append((int(match.group(1)), int(match.group(2))))

    for statement in section(text, "VIAS", args.def_file):
        name = statement.split()[1]
        try:
            if "+ VIARULE" in statement:
                vias[name] = generated_via(statement)
            else:
                vias[name] = [(layer, *map(int, rect)) for layer, *rect in re.findall(
                    r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        except (KeyError, ValueError) as error:
            fail(f"cannot read via {name} in {args.def_file} ({error})")

    # SIGNAL NETS
    nets = section(text, "NETS", args.def_file)
    if not nets:
        fail(f"no NETS section in {args.def_file}")
    on_layer = inside = routed = 0
    offenders = []
    for statement in nets:
        if re.search(r"\+ USE (POWER|GROUND)\b", statement):
            continue
        name = statement.split()[1]
        try:
            shapes = list(net_shapes(statement, widths, vias))
        except (ValueError, IndexError, KeyError, TypeError) as error:
            fail(f"cannot read the routing of net {name} in {args.def_file} ({error})")
        routed += bool(shapes)
        for layer, left, right in shapes:
            if layer != LAYER:
                continue
            on_layer += 1
            if any(left < stripe_right and right > stripe_left for stripe_left, stripe_right in stripes):
                inside += 1
                offenders.append(name)
    if routed == 0:
        fail(f"no routed signal net in {args.def_file}")

    # SPECIAL SIGNAL NETS
    # A signal or clock net can also be written as a special net. Supply straps are placed by the grid script
    # and held to the stripes by the floorplan check.
    for statement in section(text, "SPECIALNETS", args.def_file):
        if re.search(r"\+ USE (POWER|GROUND)\b", statement):
            continue
        name = statement.split()[1]
        try:
            shapes = list(special_shapes(statement, vias))
        except (ValueError, IndexError, KeyError, TypeError) as error:
            fail(f"cannot read the special routing of net {name} in {args.def_file} ({error})")
        routed += bool(shapes)
        for layer, left, right in shapes:
            if layer != LAYER:
                continue
            on_layer += 1
            if any(left < stripe_right and right > stripe_left for stripe_left, stripe_right in stripes):
                inside += 1
                offenders.append(name)

    # A DEF with no signal wiring on M7 fails as well, because its stripes would be judged on nothing.
    for name in sorted(set(offenders))[:10]:
        print(f"net {name} has {LAYER} wiring in a reserved stripe")
    verdict = "PASS" if inside == 0 and on_layer > 0 else "FAIL"
    print(f"m7_stripes {inside} signal shapes in {len(set(stripes))} reserved stripes, {on_layer} on {LAYER} "
          f"over {routed} routed nets: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
