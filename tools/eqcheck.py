import argparse
import gzip
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time


def remove_ports(text, ports):
    """Turn top-level outputs into plain wires, since the reference lacks them."""
    for port in ports:
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"eqcheck.py: port {port} is not in the netlist's port list")
        kept = ", ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(rf"\boutput(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck.py: no output declaration of {port}")
    return text


def read_cells(paths):
    """Flip-flops with their clock and output pins, and the cells whose outputs are constant, from the libraries."""
    flops, constants = {}, set()
    for path in paths:
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M))
        for index, start in enumerate(starts):
            body = text[start.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            pins = re.split(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body)
            clocks, outputs = set(), set()
            for name, attributes in zip(pins[1::2], pins[2::2]):
                if re.search(r"\bclock\s*:\s*true", attributes):
                    clocks.add(name)
                if re.search(r"\bdirection\s*:\s*output", attributes):
                    outputs.add(name)
                    if re.search(r"\bfunction\s*:\s*\"[01]\"", attributes):
                        constants.add(start.group(1))
            if re.search(r"\bff\s*\(", body):
                flops[start.group(1)] = (clocks, outputs)
    return flops, constants


def instances(text):
    """Each instance statement's master, name, pin connections and span in the text."""
    found = []
    token = r"(\\\S+|[A-Za-z_][\w$]*)"
    for match in re.finditer(r"^\s*" + token + r"\s+" + token + r"\s*\(([^;]*)\)\s*;", text, re.M):
        if match.group(1) in ("module", "assign"):
            continue
        pins = {pin.group(1): pin.group(2).strip().lstrip("\\").strip()
                for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)) if pin.group(2).strip()}
        found.append((match.group(1), match.group(2).lstrip("\\"), pins, match.span()))
    return found


def drop_spare_flops(golden, netlist, flops, constants):
    """Take out the candidate's flip-flops that pair with no golden register, have every clock pin on a constant and
    drive nothing. Such a spare flop holds a state that no output or register can see, so the proof is the same
    without it. Any other unpaired register stays, and the paired proof rejects it."""
    golden_registers = {name for master, name, pins, span in instances(golden) if master in flops}
    cells = instances(netlist)
    constant_nets = {net for master, name, pins, span in cells if master in constants for net in pins.values()}
    constant_nets |= {"1'b0", "1'b1"}
    readers = {}
    for master, name, pins, span in cells:
        for net in pins.values():
            readers.setdefault(net, set()).add(name)
    outputs = set()
    for declaration in re.finditer(r"^\s*output\s+(\[[^\]]*\]\s*)?([^;]+);", netlist, re.M):
        outputs.update(name.strip().lstrip("\\") for name in declaration.group(2).split(","))
    for assign in re.finditer(r"^\s*assign\s+[^=]+=([^;]+);", netlist, re.M):
        outputs.update(net.lstrip("\\") for net in re.findall(r"\\?[\w$.\[\]]+", assign.group(1)))
    dropped = []
    for master, name, pins, span in cells:
        if master not in flops or name in golden_registers:
            continue
        clocks, flop_outputs = flops[master]
        read = [net for pin, net in pins.items() if pin in flop_outputs
                and (readers[net] - {name} or re.sub(r"\[\d+\]$", "", net) in outputs)]
        if clocks and all(pins.get(pin) in constant_nets for pin in clocks) and not read:
            dropped.append((name, span))
    for name, (start, end) in sorted(dropped, key=lambda item: item[1], reverse=True):
        netlist = netlist[:start] + "\n" + netlist[end:]
    return netlist, sorted(name for name, span in dropped)
def rename_registers(text, path):
    """Give each mapped instance of the netlist the name of its golden register, so that paired runs match them.

    The map may permute registers of the netlist: every instance first takes a name of its own, and then its
    golden register's, so that a pair of registers can trade names."""
    pairs = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split(None, 2)
        if not words:
            continue
        if len(words) < 3:
            sys.exit(f"eqcheck.py: line {number} of {path} needs a golden register, an instance and a reason")
        pairs.append(tuple(words[:2]))
    if not pairs:
        sys.exit(f"eqcheck.py: {path} maps no register")
    goldens, instances = [golden for golden, _ in pairs], [instance for _, instance in pairs]
    for names in (goldens, instances):
        repeated = sorted({name for name in names if names.count(name) > 1})
        if repeated:
            sys.exit(f"eqcheck.py: {path} names {repeated[0]} twice")
    for golden in goldens:
        if golden not in instances and re.search(r"\\" + re.escape(golden) + r"\s", text):
            sys.exit(f"eqcheck.py: the netlist already has {golden}")
    for index, instance in enumerate(instances):
        text, count = re.subn(r"^(\s*\w+\s+)\\?" + re.escape(instance) + r"(\s*\()",
                              lambda match: f"{match.group(1)}\\register_map_{index} {match.group(2)}", text, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck.py: {instance} of {path} is {count} instances of the netlist, not one")
    for index, golden in enumerate(goldens):
        text = re.sub(r"^(\s*\w+\s+)\\register_map_" + str(index) + r" ",
                      lambda match: f"{match.group(1)}\\{golden} ", text, flags=re.M)
    return text


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to its RTL reference.")
    parser.add_argument("--command", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--job", required=True, help="job template without libraries and threads")
    parser.add_argument("--work", required=True)
    parser.add_argument("--reference", required=True, help="RTL reference, or with --paired a golden netlist")
    parser.add_argument("--paired", action="store_true", help="golden is a netlist whose registers pair one to one")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--register-map", help="golden register, netlist instance and reason, one pair a line")
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder.
    work = pathlib.Path(args.work).resolve()
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)

    reference = pathlib.Path(args.reference).resolve()
    if args.paired:
        golden = reference.read_text()
        (inputs / "golden.v").write_text(remove_ports(golden, args.remove_port))
    else:
        shutil.copyfile(reference, inputs / "wcb_ref.v")
        shutil.copyfile(reference.with_name(reference.name + ".boxes"), inputs / "wcb_ref.v.boxes")
        shutil.copytree(pathlib.Path(args.hints).resolve(), inputs / "stages")
    netlist = pathlib.Path(args.netlist).read_text()
    if args.register_map:
        netlist = rename_registers(netlist, args.register_map)
    if args.paired:
        netlist, spares = drop_spare_flops(golden, netlist, *read_cells(args.lib))
        print(f"eqcheck.py: {len(spares)} unread flops with a constant clock and no golden register left out"
              + (f": {', '.join(spares[:4])}{', ...' if len(spares) > 4 else ''}" if spares else ""))
    (inputs / "wcb.v").write_text(remove_ports(netlist, args.remove_port))

    libraries = ", ".join(f"'{pathlib.Path(lib).resolve()}'" for lib in args.lib)
    job = pathlib.Path(args.job).read_text()
    job += f"liberty_files: [{libraries}]\nthreads: {args.threads}\n"
    (work / "job.yaml").write_text(job)

    # Only exit 0 is a pass; 2 means no answer and can hide a real difference.
    start = time.monotonic()
    result = subprocess.run(shlex.split(args.command) + ["--config", "job.yaml"], cwd=work,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    elapsed = time.monotonic() - start
    (work / "run.log").write_text(result.stdout)
    verdicts = [line for line in result.stdout.splitlines() if "Verdict" in line]
    print("\n".join(verdicts[-1:]) or result.stdout[-2000:])
    print(f"eqcheck exit {result.returncode} after {elapsed:.0f} s")
    # The project's own verdict line, which the make files read: a difference is exit 1 with the checker's
    # NOT-EQUIVALENT verdict, and anything else that is not exit 0 is no answer.
    if result.returncode == 0:
        print("equivalence: equal")
    elif result.returncode == 1 and any("NOT-EQUIVALENT" in line for line in verdicts):
        print("equivalence: different")
    else:
        print(f"equivalence: no answer (exit {result.returncode})")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
