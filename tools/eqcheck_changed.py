import argparse
import json
import pathlib
import re
import subprocess
import sys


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
    if ports:
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        text = text[:header.end(1)] + ", " + ", ".join(ports) + text[header.end(1):]
        declarations = "".join(f"  input {port};\n" for port in ports)
        end = text.index(";", header.end(1)) + 1
        text = text[:end] + "\n" + declarations + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description="List the registers whose next state differs between two netlists.")
    parser.add_argument("--prove", required=True, help="command that proves --netlist against --reference, paired")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--rounds", type=int, default=100)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # A run reports the first difference that it finds, so each round cuts the registers found so far and
    # runs again, until the rest is equivalent.
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    reference = pathlib.Path(args.reference).read_text()
    netlist = pathlib.Path(args.netlist).read_text()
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
    with open(args.out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(registers)))
    print(f"changed registers: {len(registers)}: {', '.join(sorted(registers))}")


if __name__ == "__main__":
    main()
