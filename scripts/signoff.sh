#!/bin/bash
# Steps of `make signoff`: the level from scratch to GDS, the sign-off command, then the project's own checks
set -uo pipefail

build=${BUILD:-build/rgs}
threads=${THREADS:-8}
summary=build/signoff/own_checks.txt
passed=0
failed=0
failures=()
mkdir -p build/signoff "$build/logs"
: > "$summary"

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name: pass"
    echo "pass  $name" >> "$summary"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "-- $name: FAIL"
    echo "FAIL  $name" >> "$summary"
  fi
}

clock_check() {
  local corner=$1
  RGS_CHECK_DB="$build/final.odb" RGS_CHECK_SPEF="$build/final.spef" RGS_CHECK_CORNER=$corner \
    openroad -threads "$threads" -no_init -exit scripts/check_clock.tcl 2>&1 | tee "$build/logs/check_clock_final_$corner.log" | grep -E '^(PASS|FAIL|INFO)'
  ! grep -q '^FAIL' "$build/logs/check_clock_final_$corner.log" && grep -q '^PASS' "$build/logs/check_clock_final_$corner.log"
}

# The check must reject an insertion limit that the tree can't meet
clock_check_bad() {
  if RGS_CHECK_DB="$build/final.odb" RGS_CHECK_SPEF="$build/final.spef" RGS_CHECK_CORNER=slow RGS_INSERTION_MAX=1.0 \
      openroad -threads "$threads" -no_init -exit scripts/check_clock.tcl > "$build/logs/check_clock_bad.log" 2>&1; then
    echo "clock check passed an insertion limit of 1.0 ns"
    return 1
  fi
  grep '^FAIL  insertion slow' "$build/logs/check_clock_bad.log"
}

floorplan_check() {
  RGS_CHECK_STAGE=final RGS_CHECK_DB="$build/final.odb" openroad -threads "$threads" -no_init -exit scripts/check_floorplan.tcl 2>&1 \
    | tee "$build/logs/check_final.log" | grep -E '^(PASS|FAIL|INFO)'
  ! grep -q '^FAIL' "$build/logs/check_final.log" && grep -q '^PASS' "$build/logs/check_final.log"
}

signoff_run() {
  signoff run signoff/rgs.toml -j "$threads" ${SIGNOFF_ARGS:-} | tee build/signoff/signoff.log
  local verdict
  verdict=$(tail -n 1 build/signoff/signoff.log)
  echo "$verdict" >> "$summary"
  [[ $verdict == "SIGNOFF PASS"* ]]
}

step flow make BUILD="$build" THREADS="$threads" gds
step signoff signoff_run
step floorplan floorplan_check
step floorplan-bad-input make BUILD="$build" THREADS="$threads" check-bad
step clock-slow clock_check slow
step clock-typ clock_check typ
step clock-fast clock_check fast
step clock-bad-input clock_check_bad
step scan-shift make BUILD="$build" scan-shift
step scan-shift-bad-input make BUILD="$build" scan-shift-bad
step reset-check make BUILD="$build" reset-check
step reset-check-bad-input make BUILD="$build" reset-check-bad
step tm2 make BUILD="$build" tm2-check
step tm2-bad-input make BUILD="$build" tm2-check-bad
step gds-bad-input make BUILD="$build" gds-bad

echo
if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed" | tee -a "$summary"
((failed == 0))
