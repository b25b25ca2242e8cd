#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INVERTING_FLOPS = re.compile(r"^(SDFH|SDFL|DFFHQN|DFFLQN)")
SCAN_FLOPS = re.compile(r"^SDF[HL]")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE_CELLS = re.compile(r"^TIE(HI|LO)")
CLOCK_PINS = {"CLK"}
OUTPUT_PINS = {"Q", "QN"}
MARGIN = 128              # shifts beyond the longest chain

# Sequential cells, written here because Verilator cannot run the kit's UDP tables.
SEQUENTIAL = [
    (r"^SDFH", "module {0} (output reg QN, input D, SE, SI, CLK);\n"
               "  always @(posedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n"),
    (r"^SDFL", "module {0} (output reg QN, input D, SE, SI, CLK);\n"
               "  always @(negedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n"),
    (r"^DFFHQN", "module {0} (output reg QN, input D, CLK);\n  always @(posedge CLK) QN <= ~D;\nendmodule\n"),
    (r"^DFFLQN", "module {0} (output reg QN, input D, CLK);\n  always @(negedge CLK) QN <= ~D;\nendmodule\n"),
    (r"^DFFHQ", "module {0} (output reg Q, input D, CLK);\n  always @(posedge CLK) Q <= D;\nendmodule\n"),
    (r"^DFFLQ", "module {0} (output reg Q, input D, CLK);\n  always @(negedge CLK) Q <= D;\nendmodule\n"),
    (r"^DHL", "module {0} (output reg Q, input D, CLK);\n  always_latch if (CLK) Q = D;\nendmodule\n"),
    (r"^DLL", "module {0} (output reg Q, input D, CLK);\n  always_latch if (!CLK) Q = D;\nendmodule\n"),
    (r"^ICG", "module {0} (output GCLK, input ENA, SE, CLK);\n  reg enable;\n"
              "  always_latch if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;\nendmodule\n"),
]


def fail(message):
    print(f"scan_chains {message}: FAIL")
    sys.exit(1)


def read_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line.rstrip())
        flop = re.fullmatch(r"  (\S+)", line.rstrip("\n"))
        if header and int(header.group(1)) == len(chains):
            chains.append({"clock": header.group(2), "length": int(header.group(3)), "flops": []})
        elif flop and chains:
            chains[-1]["flops"].append(flop.group(1).replace("\\", ""))
        else:
            fail(f"cannot read line {number} of {path}")
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {index} of {path} lists {len(chain['flops'])} flops for a length of {chain['length']}")
    if not chains:
        fail(f"no chain in {path}")
    return chains


def read_netlist(path):
    """Master and pin connections of every instance, and the nets that output ports or assigns read."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    instances = {}
    read_nets = set()
    token = r"(\\\S+|[A-Za-z_][\w$]*)"
    for statement in text.split(";"):
        statement = statement.strip()
        first = statement.split(None, 1)[0] if statement else ""
        if first in ("", "module", "endmodule", "input", "inout", "wire", "reg"):
            continue
        if first == "output":
            read_nets.update(name.strip().lstrip("\\") for name in re.sub(r"\[[^\]]*\]", "", statement[6:]).split(","))
            continue
        if first == "assign":
            read_nets.update(net.lstrip("\\") for net in re.findall(r"\\?[\w$.\[\]]+", statement.split("=", 1)[1]))
            continue
        match = re.match(token + r"\s+" + token + r"\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"cannot read the statement '{statement[:80]}' of {path}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).lstrip("\\").strip()
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        fail(f"no instance in {path}")
    return instances, read_nets


def left_out(instances, read_nets, chained):
    """Scan flops outside the chains: those tied off (clock on a constant, output driving nothing), and the rest."""
    tie_nets = {net for master, pins in instances.values() if TIE_CELLS.match(master) for net in pins.values()}
    readers = {}
    for name, (master, pins) in instances.items():
        for net in pins.values():
            readers.setdefault(net, set()).add(name)
    tied, faults = [], []
    for name, (master, pins) in sorted(instances.items()):
        if not SCAN_FLOPS.match(master) or name in chained:
            continue
        clocks = [pins.get(pin) for pin in CLOCK_PINS]
        loads = [net for pin, net in pins.items()
                 if pin in OUTPUT_PINS and (readers[net] - {name} or re.sub(r"\[\d+\]$", "", net) in read_nets)]
        if all(net in tie_nets or re.fullmatch(r"1'b[01]", net or "") for net in clocks) and not loads:
            tied.append(name)
            continue
        reasons = [f"its clock is on net {net or 'none'}, not a constant" for net in clocks
                   if net not in tie_nets and not re.fullmatch(r"1'b[01]", net or "")]
        reasons += [f"its output drives net {net}" for net in loads]
        faults.append(f"flop {name} is in no chain, and {' and '.join(reasons)}")
    return tied, faults


def kit_models(cells_dir):
    models = {}
    for path in sorted(Path(cells_dir).glob("asap7sc7p5t_*.v")):
        if "_SEQ_" in path.name:
            continue
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", path.read_text(), re.M | re.S):
            models[match.group(1)] = match.group(0)
    if not models:
        fail(f"no cell models in {cells_dir}")
    return models


def write_models(masters, cells_dir, macros, path):
    kit = kit_models(cells_dir)
    text = ["`timescale 1ns/10ps\n"]
    for master in sorted(masters):
        if master in macros:
            continue
        vt = KIT_SUFFIX.search(master)
        if not vt:
            fail(f"no model for {master}")
        base = master[:vt.start()]
        model = next((template.format(master) for pattern, template in SEQUENTIAL if re.match(pattern, base)), None)
        if model is None and base in kit:
            model = kit[base].replace(f"{base}_ASAP7_75t_R", master, 1)
        if model is None and PHYSICAL_ONLY.match(base):
            model = f"module {master};\nendmodule\n"
        if model is None:
            fail(f"no model for {master}")
        text.append(model)
    path.write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--macro", action="append", default=[], help="model of a macro")
    parser.add_argument("--bench", default="checks/scan_tb.sv")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--jobs", default="4")
    args = parser.parse_args()

    for path in [args.netlist, args.chains, args.bench, *args.macro]:
        if not Path(path).is_file():
            fail(f"no file {path}")
    chains = read_chains(args.chains)
    netlist, read_nets = read_netlist(args.netlist)
    instances = {name: master for name, (master, pins) in netlist.items()}

    # COVER
    # A scan flop may stay out of the chains only tied off, with its clock on a constant and its output driving
    # nothing, as a spare flop is. Such a fault stops the check before the shift run.
    chained = {flop for chain in chains for flop in chain["flops"]}
    scan_flops = sum(bool(SCAN_FLOPS.match(master)) for master in instances.values())
    tied, faults = left_out(netlist, read_nets, chained)
    for line in faults:
        print(line)
    verdict = "FAIL" if faults else "PASS"
    print(f"scan_cover {scan_flops - len(tied) - len(faults)} of {scan_flops} scan flops in chains, {len(tied)} left out "
          f"tied off, {len(faults)} left out otherwise: {verdict}")
    if faults:
        return 1

    # EXPECTED DELAY AND POLARITY
    for index, chain in enumerate(chains):
        for flop in chain["flops"]:
            master = instances.get(flop)
            if master is None:
                fail(f"flop {flop} of chain {index} is not in {args.netlist}")
            if not SCAN_FLOPS.match(master):
                fail(f"flop {flop} of chain {index} is a {master}, not a scan flop")
        chain["invert"] = sum(bool(INVERTING_FLOPS.match(instances[flop])) for flop in chain["flops"]) % 2

    # BUILD
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    macros = {Path(model).stem for model in args.macro}
    write_models(set(instances.values()), args.cells, macros, work / "cells.v")
    build = ["verilator", "--binary", "--timing", "-j", args.jobs, "--top-module", "scan_tb", "-Mdir", str(work / "obj"),
             "-o", "scan_tb", "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN", "-CFLAGS", "-O1",
             str(work / "cells.v"), *args.macro, args.netlist, args.bench]
    with open(work / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"bench did not build, see {work / 'build.log'}")

    # SHIFT
    # Errors from the macro model are not counted, because random shift data often reads and writes
    # one word at one edge.
    cycles = max(chain["length"] for chain in chains) + MARGIN
    run = [str(work / "obj" / "scan_tb"), f"+cycles={cycles}", "+verilator+rand+reset+2", "+verilator+seed+7",
           "+verilator+error+limit+1000000000"]
    result = subprocess.run(run, capture_output=True, text=True)
    (work / "run.log").write_text(result.stdout + result.stderr)
    measured = {}
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"chain (\d+) delay (\d+|none)(?: invert (\d))?", line.strip())
        if match:
            measured[int(match.group(1))] = (match.group(2), match.group(3))
    if "scan_tb done" not in result.stdout:
        fail(f"shift run did not finish, see {work / 'run.log'}")

    # VERDICT
    good = 0
    for index, chain in enumerate(chains):
        delay, invert = measured.get(index, ("none", None))
        expected = (str(chain["length"]), str(chain["invert"]))
        if (delay, invert) == expected:
            good += 1
        elif delay == "none":
            print(f"chain {index}: broken, no delay up to {cycles - 64} shifts returns the pattern")
        else:
            print(f"chain {index}: {delay} shifts, inverted {invert}, expected {expected[0]}, inverted {expected[1]}")
    flops = sum(chain["length"] for chain in chains)
    verdict = "PASS" if good == len(chains) else "FAIL"
    print(f"scan_chains {good} of {len(chains)} shift through at their lengths ({flops} flops, {cycles} shifts): {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
