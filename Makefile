# rgs block flow: synthesis to placement

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build/rgs
DESIGN ?= designs/rgs.json
THREADS ?= 8
# ECO rounds on the routed database, seven for both revisions
ECO_ROUNDS ?= 7

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
RTL_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)")).get("inc") or []))')
SDC := constraints/rgs_func.sdc constraints/rgs_shift.sdc constraints/rgs_capture.sdc constraints/rgs_scan.sdc

export RGS_BUILD := $(BUILD)
export RGS_RTL_FILES := $(RTL_FILES)
export RGS_RTL_INCLUDES := $(RTL_INCLUDES)
export TMPDIR := /tmp

YOSYS := yosys -q -l
OPENROAD := openroad -threads $(THREADS) -no_init -exit

.PHONY: all synth floorplan scan pdn place cts skew grt route eco ports finish gds views check check-bad ci clean FORCE
all: place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
skew: $(BUILD)/skew.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco$(ECO_ROUNDS).odb
ports: $(BUILD)/ports.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# A stage runs again when the content of its inputs changes. Each one's
# .inputs file holds a hash of them and is rewritten only when that changes.
define inputs
	@mkdir -p $(BUILD)/logs
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis reads only the design's top and file list, so the bench's
# settings in the same file don't rerun the flow
$(BUILD)/synth.design: FORCE
	@mkdir -p $(BUILD)
	@python3 -c 'import json; d = json.load(open("$(DESIGN)")); print(json.dumps({key: d.get(key) for key in ("top", "files", "inc")}))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD)/synth.inputs: $(BUILD)/synth.design FORCE
	$(call inputs,$(BUILD)/synth.design $(RTL_FILES) flow/config.tcl flow/synth.tcl)
$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(YOSYS) $(BUILD)/logs/synth.log -c flow/synth.tcl
	@cat $(BUILD)/reports/synth_units.txt

$(BUILD)/floorplan.inputs: $(BUILD)/synth.v FORCE
	$(call inputs,$(BUILD)/synth.v $(SDC) flow/config.tcl flow/floorplan.tcl)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log > /dev/null

$(BUILD)/scan.inputs: $(BUILD)/floorplan.odb FORCE
	$(call inputs,$(BUILD)/floorplan.odb $(SDC) flow/config.tcl flow/scan.tcl)
$(BUILD)/scan.odb: $(BUILD)/scan.inputs
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/logs/scan.log > /dev/null

$(BUILD)/pdn.inputs: $(BUILD)/scan.odb FORCE
	$(call inputs,$(BUILD)/scan.odb flow/config.tcl flow/pdn.tcl)
$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/pdn.log > /dev/null

# Width of the keep-out at the bank channels' east mouths in um, 0 for none
MOUTH_KEEPOUT ?= 0
export RGS_MOUTH_KEEPOUT := $(MOUTH_KEEPOUT)
$(BUILD)/place.settings: FORCE
	@mkdir -p $(BUILD)
	@echo "mouth keep-out $(MOUTH_KEEPOUT)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD)/place.inputs: $(BUILD)/pdn.odb $(BUILD)/place.settings FORCE
	$(call inputs,$(BUILD)/pdn.odb $(BUILD)/place.settings $(SDC) flow/config.tcl flow/stitch.tcl flow/place.tcl)
$(BUILD)/place.odb: $(BUILD)/place.inputs
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/place.log > /dev/null
	@cat $(BUILD)/reports/place_summary.txt $(BUILD)/reports/place_utilization.txt

$(BUILD)/cts.inputs: $(BUILD)/place.odb FORCE
	$(call inputs,$(BUILD)/place.odb $(SDC) flow/config.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/cts.tcl)
$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/cts.log > /dev/null
	@cat $(BUILD)/reports/cts_summary.txt

$(BUILD)/skew.inputs: $(BUILD)/cts.odb FORCE
	$(call inputs,$(BUILD)/cts.odb $(SDC) flow/config.tcl flow/clock_balance.tcl flow/clock_leaves.tcl flow/skew.tcl)
$(BUILD)/skew.odb: $(BUILD)/skew.inputs
	$(OPENROAD) flow/skew.tcl 2>&1 | tee $(BUILD)/logs/skew.log > /dev/null
	@cat $(BUILD)/reports/skew_summary.txt

$(BUILD)/grt.inputs: $(BUILD)/skew.odb FORCE
	$(call inputs,$(BUILD)/skew.odb $(SDC) flow/config.tcl flow/grt.tcl)
$(BUILD)/grt.odb: $(BUILD)/grt.inputs
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(BUILD)/logs/grt.log > /dev/null
	@cat $(BUILD)/reports/grt_summary.txt

$(BUILD)/route.inputs: $(BUILD)/grt.odb FORCE
	$(call inputs,$(BUILD)/grt.odb $(SDC) flow/config.tcl flow/route.tcl)
$(BUILD)/route.odb: $(BUILD)/route.inputs
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/logs/route.log > /dev/null
	@cat $(BUILD)/reports/route_summary.txt

# Clock window of the ECO rounds
# Every round starts on a layout whose clk_core sinks are inside these limits
# at each corner, and round 6 keeps its useful skew inside them. They leave
# 0.1 ns of the specification's insertion and skew to sign-off.
ECO_INSERTION_MAX ?= 2.9
ECO_SKEW_MAX ?= 0.5
export RGS_ECO_INSERTION_MAX := $(ECO_INSERTION_MAX)
export RGS_ECO_SKEW_MAX := $(ECO_SKEW_MAX)

# Clock window check on an extracted stage, one session per corner
# The three sessions run side by side, each with a kit folder of its own,
# because every session writes the kit's run-time copies again.
define clock_window
	@checks=""; for corner in slow typ fast; do \
	  RGS_BUILD=$(BUILD)/clock_window/$$corner \
	  RGS_CHECK_DB=$(BUILD)/$(1).odb RGS_CHECK_SPEF=$(BUILD)/$(1).spef RGS_CHECK_CORNER=$$corner \
	    RGS_INSERTION_MAX=$(ECO_INSERTION_MAX) RGS_SKEW_MAX=$(ECO_SKEW_MAX) \
	    $(OPENROAD) scripts/check_clock.tcl > $(BUILD)/logs/clock_window_$(1)_$$corner.log 2>&1 & \
	  checks="$$checks $$!"; \
	done; failed=0; for check in $$checks; do wait $$check || failed=1; done; \
	grep -h -E '^(PASS|FAIL)  (insertion|skew)' $(BUILD)/logs/clock_window_$(1)_{slow,typ,fast}.log; \
	if [[ $$failed != 0 ]]; then echo "clock window: $(1) is outside $(ECO_INSERTION_MAX) ns insertion or $(ECO_SKEW_MAX) ns skew"; exit 1; fi
endef

# Pin swapping in the setup repair of rounds 1 to 3, 1 to allow it and 0 to
# leave the move out (the final revision; Floorplan, ECO rounds)
ECO_PIN_SWAP ?= 1
export RGS_ECO_PIN_SWAP := $(ECO_PIN_SWAP)
$(BUILD)/eco.settings: FORCE
	@mkdir -p $(BUILD)
	@echo "pin swap $(ECO_PIN_SWAP)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ECO rounds, each a stage of its own on parasitics extracted from its
# input in a session of its own, so that a run cut off in a round resumes
# there. Arguments: round, input stage.
define eco_round
$(BUILD)/eco$(1).inputs: $(BUILD)/$(2).odb $(BUILD)/eco.settings FORCE
	$$(call inputs,$(BUILD)/$(2).odb $(BUILD)/eco.settings $(SDC) flow/config.tcl flow/extract.tcl flow/eco.tcl)
$(BUILD)/eco$(1).odb: $(BUILD)/eco$(1).inputs
	RGS_EXTRACT_DB=$(BUILD)/$(2).odb RGS_EXTRACT_SPEF=$(BUILD)/$(2).spef \
	  $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/extract_$(2).log > /dev/null
	$$(call clock_window,$(2))
	RGS_ECO_ROUND=$(1) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/eco$(1).log > /dev/null
	@cat $(BUILD)/reports/eco$(1)_summary.txt
endef
$(eval $(call eco_round,1,route))
$(eval $(call eco_round,2,eco1))
$(eval $(call eco_round,3,eco2))
$(eval $(call eco_round,4,eco3))
$(eval $(call eco_round,5,eco4))
$(eval $(call eco_round,6,eco5))
$(eval $(call eco_round,7,eco6))

# Port buffers after the last ECO round: stitching joins each scan_in port
# straight to its chain's first flop, after placement buffered the ports
$(BUILD)/ports.inputs: $(BUILD)/eco$(ECO_ROUNDS).odb FORCE
	$(call inputs,$(BUILD)/eco$(ECO_ROUNDS).odb $(SDC) flow/config.tcl flow/ports.tcl)
$(BUILD)/ports.odb: $(BUILD)/ports.inputs
	RGS_PORTS_INPUT=eco$(ECO_ROUNDS) $(OPENROAD) flow/ports.tcl 2>&1 | tee $(BUILD)/logs/ports.log > /dev/null
	@cat $(BUILD)/reports/ports_summary.txt

# The port check must fail on a database with one port buffer taken out
.PHONY: ports-bad
ports-bad: $(BUILD)/ports.odb
	@if RGS_PORTS_INPUT=ports RGS_PORTS_BREAK=1 $(OPENROAD) flow/ports.tcl > $(BUILD)/logs/ports_bad.log 2>&1; then \
	  echo "ports-bad: the broken database passed"; exit 1; fi
	@grep '^FAIL  port ' $(BUILD)/logs/ports_bad.log || { echo "ports-bad: no port failure in $(BUILD)/logs/ports_bad.log"; exit 1; }

$(BUILD)/finish.inputs: $(BUILD)/ports.odb FORCE
	$(call inputs,$(BUILD)/ports.odb $(SDC) flow/config.tcl flow/finish.tcl)
$(BUILD)/final.odb: $(BUILD)/finish.inputs
	RGS_FINISH_INPUT=ports $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/finish.log > /dev/null
	@cat $(BUILD)/reports/finish_summary.txt
	$(call clock_window,final)

$(BUILD)/final.gds: $(BUILD)/final.odb scripts/stream_gds.py
	klayout -b -r scripts/stream_gds.py -rd def_file=$(BUILD)/final.def -rd gds_file=$@ -rd tech_lef=$(BUILD)/kit/sg13g2_tech.lef 2>&1 | tee $(BUILD)/logs/gds.log

# Hand-off views: GDS, netlist, LEF abstract, Liberty and SPEF per corner,
# SDC per mode, each read back by its consumer
views: $(BUILD)/final.gds
	bash scripts/views.sh $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/views

# The stream must reject a layout with a master that has no GDS
.PHONY: gds-bad
gds-bad:
	bash tests/cases/gds_missing_cell/check.sh $(BUILD)/gds_check

check: $(BUILD)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check.log | grep -E '^(PASS|FAIL|INFO)|check_floorplan'

# The check must reject a bank turned the wrong way, a merge cell north of
# its banks and a final utilization outside 52% +/- 1 (the base's rule, which
# the bad input is held to in both revisions; the final revision's
# utilization is a figure against about 56%)
check-bad: $(BUILD)/place.odb
	$(OPENROAD) tests/cases/check_floorplan_rotated_macro.tcl > $(BUILD)/logs/check_bad.log 2>&1
	@if RGS_CHECK_DB=$(BUILD)/rotated_macro.odb $(OPENROAD) scripts/check_floorplan.tcl >> $(BUILD)/logs/check_bad.log 2>&1; then \
	  echo "check-bad: the rotated bank passed the check"; exit 1; fi
	@grep -q '^FAIL  orientation' $(BUILD)/logs/check_bad.log || { echo "check-bad: no orientation failure"; exit 1; }
	$(OPENROAD) tests/cases/check_floorplan_merge_cell.tcl >> $(BUILD)/logs/check_bad.log 2>&1
	@RGS_CHECK_STAGE=final RGS_CHECK_DB=$(BUILD)/place.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_bad_reference.log 2>&1 || true
	@if RGS_CHECK_STAGE=final RGS_CHECK_DB=$(BUILD)/stray_merge_cell.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_bad_merge.log 2>&1; then \
	  cat $(BUILD)/logs/check_bad_merge.log >> $(BUILD)/logs/check_bad.log; echo "check-bad: the stray merge cell passed the check"; exit 1; fi
	@cat $(BUILD)/logs/check_bad_merge.log >> $(BUILD)/logs/check_bad.log
	@grep -q '^FAIL  merge_cells' $(BUILD)/logs/check_bad_merge.log || { echo "check-bad: no merge_cells failure"; exit 1; }
	@# The placed database may already fail merge_cells, so the stray cell must raise the count
	@grep -qE '^(PASS|FAIL)  merge_cells' $(BUILD)/logs/check_bad_reference.log || { echo "check-bad: no merge_cells item on the placed database"; exit 1; }
	@good=$$(sed -n 's/^FAIL  merge_cells *\([0-9]*\) .*/\1/p' $(BUILD)/logs/check_bad_reference.log); good=$${good:-0}; \
	  bad=$$(sed -n 's/^FAIL  merge_cells *\([0-9]*\) .*/\1/p' $(BUILD)/logs/check_bad_merge.log); \
	  if [[ -z $$bad || $$bad -le $$good ]]; then echo "check-bad: the stray merge cell left merge_cells at $${bad:-none} ($$good on the placed database)"; exit 1; fi; \
	  echo "check-bad: merge_cells $$good on the placed database, $$bad with the stray cell"
	$(OPENROAD) tests/cases/check_floorplan_utilization.tcl >> $(BUILD)/logs/check_bad.log 2>&1
	@if RGS_REVISION=base RGS_CHECK_STAGE=final RGS_CHECK_DB=$(BUILD)/rows_cut.odb $(OPENROAD) scripts/check_floorplan.tcl >> $(BUILD)/logs/check_bad.log 2>&1; then \
	  echo "check-bad: the cut rows passed the check"; exit 1; fi
	@grep -q '^FAIL  utilization' $(BUILD)/logs/check_bad.log || { echo "check-bad: no utilization failure"; exit 1; }
	@grep '^FAIL' $(BUILD)/logs/check_bad.log
	@echo "check-bad: rejected as expected"

# The merge's forwarding window is never written (proof on the whole block),
# and the proof must fail on a wrong assertion
.PHONY: formal
formal:
	@mkdir -p $(BUILD)/logs
	cd formal && sby -f --sequential --prefix $(abspath $(BUILD))/formal merge_forward.sby > $(abspath $(BUILD))/logs/formal.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/formal.log; echo "formal: merge_forward failed"; exit 1; }
	@grep -E 'DONE \((PASS|FAIL)' $(BUILD)/logs/formal.log || true
	@echo "formal: merge_forward passed"

# The proof must fail once the forwarding window is moved a cycle later
.PHONY: formal-bad
formal-bad:
	@rm -rf $(BUILD)/formal_bad && mkdir -p $(BUILD)/formal_bad $(BUILD)/logs
	cp -r formal rtl $(BUILD)/formal_bad/
	sed -i 's/(old_pending\[0\] || old_pending\[1\])/(old_pending[1] || old_pending[2])/' $(BUILD)/formal_bad/rtl/rgs_merge.sv
	@grep -q 'old_pending\[1\] || old_pending\[2\]' $(BUILD)/formal_bad/rtl/rgs_merge.sv || { echo "formal-bad: the window was not moved"; exit 1; }
	@if (cd $(BUILD)/formal_bad/formal && sby -f --prefix $(abspath $(BUILD))/formal_bad/run merge_forward.sby merge) > $(BUILD)/logs/formal_bad.log 2>&1; then \
	  echo "formal-bad: the moved window passed"; exit 1; fi
	@grep -q 'DONE (FAIL' $(BUILD)/logs/formal_bad.log || { tail -5 $(BUILD)/logs/formal_bad.log; echo "formal-bad: no failed proof"; exit 1; }
	@grep 'Assert failed' $(BUILD)/logs/formal_bad.log | head -2
	@echo "formal-bad: rejected as expected"

# Final revision: the base's sources with eco/final.patch applied in a copy,
# laid out by the same stages in the base's outline, pins, macros and grid
FINAL_BUILD ?= build/final
.PHONY: final-source final final-views
final-source:
	bash scripts/final_source.sh $(FINAL_BUILD)/src

final: final-source
	$(MAKE) BUILD=$(FINAL_BUILD) DESIGN=$(FINAL_BUILD)/src/designs/rgs_final.json THREADS=$(THREADS) MOUTH_KEEPOUT=50 ECO_PIN_SWAP=0 gds

# The final revision's views; a bare `make views BUILD=build/final` would
# take the base's design and rebuild the folder from it
final-views: final-source
	$(MAKE) BUILD=$(FINAL_BUILD) DESIGN=$(FINAL_BUILD)/src/designs/rgs_final.json THREADS=$(THREADS) MOUTH_KEEPOUT=50 ECO_PIN_SWAP=0 views

# Landing checks
ci:
	bash scripts/ci.sh

# The level from scratch to GDS, the sign-off command and the project's own checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(BUILD)

# Four-state reset check in Icarus: no control output unknown after reset
KIT_SRAM_V := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELL_V := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RESET_CHECK_SOURCES := tb/rgs_reset_check.sv $(RTL_FILES) \
  $(KIT_SRAM_V)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(KIT_SRAM_V)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(KIT_SRAM_V)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(KIT_SRAM_V)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_CELL_V)/sg13g2_stdcell.v $(KIT_CELL_V)/sg13g2_udp.v

.PHONY: reset-check reset-check-bad
$(BUILD)/reset_check.vvp: $(RESET_CHECK_SOURCES)
	@mkdir -p $(BUILD)/logs
	iverilog -g2012 -DFUNCTIONAL -s rgs_reset_check -o $@ $(RESET_CHECK_SOURCES) > $(BUILD)/logs/reset_check_build.log 2>&1

reset-check: $(BUILD)/reset_check.vvp
	vvp -n $< | tee $(BUILD)/logs/reset_check.log | grep 'RESET CHECK'
	@grep -q '^RESET CHECK PASS' $(BUILD)/logs/reset_check.log

# The check must reject a run whose resets are never asserted
reset-check-bad: $(BUILD)/reset_check.vvp
	vvp -n $< +skip_reset | tee $(BUILD)/logs/reset_check_bad.log | grep 'RESET CHECK'
	@if grep -q '^RESET CHECK PASS' $(BUILD)/logs/reset_check_bad.log; then echo "reset-check-bad: passed without reset"; exit 1; fi
	@grep -q '^RESET CHECK FAIL' $(BUILD)/logs/reset_check_bad.log
	@echo "reset-check-bad: rejected as expected"

# Asynchronous assertion of the core reset (check_reset_assertion.py, R1 and R2):
# no pclk flop takes a flop that the core reset clears at once, and no flop at
# or behind a coefficient SRAM input is cleared at once, in functional mode
.PHONY: reset-assertion reset-assertion-bad
reset-assertion:
	@mkdir -p $(BUILD)/logs
	RGS_RESET_JSON=$(BUILD)/reset_assertion.json yosys -q -l $(BUILD)/logs/reset_assertion_read.log -c scripts/reset_assertion.tcl
	python3 scripts/check_reset_assertion.py $(BUILD)/reset_assertion.json | tee $(BUILD)/logs/reset_assertion.log

# The check must pass the good top of the case and reject the bad one on both rules
RESET_ASSERTION_CASE := tests/cases/reset_assertion/reset_assertion.sv
reset-assertion-bad:
	@mkdir -p $(BUILD)/logs
	@for top in reset_assertion_good reset_assertion_bad; do \
	  RGS_RTL_FILES=$(RESET_ASSERTION_CASE) RGS_RTL_INCLUDES= RGS_RESET_TOP=$$top RGS_RESET_JSON=$(BUILD)/$$top.json \
	    yosys -q -l $(BUILD)/logs/$${top}_read.log -c scripts/reset_assertion.tcl || exit 1; \
	done
	python3 scripts/check_reset_assertion.py --top reset_assertion_good $(BUILD)/reset_assertion_good.json
	@if python3 scripts/check_reset_assertion.py --top reset_assertion_bad $(BUILD)/reset_assertion_bad.json > $(BUILD)/logs/reset_assertion_bad.log; then \
	  cat $(BUILD)/logs/reset_assertion_bad.log; echo "reset-assertion-bad: the bad top passed"; exit 1; fi
	@cat $(BUILD)/logs/reset_assertion_bad.log
	@grep -q '^FAIL  R1  apb_pready ' $(BUILD)/logs/reset_assertion_bad.log || { echo "reset-assertion-bad: no R1 failure"; exit 1; }
	@grep -q '^FAIL  R2  address ' $(BUILD)/logs/reset_assertion_bad.log || { echo "reset-assertion-bad: no R2 failure"; exit 1; }
	@echo "reset-assertion-bad: rejected as expected"

# TopMetal2 spacing next to wide lines (TM2.bR) on the block's GDS
.PHONY: tm2-check tm2-check-bad
TM2_GDS ?= $(BUILD)/final.gds
tm2-check:
	@mkdir -p $(BUILD)/logs
	python3 scripts/check_tm2_spacing.py $(TM2_GDS) | tee $(BUILD)/logs/tm2_check.log

# The check must pass a layout at each limit and reject one just past each
tm2-check-bad:
	python3 tests/cases/tm2_spacing/make_gds.py build/tm2
	python3 scripts/check_tm2_spacing.py build/tm2/tm2_good.gds --top tm2_case
	@if python3 scripts/check_tm2_spacing.py build/tm2/tm2_bad.gds --top tm2_case > build/tm2/tm2_bad.log; then \
	  cat build/tm2/tm2_bad.log; echo "tm2-check-bad: the bad layout passed"; exit 1; fi
	@cat build/tm2/tm2_bad.log
	@grep -q '^TM2 SPACING FAIL tm2_case: 3 TM2.bR violations' build/tm2/tm2_bad.log || { echo "tm2-check-bad: expected 3 violations"; exit 1; }
	@echo "tm2-check-bad: rejected as expected"

# Scan shift through every chain of the final netlist
.PHONY: scan-shift scan-shift-bad
scan-shift:
	python3 scripts/scan_shift.py $(BUILD)/final.odb

# The check must reject a chain cut open
scan-shift-bad:
	@mkdir -p $(BUILD)/logs
	RGS_SCAN_DB=$(BUILD)/final.odb RGS_SCAN_BROKEN=$(BUILD)/scan_broken_chain.v \
	  openroad -threads 1 -no_init -exit tests/cases/scan_broken_chain/break_chain.tcl > $(BUILD)/logs/scan_broken_chain.log 2>&1
	@if python3 scripts/scan_shift.py $(BUILD)/scan_broken_chain.v | tee $(BUILD)/logs/scan_shift_bad.log; then \
	  echo "scan-shift-bad: the broken chain passed"; exit 1; fi
	@grep -q '^SCAN SHIFT FAIL.*chain 3 ' $(BUILD)/logs/scan_shift_bad.log
	@echo "scan-shift-bad: rejected as expected"

# Feed points for the static drop, from the final DEF's TopMetal1 straps
.PHONY: ir-sources
ir-sources: $(BUILD)/final.odb
	python3 scripts/ir_sources.py $(BUILD)/final.def --table $(BUILD)/reports/feed_points.txt
