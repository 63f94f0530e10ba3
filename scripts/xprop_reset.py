#!/usr/bin/env python3
# Four-state reset check of the top RTL

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys


class CheckError(Exception):
    pass


def say(text):
    print(f"xprop: {text}", flush=True)


def run(command, timeout, **options):
    say("running " + " ".join(str(part) for part in command))
    try:
        return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              timeout=timeout, **options)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} did not finish in {timeout} s")


def main():
    parser = argparse.ArgumentParser(description="Run the top RTL from an all-unknown state through reset.")
    parser.add_argument("--design", default="designs/trig_top.json")
    parser.add_argument("--bench", default="tests/xprop_tb.sv")
    parser.add_argument("--clock-gate-model", default="tests/ICGx1_ASAP7_75t_R.v")
    parser.add_argument("--sram-models", default="tb/models")
    parser.add_argument("--work", default="build/trig_top/checks/xprop")
    parser.add_argument("--patch", help="apply this patch to a scratch copy of the RTL first")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    try:
        design = pathlib.Path(args.design)
        if not design.is_file():
            raise CheckError(f"missing design description {design}")
        files = [pathlib.Path(name) for name in json.loads(design.read_text())["files"]]
        models = sorted(pathlib.Path(args.sram_models).glob("*.v"))
        extra = [pathlib.Path(args.bench), pathlib.Path(args.clock_gate_model)]
        missing = [str(path) for path in files + extra if not path.is_file()]
        if missing or not models:
            raise CheckError(f"missing files: {' '.join(missing) or 'SRAM models in ' + args.sram_models}")

        # Copy the RTL and apply the patch
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        if args.patch:
            rtl = work / "rtl_copy"
            for path in files:
                (rtl / path).parent.mkdir(parents=True, exist_ok=True)
                shutil.copy(path, rtl / path)
            patch = pathlib.Path(args.patch).resolve()
            result = run(["patch", "-p1", "-d", str(rtl), "-i", str(patch)], 60)
            print(result.stdout, end="")
            if result.returncode:
                raise CheckError(f"patch {args.patch} does not apply")
            files = [rtl / path for path in files]

        # Elaborate the readout FIFO alone in Yosys, and write it back as plain Verilog
        # Icarus 13 stops on its part-selects of a packed array indexed by a loop variable. Yosys's read_slang
        # elaborates the module with the arbiter's parameters, proc turns each process into registers and
        # multiplexers, and the written Verilog keeps four-state values. A multiplexer with an unknown select gives an
        # unknown where the RTL's if takes its else branch, so this module is timed no less strictly than its RTL.
        # Every other module runs as written. Elaborated whole, the design let unknown clock-gate enables clock the
        # lane registers with their reset value and passed tests/cases/xprop_bank_reset.patch.
        fifo = next((path for path in files if path.name == "trig_readout_fifo.sv"), None)
        arbiter = next((path for path in files if path.name == "trig_readout_arbiter.sv"), None)
        if fifo is None or arbiter is None:
            raise CheckError("the design names no trig_readout_fifo.sv or trig_readout_arbiter.sv")
        instance = re.search(r"trig_readout_fifo\s*#\(\s*\.POINTER\((\d+)\),\s*\.WIDTH\((\d+)\)\s*\)",
                             arbiter.read_text())
        if not instance:
            raise CheckError(f"no trig_readout_fifo instance with POINTER and WIDTH in {arbiter}")
        pointer, width = instance.groups()
        package = [path for path in files if path.name in ("trig_pkg.sv", "trig_clock_gate.sv")]
        written = work / "trig_readout_fifo.v"
        script = (f"read_verilog -lib {args.clock_gate_model}; "
                  f"read_slang --top trig_readout_fifo -G POINTER={pointer} -G WIDTH={width} --ignore-assertions "
                  f"{' '.join(str(path) for path in package + [fifo])}; "
                  f"hierarchy -top trig_readout_fifo; proc; opt_clean; write_verilog -noattr {written}")
        result = run(["yosys", "-q", "-l", str(work / "yosys.log"), "-p", script], args.timeout)
        if result.returncode or not written.is_file():
            raise CheckError(f"yosys failed on {fifo}:\n{result.stdout.strip()[-2000:]}")
        text, count = re.subn(r"^(module trig_readout_fifo\(.*\);)$",
                              rf"\1\n  parameter POINTER = {pointer};\n  parameter WIDTH = {width};",
                              written.read_text(), count=1, flags=re.M)
        if count != 1:
            raise CheckError(f"{written} has no trig_readout_fifo header")
        written.write_text(text)

        # Compile and run in Icarus
        program = work / "xprop.vvp"
        sources = [str(path) for path in extra + [path for path in files if path != fifo] + [written] + models]
        result = run(["iverilog", "-g2012", "-o", str(program), "-s", "xprop_tb"] + sources, args.timeout)
        (work / "compile.log").write_text(result.stdout)
        if result.returncode:
            raise CheckError(f"iverilog failed:\n{result.stdout.strip()}")
        result = run(["vvp", "-n", str(program)], args.timeout)
        (work / "sim.log").write_text(result.stdout)
        print(result.stdout, end="")
        if result.returncode:
            raise CheckError(f"vvp failed (exit {result.returncode})")
        verdicts = [line for line in result.stdout.splitlines() if line.startswith(("xprop: PASS", "xprop: FAIL"))]
        if len(verdicts) != 1:
            raise CheckError("the testbench gave no verdict")
    except CheckError as error:
        print(f"xprop_reset: FAIL, {error}")
        return 1

    source = (f"RTL with {args.patch}" if args.patch else "RTL") + ", the readout FIFO as Yosys elaborates it"
    verdict, _, figures = verdicts[0][len("xprop: "):].partition(", ")
    print(f"xprop_reset: {verdict}, trig_top {source}: {figures}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
