#!/usr/bin/env python3
# SLVT share of a level's cells

import argparse
import pathlib
import re
import subprocess
import sys

STAGES = ["9_eco", "8_final", "7_route", "5_cts", "4_place"]
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
LIMIT = 28.0


class CheckError(Exception):
    pass


def say(text):
    print(f"slvt: {text}", flush=True)


def masters_from_database(path, work):
    # List every instance's master and its LEF class in one OpenROAD session
    work.mkdir(parents=True, exist_ok=True)
    script = work / "slvt_masters.tcl"
    script.write_text(f"""read_db {path}
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  puts "master [$master getName] [$master getType]"
}}
""")
    say(f"reading the instances of {path}")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    except FileNotFoundError:
        raise CheckError("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError("openroad did not finish in 600 s")
    if result.returncode:
        raise CheckError(f"openroad failed on {path}: {result.stdout.strip().splitlines()[-1:]}")
    masters = [tuple(line.split()[1:3]) for line in result.stdout.splitlines() if line.startswith("master ")]
    if not masters:
        raise CheckError(f"no instance in {path}")
    return masters


def masters_from_netlist(path):
    say(f"reading the instances of {path}")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    masters = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(module|endmodule|input|output|inout|wire|assign)\b", statement):
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if not match:
            raise CheckError(f"{path}: cannot read '{statement[:60]}'")
        masters.append((match.group(1), None))
    if not masters:
        raise CheckError(f"no instance in {path}")
    return masters


def count(masters, macros):
    flavours = {name: 0 for name in FLAVOURS.values()}
    left_out = {"tap": 0, "fill": 0, "macro": 0}
    for master, kind in masters:
        if master in macros or kind == "BLOCK":
            left_out["macro"] += 1
            continue
        if kind in PHYSICAL_TYPES or PHYSICAL.match(master):
            left_out["tap" if master.startswith("TAPCELL") or kind == "CORE_WELLTAP" else "fill"] += 1
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not match:
            raise CheckError(f"cell {master} is neither a kit cell nor a known macro")
        flavours[FLAVOURS[match.group(1)]] += 1
    return flavours, left_out


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold flavour and check the SLVT share.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--build-root", default="build")
    parser.add_argument("--odb", help="database to count, default the level's latest")
    parser.add_argument("--netlist", help="count a Verilog netlist instead of a database")
    parser.add_argument("--macros", default="fakeram_256x128 fakeram_256x64 trig_lane")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    build = pathlib.Path(args.build_root) / args.level
    try:
        if args.netlist:
            source = pathlib.Path(args.netlist)
            if not source.is_file():
                raise CheckError(f"missing netlist {source}")
            masters = masters_from_netlist(source)
        else:
            source = pathlib.Path(args.odb) if args.odb else next(
                (build / f"{stage}.odb" for stage in STAGES if (build / f"{stage}.odb").is_file()), None)
            if source is None or not source.is_file():
                raise CheckError(f"no database in {build} ({', '.join(s + '.odb' for s in STAGES)})")
            masters = masters_from_database(source, build / "checks")
        flavours, left_out = count(masters, set(args.macros.split()))
    except CheckError as error:
        print(f"slvt_share: FAIL, {args.level}: {error}")
        return 1

    total = sum(flavours.values())
    if not total:
        print(f"slvt_share: FAIL, {args.level}: no standard cells in {source}")
        return 1
    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for name, cells in flavours.items():
        print(f"{name:<8} {cells:>8} {100.0 * cells / total:>6.1f}%")
    print(f"{'total':<8} {total:>8}")
    print(f"not counted: {left_out['tap']} tap cells, {left_out['fill']} fill and decap cells, "
          f"{left_out['macro']} macros")

    share = 100.0 * flavours["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt_share: {verdict}, {args.level} {source.name}: SLVT {share:.1f}% of {total} cells "
          f"(limit {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
