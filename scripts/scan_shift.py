#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODEL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"
CELL_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "reg"}
FIRST_LENGTH = 512
MARGIN = 256            # bits of the second pattern seen from the longest chain
FLIP_RATE = 1 / 16
SHIFT_PERIOD_NS = 10


def fail(message):
    print(f"scan_shift: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def module_names(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.M))


def write_netlist_from_database(database, output):
    if shutil.which("openroad") is None:
        fail("openroad not found, needed to read " + str(database))
    script = output.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {output}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not output.is_file():
        fail(f"openroad could not write {output}\n{result.stdout}{result.stderr}")


def top_ports(text, top):
    match = re.search(rf"^\s*module\s+{top}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if match is None:
        fail(f"module {top} not found in the netlists")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1), re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def scan_flop_count(text, top):
    bodies = dict(re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S))
    counts = {}

    def count(module):
        if module not in counts:
            total = 0
            for cell in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", bodies[module], re.M):
                if cell.startswith("SDF"):
                    total += 1
                elif cell in bodies:
                    total += count(cell)
            counts[module] = total
        return counts[module]

    return count(top)


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="expected number of chains")
    parser.add_argument("--netlist", action="append", required=True,
                        help="Verilog netlist or OpenROAD database, first the top, may repeat")
    parser.add_argument("--model", action="append", default=[], help="extra simulation model, may repeat")
    parser.add_argument("--max-length", type=int, default=4096, help="longest chain searched for")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="simulation limit in seconds")
    arguments = parser.parse_args()

    netlist_paths = [Path(name).resolve() for name in arguments.netlist]
    extra_models = [Path(name).resolve() for name in arguments.model]
    os.chdir(ROOT)
    work = Path(arguments.work) / arguments.top
    work.mkdir(parents=True, exist_ok=True)

    # TOOLS AND FILES
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    models = [CELL_MODEL_DIR / name for name in CELL_MODEL_FILES] + extra_models
    for path in models + netlist_paths:
        if not path.is_file():
            fail(f"missing {path}")

    # CLOCK-TO-OUTPUT DELAY
    # The kit's models have zero delay, so a flop clocked through more tree buffers than the flop
    # before it on its chain samples that flop's new output in the same time step and hides a stage.
    # The flops and latches of a run-time copy drive their outputs 50 ps after the edge, later than
    # any clock arrival in a simulation without delays.
    delayed = []
    for path in models:
        text = path.read_text(errors="replace")
        text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.05 (\2, \3);", text, flags=re.M)
        if path.name.startswith("asap7sc7p5t_SEQ") and count == 0:
            fail(f"no flop output found in {path}")
        if count:
            path = work / path.name
            path.write_text("`timescale 1ns / 1ps\n" + text)
        delayed.append(path)
    models = delayed

    netlists = []
    for index, path in enumerate(netlist_paths):
        if path.suffix == ".odb":
            verilog = work / f"netlist_{index}_{path.stem}.v"
            write_netlist_from_database(path, verilog)
            path = verilog
        netlists.append(path)

    # CELL NAMES
    # The kit ships models for the RVT cells only. Other threshold flavours have the same
    # function, so their instances are renamed to the RVT model in a scratch copy.
    model_text = "\n".join(path.read_text(errors="replace") for path in models)
    known = module_names(model_text)
    netlist_text = "\n".join(path.read_text() for path in netlists)
    known |= module_names(netlist_text)

    def rename(match):
        cell = match.group(2)
        if cell not in known:
            flavour = re.match(r"(\w+_ASAP7_75t_)(L|SL)$", cell)
            if flavour and flavour.group(1) + "R" in known:
                cell = flavour.group(1) + "R"
        return match.group(1) + cell + match.group(3)

    netlist_text = re.sub(r"^(\s*)(\w+)(\s+(?:\\\S+|\w+)\s*\()", rename, netlist_text, flags=re.M)

    # Tap, filler and decap cells have no model. They are the only cells placed without
    # connections, so those get empty modules and anything else missing is an error.
    stubs = []
    connected = set()
    unconnected = set()
    for cell, body in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\((.*?)\);", netlist_text, re.M | re.S):
        if cell in KEYWORDS:
            continue
        (connected if body.strip() else unconnected).add(cell)
    missing = sorted(cell for cell in connected if cell not in known)
    if missing:
        fail("no model for " + ", ".join(missing))
    for cell in sorted(unconnected - connected - known):
        stubs.append(f"module {cell};\nendmodule\n")

    merged = work / "netlist.v"
    merged.write_text(netlist_text)

    # PORTS
    ports = top_ports(netlist_text, arguments.top)
    if ports.get("scan_in", (None, 0))[1] != arguments.chains or ports.get("scan_out", (None, 0))[1] != arguments.chains:
        fail(f"{arguments.top} has no {arguments.chains}-bit scan_in and scan_out")
    if "scan_en" not in ports:
        fail(f"{arguments.top} has no scan_en")
    clocks = [name for name, (direction, width) in ports.items()
              if direction == "input" and (name == "clk" or name.endswith("_clk"))]
    if not clocks:
        fail(f"{arguments.top} has no clock input")

    # PATTERNS
    # Each chain input flips on about one cycle in sixteen. Random bits on every cycle made
    # the logic behind the flops toggle so much that the simulation ran seven times slower.
    # The first pattern finds each chain's length and polarity, and the second must then
    # come out of each chain exactly that many cycles after it went in.
    generator = random.Random(arguments.seed)
    chains = arguments.chains

    def runs(length):
        level = [generator.randint(0, 1) for _ in range(chains)]
        rows = []
        for _ in range(length):
            level = [bit ^ (generator.random() < FLIP_RATE) for bit in level]
            rows.append(level)
        return rows

    first = runs(FIRST_LENGTH)
    second = runs(arguments.max_length + MARGIN)
    stimulus = first + second
    (work / "scan_in.mem").write_text(
        "".join("".join(str(int(bit)) for bit in reversed(row)) + "\n" for row in stimulus))

    # HARNESS
    connections = []
    declarations = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            tie = "1'b1" if name.endswith("rst_n") else f"{width}'d0"
            connections.append(f".{name}({tie})")
        else:
            declarations.append(f"  wire {vector}{name};")
            connections.append(f".{name}({name})")
    harness = work / "scan_shift_tb.v"
    harness.write_text(f"""`timescale 1ns / 1ps
module scan_shift_tb;
  localparam CYCLES = {len(stimulus)};
  reg clock = 1'b0;
  reg [{chains - 1}:0] scan_in = {chains}'d0;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] stimulus [0:CYCLES - 1];
  integer cycle;
  integer trace;
{chr(10).join(declarations)}

  always #{SHIFT_PERIOD_NS // 2} clock = ~clock;

  {arguments.top} dut ({", ".join(connections)});

  initial begin
    $readmemb("{work / 'scan_in.mem'}", stimulus);
    trace = $fopen("{work / 'scan_out.txt'}", "w");
    #1;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      $fdisplay(trace, "%b", scan_out);
      scan_in = stimulus[cycle];
      #{SHIFT_PERIOD_NS};
    end
    $fdisplay(trace, "%b", scan_out);
    $fclose(trace);
    $display("SHIFT DONE");
    $finish;
  end
endmodule
""")
    (work / "stubs.v").write_text("".join(stubs))

    # SIMULATION
    binary = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(binary), str(harness),
               str(work / "stubs.v"), str(merged)] + [str(path) for path in models]
    result = subprocess.run(command, capture_output=True, text=True)
    log = work / "compile.log"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "sorry: ifnone" not in line]
        fail("compile error\n" + "\n".join(errors[:40]))
    print(f"scan_shift: {arguments.top}, {len(stimulus)} shift cycles, clocks {', '.join(clocks)}", flush=True)
    try:
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not finish in {arguments.timeout} s")
    (work / "sim.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "SHIFT DONE" not in result.stdout:
        fail(f"simulation failed, see {work / 'sim.log'}")
    samples = (work / "scan_out.txt").read_text().split()
    if len(samples) != len(stimulus) + 1:
        fail(f"expected {len(stimulus) + 1} samples, found {len(samples)}")

    # CHAINS
    # Sample n is taken before the n-th shift edge, so a chain of L flops gives back the bit
    # driven before sample n - L at sample n, possibly inverted.
    problems = []
    lengths = []
    for chain in range(chains):
        driven = [row[chain] for row in stimulus]
        seen = [sample[chains - 1 - chain] for sample in samples]
        found = None
        for length in range(1, arguments.max_length + 1):
            for inversion in (0, 1):
                if all(seen[n + length] == str(int(driven[n]) ^ inversion) for n in range(FIRST_LENGTH)):
                    found = (length, inversion)
                    break
            if found:
                break
        if found is None:
            problems.append(f"chain {chain} does not shift (scan_out[{chain}] ends {''.join(seen[-32:])})")
            continue
        length, inversion = found
        late = [n for n in range(FIRST_LENGTH, len(samples) - length)
                if seen[n + length] != str(int(driven[n]) ^ inversion)]
        if late:
            problems.append(f"chain {chain} lost the second pattern {late[0] - FIRST_LENGTH} bits in")
            continue
        lengths.append(length)
        print(f"scan_shift: chain {chain}: {length} flops, {'inverting' if inversion else 'non-inverting'}")

    if problems:
        fail("\n".join(problems))

    # FLOP COUNT
    # The lengths must add up to the scan flops, so that a flop on no chain, or a stage that a
    # simulation race hides, fails the check.
    flops = scan_flop_count(netlist_text, arguments.top)
    if sum(lengths) != flops:
        fail(f"the chains hold {sum(lengths)} flops but the netlist has {flops} scan flops")
    print(f"SCAN SHIFT PASS {arguments.top} chains={chains}")


if __name__ == "__main__":
    main()
