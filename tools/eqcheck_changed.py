import argparse
import json
import pathlib
import re
import subprocess
import sys

ADDED_BUFFER = "BUFx2_ASAP7_75t_R"


def instance_name(text, register):
    """The one instance of a register, given by its RTL name or with the suffix that synthesis adds."""
    names = set(re.findall(r"\\(" + re.escape(register) + r"(?:\$\S*)?)\s+\(", text))
    if len(names) != 1:
        return None
    return names.pop()


def cut_added(text, registers, ports):
    """Replace each added register by a buffer from a new input port, which then stands for its output."""
    for register in registers:
        port = f"eco_added_{len(ports)}"
        name = instance_name(text, register)
        pattern = re.compile(r"^\s*\w+\s+\\" + re.escape(name) + r"\s+\((.*?)\);", re.S | re.M)
        match = pattern.search(text)
        output = re.search(r"\.QN?\(\s*([^()]*?)\s*\)", match.group(1)) if match else None
        if output is None:
            sys.exit(f"eqcheck_changed.py: no output of the added register {register}")
        buffer = f"  {ADDED_BUFFER} eco_added_buffer_{len(ports)} (.A({port}), .Y({output.group(1)}));"
        text = text[:match.start()] + buffer + text[match.end():]
        ports.append(port)
    return text


def add_inputs(text, ports):
    if ports:
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        text = text[:header.end(1)] + ", " + ", ".join(ports) + text[header.end(1):]
        declarations = "".join(f"  input {port};\n" for port in ports)
        end = text.index(";", header.end(1)) + 1
        text = text[:end] + "\n" + declarations + text[end:]
    return text


def cut_registers(text, registers):
    """Feed each listed register's data pin from a new input port, so that a paired run compares it no more."""
    ports = []
    for index, register in enumerate(registers):
        port = f"eco_cut_{index}"
        pattern = re.compile(r"(\\" + re.escape(register) + r"\s+\((?:[^;]*?))\.D\(\s*[^()]*?\s*\)", re.S)
        text, count = pattern.subn(rf"\1.D({port})", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_changed.py: no data pin of {register} in a netlist")
        ports.append(port)
    return add_inputs(text, ports)


def main():
    parser = argparse.ArgumentParser(description="List the registers whose next state differs between two netlists.")
    parser.add_argument("--prove", required=True, help="command that proves --netlist against --reference, paired")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--added", action="append", default=[], help="register of --netlist alone, by its RTL name")
    parser.add_argument("--rounds", type=int, default=100)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # A run reports the first difference that it finds, so each round cuts the registers found so far and
    # runs again, until the rest is equivalent.
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    reference = pathlib.Path(args.reference).read_text()
    netlist = pathlib.Path(args.netlist).read_text()

    # ADDED REGISTERS
    # A paired run refuses a register that has no partner, so each added one is taken out of the new netlist and its
    # output comes from an input port of both. What it feeds then differs and is found below.
    added = []
    for register in args.added:
        name = instance_name(netlist, register)
        if name is None:
            sys.exit(f"eqcheck_changed.py: the added register {register} is not exactly one instance of --netlist")
        if instance_name(reference, register) is not None:
            sys.exit(f"eqcheck_changed.py: the added register {register} is in --reference too")
        added.append(name)
    added_ports = []
    netlist = add_inputs(cut_added(netlist, added, added_ports), added_ports)
    reference = add_inputs(reference, added_ports)
    if added:
        print(f"added registers: {', '.join(added)}")

    registers = []
    for round_number in range(args.rounds):
        (work / "reference.v").write_text(cut_registers(reference, registers))
        (work / "netlist.v").write_text(cut_registers(netlist, registers))
        folder = work / f"round{round_number}"
        command = args.prove.split() + ["--reference", str(work / "reference.v"), "--netlist", str(work / "netlist.v"),
                                        "--work", str(folder)]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        report_path = folder / "report.json"
        if not report_path.exists():
            sys.exit(f"eqcheck_changed.py: round {round_number} wrote no report:\n{result.stdout[-2000:]}")
        report = json.loads(report_path.read_text())
        verdict = report.get("verdict")
        if verdict == "EQUIVALENT" and result.returncode == 0:
            break
        if verdict != "NOT-EQUIVALENT" or result.returncode != 1:
            sys.exit(f"eqcheck_changed.py: round {round_number} ended as {verdict} (exit {result.returncode}): "
                     f"{report.get('why')}")
        found = []
        for difference in (report.get("comparison") or {}).get("differences", []):
            golden, candidate = difference.get("golden"), difference.get("candidate")
            if golden != candidate or not golden.endswith(":data"):
                sys.exit(f"eqcheck_changed.py: difference at {golden} / {candidate}, which is not a register's data")
            found.append(golden[:-len(":data")])
        if not found or set(found) & set(registers):
            sys.exit(f"eqcheck_changed.py: round {round_number} found no new register: {found}")
        registers.extend(found)
        print(f"round {round_number}: {', '.join(found)}")
    else:
        sys.exit(f"eqcheck_changed.py: still not equivalent after {args.rounds} rounds")
    if not registers:
        sys.exit("eqcheck_changed.py: no register changed, so there is no patch to make")
    registers = sorted(registers + added)
    with open(args.out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in registers))
    print(f"changed registers: {len(registers)}: {', '.join(registers)}")


if __name__ == "__main__":
    main()
