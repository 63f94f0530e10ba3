#!/usr/bin/env python3
"""Clock skew and insertion delay of the top and its lanes."""
import argparse
import os
import subprocess
import sys
from pathlib import Path

MEAN_LIMIT = 10.0
SPREAD_LIMIT = 40.0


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
    lanes = {}
    for line in output.read_text().splitlines():
        fields = line.split()
        if fields[0] == "flop":
            flops.append(float(fields[2]))
        elif fields[0] == "lane":
            lanes[fields[1]] = (float(fields[2]), float(fields[3]))
    if not flops:
        sys.exit(f"top_clock_check: FAIL, no flops at the {level} level")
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
            if abs(mean - top_mean) > MEAN_LIMIT:
                failures.append(f"{corner}: {name} flops at a mean of {mean:.1f} ps, {mean - top_mean:+.1f} ps "
                                f"from the top's {top_mean:.1f} ps (limit {MEAN_LIMIT:.0f})")

        # Spread of each level
        if top_spread > SPREAD_LIMIT:
            failures.append(f"{corner}: top flops spread over {top_spread:.1f} ps (limit {SPREAD_LIMIT:.0f})")
        if latest - earliest > SPREAD_LIMIT:
            failures.append(f"{corner}: lane flops spread over {latest - earliest:.1f} ps, {lane_spread:.1f} ps of it "
                            f"inside one lane (limit {SPREAD_LIMIT:.0f})")

    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say("FAIL")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
