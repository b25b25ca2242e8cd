import argparse
import re
import sys

# Fill, decap and tap cells are placed anew by every round, and the macros never move.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_(R|L|SL)$|^fakeregfile_")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);\s*$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_components(path):
    """Logic cells of a DEF: master, location and orientation by instance name."""
    cells = {}
    inside = False
    declared = None
    seen = 0
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    inside, declared = True, int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line.rstrip("\n") + " "
            if ";" not in line:
                continue
            match = COMPONENT.match(statement)
            statement = ""
            if not match:
                sys.exit(f"eco_changes.py: unparsed component in {path}: {line.strip()}")
            seen += 1
            name, master, rest = match.groups()
            if PHYSICAL.match(master):
                continue
            place = PLACEMENT.search(rest)
            if not place:
                sys.exit(f"eco_changes.py: component {name} in {path} is not placed")
            cells[name.replace("\\", "")] = (master, place.group(2), place.group(3), place.group(4))
    if declared is None:
        sys.exit(f"eco_changes.py: {path} has no COMPONENTS section")
    if seen != declared:
        sys.exit(f"eco_changes.py: {path} declares {declared} components and lists {seen}")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Count the cells that changed between two layouts.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--spares", help="regular expression of added spare cells, counted on a line of their own")
    parser.add_argument("--out")
    args = parser.parse_args()

    start = read_components(args.start)
    final = read_components(args.final)
    added = [name for name in final if name not in start]
    spares = [name for name in added if args.spares and re.search(args.spares, name)]
    added = [name for name in added if name not in spares]
    removed = [name for name in start if name not in final]
    resized = [name for name in final if name in start and final[name][0] != start[name][0]]
    moved = [name for name in final if name in start and final[name][1:] != start[name][1:]]
    changed = len(added) + len(spares) + len(removed) + len(resized) + len(moved)
    share = 100.0 * changed / len(start)
    verdict = "PASS" if share < args.limit_pct else "FAIL"
    lines = [f"start {args.start}: {len(start)} logic cells", f"final {args.final}: {len(final)} logic cells",
             f"added {len(added)}"]
    if args.spares:
        lines.append(f"spares {len(spares)}")
    lines += [f"removed {len(removed)}", f"resized {len(resized)}", f"moved {len(moved)}",
              f"{verdict} changes: {changed} of {len(start)} cells ({share:.2f}%), limit under {args.limit_pct:g}%"]
    print("\n".join(lines))
    if verdict == "FAIL":
        sys.exit(1)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
