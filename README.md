# rgs: range-gate stitcher

The range-gate stitcher sits in the receive path of a long-range SPAD lidar,
between the sensor die's histogram receiver and the point-cloud packer. It
corrects gated photon-count histograms for pile-up and detector efficiency,
stitches the eight range gates of every pixel into one 400-bin histogram, and
sends up to three returns per pixel to the packer. It is one flat block in IHP
SG13G2 at 135 MHz with twelve SRAMs, registers on APB4, full scan and clock
gating.

![routed base (K6), Metal2 to TopMetal1](runs/layout_routed_k6.png)

## Targets and measured results

Both revisions of the current RTL (with the mends of
runs/15_settings_and_reset_mends.rst) are laid out at 3e98cbe, in the
same outline, pins, macros and power grid (runs/16_mouth_keepout_and_pin_swap.rst).

The base is signed off: run K6, `REVISIONS=base SIGNOFF_ARGS=--record
THREADS=8 make signoff` in a fresh clone of 3e98cbe, printed `SIGNOFF PASS
rgs-base: 29 passed` in every mode (func, shift, capture) at every corner,
lock, DRC, LVS and crossings among them. Its build folder held K3's stages
up to detailed route, which `make` found up to date by the content of their
inputs; it ran placement again (whose settings are now hashed) and got the
same database byte for byte, then the seven ECO rounds, the port stage,
finish, GDS and sign-off. Its ECO databases, final database and GDS are byte
for byte those of K5, the same rounds run at b84d92e. runs/signoff.csv holds
K6's recorded figures. The project's own checks in the same run end
`signoff: 17 passed, 1 failed`: the floorplan check on the final database
fails on utilization (53.2% against 52% +/- 1) and merge cells (2,108
outside their channels), both listed in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, base | SIGNOFF PASS | SIGNOFF PASS rgs-base, 29 checks pass, lock among them | K6 |
| clk_core setup, func, slow (1.08 V, 125 C) | 7.407 ns (135 MHz) | WNS +0.082 ns (+0.081699 ns in sign-off), no endpoint missing (u_merge[0].peak_buffer[2] to u_peak.field_sum[51]) | K6 |
| clk_core setup, func, typical and fast | 7.407 ns | +1.785 ns typical, +2.530 ns fast | K6 |
| hold, every mode and corner | met | +0.0601 ns worst (fast), +0.114 ns typical, +0.163 ns slow | K6 |
| shift and capture, 40 ns | met | setup +1.485 ns slow, hold +0.0601 ns fast | K6 |
| pclk | 20 ns | met in every mode and corner (inside K6's slack) | K6 |
| flow against sign-off | within 25 ps | slow setup +0.082 ns in the flow against +0.081699 ns; fast hold +0.060 against +0.060115 ns | K6 |
| clk_core insertion delay and skew | at most 3.0 ns, within 0.6 ns | 2.489 / 0.335 ns slow, 1.624 / 0.251 ns typical, 1.133 / 0.192 ns fast, over all 10,728 sinks with SRAM clock pins (scripts/check_clock.tcl, passes; the latest sinks are the registers that ECO round 6 delayed); the sign-off's clock items pass, its clock_skew figure is 0.513 ns | K6 |
| port registers' insertion, for the neighbours | none set | 2.330 ns slow, 1.488 ns typical, 1.027 ns fast (mean over 116); sign-off port skew 0.095 ns clk_core, 0.284 ns pclk, slow | K6 |
| port budgets | 3.0 ns hist_, 3.4 ns ret_, 10 ns apb_ | sdc, constrained and exceptions pass | K6 |
| clock-pin slew, typical | at most 150 ps | 77 ps over all sinks (own check), 82.0 ps in sign-off, no pin over | K6 |
| slew, capacitance, fanout | Liberty and SDC limits | electrical passes, 28 of 28 items; every SRAM output within 64 fF | K6 |
| utilization, base | 52% +/- 1 on the final database | 53.2% (1,642,346 um2 of cells in 3,086,538 um2 of rows), fails; 48.3% at placement; in `signoff/pending` | K6 |
| die area | 4.30 to 4.37 mm2 | 4.33 mm2, 2,548.80 x 1,699.20 um (goals pass) | K6 |
| static IR drop | at most 3% per rail | VDD 0.190% (2.3 mV), VSS 0.454% (5.4 mV), fed at the Integration notes' feed points | K6 |
| power, workload | none set | 121.9 mW at 135 MHz (clock 52.0 mW, SRAMs 8.6 mW); release 1.0 read 103.4 mW with 33.6 mW of clock, so the clock takes nearly all of the increase (the trunk-and-tap tree of runs/11 and runs/12; not broken down by cell) | K6 |
| throughput | one pixel per 128 cycles | 128 cycles (FIGURE pixel_cycles) | K6 bench, workload run |
| latency, last beat to last return | at most 1,100 cycles | 1,024 cycles (FIGURE latency_cycles) | K6 bench, workload run |
| planned size | 91,000 cells (the final revision's synthesis) | 86,570 cells, 84,034 logic | K6 |
| cell ceiling | 1.5 times the planned size for the netlist | 84,034 logic cells | K6 |
| testbench and gate-level simulation | every run passes | 16 of 16 bench items; gatesim 24 of 24 items | K6 |
| coverage | 90% lines and branches | 99.85% lines, 99.05% branches, with the merge's forwarding branches excluded (proved unreachable by `make formal`) | K6 |
| mutants | 26 of 30, and 14 of 20 in control | 28 of 30, and 16 of 20 in control (runs/03 and runs/15) | K6 |
| routing, antennas | clean | 0 router markers, 0 antenna nets, no open or short | K6 |
| DRC, LVS | clean | DRC 0 markers, LVS 12 of 12 items pass | K6 |
| clock-domain crossings | clean in sign-off | crossings passes, 12 of 12 items | K6 |
| scan shift | every chain shifts | 8 chains, 11,149 flops, 1,787 cycles (`make scan-shift`) | K6 own checks |
| four-state reset, reset assertion, TopMetal2 spacing | own checks | all pass, each bad input fails as it must; the block draws no TopMetal2 | K6 own checks |
| merge cells beside their banks | own floorplan check | 2,108 merge cells outside their channel and west mouth on the final database (fails; in `signoff/pending`) | K6 own checks |

The bench at bff5bdb has two more tests, for two candidates of equal f in
one group of four bins and for a tile that ends inside its gate 0 while
ret_ready is low (runs/17_tie_and_early_drop_tests.rst). The K6 and KF6
rows come from the bench before them. At bff5bdb, run F17 (`signoff run
signoff/rgs.toml --only lock,design,bench,mutants,coverage`) passes: bench
16 of 16 items, lines 99.852%, branches 99.049%, mutants 28 of 30 and 16 of
20 in control. Run G17 passes the twelve runs on the synthesized netlist.
The gate-level runs on the final netlist have not been run with the new
tests, because this machine holds no routed database. The final
revision's bench passes 16 of 16 items with them (run FB17).

The final revision is signed off: run KF6, in a fresh clone of 3e98cbe
with KF5's build folder, placed with 50 um keep-outs at the bank channels'
east mouths and taken through seven ECO rounds without the resizer's pin
swapping (Floorplan, ECO rounds), printed `SIGNOFF PASS rgs-final: 30
passed` in every mode and corner, lock, frozen, crossings, DRC and LVS among
them. Its `make signoff` (`REVISIONS=final`) built it through GDS and ran
the own checks; its sign-off step was killed for memory while the base's
ran beside it and, before that, failed crossings on an entry that
signoff/rgs_final.toml lacked since the mends. The sign-off run itself,
`signoff run signoff/rgs_final.toml -j 8 --record`, then ran alone on the
same databases at 43f0ea6, whose only change to 3e98cbe is that entry
(runs/16). runs/signoff.csv holds its recorded rows. KF6's own checks end
`signoff: 15 passed, 2 failed`: the sign-off step above, and the floorplan
check's merge_cells item (6,813 outside their channels, in
`signoff/pending`); the clock check passes at every corner.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, final revision | SIGNOFF PASS | SIGNOFF PASS rgs-final, 30 checks pass | KF6 |
| outline, pins, pin order, power grid | the base's | frozen check passes (5 of 5 items) against the base's final database | KF6 |
| planned size | 91,000 cells (the final revision's synthesis) | 91,072 cells in synthesis, 88,536 logic | KF6 |
| utilization | about 56% | 57.0% (1,759,462 um2 of cells in the base's 3,086,538 um2 of rows) | KF6 |
| clk_core setup, func, slow | 7.407 ns | WNS +0.107414 ns (flow +0.107 ns; u_merge[0].peak_buffer[2] to u_peak.field_sum[52]); +1.761 ns typical, +2.518 ns fast | KF6 |
| hold, every mode and corner | met | +0.056952 ns worst (fast; flow +0.057), +0.131 ns typical, +0.171 ns slow | KF6 |
| shift and capture, 40 ns | met | setup +1.361 ns slow, hold +0.057 ns fast | KF6 |
| slew, capacitance, fanout | Liberty and SDC limits | electrical passes, 28 of 28 items | KF6 |
| clock-pin slew, typical | at most 150 ps | 87.3 ps (sign-off); 87 ps over all sinks (own check) | KF6 |
| clk_core insertion delay and skew | at most 3.0 ns, within 0.6 ns | 2.625 / 0.278 ns slow, 1.716 / 0.227 ns typical, 1.216 / 0.200 ns fast, over all 11,405 sinks with SRAM clock pins (scripts/check_clock.tcl, passes); the sign-off's clock items pass, its clock_skew figure is 0.265 ns and port skew 0.108 ns clk_core, 0.198 ns pclk, slow | KF6 |
| port registers' insertion, for the neighbours | none set | 2.486 ns slow, 1.588 ns typical, 1.099 ns fast (mean over 116) | KF6 |
| static IR drop | at most 3% per rail | VDD 0.182% (2.2 mV), VSS 0.336% (4.0 mV) | KF6 |
| power, workload | none set | 134.5 mW at 135 MHz (clock 62.9 mW, SRAMs 8.6 mW) | KF6 |
| DRC, LVS, routing | clean | DRC 0 markers, LVS 12 of 12 items, 0 router markers | KF6 |
| clock-domain crossings | clean in sign-off | crossings passes, 12 of 12 items | KF6 |
| testbench and gate-level simulation | every run passes | bench 16 of 16 items; gatesim 24 of 24 items | KF6 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.72% lines, 98.73% branches; 28 of 30 mutants, 16 of 20 in control | KF6 |
| throughput and latency | 128 cycles a pixel, at most 1,100 cycles | 128 cycles, latency 1,037 cycles (FIGURE lines of the workload run) | KF6 bench |
| scan shift, reset, reset assertion, TopMetal2 | own checks | 8 chains, 11,826 scan flops, 1,884 cycles; reset and reset assertion checks pass; no TopMetal2; each bad input fails | KF6 own checks |
| merge cells beside their banks | own floorplan check | 6,813 merge cells outside their channel and west mouth (fails; in `signoff/pending`) | KF6 own checks |
| views | GDS, netlist, LEF, Liberty and SPEF per corner, SDC per mode | not run on KF6 (`make final-views` passed on release 1.0's FF7) | \- |

The final revision's routed layout (Metal2 to TopMetal1, from KF6's GDS by
scripts/routed_picture.py) is runs/layout_routed_kf6.png. Release 1.0's
final revision (run KF1, the RTL before the mends) is in
runs/09_clean_checkout.rst; its layout picture is
runs/layout_routed_final.png.

Release 1.0's release bars (runs/09_clean_checkout.rst); neither the release bars nor `make views` have been run on K6 or KF6:

- RLK1 on K1's databases: `signoff run signoff/rgs.toml --release` gives
  SIGNOFF PASS rgs-base, 30 checks pass, and the record check passes
  against K1's rows.
- RLKF1 on KF1's: `signoff run signoff/rgs_final.toml --release` gives
  SIGNOFF PASS rgs-final, 31 checks pass, and the record check passes
  against its rows (17 of 17).

The earlier RL1 and RL2 (runs/08) gave the same verdicts on F5 and FF7, the
same databases built in the working folder.

Figures of the first outline (run S2) are in runs/06_first_full_pass.rst.

The first planned size of 31,000 cells did not hold for this architecture:
four lanes with a 12 x 16 product, a 16-step divider and a 16 x 16 factor
product each, and a peak engine with a four-bins-a-cycle filter, cost 2.7
times that (runs/01_first_synthesis.rst). The specification's limits were
corrected at RTL freeze to 89,000 cells, with a goal on the die area (4.30 to
4.37 mm2) that holds the outline at 52%, and after the final drop to 91,000
cells, the final revision's synthesis (91,014 cells, and 91,072 with the mends of runs/15; the base has 86,214, and 86,570 with the mends). The outline is 2,548.80 x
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
| `make ci` | the test command: model checks, `signoff run --only lock,design,bench,mutants,coverage`, the four-state reset check, the reset assertion check, the flow through placement, the floorplan and scan check, the bad inputs of the floorplan, TopMetal2 and GDS checks, and `signoff run --early` on the placed database |
| `make signoff` | both revisions from a clean checkout to GDS, `signoff run` on signoff/rgs.toml and signoff/rgs_final.toml, and the project's own checks on each with their bad inputs (scripts/signoff.sh; `REVISIONS=base` or `REVISIONS=final` runs one alone) |
| `make place` | synthesis, floorplan, scan insertion, power grid and placement into build/rgs/ (`make final` places the final revision with 50 um keep-outs at the channels' east mouths, `MOUTH_KEEPOUT`; Floorplan, West region and east strip) |
| `make cts`, `make skew`, `make grt` | clock tree with timing and hold repair, clock skew trimmed on the global routes, then global route with repair and antenna diodes |
| `make route`, `make eco` | filler and detailed route with antenna rounds, then the seven timing ECO rounds on extracted parasitics, each after a clock window check at three corners (Floorplan, ECO rounds) |
| `make ports`, `make ports-bad` | a buffer at the pin of every input port that still meets logic after the last ECO round (the scan_in ports, which stitching joins straight to their chains' first flops), with only the changed nets routed again; the bad-input run takes one of them out again and must fail (Floorplan, Port buffers) |
| `make finish`, `make gds` | final database, DEF and netlist with extracted timing reports, then the GDS streamed by KLayout |
| `make check` | holds the placed database to the floorplan and scan targets (`check-bad` shows it failing on a turned bank, a merge cell north of its banks and a utilization outside 52% +/- 1) |
| `make formal`, `make formal-bad` | proof that the merge's forwarding window is never written, and the same proof failing on a window moved a cycle later |
| `make views`, `make final-views` | hand-off views of the routed base and of the final revision, each read back by its consumer (scripts/views.sh) |
| `make reset-check` | four-state Icarus run: no control output unknown after reset (`reset-check-bad` shows it failing without reset) |
| `make reset-assertion` | structural check of the RTL in functional mode: no pclk flop takes a flop that core_rst_n clears at once (R1), and no flop at or behind a coefficient SRAM input is cleared at once by core_rst_n (R2); `reset-assertion-bad` passes a good case and must fail a bad one on both rules |
| `make scan-shift` | gate-level shift through every scan chain of the final netlist (`scan-shift-bad` cuts a chain) |
| `make tm2-check` | TopMetal2 spacing (TM2.bR) on the GDS, with the shapes found (`tm2-check-bad` on a layout just past the rule) |
| `make ir-sources` | the feed points of the static drop, from the final DEF's TopMetal1 straps |

build/ is a scratch folder. A stage is rebuilt when the content of its inputs
changes. Never edit a flow script while its stage runs: OpenROAD reads the
script as it goes.
