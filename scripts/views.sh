#!/bin/bash
# Hand-off views of one routed revision, each read back by its consumer
set -uo pipefail

if [[ $# -ne 5 ]]; then
  echo "usage: scripts/views.sh FINAL.odb FINAL.def FINAL.gds FINAL.v OUTPUT" >&2
  exit 2
fi
export VIEWS_ODB=$(realpath -m "$1")
def=$(realpath -m "$2")
gds=$(realpath -m "$3")
netlist=$(realpath -m "$4")
export VIEWS_OUT=$(realpath -m "$5")
cd "$(dirname "$0")/.."

design=rgs
corners="slow typ fast"
modes="func shift capture"
platform=$FLOW_HOME/platforms/ihp-sg13g2
out=$VIEWS_OUT
work=$out/work
logs=$out/logs
summary=$out/views.txt
rm -rf "$work" "$logs"
mkdir -p "$out/sdc" "$work" "$logs"
: > "$summary"
exec 3>&1

# Steps, each with its own log
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" | tee -a "$summary" >&3
  else
    echo "FAIL  $name ($((SECONDS - start)) s), see $logs/$name.log" | tee -a "$summary" >&3
  fi
}

note() {
  echo "      $*" | tee -a "$summary" >&3
}

session() {
  mkdir -p "$work/$1"
  RGS_BUILD=$work/$1 openroad -threads 1 -no_init -exit /dev/stdin 2>&1 | tee "$work/$1/openroad.log"
}

# A read-back fails on an error line even where the tool exits cleanly
clean_log() {
  ! grep -E '^\[ERROR|^Error' "$work/$1/openroad.log"
}

# Inputs
inputs() {
  local file
  local missing=0
  for file in "$VIEWS_ODB" "$def" "$gds" "$netlist"; do
    if [[ ! -s $file ]]; then
      echo "missing or empty: $file"
      missing=1
    fi
  done
  return $missing
}
step inputs inputs
if grep -q '^FAIL' "$summary"; then
  cat "$logs/inputs.log"
  echo "VIEWS FAIL"
  exit 1
fi

# Constraints by mode
# The timing model is written from functional mode without set_driving_cell,
# because write_timing_model would count the driver into every arc.
constraints() {
  local mode
  for mode in $modes; do
    cat "constraints/rgs_$mode.sdc" constraints/rgs_scan.sdc > "$out/sdc/rgs_$mode.sdc" || return 1
  done
  cat constraints/rgs_func.sdc constraints/rgs_scan.sdc | grep -v 'set_driving_cell' > "$out/sdc/rgs_timing_model.sdc"
  if grep -q 'set_driving_cell' "$out/sdc/rgs_timing_model.sdc"; then
    return 1
  fi
  note "driving cells dropped for the timing model: $(cat constraints/rgs_func.sdc constraints/rgs_scan.sdc | grep -c 'set_driving_cell')"
}
step sdc constraints

# GDS
layout() {
  cp "$gds" "$out/$design.gds" && cmp "$gds" "$out/$design.gds" || return 1
  local die
  die=$(grep -m1 '^DIEAREA' "$def") || return 1
  # TopMetal2 (134) and TopVia2 (133) belong to the top level
  "${PYTHON_EXE:-python3}" - "$out/$design.gds" "$design" "$die" > "$work/gds.txt" <<'EOF'
import re
import sys

import klayout.db as db

path, design, die = sys.argv[1:4]
layout = db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    sys.exit(f"top cells {tops}, expected {design}")
cell = layout.cell(design)
box = cell.bbox()
x1, y1, x2, y2 = (int(value) for value in re.findall(r"-?\d+", die))
if layout.dbu != 0.001 or (box.left, box.bottom, box.right, box.top) != (x1, y1, x2, y2):
    sys.exit(f"outline {box} at dbu {layout.dbu}, DEF {die}")
shapes = 0
for index in layout.layer_indexes():
    if layout.get_info(index).layer in (133, 134):
        iterator = cell.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
print(f"{design} {box.width() / 1000:g} x {box.height() / 1000:g} um, {shapes} shapes on TopVia2 and TopMetal2")
sys.exit(1 if shapes else 0)
EOF
  local status=$?
  cat "$work/gds.txt"
  note "$(cat "$work/gds.txt")"
  return $status
}

# Netlist and abstract
# Every layer that the block uses is obstructed over the whole outline. The
# grid ends on TopMetal1, so nothing is written on TopMetal2.
abstract() {
  session abstract <<'EOF'
source flow/config.tcl
read_db $::env(VIEWS_ODB)
write_verilog $::env(VIEWS_OUT)/rgs.v
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/rgs.lef
EOF
}

netlist_match() {
  cmp "$out/$design.v" "$netlist"
}

netlist_read() {
  local libraries=("$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$platform"/lib/RM_IHPSG13_1P_{256x48,64x64,256x64}_c2_bm_bist_typ_1p20V_25C.lib)
  local script="" library
  for library in "${libraries[@]}"; do
    script+="read_liberty -lib $library; "
  done
  yosys -q -l "$work/netlist_read.log" -p "${script}read_verilog $out/$design.v; hierarchy -check -top $design; stat" || return 1
  note "yosys: $(grep -c -i 'warning' "$work/netlist_read.log") warnings, $(grep -m1 -E '^\s+[0-9]+ cells$' "$work/netlist_read.log" | awk '{print $1}') cells"
}

lef_read() {
  session lef_read <<'EOF' || return 1
source flow/config.tcl
read_lef $tech_lef
read_lef $::env(VIEWS_OUT)/rgs.lef
set master [[ord::get_db] findMaster rgs]
if {$master eq "NULL"} {
  error "no macro rgs in the abstract"
}
puts "macro rgs [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [llength [$master getMTerms]] pins, class [$master getType]"
EOF
  clean_log lef_read || return 1
  note "$(grep '^macro rgs' "$work/lef_read/openroad.log")"
}

lef_check() {
  python3 scripts/check_lef.py "$out/$design.lef" "$def" > "$work/lef_check.txt"
  local status=$?
  cat "$work/lef_check.txt"
  note "$(tail -n 1 "$work/lef_check.txt" | sed 's/^[A-Z]*  lef check: //')"
  return $status
}

lef_check_bad() {
  bash tests/cases/lef_mismatch/check.sh "$out/$design.lef" "$def" "$work/lef_mismatch" || return 1
  note "moved ret_valid and TopMetal2 obstruction rejected"
}

sdc_read() {
  local mode=$1
  VIEWS_SDC=$out/sdc/rgs_$mode.sdc session "sdc_$mode" <<'EOF' || return 1
source flow/config.tcl
read_db $::env(VIEWS_ODB)
read_corners
set ::clock_tree_built 1
read_constraints $::env(VIEWS_SDC)
puts "mode $::rgs_mode: [llength [all_clocks]] clocks"
EOF
  clean_log "sdc_$mode"
}

# Parasitics
# One extraction, then a copy for each corner with the capacitance unit scaled
extract() {
  RGS_EXTRACT_DB=$VIEWS_ODB RGS_EXTRACT_SPEF=$work/extract/$design.spef RGS_BUILD=$work/extract \
    openroad -threads 1 -no_init -exit flow/extract.tcl
}

corner_spefs() {
  local corner scale
  for corner in $corners; do
    case $corner in
      slow) scale=1.12 ;;
      typ) scale=1 ;;
      fast) scale=0.88 ;;
    esac
    sed "0,/^\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" "$work/extract/$design.spef" > "$out/${design}_$corner.spef" || return 1
    if [[ $(head -n 20 "$out/${design}_$corner.spef" | grep -c "^\*C_UNIT $scale PF\$") -ne 1 ]]; then
      echo "$corner: no C_UNIT line of $scale PF"
      return 1
    fi
  done
  rm -f "$work"/extract/*.spef
  note "C_UNIT 1.12 PF slow, 1 PF typ, 0.88 PF fast"
}

# Timing models
# Each corner in a session of its own: with several corners loaded, the fast
# model gets the slow corner's clock-to-output.
timing_model() {
  local corner=$1
  VIEWS_CORNER=$corner session "liberty_$corner" <<'EOF' || return 1
source flow/config.tcl
set corner $::env(VIEWS_CORNER)
read_db $::env(VIEWS_ODB)

switch $corner {
  slow {
    set libraries $slow_libs
  }
  fast {
    set libraries $fast_libs
  }
  typ {
    set libraries [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
    foreach master $macro_masters {
      lappend libraries [sram_view $master typ_1p20V_25C]
    }
  }
}
foreach library $libraries {
  read_liberty $library
}

read_spef $::env(VIEWS_OUT)/rgs_$corner.spef
set ::clock_tree_built 1
read_constraints $::env(VIEWS_OUT)/sdc/rgs_timing_model.sdc
write_timing_model -library_name rgs_$corner -cell_name rgs $::env(VIEWS_OUT)/rgs_$corner.lib
EOF
  clean_log "liberty_$corner"
}

liberty_read() {
  local corner
  for corner in $corners; do
    VIEWS_CORNER=$corner session "liberty_read_$corner" <<'EOF' || return 1
set corner $::env(VIEWS_CORNER)
read_liberty $::env(VIEWS_OUT)/rgs_$corner.lib
set cell [get_lib_cells rgs_$corner/rgs]
puts "rgs_$corner: [llength [get_lib_pins -of_objects $cell]] ports, buses counted as well as their bits"
EOF
    clean_log "liberty_read_$corner" || return 1
  done
}

# Clock-to-output at the smallest load, and the clock insertion, at each corner
first_value() {
  awk -v pin="pin(\"$2\")" -v arc="$3" '
    /^ *pin\(/ { inside = index($0, pin) > 0; found = 0 }
    inside && $0 ~ arc { found = 1 }
    inside && found && /values\(/ { sub(/.*values\("/, ""); sub(/[,"].*/, ""); print; exit }
  ' "$1"
}

liberty_corners() {
  local corner port rise previous=""
  local lef_pins lib_pins
  lef_pins=$(grep -oP '^\s*PIN \K\S+' "$out/$design.lef" | sort)
  for corner in $corners; do
    lib_pins=$(grep -oP '^\s*pin\("\K[^"]+' "$out/${design}_$corner.lib" | sort)
    if [[ $lib_pins != "$lef_pins" ]]; then
      echo "$corner: the model's pins differ from the abstract's"
      diff <(echo "$lef_pins") <(echo "$lib_pins")
      return 1
    fi
    port=$(first_value "$out/${design}_$corner.lib" ret_valid "timing_type : rising_edge")
    rise=$(first_value "$out/${design}_$corner.lib" clk_core max_clock_tree_path)
    note "$corner: ret_valid clock-to-output $port ns, clk_core insertion $rise ns"
    [[ -n $port ]] || return 1
    if [[ -n $previous ]] && ! awk -v a="$previous" -v b="$port" 'BEGIN { exit !(a > b) }'; then
      echo "clock-to-output does not fall from slow to typ to fast"
      return 1
    fi
    previous=$port
  done
}

# Hand-off files
files() {
  local file missing=0
  for file in $design.gds $design.v $design.lef \
      ${design}_{slow,typ,fast}.lib ${design}_{slow,typ,fast}.spef \
      sdc/rgs_{func,shift,capture}.sdc sdc/rgs_timing_model.sdc; do
    if [[ ! -s $out/$file ]]; then
      echo "missing or empty: $out/$file"
      missing=1
    fi
  done
  return $missing
}

# Layout, abstract and constraints beside the extraction
{
  step abstract abstract
  step netlist_match netlist_match
  step netlist_read netlist_read
  step lef_read lef_read
  step lef_check lef_check
  step lef_check_bad lef_check_bad
  for mode in $modes; do
    step "sdc_$mode" sdc_read "$mode"
  done
} &
abstract_job=$!
{
  step extract extract
  step spef corner_spefs
} &
extract_job=$!
step gds layout &
gds_job=$!
wait $abstract_job $extract_job $gds_job

# Timing models
for corner in $corners; do
  step "liberty_$corner" timing_model "$corner" &
done
wait
step liberty_read liberty_read
step liberty_corners liberty_corners
step files files

# Verdict
expected="inputs sdc abstract netlist_match netlist_read lef_read lef_check lef_check_bad sdc_func sdc_shift sdc_capture
  extract spef gds liberty_slow liberty_typ liberty_fast liberty_read liberty_corners files"
verdict=PASS
for name in $expected; do
  if ! grep -q "^PASS  $name " "$summary"; then
    verdict=FAIL
  fi
done
echo "VIEWS $verdict $out" | tee -a "$summary"
[[ $verdict == PASS ]]
