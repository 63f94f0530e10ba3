#!/usr/bin/env python3
# Hand-off folder check

import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile

SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "current_design", "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_nets", "get_pins",
    "get_ports", "group_path", "set_case_analysis", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_transition", "set_clock_uncertainty", "set_disable_timing",
    "set_driving_cell", "set_false_path", "set_fanout_load", "set_input_delay", "set_input_transition",
    "set_load", "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_transition",
    "set_min_delay", "set_multicycle_path", "set_output_delay", "set_propagated_clock", "set_timing_derate",
    "set_units",
}
FILE_COMMANDS = {"source", "read_sdc", "include", "read_liberty", "read_verilog", "read_spef", "open", "exec"}
SESSION_TIMEOUT = 900

findings = []


def say(text):
    print(f"check_handoff: {text}", flush=True)


def fail(text):
    findings.append(text)
    say(f"FAIL {text}")


def logical_lines(path):
    """Lines with their continuations joined, comments and blank lines dropped."""
    joined = ""
    number = 0
    for index, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if not joined:
            number = index
        if line.endswith("\\"):
            joined += line[:-1] + " "
            continue
        joined += line
        text = joined.strip()
        joined = ""
        if text and not text.startswith("#"):
            yield number, text


def outside(word, folder):
    """True when a word names a file that does not lie in the folder."""
    if not re.match(r"^(/|~|\.\.?/)", word):
        return False
    target = pathlib.Path(os.path.expanduser(word))
    if not target.is_absolute():
        target = folder / target
    return folder.resolve() not in target.resolve().parents


def scan_sdc(sdc, folder):
    """Every command a plain SDC command, no variable, and no word that names a path outside the folder."""
    clean = True
    for number, text in logical_lines(sdc):
        # Leave out braced names, which may hold $ and /, and look at the words between
        bare = re.sub(r"\{[^{}]*\}", "{}", text)
        commands = [bare.split()[0]] + re.findall(r"\[\s*([^\s\]]+)", bare)
        words = [word.strip("[]\"{};") for word in bare.split()]
        braced = [word for item in re.findall(r"\{([^{}]*)\}", text) for word in item.split()]
        for word in words + braced:
            if word and outside(word, folder):
                fail(f"{sdc.name} line {number} names a path outside the hand-off folder: {word}")
                clean = False
        for variable in re.findall(r"\$[\w:()]+", bare):
            fail(f"{sdc.name} line {number} reads the Tcl variable {variable}")
            clean = False
        for command in commands:
            if command in FILE_COMMANDS or command not in SDC_COMMANDS:
                fail(f"{sdc.name} line {number} runs {command}, which is no plain SDC command")
                clean = False
    return clean


def read_session(sdc, folder, design, libs):
    """The warnings and errors of one SDC, read with the netlist in a fresh sta session."""
    script = "\n".join([
        "suppress_msg 1212 1111 1140",
        *[f"read_liberty {{{lib}}}" for lib in libs],
        f"read_verilog {{{folder / (design + '.v')}}}",
        f"link_design {design}",
        f"puts \"check_handoff: reading {sdc.name}\"",
        f"read_sdc {{{sdc}}}",
        "puts \"check_handoff: clocks [llength [all_clocks]]\"",
        "puts \"check_handoff: session complete\"",
    ]) + "\n"
    with tempfile.TemporaryDirectory() as work:
        path = pathlib.Path(work) / "read.tcl"
        path.write_text(script)
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(path)],
                                    capture_output=True, text=True, timeout=SESSION_TIMEOUT)
        except FileNotFoundError:
            return ["sta is not on the PATH"]
        except subprocess.TimeoutExpired:
            return [f"the sta session ran over {SESSION_TIMEOUT} s"]
    output = result.stdout + result.stderr
    lines = output.splitlines()
    if "check_handoff: session complete" not in lines or result.returncode:
        tail = [line for line in lines if line.strip()][-3:]
        return [f"the sta session stopped (exit {result.returncode}): {' | '.join(tail)}"]
    after = lines[lines.index(f"check_handoff: reading {sdc.name}"):]
    problems = [line.strip() for line in after if re.search(r"\b(Warning|Error|WARNING|ERROR)\b", line)]
    clocks = re.search(r"^check_handoff: clocks (\d+)$", output, re.M)
    if not clocks or int(clocks.group(1)) == 0:
        problems.append("it defines no clock")
    return problems


def check_reports(folder, views):
    """The sections that the written reports must hold."""
    for name in views:
        path = folder / name
        if not path.is_file() or not path.stat().st_size:
            continue
        text = path.read_text(errors="replace")
        if name.endswith("_clock.rpt"):
            if not re.search(r"^reference pin \S+", text, re.M):
                fail(f"{name} names no reference pin")
            # A report of one corner is named for it, and one of a mode gives every corner
            named = re.search(r"_(ss|tt|ff)_clock\.rpt$", name)
            for corner in (named.group(1),) if named else ("ss", "tt", "ff"):
                if not re.search(rf"^{corner} mean register arrival -?[\d.]+ ps$", text, re.M):
                    fail(f"{name} gives no {corner} mean register arrival")
        if name == "flat_timing.txt":
            if "ESTIMATED" in text:
                fail(f"{name} comes from estimated parasitics")
            if not re.search(r"^corner\s+mode\s+check", text, re.M):
                fail(f"{name} has no result table")
            if not re.search(r"^flat_timing: (PASS|FAIL)", text, re.M):
                fail(f"{name} has no verdict")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", nargs="+", required=True, help="file names that the folder must hold")
    parser.add_argument("--libs", nargs="+", required=True, help="the kit's Liberty of one corner")
    parser.add_argument("--block-libs", nargs="*", default=[], help="Liberty in the folder of blocks that the netlist instantiates")
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)
    say(f"{folder}, design {args.design}, {len(args.views)} views")
    if not folder.is_dir():
        fail(f"no hand-off folder {folder}")
        say(f"FAIL, {len(findings)} findings")
        sys.exit(1)

    # Check every listed view
    for name in args.views:
        path = folder / name
        if not path.is_file():
            fail(f"missing {name}")
        elif not path.stat().st_size:
            fail(f"empty {name}")
    check_reports(folder, args.views)

    # Read each plain SDC in a fresh session
    libs = list(args.libs) + [str(folder / name) for name in args.block_libs]
    for lib in libs:
        if not pathlib.Path(lib).is_file():
            fail(f"missing Liberty {lib} for the sta sessions")
    sdcs = sorted(set(folder.glob("*.sdc")) | {folder / name for name in args.views if name.endswith(".sdc")})
    for sdc in sdcs:
        if not sdc.is_file():
            continue
        if not scan_sdc(sdc, folder):
            fail(f"{sdc.name} is not read in sta, because it is not plain")
            continue
        if any(text.startswith("missing Liberty") for text in findings):
            fail(f"{sdc.name} is not read in sta, because a Liberty file is missing")
            continue
        problems = read_session(sdc, folder, args.design, libs)
        for problem in problems:
            fail(f"{sdc.name} in a fresh sta session: {problem}")
        if not problems:
            say(f"{sdc.name} reads in a fresh sta session")

    if findings:
        say(f"FAIL, {len(findings)} findings in {folder}")
        sys.exit(1)
    say(f"PASS, {len(args.views)} views and {len(sdcs)} SDCs in {folder}")


if __name__ == "__main__":
    main()
