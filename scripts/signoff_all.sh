#!/usr/bin/env bash
# Full rebuild and sign-off of every level
# The lane's sign-off, checks, hand-off and late change run beside the top's build, which takes most of the time.
set -uo pipefail
cd "$(dirname "$0")/.."

# Drop what an outer make exported, so each level reads its own settings
# Leave THREADS unset, since each level's stamps pin its own count and make exports the lane's
unset RTL_FILES LEVEL BUILD KIT_LIB_DIR MAKEFLAGS MFLAGS MAKELEVEL THREADS

# Cores for the sign-off command: the lane's runs beside the top's build take SIGNOFF_SIDE_CORES, and the two top
# levels' runs, which go side by side with the top's checks and hand-off, SIGNOFF_CORES each
CORES="${SIGNOFF_CORES:-5}"
SIDE_CORES="${SIGNOFF_SIDE_CORES:-4}"
# SIGNOFF_RECORD=1 runs the command at every level with --record, which writes the figures to runs/signoff.csv
RECORD=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  RECORD=(--record)
fi
OUT=build/signoff-all
rm -rf "$OUT"
mkdir -p "$OUT"

# Run one step, note its result in a file of its own, and return its status
step() {
  local name="$1"
  shift
  local start
  start=$(date +%s)
  echo "signoff: $name started $(date -u +%H:%M:%S)"
  if "$@" > "$OUT/$name.log" 2>&1; then
    echo passed > "$OUT/$name.result"
    echo "signoff: $name passed $(date -u +%H:%M:%S) after $(( $(date +%s) - start )) s"
  else
    echo failed > "$OUT/$name.result"
    echo "signoff: $name FAILED $(date -u +%H:%M:%S) after $(( $(date +%s) - start )) s, last lines:"
    tail -15 "$OUT/$name.log"
    return 1
  fi
}

# Beside the lane's build on its eight threads: the mutant proofs and the reset check, which read RTL only
(
  step lane-mutant-proofs make check-mutants check-mutants-selftest
  step reset-check make check-xprop
) &
rtl_side=$!

# Build the lane to its ECO database and write its views from it
step lane-build make eco gds LEVEL=trig_lane
step lane-views make views LEVEL=trig_lane ABSTRACT_SOURCE=9_eco

# Beside the top's build: the lane's sign-off and checks, then the late change on the closed lane
# The lane ECO level pins its own thread count, so none is passed.
(
  step lane-signoff signoff run signoff/trig_lane.toml -j "$SIDE_CORES" "${RECORD[@]}"
  step lane-checks make -k check-scan check-slvt check-floorplan check-sram-vias check-nco LEVEL=trig_lane
  step lane-eco-source make eco-source
  step lane-eco-build make eco LEVEL=trig_lane_eco
  step lane-eco-views make eco-views LEVEL=trig_lane_eco
  step lane-eco-signoff signoff run signoff/trig_lane_eco.toml -j "$SIDE_CORES" "${RECORD[@]}"
) &
lane_side=$!

# Build the top on the lane's views
step top-build make eco LEVEL=trig_top
wait "$lane_side"

# Take the closed top with the ECO lane's views and layout
step top-eco-build make eco LEVEL=trig_top_eco

# Run the project's checks at the top, and the slew at the lanes' input pins at both top levels
top_checks() {
  local status=0
  make -k check-scan check-slvt check-top-clock check-top-floorplan check-lane-edges check-lane-edges-selftest \
    check-lane-pin-slew check-lane-pin-slew-selftest LEVEL=trig_top || status=1
  make check-lane-pin-slew LEVEL=trig_top_eco || status=1
  return "$status"
}

# Run the sign-off command at the two top levels side by side, and beside them the project's own checks at the
# top, flat timing across both levels, and the top levels' hand-off views
step top-signoff signoff run signoff/trig_top.toml -j "$CORES" "${RECORD[@]}" &
top_signoff=$!
step top-eco-signoff signoff run signoff/trig_top_eco.toml -j "$CORES" "${RECORD[@]}" &
top_eco_signoff=$!
step top-checks top_checks
step flat-timing make check-flat
step eco-flat-timing make check-flat FLAT_LANE_LEVEL=trig_lane_eco FLAT_TOP_LEVEL=trig_top_eco
# A lane's budgets hand-off reads its top's clock tree report (flow/handoff.mk), so the lanes' hand-offs wait for
# the top builds: begun beside the top's build, the lane's stopped on the missing report (run rel11)
step lane-handoff make handoff check-handoff LEVEL=trig_lane
step lane-eco-handoff make handoff check-handoff LEVEL=trig_lane_eco
step top-handoff make handoff check-handoff LEVEL=trig_top
step top-eco-handoff make handoff check-handoff LEVEL=trig_top_eco
wait "$top_signoff" "$top_eco_signoff"
# The proofs read RTL only; waited for here, they hold up nothing when the lane's stages are already built
wait "$rtl_side"

# A step that never ran (its group stopped or crashed) counts as failed too
expected=(lane-build lane-views lane-signoff lane-checks lane-mutant-proofs reset-check lane-handoff lane-eco-source
  lane-eco-build lane-eco-views lane-eco-signoff lane-eco-handoff top-build top-eco-build top-signoff top-eco-signoff
  top-checks flat-timing eco-flat-timing top-handoff top-eco-handoff)
failures=()
for name in "${expected[@]}"; do
  if [ "$(cat "$OUT/$name.result" 2>/dev/null)" != passed ]; then
    failures+=("$name")
  fi
done
echo "signoff: failed steps: ${failures[*]:-none}"
[ "${#failures[@]}" -eq 0 ]
