import argparse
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


def rename_registers(text, path):
    """Give each mapped instance of the netlist the name of its golden register, so that paired runs match them."""
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split(None, 2)
        if not words:
            continue
        if len(words) < 3:
            sys.exit(f"eqcheck.py: line {number} of {path} needs a golden register, an instance and a reason")
        golden, instance, _ = words
        if re.search(r"\\" + re.escape(golden) + r"\s", text):
            sys.exit(f"eqcheck.py: the netlist already has {golden}")
        text, count = re.subn(r"^(\s*\w+\s+)\\?" + re.escape(instance) + r"(\s*\()",
                              lambda match: f"{match.group(1)}\\{golden} {match.group(2)}", text, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck.py: {instance} of {path} is {count} instances of the netlist, not one")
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
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
