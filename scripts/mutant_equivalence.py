#!/usr/bin/env python3
# Lane mutant equivalence

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SRAM_MODELS = [ROOT / "tb/models/fakeram_256x128.v", ROOT / "tb/models/fakeram_256x64.v"]
# Assertions of the miter, one per group of lane ports
PROPERTIES = ["cfg_ports", "vio_ports", "rdo_flags", "rdo_word", "scan_ports"]

# Design and mutant on shared inputs
MITER = """\
module lane_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] smp_data,
  input  logic         smp_valid,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic         frz_arm,
  input  logic         frz_freeze,
  input  logic         rdo_start,
  input  logic         rdo_mem,
  input  logic         rdo_pull,
  input  logic         scan_en,
  input  logic [1:0]   scan_in
);

  logic         cfg_rvalid [2];
  logic [31:0]  cfg_rdata [2];
  logic         vio_valid [2];
  logic [2:0]   vio_kind [2];
  logic [11:0]  vio_pos [2];
  logic         rdo_valid [2];
  logic         rdo_last [2];
  logic [127:0] rdo_data [2];
  logic [1:0]   scan_out [2];

  lane_design design (
    .clk, .rst_n, .smp_data, .smp_valid, .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata,
    .cfg_rvalid(cfg_rvalid[0]), .cfg_rdata(cfg_rdata[0]),
    .vio_valid(vio_valid[0]), .vio_kind(vio_kind[0]), .vio_pos(vio_pos[0]),
    .frz_arm, .frz_freeze, .rdo_start, .rdo_mem, .rdo_pull,
    .rdo_valid(rdo_valid[0]), .rdo_last(rdo_last[0]), .rdo_data(rdo_data[0]),
    .scan_en, .scan_in, .scan_out(scan_out[0])
  );

  lane_mutant mutant (
    .clk, .rst_n, .smp_data, .smp_valid, .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata,
    .cfg_rvalid(cfg_rvalid[1]), .cfg_rdata(cfg_rdata[1]),
    .vio_valid(vio_valid[1]), .vio_kind(vio_kind[1]), .vio_pos(vio_pos[1]),
    .frz_arm, .frz_freeze, .rdo_start, .rdo_mem, .rdo_pull,
    .rdo_valid(rdo_valid[1]), .rdo_last(rdo_last[1]), .rdo_data(rdo_data[1]),
    .scan_en, .scan_in, .scan_out(scan_out[1])
  );

  // Compare every port
  always @* begin
    cfg_ports: assert ({cfg_rvalid[0], cfg_rdata[0]} == {cfg_rvalid[1], cfg_rdata[1]});
    vio_ports: assert ({vio_valid[0], vio_kind[0], vio_pos[0]} == {vio_valid[1], vio_kind[1], vio_pos[1]});
    rdo_flags: assert ({rdo_valid[0], rdo_last[0]} == {rdo_valid[1], rdo_last[1]});
    rdo_word: assert (WORD_CONDITION rdo_data[0] == rdo_data[1]);
    scan_ports: assert (scan_out[0] == scan_out[1]);
  end

endmodule
"""

# Miter to AIG
YOSYS_SCRIPT = """\
read_verilog {models}
# Turn off the models' guard against an unknown address. No pin is X in a two-valued proof, and
# its compare against 1'bx would otherwise read as a compare against a free value.
chparam -set corrupt_mem_on_X_p 0 fakeram_256x128 fakeram_256x64
read_verilog design.v mutant.v
read_verilog -sv -formal miter.sv
hierarchy -check -top lane_miter
proc
flatten
delete t:$print t:$scopeinfo
# Leave every X free before any optimisation, which would otherwise fold the models' undefined
# idle read data into an unconditional read.
setundef -anyseq
# Split the guard's logical and, which opt leaves unfolded with a constant 0 operand
simplemap t:$logic_and
opt
select -assert-none t:$eqx
memory -nomap
opt
select -assert-min 3 t:$mem_v2
# Start both copies from zeros, memories included
memory_map
setundef -zero -init
async2sync
techmap
opt_clean
dffunmap
aigmap
opt_clean
select -assert-count 5 t:$assert
stat
write_aiger -zinit -ywmap miter.ywmap.json miter.aig
"""


class CheckError(Exception):
    pass


def say(text):
    print(f"mutant_equivalence: {text}", flush=True)


# Tools on the PATH
def find_tools():
    tools = {}
    for name in ("yosys", "yosys-abc"):
        path = shutil.which(name)
        if not path:
            raise CheckError(f"{name} is not on the PATH")
        tools[name] = path
    return tools


def clock_gates_as_enables(text):
    # Load each gated bank on clk under its gate's enable. The gate latches ENA | SE while clk is
    # low, so a flop on GCLK loads at a rising edge exactly when that term was high before it.
    gates = re.findall(
        r"ICGx1_ASAP7_75t_R\s+(\\\S+|\w+)\s*\(\s*\.CLK\((\w+)\),\s*\.ENA\((\w+)\),"
        r"\s*\.GCLK\((\w+)\),\s*\.SE\((\w+)\)\s*\);", text)
    if not gates:
        raise CheckError("no clock gate found in the netlist")
    for name, clock, enable, gated, test_enable in gates:
        header = f"always @(posedge {gated})"
        loads = text.count(header)
        if loads == 0:
            raise CheckError(f"clock gate {name} drives no register")
        text = text.replace(header, f"always @(posedge {clock}) if ({enable} | {test_enable})")
    text = re.sub(r"\n\s*ICGx1_ASAP7_75t_R\s+(\\\S+|\w+)\s*\([^;]*\);", "", text)
    for name, clock, enable, gated, test_enable in gates:
        uses = len(re.findall(rf"\b{gated}\b", text))
        if uses != 1:
            raise CheckError(f"gated clock {gated} of {name} has {uses - 1} loads besides registers")
    return text, len(gates)


# Design and mutant from the one netlist
def write_designs(netlist, mutant, work):
    text = netlist.read_text()
    select = re.search(r"module signoff_select\(output \[(\d+):0\] on\);.*?endmodule\n", text, re.S)
    if not select or "module trig_lane(" not in text:
        raise CheckError(f"{netlist} is not the sign-off command's mutated lane netlist")
    width = int(select.group(1)) + 1
    if mutant is not None and not 0 <= mutant < width:
        raise CheckError(f"mutant {mutant} is outside the netlist's {width} mutants")
    body = text.replace(select.group(0), "")
    body, gates = clock_gates_as_enables(body)
    say(f"netlist {netlist.name}: {width} mutants, {gates} clock gates taken as load enables")

    for role, number in (("design", None), ("mutant", mutant)):
        module = body.replace("module trig_lane(", f"module lane_{role}(")
        module = module.replace("signoff_select signoff_select", f"select_{role} signoff_select")
        value = f"{width}'d0" if number is None else f"{width}'d1 << {number}"
        module += f"module select_{role}(output [{width - 1}:0] on);\n  assign on = {value};\nendmodule\n"
        (work / f"{role}.v").write_text(module)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, cwd=log.parent, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran out of time after {timeout} s (log {log})")
    log.write_text(result.stdout + result.stderr)
    return result


# Miter of design and mutant
def build_miter(tools, work, strict, timeout):
    condition = "" if strict else "!rdo_valid[0] ||"
    (work / "miter.sv").write_text(MITER.replace("WORD_CONDITION", condition))
    models = " ".join(str(path) for path in SRAM_MODELS)
    for path in SRAM_MODELS:
        if not path.is_file():
            raise CheckError(f"missing SRAM model {path}")
    (work / "miter.ys").write_text(YOSYS_SCRIPT.format(models=models))
    say("building the miter of design and mutant (yosys)")
    result = run([tools["yosys"], "-q", "-l", "yosys.log", "miter.ys"], work / "yosys.run.log", timeout)
    if result.returncode != 0 or not (work / "miter.aig").is_file():
        error = [line for line in (result.stdout + result.stderr).splitlines() if "ERROR" in line]
        raise CheckError("yosys failed: " + (error[0] if error else f"exit {result.returncode}"))
    asserts = json.loads((work / "miter.ywmap.json").read_text()).get("asserts", [])
    names = [next((part.lstrip("\\") for part in entry if part.lstrip("\\") in PROPERTIES), None)
             for entry in asserts]
    if sorted(name for name in names if name) != sorted(PROPERTIES):
        raise CheckError(f"the miter's properties did not reach the AIG: {asserts}")
    return names


# Base case and induction
def prove(tools, work, names, base_frames, induction_frames, timeout):
    say(f"signal correspondence, {base_frames} base frames and {induction_frames}-step induction (abc)")
    commands = (f"read_aiger miter.aig; print_stats; &get; &scorr; &put; print_stats; "
                f"bmc3 -F {base_frames}; orpos; ind -F {induction_frames}")
    result = run([tools["yosys-abc"], "-c", commands], work / "abc.log", timeout)
    output = result.stdout + result.stderr
    if result.returncode != 0:
        raise CheckError(f"abc failed with exit {result.returncode} (log {work / 'abc.log'})")
    for line in output.splitlines():
        if "lat =" in line:
            say("abc: " + re.sub(r"\x1b\[[0-9;]*m", "", line).strip())

    failed = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", output)
    if failed:
        index, frame = int(failed.group(1)), int(failed.group(2))
        name = names[index] if index < len(names) else f"output {index}"
        raise CheckError(f"counterexample: {name} fails in frame {frame}")
    if not re.search(rf"No output asserted in {base_frames} frames", output):
        raise CheckError(f"the base case did not reach {base_frames} frames")
    verdict = [line for line in output.splitlines() if line.startswith("Networks are")]
    if not verdict or not verdict[-1].startswith("Networks are equivalent"):
        raise CheckError("induction undecided: " + (verdict[-1] if verdict else "no verdict"))
    say(f"base: no property fails in {base_frames} frames; induction: {verdict[-1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--mutant", required=True, help="mutant number, or 'none' for the design itself")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--strict", action="store_true", help="compare rdo_data in every cycle")
    parser.add_argument("--base-frames", type=int, default=20)
    parser.add_argument("--induction-frames", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    mutant = None if args.mutant == "none" else int(args.mutant)
    label = "the design itself" if mutant is None else f"mutant {mutant}"
    word = "in every cycle" if args.strict else "while rdo_valid is high"
    try:
        tools = find_tools()
        args.work.mkdir(parents=True, exist_ok=True)
        for old in args.work.glob("miter.*"):
            old.unlink()
        say(f"{label} against the design, every lane port in every cycle, rdo_data {word}")
        write_designs(args.netlist.resolve(), mutant, args.work)
        names = build_miter(tools, args.work, args.strict, args.timeout)
        prove(tools, args.work, names, args.base_frames, args.induction_frames, args.timeout)
    except (CheckError, OSError, ValueError) as error:
        say(f"FAIL, {label}: {error}")
        sys.exit(1)
    say(f"PASS, {label} is equivalent to the design at every lane port, rdo_data {word}")


if __name__ == "__main__":
    main()
