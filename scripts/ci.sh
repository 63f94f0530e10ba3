#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

# Drop what an outer make exported, so each level reads its own settings
unset RTL_FILES LEVEL BUILD KIT_LIB_DIR MAKEFLAGS MFLAGS MAKELEVEL

THREADS="${THREADS:-8}"
OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name="$1"
  shift
  echo "ci: $name"
  local start
  start=$(date +%s)
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $(( $(date +%s) - start )) s, last lines:"
    tail -25 "$OUT/$name.log"
  fi
}

# Reference model and generated cases
step model-selftest python3 tests/test_model.py
step cases-current python3 tests/gen_cases.py --check

# Function at the top, where every lane stands, with coverage since the RTL freeze
step top-function signoff run signoff/trig_top.toml --only lock,design,bench,coverage,mutants -j "$THREADS" --out "$OUT/trig_top.function"
step lane-design signoff run signoff/trig_lane.toml --only lock,design --out "$OUT/trig_lane.design"

# Function of the late change, on a copy of the sources with eco/ applied
step eco-source make eco-source
step eco-function signoff run signoff/trig_lane_eco.toml --only lock,design,bench,coverage,mutants -j "$THREADS" \
  --out "$OUT/trig_lane_eco.function"

# Lane flow through placement, and its views for the top
step lane-place make place LEVEL=trig_lane THREADS="$THREADS"
step lane-early signoff run signoff/trig_lane.toml --early build/trig_lane/4_place.odb -j "$THREADS" --out "$OUT/trig_lane.early"
step lane-floorplan make check-floorplan check-floorplan-selftest check-sram-vias check-sram-vias-selftest LEVEL=trig_lane
step lane-nco make check-nco check-nco-selftest LEVEL=trig_lane
step lane-flow-selftest make check-flow-selftest LEVEL=trig_lane THREADS="$THREADS"
step lane-views make views LEVEL=trig_lane ABSTRACT_SOURCE=4_place

# Top synthesis and its constraints
step top-synth make synth LEVEL=trig_top THREADS="$THREADS"
step top-early signoff run signoff/trig_top.toml --early build/trig_top/1_synth.v -j "$THREADS" --out "$OUT/trig_top.early"
step top-floorplan make check-top-floorplan check-top-floorplan-selftest LEVEL=trig_top THREADS="$THREADS"

# Hand-off check against a bad folder
step handoff-selftest make check-handoff-selftest

# Lane budget split against the released tables, and against the even split
step budgets make check-budgets-cases check-budgets-selftest

# Timing view merge against a bad pair of models
step view-merge-selftest make check-view-merge-selftest

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
