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

The RTL has changed since every layout below was built. Three faults at the
ports are mended at 5eb0180: a tile could take a set committed after its
first beat was taken, a core reset could hang an APB access that waited on
the core, and a core reset could tear a factor write in the coefficient
SRAMs (runs/15_settings_and_reset_mends.rst). On the mended RTL the
function sign-off (`signoff run --only lock,design,bench,mutants,coverage`
at 18b355e) passes with the two new bench runs, at 128 cycles a pixel and
1,024 cycles of latency, and the reset assertion check passes. The layouts
of the mended RTL, K3 (base) and KF3 (final revision), were started from a
fresh clone of 5eb0180. At global route K3 reads -0.250 ns of setup and KF3
-0.803 ns, both with no overflow. Both routed with no router violations, and
their extracted clocks are inside the ECO rounds' window at every corner
(skew 0.307 / 0.220 / 0.181 ns and 0.296 / 0.225 / 0.180 ns, latest 2.486
and 2.701 ns at the slow corner). Their ECO rounds, port stage, finish and
sign-off are still to run (runs/15). No layout of the mended RTL has been
signed off. The tables
below describe release 1.0 (ac67e72) and the runs K2 and KF2, all built from
the RTL before the mends.

The base revision is signed off from a clean checkout: run K1,
`REVISIONS=base SIGNOFF_ARGS=--record THREADS=8 make signoff` in a fresh
clone of commit ac67e72 with no build folder (runs/09_clean_checkout.rst),
printed `SIGNOFF PASS rgs-base: 29 passed` in every mode (func, shift,
capture) at every corner, DRC and LVS among them. Its flow rebuilt the final
database and GDS byte for byte as F5's, which run S5 had signed off, and its
figures are S5's. runs/signoff.csv holds K1's recorded figures (the same
rows as S5's). Two of the project's own checks fail on the same database and
stand in `signoff/pending`: the clock skew at the slow corner (0.682 ns
against 0.6 ns) and the floorplan check's merge_cells item (1,901 merge
cells outside their channels). K1's `make signoff` therefore ends
`signoff: 13 passed, 2 failed`, and the base is not fully signed off
against the project's own targets. The RTL is frozen (Specification, RTL
freeze).

Release 1.0 is commit ac67e72. Its `make signoff`, run from a clean
checkout once for each revision (`REVISIONS=base` as K1 and
`REVISIONS=final` as KF1, in one fresh clone with no build folder), produced
every figure in the tables below. Both revisions pass:

- SIGNOFF PASS rgs-base, 29 checks (K1);
- SIGNOFF PASS rgs-final, 30 checks (KF1);
- the release bars on those databases: RLK1, 30 checks, and RLKF1, 31
  checks, each with its record check passing.

Outline, pins and pin order are identical in the two revisions (the final
revision's frozen check, 5 of 5 items).

Since release 1.0 the flow has changed, and the tables below still describe
release 1.0, not the head of main. The estimates now use layer values fitted
to the kit's extraction (runs/10_clock_correlation.rst), and the tree stage
builds the clock structure of Floorplan, Clocking: a buffered trunk to one
tap per clock region (or part of a region that a macro splits), clock-gate
copies per region, SRAM clock leaves and tap trims. A stage of its own then
trims the taps, gates and every leaf net on the global routes
(runs/12_clock_skew_stage.rst). Over all clk_core sinks with the SRAM clock
pins, at global route on the calibrated estimates and after routing on the
extraction, the trials read as follows. E ran the scripts of f18f291 and F
those of 16c706f.

| revision | latest, slow (ns) | skew slow / typical / fast (ns) | setup WNS (ns) | fast hold WNS (ns) | overflow |
|---|---|---|---|---|---|
| base, E | 2.448 | 0.194 / 0.160 / 0.140 | +0.046 | -0.035 | 0 |
| final revision, E | 2.772 | 0.228 / 0.185 / 0.165 | -0.311 | +0.033 | 0 |
| final revision, F (second repair in global route) | 2.775 | 0.264 slow (typical and fast not read) | -0.062 | +0.051 | 0 |
| base, E routed and extracted, before ECO | 2.395 | 0.294 / 0.215 / 0.174 | +0.032 | -0.026 | router violations 0 |
| final revision, F routed and extracted, before ECO | 2.677 | 0.258 / 0.201 / 0.193 | -0.251 | +0.047 | router violations 0 |
| base, release 1.0 read the same way | 2.728 | 0.762 / 0.532 / 0.440 | -0.179 | -0.018 | 0 |
| final revision, release 1.0 read the same way | 3.203 | 0.915 / 0.650 / 0.475 | -0.542 | -0.011 | 0 |

Both routed layouts meet the clock limits before any ECO round. The
global-route estimate reads the base's routed skew 0.100 ns low at the slow
corner, and the final revision's latest sink 98 ps late (runs/12). The base's E ran the global-route stage before its second repair
was added, so it is a trial of the skew stage and not the head's own
result.

Every ECO round now starts with a clock window check (2.9 ns insertion,
0.5 ns skew at every corner), and round 6's useful skew stays under the
window's top (runs/13_eco_window_release_runs.rst). The clean-checkout runs
for release 1.1, K2 (base) and KF2 (final revision), were started from
f099fae with no build folder. Every stage up to global route repeats
runs/12's databases byte for byte, except K2's global route, the first
with the second repair:

| run, at global route | latest, slow (ns) | skew slow / typical / fast (ns) | setup WNS (ns) | fast hold WNS (ns) | overflow |
|---|---|---|---|---|---|
| K2, base | 2.466 | 0.218 / 0.162 / 0.137 | +0.074 | -0.036 (scan_in[0] to a scan input, left to ECO hold repair) | 0 |
| KF2, final revision (F's database) | 2.775 | 0.264 / 0.201 / not read | -0.062 | +0.051 | 0 |
| K2 routed and extracted, before ECO | 2.387 | 0.273 / 0.202 / 0.161 | -0.285 | -0.041 | router violations 0 |
| K2 after ECO round 1 | 2.400 | 0.285 / 0.202 / 0.162 | -0.376 | +0.030 | router violations 0 |
| K2 after ECO round 3 | 2.400 | 0.285 / 0.202 / 0.162 | +0.100 | +0.066 | router violations 0 |
| K2 final database (round 4) | 2.400 | 0.286 / 0.202 / 0.162 | +0.100 | +0.066 (slow +0.165) | router violations 0 |

The ECO trial EF on F's routed layout reads, after its fourth round,
2.420 to 2.735 ns and skew 0.316 / 0.202 / 0.191 ns, with setup at
+0.069 ns and fast hold at +0.063 ns (-0.114 ns setup after the third).
Its round 4 buffer took 10 loads against the fanout limit of 8, so round 4
now shares a net's loads out over buffers of at most 8. K2's and KF2's
first ECO rounds ran at 66be413, before that change, and their rounds start
again from round 1. KF2's detailed route is F's database byte for byte, so
EF started from it. K2's final database, started again at 6869183 with the changed round 4,
meets both clock limits with margin over all 10,389 clk_core sinks with the
SRAM clock pins (2.114 to 2.400 ns at the slow corner, skew 0.286 / 0.202 /
0.162 ns, typical clock-pin slew 90 ps; port registers 2.237, 1.433 and
0.993 ns mean) and setup at +0.100 ns, after three repair rounds that
converge (runs/13). The sign-off run on it ended `SIGNOFF FAIL rgs-base (not signed off): 28
passed; failed: electrical`, DRC and LVS clean, on one item: `scan_in[7]` meets the first flop of chain 7 with no buffer,
because stitching joins the scan_in ports after placement has buffered the
ports. A port stage after the last ECO round now buffers such ports
(Floorplan, Port buffers); it changes K2's final database, so K2's finish
and sign-off run again. No layout of the new structure has been signed off
yet, so neither revision at the head of main has been built through
sign-off.

Two further trials are in runs/14: clock nets on Metal3 to Metal5 with a
double-width trunk (CL1, 13 ps less skew at global route, not taken) and a
sixth merge form (R, which does not legalize at a usable timing).

Release 1.0 is not fully signed off against the project's own targets. The
own checks miss on both revisions, each listed in `signoff/pending` with its
best figure, cause and the trials made:

- the base: clock skew and merge cells;
- the final revision: clock insertion, clock skew and merge cells.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, base | SIGNOFF PASS | SIGNOFF PASS rgs-base, 29 checks pass; release bars 30 checks (RLK1) | K1 |
| clk_core setup, func, slow (1.08 V, 125 C) | 7.407 ns (135 MHz) | WNS +0.047 ns, no endpoint missing (u_merge[3].forward to merged_word[47]) | K1 |
| clk_core setup, func, typical and fast | 7.407 ns | +1.927 ns typical, +2.597 ns fast | K1 |
| hold, every mode and corner | met | +0.063 ns worst (fast), +0.114 ns typical, +0.203 ns slow | K1 |
| shift and capture, 40 ns | met | setup +2.079 ns slow, hold +0.063 ns fast | K1 |
| pclk | 20 ns | met in every mode and corner (inside K1's slack) | K1 |
| flow against sign-off | within 25 ps | slow setup +0.047 ns in the flow against +0.04673 ns; fast hold +0.063 against +0.063258 ns | K1 |
| clk_core insertion delay and skew | at most 3.0 ns, within 0.6 ns | 2.494 / 0.682 ns slow (skew fails), 1.661 / 0.503 ns typical, 1.178 / 0.394 ns fast, over all 10,389 sinks with SRAM clock pins (scripts/check_clock.tcl); the sign-off's clock items pass, its clock_skew figure is 0.649 ns | K1 |
| port registers' insertion, for the neighbours | none set | 2.152 ns slow, 1.387 ns typical, 0.956 ns fast (mean over 115); port skew 0.361 ns slow | K1 |
| port budgets | 3.0 ns hist_, 3.4 ns ret_, 10 ns apb_ | sdc, constrained and exceptions pass | K1 |
| clock-pin slew, typical | at most 150 ps | 116 ps, no pin over | K1 |
| slew, capacitance, fanout | Liberty and SDC limits | electrical passes, 28 of 28 items; every SRAM output within 64 fF | K1 |
| utilization, base | 52% +/- 1 on the final database | 51.4% (1,586,484 um2 of cells in 3,086,538 um2 of rows); 48.0% at placement | K1, P12 |
| die area | 4.30 to 4.37 mm2 | 4.33 mm2, 2,548.80 x 1,699.20 um (goals pass) | K1 |
| static IR drop | at most 3% per rail | VDD 0.286% (3.4 mV), VSS 0.639% (7.7 mV), fed at the Integration notes' feed points | K1 |
| power, workload | none set | 103.4 mW at 135 MHz (clock 33.6 mW, SRAMs 8.6 mW) | K1 |
| throughput | one pixel per 128 cycles | 128 cycles (FIGURE pixel_cycles) | K1 bench, workload run |
| latency, last beat to last return | at most 1,100 cycles | 1,024 cycles (FIGURE latency_cycles) | K1 bench, workload run |
| planned size | 91,000 cells (the final revision's synthesis) | 86,214 cells, 83,714 logic | K1 |
| cell ceiling | 1.5 times the planned size for the netlist | 83,714 logic cells | K1 |
| testbench and gate-level simulation | every run passes | 12 of 12 runs; gatesim 24 of 24 items | K1 |
| coverage | 90% lines and branches | 99.85% lines, 99.22% branches, with the merge's forwarding branches excluded (proved unreachable by `make formal`) | K1 |
| mutants | 26 of 30, and 14 of 20 in control | 28 of 30, and 17 of 20 in control (runs/03_testbench_and_mutants.rst) | K1 |
| routing, antennas | clean | 0 router markers, 0 antenna nets, no open or short | K1 |
| DRC, LVS | clean | DRC 0 markers, LVS 12 of 12 items pass | K1 |
| scan shift | every chain shifts | 8 chains, 10,810 flops, 1,739 cycles (`make scan-shift`) | K1 own checks |
| four-state reset, TopMetal2 spacing | own checks | reset check passes; TM2.bR passes, the block draws no TopMetal2 | K1 own checks |
| merge cells beside their banks | own floorplan check | 1,901 merge cells outside their channel and west mouth on the final database, 1,900 at placement (fails) | K1 own checks |

Final revision (eco/, runs/08_final_revision.rst): run KF1,
`REVISIONS=final SIGNOFF_ARGS=--record THREADS=8 make signoff` in the same
clean clone of ac67e72 (runs/09_clean_checkout.rst), printed `SIGNOFF PASS
rgs-final: 30 passed` in every mode and corner. Its flow is the base's,
with seven ECO rounds for the final revision. It rebuilt FF7's final
database and GDS byte for byte, so its figures are SF4's (106 of 107
report figures are the same; the one that differs is a simulation's run
time). runs/signoff.csv holds its recorded rows, which are SF4's.

Some of the project's own checks fail on the same database and stand in
`signoff/pending`:

- the clock check's insertion at the slow corner (3.241 ns against 3.0 ns);
- the clock check's skew at every corner;
- the floorplan check's merge_cells item.

KF1's own checks end `signoff: 10 passed, 4 failed`.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, final revision | SIGNOFF PASS | SIGNOFF PASS rgs-final, 30 checks pass; release bars 31 checks (RLKF1) | KF1 |
| outline, pins, pin order, power grid | the base's | frozen check passes (5 of 5 items) against the base's final database | KF1 |
| planned size | 91,000 cells (the final revision's synthesis) | 91,014 cells in synthesis, 88,514 logic | KF1 |
| utilization | about 56% | 55.1% (1,701,343 um2 of cells in the base's 3,086,538 um2 of rows) | KF1 |
| clk_core setup, func, slow | 7.407 ns | WNS +0.06691 ns (flow +0.068 ns); +1.574 ns typical, +2.364 ns fast | KF1 |
| hold, every mode and corner | met | +0.054455 ns worst (fast; flow +0.054), +0.108 ns typical, +0.133 ns slow | KF1 |
| shift and capture, 40 ns | met | setup +0.819 ns slow, hold +0.054 ns fast | KF1 |
| slew, capacitance, fanout | Liberty and SDC limits | electrical passes, 28 of 28 items | KF1 |
| clock-pin slew, typical | at most 150 ps | 85.4 ps (sign-off); 96 ps over all sinks (own check) | KF1 |
| clk_core insertion delay and skew | at most 3.0 ns, within 0.6 ns | 3.241 / 1.113 ns slow (both fail; round 6's delay cell also puts u_peak.field_sum[11] at 3.071 ns), 2.147 / 0.794 ns typical (skew fails), 1.520 / 0.615 ns fast (skew fails), over all 11,066 sinks (scripts/check_clock.tcl); the sign-off's clock items pass, its clock_skew figure is 1.060 ns and port skew 0.475 ns | KF1 |
| port registers' insertion, for the neighbours | none set | 2.506 ns slow, 1.580 ns typical, 1.072 ns fast (mean over 115) | KF1 |
| static IR drop | at most 3% per rail | VDD 0.206% (2.5 mV), VSS 0.440% (5.3 mV) | KF1 |
| power, workload | none set | 108.7 mW at 135 MHz (clock 37.0 mW, SRAMs 8.6 mW) | KF1 |
| DRC, LVS, routing | clean | DRC 0 markers, LVS 12 of 12 items, 0 router markers | KF1 |
| testbench and gate-level simulation | every run passes | bench 16 of 16 items; gatesim 24 of 24 items | KF1 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.72% lines, 98.89% branches; 93.3% of mutants, 85.0% in control | KF1 |
| throughput and latency | 128 cycles a pixel, at most 1,100 cycles | 128 cycles, latency 1,037 cycles (FIGURE lines of the workload run) | KF1 bench |
| scan shift, reset, TopMetal2 | own checks | 8 chains, 11,487 scan flops shift; reset check passes; no TM2.bR violation | KF1 own checks |
| merge cells beside their banks | own floorplan check | 7,419 merge cells outside their channel and west mouth (fails) | KF1 own checks |
| views | GDS, netlist, LEF, Liberty and SPEF per corner, SDC per mode | `make final-views` passes every step; timing model insertion 2.742 / 1.868 / 1.360 ns slow / typical / fast | FF7 (the database KF1 rebuilt byte for byte) |

The final revision's routed layout (Metal2 to TopMetal1, from FF7's GDS by
scripts/routed_picture.py) is runs/layout_routed_final.png.

Release bars (runs/09_clean_checkout.rst):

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
cells, the final revision's synthesis (91,014 cells; the base has 86,214). The outline is 2,548.80 x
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
| `make place` | synthesis, floorplan, scan insertion, power grid and placement into build/rgs/ |
| `make cts`, `make skew`, `make grt` | clock tree with timing and hold repair, clock skew trimmed on the global routes, then global route with repair and antenna diodes |
| `make route`, `make eco` | filler and detailed route with antenna rounds, then the timing ECO rounds on extracted parasitics (four for the base; `make final` runs seven for the final revision), each after a clock window check at three corners (Floorplan, ECO rounds) |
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
