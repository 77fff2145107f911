# rgs: range-gate stitcher

The range-gate stitcher sits in the receive path of a long-range SPAD lidar,
between the sensor die's histogram receiver and the point-cloud packer. It
corrects gated photon-count histograms for pile-up and detector efficiency,
stitches the eight range gates of every pixel into one 400-bin histogram, and
sends up to three returns per pixel to the packer. It is one flat block in IHP
SG13G2 at 135 MHz with twelve SRAMs, registers on APB4, full scan and clock
gating.

![routed base, Metal2 to TopMetal1](runs/layout_routed.png)

## Targets and measured results

The design is not signed off, and release 1.0 has not been made: neither
revision has a SIGNOFF PASS. The base stands in its final outline,
2,548.80 x 1,699.20 um (52% of the routed base's cells), and the full
sign-off has run on it in every mode (func, shift, capture) at every corner:
run S3, `signoff run signoff/rgs.toml --record` on the final database F3 of
the flow of 5bf52b9 and the RTL of ee87314 (the steps of `make signoff`, run
on the flow's stage outputs rather than from a clean checkout). 25 checks
pass, DRC and LVS among them; slack and clocks are open and electrical fails,
and every miss stands in `signoff/pending` with its figure and cause. The
table below gives S3's figures. Two more ECO rounds followed (runs/07): the
third took the flow's slow slack to +0.043 ns (F4, whose partial sign-off
S4 passed all 57 slack items), and the fourth buffers the drivers still over
their slew or capacitance limits and the registers hung far from their
clock driver. Both revisions are being rebuilt from the committed files on
a new machine; the rebuilt base repeats F3 exactly, and its fourth round and
sign-off have not finished. The RTL is frozen (Specification, RTL freeze).

The final revision (eco/) is routed in the same outline, pins, macros and
power grid and is in its ECO rounds (runs/08_final_revision.rst); it has no
sign-off run yet.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, func, slow (1.08 V, 125 C) | 7.407 ns (135 MHz) | WNS -0.405 ns, TNS -1.283 ns, 4 of 22,630 endpoints (merge to peak engine) | S3 |
| clk_core setup, func, typical and fast | 7.407 ns | +1.924 ns typical, +2.594 ns fast | S3 |
| hold, every mode and corner | met | +0.048 ns worst (fast), +0.112 ns typical, +0.198 ns slow | S3 |
| shift and capture, 40 ns | met | setup +2.050 ns slow, hold +0.048 ns fast | S3 |
| pclk | 20 ns | met in every mode and corner (inside S3's slack) | S3 |
| flow against sign-off | within 25 ps | slow setup -0.405 ns in the flow (F3) against -0.40484 ns; fast hold +0.063 against +0.048 ns | F3, S3 |
| clk_core insertion delay and skew | at most 3.0 ns, within 0.6 ns | 2.533 / 0.672 ns slow (fails), 1.680 / 0.493 ns typical, 1.191 / 0.386 ns fast, over all 10,389 sinks with SRAM clock pins (scripts/check_clock.tcl); the sign-off's skew items pass, its clock_skew figure is 0.640 ns | F3, S3 |
| port registers' insertion, for the neighbours | none set | 2.212 ns slow, 1.423 ns typical, 0.983 ns fast (mean over 115); port skew 0.351 ns slow | F3, S3 |
| port budgets | 3.0 ns hist_, 3.4 ns ret_, 10 ns apb_ | sdc, constrained and exceptions pass | S3 |
| clock-pin slew, typical | at most 150 ps | 196 ps, 1 of 10,810 pins over | S3 |
| slew, capacitance, fanout | Liberty and SDC limits | 27 slow-corner slew misses (3.18 ns worst), one net at 312.8 fF against 300, one SRAM address pin at 0.520 ns against 0.476 at typical; fanout and every SRAM output pass | S3 |
| utilization, base | 52% +/- 1 on the final database | 51.4% (1,585,971 um2 of cells in 3,086,538 um2 of rows); 48.0% at placement | F3, P12 |
| die area | 4.30 to 4.37 mm2 | 4.33 mm2, 2,548.80 x 1,699.20 um (goals pass) | S3 |
| static IR drop | at most 3% per rail | VDD 0.286% (3.4 mV), VSS 0.639% (7.7 mV), fed at the Integration notes' feed points | S3 |
| power, workload | none set | 103.4 mW at 135 MHz (clock 33.6 mW, SRAMs 8.6 mW) | S3 |
| throughput | one pixel per 128 cycles | 128 cycles (FIGURE pixel_cycles) | S3 bench, workload run |
| latency, last beat to last return | at most 1,100 cycles | 1,024 cycles (FIGURE latency_cycles) | S3 bench, workload run |
| planned size | 89,000 cells (first synthesis plus the final revision's 2,500) | 86,214 cells, 83,714 logic | S3 |
| cell ceiling | 1.5 times the planned size for the netlist | 83,714 logic cells | S3 |
| testbench and gate-level simulation | every run passes | 12 of 12 runs; gatesim 24 of 24 items | S3 |
| coverage | 90% lines and branches | 99.85% lines, 99.22% branches, with the merge's forwarding branches excluded (proved unreachable by `make formal`) | S3 |
| mutants | 26 of 30, and 14 of 20 in control | 28 of 30, and 17 of 20 in control (runs/03_testbench_and_mutants.rst) | S3 |
| routing, antennas | clean | 0 router markers, 0 antenna nets, no open or short | S3 |
| DRC, LVS | clean | DRC 0 markers, LVS 12 of 12 items pass | S3 |
| merge cells beside their banks | own floorplan check | 1,901 merge cells outside their channel and west mouth (fails) | F3 |

Final revision, as far as it has run (flow of 2b822b9, runs/08_final_revision.rst):

| target | specification | measured | run |
|---|---|---|---|
| outline, pins, macros, power grid | the base's | the base's floorplan, pin, macro and grid scripts; the sign-off's frozen check has not run yet | RF1 |
| planned size | 89,000 cells | 91,026 cells in synthesis (the base 86,226) | RF1 synthesis |
| utilization | about 56% | 51.0% at placement, 54.4% after the tree, 54.9% at global route | RF1 |
| clk_core setup, func, slow | 7.407 ns | +0.041 ns at placement, -0.542 ns at global route, -1.702 ns (TNS -156.7 ns) routed and extracted, before the ECO rounds | RF1 |
| hold, fast | met | +0.016 ns routed and extracted, before the ECO rounds | RF1 |
| routing | clean | 0 router markers, 0 antenna nets after three antenna rounds | RF1 |
| every other target | as for the base | not run | |

Figures of the first outline (run S2) are in runs/06_first_full_pass.rst.

The first planned size of 31,000 cells did not hold for this architecture:
four lanes with a 12 x 16 product, a 16-step divider and a 16 x 16 factor
product each, and a peak engine with a four-bins-a-cycle filter, cost 2.7
times that (runs/01_first_synthesis.rst). The specification's limits were
corrected at RTL freeze to 89,000 cells, with a goal on the die area (4.30 to
4.37 mm2) that holds the outline at 52%. The outline is 2,548.80 x
1,699.20 um (4.33 mm2), and its pins are given in Floorplan, Pins
(doc/pins.rst, generated by scripts/pin_table.py).

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification, interface, floorplan, design review, integration notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench, the four-state reset check and the scan shift bench |
| model/ | bit-exact reference model, vector generator and its checks |
| tests/cases/ | scenarios generated by model/make_vectors.py, and the bad inputs of the own checks |
| constraints/ | one SDC per mode (func, shift, capture) and the scan ports |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | own checks (floorplan and scan, clock tree, scan shift, TopMetal2), GDS stream, feed points, CI and sign-off steps |
| signoff/ | sign-off configuration and the specification's locked limits |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The flow runs on the installed tools of an IHP SG13G2 workstation: Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the
kit in `$PDK_ROOT/ihp-sg13g2` and the OpenROAD flow's platform files in
`$FLOW_HOME/platforms/ihp-sg13g2`. The `signoff` command is required: it is
the project's sign-off, and only its SIGNOFF PASS counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, `signoff run --only lock,design,bench,mutants,coverage`, the four-state reset check, the flow through placement, the floorplan and scan check, the bad inputs of the floorplan, TopMetal2 and GDS checks, and `signoff run --early` on the placed database |
| `make signoff` | both revisions from a clean checkout to GDS, `signoff run` on signoff/rgs.toml and signoff/rgs_final.toml, and the project's own checks on each with their bad inputs (scripts/signoff.sh; `REVISIONS=base` or `REVISIONS=final` runs one alone) |
| `make place` | synthesis, floorplan, scan insertion, power grid and placement into build/rgs/ |
| `make cts`, `make grt` | clock tree with timing and hold repair, then global route with repair and antenna diodes |
| `make route`, `make eco` | filler and detailed route with antenna rounds, then the four timing ECO rounds on extracted parasitics |
| `make finish`, `make gds` | final database, DEF and netlist with extracted timing reports, then the GDS streamed by KLayout |
| `make check` | holds the placed database to the floorplan and scan targets (`check-bad` shows it failing on a turned bank, a merge cell north of its banks and a utilization outside 52% +/- 1) |
| `make formal`, `make formal-bad` | proof that the merge's forwarding window is never written, and the same proof failing on a window moved a cycle later |
| `make views` | hand-off views of the routed block, each read back by its consumer (scripts/views.sh) |
| `make reset-check` | four-state Icarus run: no control output unknown after reset (`reset-check-bad` shows it failing without reset) |
| `make scan-shift` | gate-level shift through every scan chain of the final netlist (`scan-shift-bad` cuts a chain) |
| `make tm2-check` | TopMetal2 spacing (TM2.bR) on the GDS, with the shapes found (`tm2-check-bad` on a layout just past the rule) |
| `make ir-sources` | the feed points of the static drop, from the final DEF's TopMetal1 straps |

build/ is a scratch folder. A stage is rebuilt when the content of its inputs
changes. Never edit a flow script while its stage runs: OpenROAD reads the
script as it goes.
