#!/usr/bin/env python3
"""Clock skew and insertion delay of the top and its lanes, against the bounds of the specification.

The bounds are read from the clock tree table of doc/specification.rst: the lane means less the spine mean at SS,
and the spread of one level's flops at FF. A table without them fails the check.
"""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SPECIFICATION = Path(__file__).resolve().parent.parent / "doc" / "specification.rst"


def bounds(path):
    """(lowest, highest) lane mean less the spine mean at SS, and the spread at FF, in ps."""
    if not path.is_file():
        sys.exit(f"top_clock_check: FAIL, no specification {path}")
    text = path.read_text()
    mean = re.search(r"^Lane mean less the spine mean at SS\s+(-\d+) ps to \+(\d+) ps\s*$", text, re.M)
    spread = re.search(r"^Spread of one level's flops at FF\s+(\d+) ps\s*$", text, re.M)
    if not mean or not spread:
        sys.exit(f"top_clock_check: FAIL, {path} gives no bound on the lane means at SS or on the spread at FF")
    return (float(mean.group(1)), float(mean.group(2))), float(spread.group(1))


def say(text):
    print(f"top_clock_check: {text}", flush=True)


def measure(level, odb, parasitics, corner, output, args, slew=None):
    environment = dict(os.environ, LEVEL=level, BUILD=str(Path(args.build_root) / level), THREADS=str(args.threads),
                       KIT_LIB_DIR=str(Path(args.build_root) / "kit" / "lib"), CORNER=corner, CLOCK_ODB=str(odb),
                       CLOCK_PARASITICS=parasitics, CLOCK_OUTPUT=str(output))
    if slew is not None:
        environment["CLOCK_PIN_SLEW"] = f"{slew:.2f}"
    log = output.with_suffix(".log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/top_clock_latency.tcl"],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode or not output.exists():
        sys.exit(f"top_clock_check: FAIL, the {level} session at {corner} stopped, see {log}")
    flops = []
    leaves = []
    lanes = {}
    for line in output.read_text().splitlines():
        fields = line.split()
        if fields[0] == "flop":
            flops.append(float(fields[2]))
            leaves.append(float(fields[3]))
        elif fields[0] == "lane":
            lanes[fields[1]] = (float(fields[2]), float(fields[3]))
    if not flops:
        sys.exit(f"top_clock_check: FAIL, no flops at the {level} level")
    leaves.sort()
    say(f"{corner}: {level} leaf stages {leaves[len(leaves) // 2]:.1f} ps median, "
        f"{leaves[9 * len(leaves) // 10]:.1f} ps at the 90th percentile")
    return flops, lanes


def parasitics_of(odb):
    name = Path(odb).name
    if name.startswith(("8_", "9_")):
        return str(Path(odb).with_suffix(".spef"))
    if name.startswith(("6_", "7_")):
        return "global"
    return "placement"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build-root", default="build")
    parser.add_argument("--top-odb", help="default: the latest of 9_eco, 8_final, 6_grt and 5_cts")
    parser.add_argument("--lane-odb", help="default: the lane's 9_eco, else its 8_final")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--work", help="default: the top's checks folder")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    top_build = Path(args.build_root) / "trig_top"
    top_odb = args.top_odb
    if not top_odb:
        found = [top_build / name for name in ("9_eco.odb", "8_final.odb", "6_grt.odb", "5_cts.odb") if (top_build / name).exists()]
        if not found:
            sys.exit("top_clock_check: FAIL, the top has no clock tree yet")
        top_odb = found[0]
    lane_build = Path(args.build_root) / "trig_lane"
    lane_odb = args.lane_odb or next((lane_build / name for name in ("9_eco.odb", "8_final.odb")
                                      if (lane_build / name).exists()), lane_build / "8_final.odb")
    work = Path(args.work or top_build / "checks" / "clock")
    work.mkdir(parents=True, exist_ok=True)
    say(f"top {top_odb}, lane {lane_odb}")

    (mean_low, mean_high), spread_limit = bounds(SPECIFICATION)
    say(f"bounds: lane means {mean_low:+.0f} to {mean_high:+.0f} ps from the spine's at SS, spread {spread_limit:.0f} ps at FF")
    failures = []
    for corner in args.corners:
        # Arrivals at the top's flops and lane pins, then inside the lane at the pins' slew
        say(f"{corner}: timing the top")
        top_flops, lanes = measure("trig_top", top_odb, parasitics_of(top_odb), corner, work / f"top_{corner}.txt", args)
        if len(lanes) != 8:
            failures.append(f"{corner}: {len(lanes)} lane clock pins found, 8 expected")
            continue
        slew = sum(slew for _, slew in lanes.values()) / len(lanes)
        say(f"{corner}: timing the lane at a pin slew of {slew:.1f} ps")
        lane_flops, _ = measure("trig_lane", lane_odb, parasitics_of(lane_odb), corner, work / f"lane_{corner}.txt",
                                args, slew)

        top_mean = sum(top_flops) / len(top_flops)
        lane_mean = sum(lane_flops) / len(lane_flops)
        top_spread = max(top_flops) - min(top_flops)
        lane_spread = max(lane_flops) - min(lane_flops)
        say(f"{corner}: top flops {len(top_flops)}, mean {top_mean:.1f} ps, {min(top_flops):.1f} to "
            f"{max(top_flops):.1f} ps, spread {top_spread:.1f} ps")
        say(f"{corner}: lane flops {len(lane_flops)}, latency from the clk pin mean {lane_mean:.1f} ps, "
            f"{min(lane_flops):.1f} to {max(lane_flops):.1f} ps, spread {lane_spread:.1f} ps")

        # Mean of each lane's flops against the top's
        print(f"{'lane':<24} {'clk pin':>8} {'slew':>6} {'+ latency':>10} {'mean':>8} {'- top':>7}")
        earliest = min(pin for pin, _ in lanes.values()) + min(lane_flops)
        latest = max(pin for pin, _ in lanes.values()) + max(lane_flops)
        for name, (pin, pin_slew) in sorted(lanes.items()):
            mean = pin + lane_mean
            print(f"{name:<24} {pin:8.1f} {pin_slew:6.1f} {lane_mean:10.1f} {mean:8.1f} {mean - top_mean:7.1f}")
            if corner == "ss" and not mean_low <= mean - top_mean <= mean_high:
                failures.append(f"{corner}: {name} flops at a mean of {mean:.1f} ps, {mean - top_mean:+.1f} ps "
                                f"from the top's {top_mean:.1f} ps (bounds {mean_low:+.0f} to {mean_high:+.0f})")

        # Spread of each level, bound at FF
        say(f"{corner}: lane flops spread over {latest - earliest:.1f} ps, {lane_spread:.1f} ps of it inside one lane")
        if corner == "ff" and top_spread > spread_limit:
            failures.append(f"{corner}: top flops spread over {top_spread:.1f} ps (bound {spread_limit:.0f})")
        if corner == "ff" and latest - earliest > spread_limit:
            failures.append(f"{corner}: lane flops spread over {latest - earliest:.1f} ps, {lane_spread:.1f} ps of it "
                            f"inside one lane (bound {spread_limit:.0f})")

    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say("FAIL")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
