Final revision in the frozen floorplan
======================================

This record builds the final revision (``eco/final.patch``: inverse-variance
weighting of each overlap, Specification, Merge) in the base's outline, pins,
macros and power grid, and gives the runs of this session's clean rebuild of
both revisions.

Source
------

``make final`` applies the patch to a copy of the base's sources
(``scripts/final_source.sh``) and runs the base's flow on it into
build/final. Synthesis of the copy gives 91,026 cells against the base's
86,226 (``reports/synth_units.txt`` of both builds)::

    unit                base    final
    u_merge[0..3]       2864     3927   each
    u_gain             11412    11793
    u_peak             31790    31961
    total              86226    91026

Cone ECO or re-placement
------------------------

There are two ways to build the final revision from the base: copy the
fan-in cones of the changed registers into the base's routed database,
or place the final revision's standard cells again inside the frozen
floorplan. The cone ECO was not run. The change lands in all four merges
(1,063 more cells each) and the gain unit (381 more), and the merges' cells
sit in the bank column's channels and west mouth, where the base's last
misses come from nets that detour round the SRAMs (runs/07). Adding 4,800
cells into those channels of a routed database at 51.4% would leave the
detours in place and add to them. The re-placed revision was judged instead
at placement and at global route, where it stood within reach of the ECO
rounds, and that decided it:

.. list-table::
   :header-rows: 1

   * - stage (flow of 2b822b9)
     - base
     - final
   * - placement: slow setup WNS (ns)
     - +0.019
     - +0.041
   * - placement: utilization
     - 48.0%
     - 51.0%
   * - clock tree and repair: slow setup / fast hold WNS (ns)
     - -0.010 / +0.089
     - -0.030 / +0.092
   * - clock tree and repair: utilization
     - 50.8%
     - 54.4%
   * - global route: overflow
     - 0
     - 0
   * - global route: slow setup / fast hold WNS (ns)
     - -0.179 / -0.018
     - -0.542 / -0.011
   * - global route: utilization
     - 51.3%
     - 54.9%

The same floorplan, pin, macro and power-grid scripts run on both, so
outline, pins, macros and grid are the base's by construction. The
final revision's sign-off holds outline, pins and pin order, and the grid's
TopMetal1 straps and TopVia1 cuts, against the base's final database
(``[frozen]`` in ``signoff/rgs_final.toml``).

The final revision's worst path at global route is the base's kind of path:
``u_merge[3].parked_buffer`` to ``merged_word[25]``, where
``u_merge[3].cell_2070`` (sg13g2_o21ai_1) drives 0.151 pF with 2.27 ns of
slew round a bank, and the launch clock arrives 0.30 ns after the capture
clock.

Rebuild from the committed files
--------------------------------

The machine that held F3 and F4 was replaced, so both revisions were built
again from an empty build folder with the flow of 2b822b9 (base: 8 threads;
final: 7 threads, side by side). The base repeated R2 and F3 to the
picosecond: global route -0.179 ns, routed and extracted -1.163 ns, after
the second ECO round -0.405 ns and +0.063 ns of fast hold. The thread count
and the inputs fix the result.

The final revision routed (RF1) with no router marker after three antenna
rounds. On its extraction, with the sign-off's scale, it starts its ECO from
further back than the base::

    slow  setup WNS  -1.702 ns  TNS  -156.705 ns
    slow  hold  WNS   0.044 ns  TNS     0.000 ns
    fast  setup WNS   2.424 ns  TNS     0.000 ns
    fast  hold  WNS   0.016 ns  TNS     0.000 ns

against the base's -1.163 ns and -15.224 ns on R2, ten times the base's
TNS. Its paths at global route were the merges' weighting paths through nets
that detour round a bank (above); the routed database's paths have not been
read yet. Its first ECO round took 1.9 hours on 7 threads, routed 1,298
nets again with no marker after three antenna rounds, and read on its own
extraction::

    slow  setup WNS  -2.087 ns  TNS  -109.120 ns
    slow  hold  WNS   0.134 ns  TNS     0.000 ns
    fast  setup WNS   2.426 ns  TNS     0.000 ns
    fast  hold  WNS   0.062 ns  TNS     0.000 ns

As on the base, where round 1 went from -1.163 to -1.342 ns, the first
round's resized nets were routed again and the worst path lost; TNS fell by
a third.

Rounds 2 to 4 (7 threads, resumed from round 2 with the
flow of 7cb3c13), each read on the next round's extraction:

.. list-table::
   :header-rows: 1

   * - after
     - slow setup WNS / TNS (ns)
     - fast hold (ns)
     - nets routed again
     - worst endpoint
   * - round 1
     - -2.087 / -109.120
     - +0.062
     - 1,298
     - ``u_merge[0].bank_address[14]``
   * - round 2
     - -0.731 / -36.957
     - +0.043
     - 439
     - ``u_peak.field_sum[69]``
   * - round 3
     - -0.895 / -14.767
     - +0.060
     - 264
     - ``u_merge[0].bank_address[15]``

Round 1's worst path starts at ``u_peak.read_buffer`` in the east strip and
ends at ``u_merge[0]``'s bank address west of the bank column: after the
round it runs through sg13g2_buf_1 stages driving 0.30, 0.48 and 0.33 pF
(3.0 ns of slew). Round 2 resized them, and its worst path became the base's
S3 path, ``u_merge[1].peak_buffer[2]`` to ``u_peak.field_sum[69]``, where
``u_peak.cell_15003`` (sg13g2_o21ai_1) drives 0.198 pF with 2.9 ns of
slew. After round 3 the worst is ``u_peak.read_word[7]`` to
``u_merge[0].bank_address[15]``: four buffers in a row drive 0.22 to
0.47 pF each across the die, the last (fanout44332, sg13g2_buf_1) with
2.99 ns of slew. In every round repair_design found 88 to 107 slew and 50
to 52 capacitance violations but inserted only 3 to 12 buffers, and the log
repeats RSZ-0075 (makeBufferedNet failed) on the merges' drivers: on
extracted parasitics the resizer can size cells but not rebuffer a routed
net. The paths that miss are the long nets between the peak engine and the
merges, which the first round's changes left with weak stages; the
weighting's own arithmetic (``u_merge[0].difference[49]``, -0.59 ns after
round 3) comes next. Round 4 put an sg13g2_buf_8 after 27 drivers over
their slew or capacitance limit and a buffer at 8 far clock sinks, and
routed 288 nets again with no marker after two antenna rounds. The finish
stage's extraction of its result (FF4) read::

    slow  setup WNS  -0.491 ns  TNS    -3.543 ns
    slow  hold  WNS   0.133 ns  TNS     0.000 ns
    fast  setup WNS   2.426 ns  TNS     0.000 ns
    fast  hold  WNS   0.056 ns  TNS     0.000 ns
    standard cell area 1700699 um2, row area 3086538 um2, utilization 55.1%

with five nets still over the slow corner's 2.507 ns slew (2.856 ns worst,
``u_merge[0].cell_1949/Y``). Its worst path is the base's S3 path in the
third merge: ``u_merge[2].peak_buffer[2]`` to ``u_peak.field_sum[69]``,
where ``u_merge[2].cell_928`` (sg13g2_o21ai_1) drives 0.146 pF with 2.18 ns
of slew and ``u_peak.cell_15003`` (sg13g2_o21ai_1) 0.154 pF with 2.29 ns,
both inside the slew limit, so round 4 left them.

Sign-off of FF4 (SF1)
---------------------

SF1 is ``REVISIONS=final SIGNOFF_ARGS=--record THREADS=8 make signoff`` on
commit 877e8dd with FF4 in the build folder. It was stopped once the fifth
round below had given a better database; the checks that had ended by then::

    FAIL  electrical   25 of 28 items passed, 598 s
            fail slew/func/slow_1p08V_125C: 10 pins over; worst u_merge[0].cell_1950/B1 2.856 ns (at most 2.507)
    FAIL  slack        56 of 57 items passed, 613 s
            fail setup/func/slow_1p08V_125C: -0.49101 ns (at least 0), u_merge[2].peak_buffer[2]$_DFF_PN0_/Q to u_peak.field_sum[69]$_DFF_PN0_/D; 24 of 23991 endpoints miss, by 3.543 ns in all
    PASS  frozen       5 of 5 items passed, 698 s
    PASS  ir           2 of 2 items passed, 1799 s
    PASS  lvs          12 of 12 items passed, 1860 s
    PASS  mutants      2 of 2 items passed, 1912 s

The frozen check holds the final revision to the base's outline, pins, pin
order and TopMetal1 and TopVia1 shapes, and passes. The flow's slow slack
(-0.491 ns) equals the sign-off's (-0.49101 ns) to the picosecond.

Fifth ECO round (FF5)
---------------------

FF4's misses are the round-4 kind, weak gates driving long nets between
the merges and the peak engine, but inside the slew limit that round 4 acts
on. The fifth round (flow/eco.tcl, round 5, run for the final revision
only: ``ECO_ROUNDS=5``) adds to round 4's selection the driver of every
output pin on a failing slow-corner path (the worst path of up to 400
endpoints) whose slew exceeds 1.0 ns, and gives each the same sg13g2_buf_8.
It was judged as a scratch copy of the round on FF4 (6 threads), whose code
is the committed round 5 but for the header comment; its database is the
build's ``eco5.odb``, which make then took up as the round's result, and the
finish and GDS stages ran from it with the committed flow (4a42b40). The
committed round 5 was therefore not run by make itself::

    eco: u_merge[2].cell_928/Y drives peak_read_data\[185\] with 2.176 ns on a failing path
    eco: u_peak.cell_15003/Y drives _57923_ with 2.294 ns on a failing path
    eco: 6 slow drivers on failing paths
    eco: 11 drivers buffered for slew and capacitance
    nets routed again 237
    router violations 0
    antenna rounds 1, nets still over the ratio 0

The finish stage's extraction (``reports/finish_summary.txt``)::

    slow  setup WNS  -0.220 ns  TNS    -0.387 ns
    slow  hold  WNS   0.134 ns  TNS     0.000 ns
    fast  setup WNS   2.446 ns  TNS     0.000 ns
    fast  hold  WNS   0.055 ns  TNS     0.000 ns
    standard cell area 1701105 um2, row area 3086538 um2, utilization 55.1%

The worst path is now ``u_merge[1].peak_buffer[2]`` to
``u_peak.field_sum[11]``: the merge's buffer select through a mux and the
peak engine's field adder, 6.6 ns of well-buffered logic launched 0.24 ns
after its capture clock, the path that the base's third round closed by
repair_timing. One net stays over the slow slew limit,
``u_merge[0].cell_1885/Y`` at 2.60 ns, a net that the round's re-route
lengthened. A sixth round was tried only as an experiment (X6, below).

The final revision's utilization is 55.1% of the rows (1,701,105 um2 of
cells), against the specification's "about 56%" for the final revision and
the base's 51.4%: the weighting adds 1,063 cells to each merge and 381 to
the gain unit (about 114,600 um2 more cells) in the same rows.

Sign-off of FF5 (SF2)
---------------------

SF2 is ``REVISIONS=final SIGNOFF_ARGS=--record THREADS=8 make signoff`` on
commit 4a42b40 with FF5 in the build folder, and the pending rows of the
final revision's slack and slew in place. The checks that had ended when
this record was written::

    OPEN  electrical   25 of 28 items passed, 578 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_merge[0].cell_1886/B1 2.598 ns (at most 2.507)
    OPEN  slack        56 of 57 items passed, 592 s
            fail setup/func/slow_1p08V_125C: -0.22015 ns (at least 0), u_merge[1].peak_buffer[2]$_DFF_PN0_/Q to u_peak.field_sum[11]$_DFF_PN0_/D; 5 of 23991 endpoints miss, by 0.3874 ns in all
    PASS  frozen       5 of 5 items passed, 599 s
    FAIL  clocks       21 of 24 items passed, 1076 s
            fail slew/func/typ_1p20V_25C: 165.41 ps (at most 150), u_staging.sram_read[1]$_DFF_PN0_/CLK; 1 of 11487 pins over
    FAIL  gatesim      23 of 24 items passed, 1556 s
            fail final/test=framing: fails from seed1: BENCH FAIL: 10 errors in test framing
    PASS  lvs          12 of 12 items passed, 1729 s

and lock, design, size, placement, structure, antenna, bench, equiv, grid,
coverage, parasitics, corners, crossings, macros, constrained, exceptions,
sdc, power and routing passed, then ir, rtl and mutants. The flow's slack
(-0.220 ns) equals the sign-off's (-0.22015 ns). The DRC check was still
running, and the project's own checks of the final revision had not
started, when this record was written; SF2 has no verdict line and
wrote no figures to runs/signoff.csv, so the final revision's DRC, its own
clock and floorplan checks and its recorded figures are not run yet.

The gate-level miss is in the layout netlist only: the synthesized netlist
passes the same test and seed, and the layout netlist passes it with its
registers set to ones and with seeds 2 and 3. Its first error comes in the
second scenario of the test (reset_a, tile 0), and every error is an
amplitude 8 to 104 counts above the model's, the kind of error a wrong
overlap weight gives. Four of the eight registers that round 4 took off
their leaf onto a far-sink buffer are weighting registers
(``u_merge[3].accumulator[4]`` and ``[9]``, ``u_merge[2].accumulator[61]``,
``u_merge[0].weight_bits[1]``), each a stage of a shift register or serial
adder whose neighbours stay on the leaf. Since the miss depends on the start
values (ones, seeds 2 and 3 pass), a register or SRAM word whose start value
reaches the weighting is the other lead. Neither is a finding: the
simulation was not repeated without those buffers or with other start
values, and the cause stays open (signoff/pending).

A sixth round was tried on FF5 as an experiment (scratch copy of round 5
with round 6 reading eco5, 6 threads): it found 2 slow drivers on failing
paths and 3 nets to buffer, and routed 58 nets again with no marker. On
its own extraction it read::

    slow  setup WNS  -0.276 ns  TNS    -0.612 ns
    fast  hold  WNS   0.056 ns  TNS     0.000 ns

with no slew or capacitance violator left at the slow corner. Buffering
more drivers therefore no longer closes setup: the paths left are the
merge's select through the peak engine's field adder, about 6.6 ns of
logic with sized stages, and each re-route moves their wires. They need
repair_timing's sizing on the routed database at its cause (as the base's
third round did for the same path) or a register between the merge's
select and the adder; neither was run. The sixth round was not taken into
the flow.
