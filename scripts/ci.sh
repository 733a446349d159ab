#!/usr/bin/env bash
# Landshut-DBF CI checks
set -u -o pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
BEAM=build/flow/dbf_beam
TOP=build/flow/dbf_top
PLACED_VIEWS=$BEAM/views_place
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Expect a result line in a log, since some tools exit 0 on a failed check
expect() {
  local pattern="$1" log="$2"
  shift 2
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq "$pattern" "$log"
}

# Write the placed partition's views, one corner a session
placed_views() {
  mkdir -p "$PLACED_VIEWS"
  for corner in slow typical fast; do
    WRITE_TIMING_VIEWS=1 FLOW_PARASITICS=estimate FLOW_CORNER=$corner FLOW_IN=$BEAM/results/7_place.odb FLOW_VIEWS=$PLACED_VIEWS \
      FLOW_SDC=$PWD/constraints/dbf_beam.sdc MACRO_LIBS_SLOW= MACRO_LIBS_TYPICAL= MACRO_LIBS_FAST= \
      openroad -no_init -no_splash -threads "$THREADS" -exit flow/common/views.tcl || return 1
  done
  for file in dbf_beam.lef dbf_beam_ss_100C_1v60.lib dbf_beam_tt_025C_1v80.lib dbf_beam_ff_n40C_1v95.lib; do
    test -s "$PLACED_VIEWS/$file" || { echo "missing view $file"; return 1; }
  done
}

# Trace every SRAM input to a register without reset and the registers in front of it; the fault runs must fail
sram_pins() {
  CHECK_ODB="$1" openroad -no_init -no_splash -threads 2 -exit scripts/check_sram_pins.tcl
}
sram_pins_fault() {
  ! SRAM_PIN_FAULT="$2" CHECK_ODB="$1" openroad -no_init -no_splash -threads 2 -exit scripts/check_sram_pins.tcl
}

mkdir -p build/ci
verdict="^SIGNOFF (PASS|OPEN|PARTIAL) "

# Check the lock, the sources, the bench, coverage and mutants at both levels
step "signoff dbf_beam front end" expect "$verdict" build/ci/beam_front.log \
  signoff run signoff/dbf_beam.toml --only lock,design,bench,coverage,mutants -j "$THREADS" --out build/ci/signoff_beam
step "signoff dbf_top front end" expect "$verdict" build/ci/top_front.log \
  signoff run signoff/dbf_top.toml --only lock,design,bench,coverage,mutants -j "$THREADS" --out build/ci/signoff_top

# The own checks' verdict lets only items listed in signoff/pending stay open
step "own-check verdict fails on unlisted, stale and negative items" python3 scripts/own_verdict.py --selftest

# Check the RTL in four-state simulation after reset, and see the check fail without one
step "four-state reset check" python3 scripts/four_state_sim.py
step "four-state reset check fails with no reset" python3 scripts/four_state_sim.py --negative

# Run the partition flow through global placement with its constraint, macro and supply checks
step "dbf_beam flow to global placement" make --no-print-directory ci-beam THREADS="$THREADS"
step "dbf_beam early sign-off" expect "$verdict" build/ci/beam_early.log \
  signoff run signoff/dbf_beam.toml --early $BEAM/results/6_global_place.odb --out build/ci/early_beam
step "dbf_beam floorplan and scan check" make --no-print-directory check-floorplan-beam
step "floorplan check fails on damaged databases" make --no-print-directory check-floorplan-selftest
step "dbf_beam scan shift" python3 scripts/scan_shift_sim.py --level dbf_beam --db $BEAM/results/6_global_place.odb
step "dbf_beam scan shift fails on a broken link" python3 scripts/scan_shift_sim.py --level dbf_beam \
  --db $BEAM/results/6_global_place.odb --negative link

# Place the top on the placed partition's views
step "dbf_beam placement" make --no-print-directory beam-place THREADS="$THREADS"
step "dbf_beam placed views" placed_views
step "dbf_top flow to placement" make --no-print-directory top-place THREADS="$THREADS" BEAM_VIEWS="$PWD/$PLACED_VIEWS"
step "dbf_top early sign-off" expect "$verdict" build/ci/top_early.log \
  signoff run signoff/dbf_top.toml --early $TOP/results/7_place.odb -D beam_views=$PLACED_VIEWS --out build/ci/early_top
step "dbf_top floorplan and scan check" make --no-print-directory check-floorplan-top
step "top floorplan check fails on damaged databases" make --no-print-directory check-floorplan-selftest-top
step "dbf_top SRAM pin registers" sram_pins $TOP/results/7_place.odb
step "SRAM pin check fails on a reset register" sram_pins_fault $TOP/results/7_place.odb pin
step "SRAM pin check fails on a request cleared by the core reset" sram_pins_fault $TOP/results/7_place.odb reset

echo "$passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
  exit 1
fi
