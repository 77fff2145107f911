#!/bin/bash
# Steps of `make signoff`: the level from scratch to GDS, the sign-off command, then the project's own checks
set -uo pipefail

build=${BUILD:-build/rgs}
threads=${THREADS:-8}
# REVISIONS="base" or "final" signs off one revision alone, so that the two
# can run side by side; each run keeps its own summary
revisions=${REVISIONS:-base final}
summary=build/signoff/own_checks_${revisions// /_}.txt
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
  local config=$1 out=$2
  signoff run "$config" -j "$threads" --out "$out" ${SIGNOFF_ARGS:-} | tee "$out.log"
  local verdict
  verdict=$(tail -n 1 "$out.log")
  echo "$verdict" >> "$summary"
  [[ $verdict == "SIGNOFF PASS"* ]]
}

# Every step for one revision
revision() {
  local name=$1 config=$2
  shift 2
  local make_args=("BUILD=$build" "THREADS=$threads" "$@")
  export RGS_REVISION=$name
  step "$name flow" make "${make_args[@]}" gds
  step "$name signoff" signoff_run "$config" "build/signoff/$name"
  step "$name floorplan" floorplan_check
  step "$name floorplan-bad-input" make "${make_args[@]}" check-bad
  step "$name ports-bad-input" make "${make_args[@]}" ports-bad
  step "$name clock-slow" clock_check slow
  step "$name clock-typ" clock_check typ
  step "$name clock-fast" clock_check fast
  step "$name clock-bad-input" clock_check_bad
  step "$name scan-shift" make "${make_args[@]}" scan-shift
  step "$name scan-shift-bad-input" make "${make_args[@]}" scan-shift-bad
  step "$name reset-check" make "${make_args[@]}" reset-check
  step "$name reset-check-bad-input" make "${make_args[@]}" reset-check-bad
  step "$name reset-assertion" make "${make_args[@]}" reset-assertion
  step "$name reset-assertion-bad-input" make "${make_args[@]}" reset-assertion-bad
  step "$name tm2" make "${make_args[@]}" tm2-check
}

for name in $revisions; do
  case $name in
    base)
      build=${BUILD:-build/rgs}
      revision base signoff/rgs.toml
      ;;
    final)
      # The final revision, built from a patched copy of the base's sources
      step "final source" make final-source
      build=build/final
      revision final signoff/rgs_final.toml DESIGN=build/final/src/designs/rgs_final.json MOUTH_KEEPOUT=50 ECO_PIN_SWAP=0
      ;;
    *)
      step "revision $name" false
      ;;
  esac
done

if [[ " $revisions " == *" base "* ]]; then
  step tm2-bad-input make tm2-check-bad
  step gds-bad-input make gds-bad
fi

echo
if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed" | tee -a "$summary"
((failed == 0))
