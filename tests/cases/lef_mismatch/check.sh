#!/bin/bash
# The LEF check must reject a copy of a good abstract with one pin moved, and one with a TopMetal2 obstruction
set -uo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: tests/cases/lef_mismatch/check.sh GOOD.lef FINAL.def FOLDER" >&2
  exit 2
fi
repo=$(cd "$(dirname "$0")/../../.." && pwd)
lef=$1
def=$2
work=$3
python3 "$repo/tests/cases/lef_mismatch/make_lef.py" "$lef" "$work" || exit 1

# Pin moved one track
if python3 "$repo/scripts/check_lef.py" "$work/shifted_pin.lef" "$def" > "$work/shifted_pin.log"; then
  cat "$work/shifted_pin.log"
  echo "lef_mismatch: the moved pin passed"
  exit 1
fi
cat "$work/shifted_pin.log"
if ! grep -q '^  pin ret_valid LEF shape ' "$work/shifted_pin.log" || ! grep -q '^FAIL  lef check: 2 differences' "$work/shifted_pin.log"; then
  echo "lef_mismatch: failed, but not on ret_valid alone"
  exit 1
fi

# TopMetal2 obstruction
if python3 "$repo/scripts/check_lef.py" "$work/topmetal2_obstruction.lef" "$def" > "$work/topmetal2_obstruction.log"; then
  cat "$work/topmetal2_obstruction.log"
  echo "lef_mismatch: the TopMetal2 obstruction passed"
  exit 1
fi
cat "$work/topmetal2_obstruction.log"
if ! grep -q '^  1 obstructions on TopMetal2' "$work/topmetal2_obstruction.log"; then
  echo "lef_mismatch: failed, but not on TopMetal2"
  exit 1
fi
echo "lef_mismatch: rejected as expected"
