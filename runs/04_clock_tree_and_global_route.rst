Clock tree and global route, first pass
========================================

The clock tree stage (``flow/cts.tcl``) builds the clk_core and pclk trees
on the placed database P3, hangs the twelve SRAM clock pins on the register
tree, reads the functional constraints again with propagated clocks and
repairs setup and hold with both corners loaded. Global routing
(``flow/grt.tcl``) follows on the result. ``scripts/check_clock.tcl`` measures
clk_core insertion delay and skew over every sink, with one corner loaded per
session::

    RGS_CHECK_CORNER=slow openroad -exit scripts/check_clock.tcl
    RGS_CHECK_CORNER=fast openroad -exit scripts/check_clock.tcl

It takes the database from ``RGS_CHECK_DB`` (default ``cts.odb``), the
limits from ``RGS_INSERTION_MAX`` and ``RGS_SKEW_MAX`` (default 3.0 and
0.6 ns) and a SPEF from ``RGS_CHECK_SPEF`` once there is one. Until then the
wires are estimated from placement.

Tree
----

The tree builder was given clusters of at most 8 sinks (the kit's fanout
limit), 50 um cluster diameter and sg13g2_buf_16 at the root. The SRAM clock
pins are taken off clk_core before the tree is built, because the builder
otherwise gives macros a tree of their own. Afterwards each joins the nearest
leaf net of flops that still has room under 8 loads
(``cts_sram_clocks.txt``), 23 to 155 um away. A first pass counted the clock
gates' own tree as leaves and put one bank on a delay buffer net there, so
only nets that feed scan flops count now.

The first tree, with buffers every 100 um on the trunks, was 0.17 ns over
the insertion limit at the slow corner. The check failed on it when run on
a scratch copy of that database (``RGS_CHECK_DB``), which is how we saw it
reject a bad input::

    FAIL  insertion slow         3.170 ns at u_merge[1].bank_write_data[39]$_DFFE_PN0P_/CLK, limit 3.000 ns
    PASS  skew slow              0.586 ns (2.584 to 3.170 ns, ...)

Longer buffer distances were tried on the tree alone, before legalization and
repair, at the slow corner:

.. list-table::
   :header-rows: 1

   * - trunk buffer distance
     - insertion (ns)
     - skew (ns)
   * - 100 um
     - 3.170
     - 0.586
   * - 200 um
     - 2.854
     - 0.472
   * - 300 um
     - 2.692
     - 0.473
   * - 400 um
     - 2.662
     - 0.574
   * - 300 um, sg13g2_buf_16 at the clk_core pin
     - 2.735
     - 0.749

The flow uses 300 um. The last row put a buffer at the pin and named the nets
for the builder (``-clk_nets``), which then left the clock-gated branches
unbalanced, so it was dropped.

A large part of the insertion delay is ahead of the tree. The clk_core port
drives 1,240 um of wire from the west edge to the two root buffers near the
die centre, with only the port's sg13g2_buf_4 behind it::

    2    0.25    0.25    0.54    0.54 ^ clk_core (in)
    1    0.05    0.08    0.34    0.88 ^ clkbuf_regs_0_clk_core/X (sg13g2_buf_16)

The root buffer input sees a slew of 0.83 ns. A trunk of our own from the pin
to the centre, with the gated branches listed and balanced by hand, should
take 0.4 to 0.5 ns off, and is the next thing to try.

Repair
------

With scan_en held at 0 by the functional constraints, its net (10,800 scan
flops and the clock gates) is constant and was left alone by repair_design.
The first full run ended with a slew of 174.9 ns on every SCE pin::

    u_coef.sram_factors[0]$_DFF_PN0_/SCE    2.51  174.90 -172.40 (VIOLATED)

The stage now frees scan_en during repair, which buffered it (1,916 buffers
in 3 nets) and also exposes the shift paths to hold repair, and reads the
constraints once more before the reports. Setup repair then left one path in
the peak engine short, and hold repair inserted 1,532 cells. Its last
endpoints were SRAM inputs (``u_merge[1].u_bank[0].u_macro/A_ADDR[0]`` and
the like)::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 1532 hold buffers.

Results
-------

All figures are with clocks propagated and wires estimated from placement,
at 5% derates and the specification's uncertainty. C1 is the first full run
of the stage and C2 the stage as committed. C1 took 5.3 minutes and C2 4.6
minutes on 6 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - placement (P3)
     - tree, first run (C1)
     - tree (C2)
   * - setup WNS, slow (ns)
     - +0.020 (ideal clocks)
     - -0.147
     - -0.143
   * - setup TNS, slow (ns)
     - 0.000
     - -0.160
     - -0.143
   * - hold WNS, slow (ns)
     - -0.547 (ideal clocks)
     - +0.049
     - +0.086
   * - hold WNS, fast (ns)
     - \-
     - +0.041
     - +0.075
   * - clk_core insertion, slow / fast (ns)
     - \-
     - 2.881 / 1.805
     - 2.881 / 1.816
   * - clk_core skew, slow / fast (ns)
     - \-
     - 0.683 / 0.602
     - 0.683 / 0.603
   * - standard cell area (um2)
     - 1,444,598
     - 1,581,371
     - 1,595,302
   * - utilization
     - 51.7%
     - 56.6%
     - 57.1%

The worst setup path is inside the peak engine
(``u_peak.weight_low_sum[5]`` to ``u_peak.low_half[96]``, -0.143 ns). The
next ones have 11 ps or more. Hold at the slow corner is set by the bank
write data (``u_merge[0].bank_write_data[25]`` to bank 0, +0.086 ns), and at
the fast corner by the histogram inputs (+0.075 ns).

The check passes insertion delay and fails skew at both corners on C2::

    PASS  insertion slow         2.881 ns at u_peak.high_half[1]$_DFF_PN0_/CLK, limit 3.000 ns
    FAIL  skew slow              0.683 ns (2.198 to 2.881 ns, from u_staging.beat_settings[67]$_DFF_PN0_/CLK), early arrivals 0.618 ns, limit 0.600 ns
    PASS  insertion fast         1.816 ns at u_peak.high_half[1]$_DFF_PN0_/CLK, limit 3.000 ns
    FAIL  skew fast              0.603 ns (1.213 to 1.816 ns, from u_ingest.tile_settings[116]$_DFF_PN0_/CLK), early arrivals 0.546 ns, limit 0.600 ns

The tree alone had 2.692 and 0.473 ns at the slow corner. The latest sinks
lost about 0.2 ns between the tree and the finished stage, in the part of the
tree above the leaves (``clkbuf_8_204__f_clk_core_regs`` from 2.27 to
2.50 ns), while the earliest sinks, behind the settings clock gates, stayed
where they were. We have not yet found which step moves it. C2 locks the tree
after its first legalization and gave exactly the same figures as C1, so
moves during repair do not cause it. The first legalization of the tree
buffers is the likely cause (the register root buffer moved 137 um west). The SRAM clock pins arrive within -0.09 and +0.20 ns of the register
mean at the slow corner (``clock_slow.txt``).

Utilization grew from 51.7% to 57.1%, against the specification's 52%.
The tree accounts for most of it. The builder placed 2,105 clock buffers on
all clocks, with sg13g2_buf_16 (45.4 um2) as the sink and root buffer, so up
to about 95,600 um2, plus 27 delay buffers and 844 balancing loads. Hold repair added about 1%
and the scan_en buffers about 0.5% (the repair logs' own area figures). A
smaller leaf buffer is the obvious saving, and it must be weighed against
the insertion delay.

Global route
------------

The router ran on C2 with adjustments of 0.65 on Metal2, 0.5 on Metal3 and
0.15 on Metal4 and Metal5, and signals on Metal2 to Metal5. Its first pass
left overflow, and it ran all 50 extra iterations (27.6 minutes) without
clearing it. The stage then stopped while it wrote the congestion markers,
because the file name was still inside a braced argument to ``tee``::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 50/50
    [ERROR ODB-0269] Unable to open $reports/grt_congestion.rpt to write markers

The router writes those markers only when overflow is left, so the route
has overflow. We have no figure for it, no congestion map and no timing on
the global routes, and ``grt.odb`` was not written. The script is fixed
(the command is built with ``list``) but was not run again within this pass.

Global route, second try (G2)
-----------------------------

With the script fixed, ``make grt`` reran the tree stage (it reproduced C2
exactly) and routed in about 25 minutes on 8 threads. The route ends with
overflow on every signal layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          267545        156177           58.37%             1 /  6 / 2913
    Metal3          471710        312826           66.32%            17 /  1 / 3867
    Metal4          644930        212786           32.99%             2 / 17 / 4030
    Metal5          802891        239841           29.87%            12 /  2 / 1195
    Total          2187076        921630           42.14%            32 / 26 / 12005

    slow  setup WNS  -6.555 ns  TNS -1583.003 ns
    fast  hold  WNS  -0.505 ns  TNS   -55.632 ns

Counted in 250 um squares, the congestion markers of
``grt_congestion.rpt`` lie between x = 1,000 and 2,000 um and y = 250 and
1,000 um, which is the bank column (x = 1,120 to 1,905 um) and its west
mouth. The placement picture gives the cause: the peak engine is placed on
both sides of the column and the gain unit in the north-west and the
south-east, so their nets cross the column. Over a bank only Metal5 is free,
and the channels also carry 688 bank pins each. The timing after global
route follows from the detours.

The fix for the next run is in the floorplan, not the router: a region that
keeps the peak engine in the east strip and one that keeps the gain unit at
the lanes' east edge, so that only the four merges' bins and the peak
engine's read data cross to the column, through the channels. That run was
not made in this pass.

What failed or was not checked
------------------------------

- clk_core skew is over 0.6 ns at both corners (0.683 and 0.603 ns), on
  estimated wires.
- One setup path in the peak engine fails by 0.143 ns after the tree.
- The gated clock ``u_gain.hold_clock`` has a tree buffer that drives 16
  sinks (``clkbuf_0_u_gain.hold_clock``), against the kit's fanout limit of
  8::

      clkbuf_0_u_gain.hold_clock/X              8     16     -8 (VIOLATED)

- Utilization is 57.1%, over the specification's 52% for the base netlist.
- Shift and capture modes were not timed. Shift paths were only exposed to
  hold repair through the free scan_en, at functional clocks.
- Global routing ends with 12,005 overflow (G2, above), so detailed routing
  was not started.
- No antenna repair, detailed routing or extraction was run, and the clock
  check has not yet been run on extracted parasitics.
