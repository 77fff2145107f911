#!/bin/bash
# The stream must pass this layout with every library and fail it once the SRAM's GDS is left out
set -uo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
layout=$repo/tests/cases/gds_missing_cell/sram_and_cells.def
if [[ $# -gt 0 ]]; then
  work=$1
  mkdir -p "$work"
else
  work=$(mktemp -d)
  trap 'rm -rf "$work"' EXIT
fi
# The case names the kit's own vias, so it is streamed with the kit's LEF
stream() {
  klayout -b -r "$repo/scripts/stream_gds.py" -rd def_file="$layout" \
    -rd tech_lef="$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef" "$@"
}

# Every library
if ! stream -rd gds_file="$work/complete.gds" > "$work/complete.log" 2>&1; then
  cat "$work/complete.log"
  echo "gds_missing_cell: the complete layout failed"
  exit 1
fi

# SRAM layout left out
stdcell_gds=$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
if stream -rd gds_file="$work/missing.gds" -rd libraries="$stdcell_gds" > "$work/missing.log" 2>&1; then
  echo "gds_missing_cell: passed without the SRAM's GDS"
  exit 1
fi
if ! grep -q '^ERROR placed master RM_IHPSG13_1P_64x64_c2_bm_bist has no GDS$' "$work/missing.log"; then
  cat "$work/missing.log"
  echo "gds_missing_cell: failed, but not on the missing SRAM"
  exit 1
fi
if [[ -e $work/missing.gds ]]; then
  echo "gds_missing_cell: a GDS was written despite the failure"
  exit 1
fi
grep '^ERROR' "$work/missing.log"
echo "gds_missing_cell: rejected as expected"
