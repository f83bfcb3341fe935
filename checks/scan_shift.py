#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py
# Shift simulation of every scan chain of a layout
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODEL_DIR = "platforms/asap7/verilog/stdcell"
CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = ["rtl/macros/fakeregfile_64x64.v", "rtl/macros/fakeregfile_128x64.v"]

# Cycles compared after the longest chain has filled
WINDOW = 160
PERIOD_NS = 10.0
TB_TOP = "scan_shift_tb"
DELAYED = "_delayed"
CLOCK_TO_OUTPUT_NS = 0.05


def fail(message):
    print(f"FAIL  setup  {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def need_file(path):
    if not Path(path).is_file():
        fail(f"cannot read {path}")
    return Path(path)


# ============================================================================
# Chain table
# ============================================================================

def read_chains(path):
    chains = {}
    flops = None
    spares = None
    for number, line in enumerate(need_file(path).read_text().splitlines(), 1):
        fields = line.split(maxsplit=2)
        if fields and fields[0] == "chain":
            parts = line.split()
            if len(parts) != 7:
                fail(f"{path}:{number}: unreadable line: {line}")
            out_index, in_index, length, parity = map(int, parts[1:5])
            chains[out_index] = {"in": in_index, "flops": length, "parity": parity, "error": None}
        elif fields and fields[0] == "broken":
            chains[int(fields[1])] = {"error": fields[2].strip("{}")}
        elif fields and fields[0] == "flops" and len(line.split()) == 3:
            total, unchained = map(int, line.split()[1:])
            flops = {"total": total, "unchained": unchained, "names": []}
        elif fields and fields[0] == "unchained" and flops is not None and len(line.split()) == 3:
            count, name = line.split()[1:]
            flops["names"].append(f"{name} on {count} chains")
        elif fields and fields[0] == "spares" and len(line.split()) == 3:
            total, links = map(int, line.split()[1:])
            spares = {"total": total, "links": links, "chained": {}}
        elif fields and fields[0] == "spare" and spares is not None and len(line.split()) == 3:
            index, name = line.split()[1:]
            spares["chained"].setdefault(int(index), []).append(name)
        else:
            fail(f"{path}:{number}: unreadable line: {line}")
    if flops is None:
        fail(f"{path} has no scan flop count")
    if spares is None:
        fail(f"{path} has no spare scan flop count")
    if sum(len(names) for names in spares["chained"].values()) != spares["links"]:
        fail(f"{path} lists {spares['links']} spare scan flops on chains, but not each with its chain")
    return chains, flops, spares


# ============================================================================
# Prepare
# ============================================================================

def write_netlist(layout, out_dir):
    lefs = os.environ.get("CHECK_LEFS", "").split()
    if not lefs:
        fail("environment variable CHECK_LEFS is not set")
    for lef in lefs:
        need_file(lef)
    raw = out_dir / "netlist_layout.v"
    chains = out_dir / "chains.txt"
    for stale in (raw, chains):
        stale.unlink(missing_ok=True)
    env = dict(os.environ, SCAN_DEF=str(layout), SCAN_NETLIST=str(raw), SCAN_CHAINS=str(chains))
    command = [os.environ.get("OPENROAD", "openroad"), "-threads", "4", "-no_splash", "-exit",
               str(ROOT / "checks/scan_netlist.tcl")]
    with open(out_dir / "netlist.log", "w") as log:
        try:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"netlist writer: {error}")
    if result.returncode != 0 or not raw.is_file() or not chains.is_file():
        fail(f"netlist writer ended with {result.returncode}, see {out_dir / 'netlist.log'}")

    # The kit's models come in RVT only. Every threshold flavour has the
    # same function, so LVT and SLVT cells are simulated as their RVT twins.
    text = raw.read_text()
    text, renamed = re.subn(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", text)

    # Without delays, a flop whose clock passes more buffers or gates than
    # its neighbour's would take the neighbour's new value. Scan flops are
    # therefore wrapped with a clock-to-output delay.
    masters = sorted(set(re.findall(r"^\s*(SDF[HL]x\d+_ASAP7_75t_R)\s", text, re.M)))
    text = re.sub(r"^(\s*)(SDF[HL]x\d+_ASAP7_75t_R)(\s)", rf"\1\2{DELAYED}\3", text, flags=re.M)
    (out_dir / "netlist.v").write_text(text)
    (out_dir / "scan_cells.v").write_text(scan_cells(masters))
    return text, renamed


def scan_cells(masters):
    wrappers = "".join(f"""
module {master}{DELAYED} (output QN, input D, input SE, input SI, input CLK);
  wire state;
  {master} flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #({CLOCK_TO_OUTPUT_NS}) QN = state;
endmodule
""" for master in masters)
    return f"""\
// ----------------------------------------------------------------------------
// scan_cells.v
// Scan flops with a clock-to-output delay
// ----------------------------------------------------------------------------

`timescale 1ns/1ps
{wrappers}"""


def port_width(netlist, direction, name):
    match = re.search(rf"^\s*{direction}\s*\[(\d+):0\]\s*{name}\s*;", netlist, re.M)
    if not match:
        fail(f"the netlist has no {direction} bus {name}")
    return int(match.group(1)) + 1


def testbench(chains, cycles):
    return f"""\
// ----------------------------------------------------------------------------
// {TB_TOP}.sv
// Shifts a pseudo-random pattern through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module {TB_TOP};

  localparam int  CHAINS = {chains};
  localparam int  CYCLES = {cycles};
  localparam real PERIOD = {PERIOD_NS};

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [31:0]       pattern [CHAINS];
  logic [CHAINS-1:0] sampled;

  // shift mode, functional inputs held at 0
  dfe_engine dut (
    .clk        (shift_clk),
    .rst_n      (1'b1),
    .dig_clk    (shift_clk),
    .dig_rst_n  (1'b1),
    .dig_data   ('0),
    .dig_valid  (1'b0),
    .mem_data   (),
    .mem_last   (),
    .mem_valid  (),
    .mem_ready  (1'b0),
    .reg_clk    (shift_clk),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (),
    .reg_rdata  (),
    .tap_tck    (shift_clk),
    .tap_trst_n (1'b1),
    .tap_tms    (1'b0),
    .tap_tdi    (1'b0),
    .tap_tdo    (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Inputs change and outputs are read a quarter period before the rising
  // edge, after the falling one, so that chains led by falling-edge flops
  // show the same delay as the others: one cycle a flop.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h6a09_e667 ^ (32'h9e37_79b9 * (chain + 1));
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      sampled = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {{1'b0, pattern[chain][31:1]}} ^ (pattern[chain][0] ? 32'h8020_0003 : 32'h0);
        scan_in[chain] = pattern[chain][0];
      end
      $display("shift %0d in %b out %b", cycle, scan_in, sampled);
      #(PERIOD / 4) shift_clk = 1'b1;
      #(PERIOD / 2) shift_clk = 1'b0;
      #(PERIOD / 4);
    end
    $display("shift done %0d", CYCLES);
    $finish;
  end

endmodule
"""


def prepare(arguments):
    out_dir = Path(arguments.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    for stale in out_dir.glob("*"):
        if stale.is_file():
            stale.unlink()
    layout = need_file(arguments.layout).resolve()
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("environment variable FLOW_HOME is not set")
    models = [need_file(Path(flow_home) / MODEL_DIR / name) for name in CELL_MODELS]
    models += [need_file(ROOT / name) for name in MACRO_MODELS]

    netlist, renamed = write_netlist(layout, out_dir)
    chains, _, _ = read_chains(out_dir / "chains.txt")
    inputs = port_width(netlist, "input", "scan_in")
    outputs = port_width(netlist, "output", "scan_out")
    if inputs != outputs or sorted(chains) != list(range(outputs)):
        fail(f"{inputs} scan inputs, {outputs} scan outputs, {len(chains)} traced chains")

    lengths = [chain["flops"] for chain in chains.values() if chain["error"] is None]
    cycles = max(lengths, default=300) + WINDOW
    (out_dir / f"{TB_TOP}.sv").write_text(testbench(outputs, cycles))
    sources = [out_dir / "netlist.v", out_dir / "scan_cells.v", *models, out_dir / f"{TB_TOP}.sv"]
    (out_dir / "sources.f").write_text("".join(f"{path}\n" for path in sources))
    (out_dir / "cycles").write_text(f"{cycles}\n")
    print(f"INFO  netlist  {layout.name}: {outputs} chains, {sum(lengths)} scan flops traced, "
          f"{renamed} LVT/SLVT cells simulated as RVT, {cycles} shift cycles")


# ============================================================================
# Judge
# ============================================================================

def read_log(path, chains, cycles):
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    done = False
    line_pattern = re.compile(rf"^shift (\d+) in ([01xz]{{{chains}}}) out ([01xzXZ]{{{chains}}})$")
    for line in need_file(path).read_text(errors="replace").splitlines():
        if line.startswith("shift done"):
            done = True
            continue
        if not line.startswith("shift "):
            continue
        match = line_pattern.match(line)
        if not match or int(match.group(1)) != len(inputs[0]):
            fail(f"unparsed line in {path}: {line[:120]}")
        # Vectors print with the highest index first
        for index in range(chains):
            inputs[index].append(match.group(2)[chains - 1 - index])
            outputs[index].append(match.group(3)[chains - 1 - index].lower())
    if not done or len(inputs[0]) != cycles:
        fail(f"{path} holds {len(inputs[0])} of {cycles} shift cycles")
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def matches(output, inputs, cycles):
    """Every (scan input, delay, inverted) whose pattern the output shows from the delay on."""
    found = []
    for delay in range(1, cycles - WINDOW // 2 + 1):
        tail = output[delay:]
        for index, bits in enumerate(inputs):
            head = bits[:cycles - delay]
            if tail == head:
                found.append((index, delay, 0))
            elif tail == invert(head):
                found.append((index, delay, 1))
    return found


# The simulator's run leaves sim.log and its exit code, sim.status, in the
# same folder.
def judge(arguments):
    out_dir = Path(arguments.out)
    chains, flops, spares = read_chains(out_dir / "chains.txt")
    cycles = int(need_file(out_dir / "cycles").read_text())
    status = need_file(out_dir / "sim.status").read_text().strip()
    if status != "0":
        fail(f"simulator ended with '{status}', see {out_dir / 'sim.log'}")
    inputs, outputs = read_log(out_dir / "sim.log", len(chains), cycles)
    for index, bits in enumerate(inputs):
        if set(bits) - {"0", "1"}:
            fail(f"scan_in[{index}] was not driven to 0 or 1")

    failures = 0
    shifted = 0
    for index in sorted(chains):
        chain = chains[index]
        name = f"scan_out[{index}]"
        found = matches(outputs[index], inputs, cycles)
        first = min(found, key=lambda item: item[1]) if found else None
        seen = (f"simulated scan_in[{first[0]}] delay {first[1]} {'inverted' if first[2] else 'true'}"
                if first else "simulated no match")
        if chain["error"]:
            failures += 1
            print(f"FAIL  chain {index:2d}  {name}  trace: {chain['error']}; {seen}")
            continue
        expected = (chain["in"], chain["flops"], chain["parity"])
        unknown = sum(bit not in "01" for bit in outputs[index][chain["flops"]:])
        traced = (f"scan_in[{chain['in']}] {chain['flops']:3d} flops "
                  f"{'inverted' if chain['parity'] else 'true'}")
        held = spares["chained"].get(index)
        if held:
            verdict, detail = "FAIL", f"holds spare flop {', '.join(held)}; traced {traced}, {seen}"
        elif unknown:
            verdict, detail = "FAIL", f"{unknown} X or Z bits after the chain filled"
        elif not found:
            verdict, detail = "FAIL", "no delay of any scan input matches"
        elif chain["in"] != index:
            verdict, detail = "FAIL", f"fed from scan_in[{chain['in']}], {seen}"
        elif found != [expected]:
            verdict, detail = "FAIL", f"traced {traced}, {seen}" + (
                f" ({len(found)} matches)" if len(found) > 1 else "")
        else:
            verdict, detail = "PASS", f"{traced}, delay {first[1]}"
            shifted += chain["flops"]
        if verdict == "FAIL":
            failures += 1
        print(f"{verdict}  chain {index:2d}  {name}  {detail}")

    if flops["unchained"]:
        print(f"FAIL  flops  {flops['unchained']} of {flops['total']} scan flops are not on exactly one chain, "
              f"such as {', '.join(flops['names'][:3])}")
    else:
        print(f"PASS  flops  all {flops['total']} scan flops on one chain each")

    # Spare flops stay off the chains, so that an ECO can take them.
    chained = sorted({name for names in spares["chained"].values() for name in names})
    if chained:
        places = [f"{name} on scan_out[{index}]"
                  for index, names in sorted(spares["chained"].items()) for name in names]
        print(f"FAIL  spares  {len(chained)} of {spares['total']} spare scan flops on a chain: {', '.join(places)}")
    else:
        print(f"INFO  spares  {spares['total']} spare scan flops, none on a chain")

    if failures or flops["unchained"] or chained:
        print(f"SCAN SHIFT FAIL: {failures} of {len(chains)} chains, {flops['unchained']} scan flops off the chains, "
              f"{len(chained)} spare scan flops on them")
        sys.exit(1)
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {shifted} flops, {cycles} cycles")


# ============================================================================
# Command line
# ============================================================================

parser = argparse.ArgumentParser(description="scan chain shift simulation")
steps = parser.add_subparsers(dest="step", required=True)
step = steps.add_parser("prepare")
step.add_argument("--def", dest="layout", required=True)
step.add_argument("--out", required=True)
step.set_defaults(run=prepare)
step = steps.add_parser("judge")
step.add_argument("--out", required=True)
step.set_defaults(run=judge)

try:
    options = parser.parse_args()
    options.run(options)
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL  setup  {type(error).__name__}: {error}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)
