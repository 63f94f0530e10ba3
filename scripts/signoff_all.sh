#!/usr/bin/env bash
# Full rebuild and sign-off of every level
set -uo pipefail
cd "$(dirname "$0")/.."

# Drop what an outer make exported, so each level reads its own settings
# Leave THREADS unset, since each level's stamps pin its own count and make exports the lane's
unset RTL_FILES LEVEL BUILD KIT_LIB_DIR MAKEFLAGS MFLAGS MAKELEVEL THREADS

CORES="${SIGNOFF_CORES:-8}"
OUT=build/signoff-all
mkdir -p "$OUT"
failures=()

# Run one step and note a failure
step() {
  local name="$1"
  shift
  echo "signoff: $name"
  if "$@" > "$OUT/$name.log" 2>&1; then
    echo "signoff: $name passed"
  else
    failures+=("$name")
    echo "signoff: $name FAILED, last lines:"
    tail -15 "$OUT/$name.log"
  fi
}

# Build the lane to its ECO database and write its views from it
step lane-build make eco gds LEVEL=trig_lane
step lane-views make views LEVEL=trig_lane ABSTRACT_SOURCE=9_eco

# Build the late change on the closed lane, with its layout and views
# The lane ECO level pins its own thread count, so none is passed.
step lane-eco-source make eco-source
step lane-eco-build make eco LEVEL=trig_lane_eco
step lane-eco-views make eco-views LEVEL=trig_lane_eco

# Build the top on those views
step top-build make eco LEVEL=trig_top

# Take the closed top with the ECO lane's views and layout
step top-eco-build make eco LEVEL=trig_top_eco

# Run the sign-off command at each level, the lane first and the ECO levels last
step lane-signoff signoff run signoff/trig_lane.toml -j "$CORES"
step top-signoff signoff run signoff/trig_top.toml -j "$CORES"
step lane-eco-signoff signoff run signoff/trig_lane_eco.toml -j "$CORES"
step top-eco-signoff signoff run signoff/trig_top_eco.toml -j "$CORES"

# Run the project's own checks
step lane-checks make check-scan check-slvt check-floorplan check-sram-vias check-nco LEVEL=trig_lane
step lane-mutant-proofs make check-mutants check-mutants-selftest
step top-checks make check-scan check-slvt check-top-clock check-top-floorplan LEVEL=trig_top
step reset-check make check-xprop
step flat-timing make check-flat
step eco-flat-timing make check-flat FLAT_LANE_LEVEL=trig_lane_eco FLAT_TOP_LEVEL=trig_top_eco

# Write the hand-off views of every level and check them
step lane-handoff make handoff check-handoff LEVEL=trig_lane
step top-handoff make handoff check-handoff LEVEL=trig_top
step lane-eco-handoff make handoff check-handoff LEVEL=trig_lane_eco
step top-eco-handoff make handoff check-handoff LEVEL=trig_top_eco

echo "signoff: failed steps: ${failures[*]:-none}"
[ "${#failures[@]}" -eq 0 ]
