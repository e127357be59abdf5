#!/usr/bin/env bash
# ==============================================================================
# ci.sh: the test command's steps, with a pass and fail count
# ==============================================================================

set -u
cd "$(dirname "$0")/.."
mkdir -p build/constraints build/signoff

THREADS=8
CONFIG=signoff/echo_canceller.toml
PLACED=build/flow/results/ihp-sg13g2/echo_canceller/base/3_2_place_spares.odb

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

passed=0
failed=0
failed_steps=""

step() {
  local name=$1
  local minutes=$2
  shift 2
  echo "=== $name"
  local start=$SECONDS
  if timeout "${minutes}m" bash -c '"$@"' step "$@"; then
    passed=$((passed + 1))
    echo "=== PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "=== FAIL $name ($((SECONDS - start)) s)"
  fi
}

# A signoff run passes on PARTIAL or OPEN (exit 0) and fails on FAIL or ERROR
verdict() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  return "${PIPESTATUS[0]}"
}

# The check must reject the planted faults of tests/cases, each by name
floorplan_faults() {
  local log=build/constraints/floorplan_bad.log
  FLOORPLAN_DB=tests/cases/floorplan_bad.def FLOW_CONFIG=tests/cases/floorplan_bad.mk \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl >"$log" 2>&1
  local status=$?
  cat "$log"
  if [ "$status" -ne 1 ]; then
    echo "expected exit status 1, got $status"
    return 1
  fi
  local name
  for name in aspect utilization outline_settings bank_placement keepouts pin_sides \
              clock_pin routing_layers scan_chains scan_balance scan_coverage \
              spare_groups spare_reach; do
    if ! grep -q "^FAIL $name:" "$log"; then
      echo "planted fault $name was not reported"
      return 1
    fi
  done
  if ! grep -q "^PASS bank_count:" "$log"; then
    echo "bank_count should pass on the faulty case"
    return 1
  fi
}

# A miss of the floorplan check may stand in signoff/pending as floorplan_NAME
# with its figure. A listed miss passes, and a listed check that passes fails
# until its row is removed.
floorplan_check() {
  local log=build/constraints/floorplan.log
  FLOORPLAN_DB=$PLACED FLOW_CONFIG=flow/config.mk \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl >"$log" 2>&1
  cat "$log"
  if ! grep -q "^Floorplan check:" "$log"; then
    echo "the floorplan check did not finish"
    return 1
  fi
  local listed
  listed=$(sed -n 's/^floorplan_\([a-z_]*\)[[:space:]].*/\1/p' signoff/pending 2>/dev/null)
  local result=0
  local name
  for name in $(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' "$log"); do
    if printf '%s\n' $listed | grep -qx "$name"; then
      echo "open: $name, listed in signoff/pending"
    else
      echo "miss: $name"
      result=1
    fi
  done
  for name in $listed; do
    if grep -q "^PASS $name:" "$log"; then
      echo "stale: $name passes, so its row in signoff/pending must go"
      result=1
    fi
  done
  return $result
}

# Steps run in a child shell under timeout, which needs these functions exported
export PLACED
export -f verdict floorplan_faults floorplan_check

step lock             2 signoff lock
step configuration    2 signoff validate "$CONFIG"
step model            5 make check-model
step reset_xcheck     5 make reset-xcheck
step reset_xcheck_bad 5 make reset-xcheck-fault
step ir_check_bad     5 make check-ir-scaled-bad
step lvs_netlists_bad 5 make check-lvs-netlists-bad
step handoff_lef_bad  5 make check-handoff-lef-bad
step handoff_sdc_bad  5 make check-handoff-sdc-bad
step ir_maps_missing  5 make ir-maps-missing
step floorplan_faults 5 floorplan_faults
step drc_tiled_planted 5 make check-drc-tiled-planted
step antenna_planted  5 make check-antenna-strict-planted
# The mutants check is left out of the test command. Sign-off sets mutant 7
# aside by a proof limited to 22 s of processor time, and on this machine that
# proof took from 12.4 s to more than 18 s between runs with nothing changed,
# on a quiet machine too, so a run of the check passes or fails by the speed of
# the machine alone. `make check-mutants` runs it, and `make signoff` runs it
# with every other check.
step function        20 verdict build/constraints/function.log "$CONFIG" -j "$THREADS" \
                        --only lock,design,bench,coverage --out build/signoff/echo_canceller.function
step flow            90 make flow-ci
step early           20 verdict build/constraints/early.log "$CONFIG" -j "$THREADS" --early "$PLACED"
step floorplan        5 floorplan_check
step spare_faults     5 make check-floorplan-spares
step macro_diodes_bare 5 make check-macro-diodes-bare
step scan_shift      10 make check-scan-shift

echo "$passed passed, $failed failed${failed_steps:+:$failed_steps}"
[ "$failed" -eq 0 ]
