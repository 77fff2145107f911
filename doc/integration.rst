Range-gate stitcher: integration notes
======================================

The block is delivered as one hard macro, rgs: its GDS, the routed database
and DEF, and the final netlist. This page gives what the top level must
provide around it.
Outline, pins and grid are those of ``flow/floorplan.tcl`` and
``flow/pdn.tcl``, and the figures below come from the runs named in
``runs/README.rst``.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2,460 x 1,640 um, origin at the lower left corner
   * - core
     - 15.36 to 2,444.64 um in x, 15.12 to 1,621.62 um in y
   * - signal routing
     - Metal1 to Metal5 inside the block
   * - supply straps
     - TopMetal1, vertical, inside the block
   * - TopMetal2
     - free over the whole block, for the top level's straps and routes

Signal pins sit on Metal3 on the west and east edges and on Metal2 on the
north and south edges (Floorplan, Pins). Each side's pins are in order at a
fixed pitch, and the top level should leave them where they are, since the
block's placement and clock tree were built against them.

Supplies
--------

VDD and VSS are the block's TopMetal1 straps, 4.0 um wide and 100.8 um apart
for each net, with VDD and VSS 50.4 um apart. The first VSS strap is centred
at x = 40.56 um and the first VDD strap at x = 90.96 um, and there are 24 of
each. They run the full core height.

The top level feeds the block from horizontal TopMetal2 straps that cross
ours, with a TopVia2 array at every crossing of equal nets. We assumed straps
every 200 um for each net, VDD from y = 100 um and VSS from y = 200 um, which
gives 192 feed points for each net. The static drop of the sign-off run was
computed with sources at exactly those points (the [power] table of
``signoff/rgs.toml``, written by ``scripts/ir_sources.py``). A top level with
a wider strap pitch must run the drop again with its own points.

The top level's TopMetal2 straps must keep the kit's spacing to each other
(TM2.bR). ``scripts/check_tm2_spacing.py`` checks it on any GDS and reports
the TopMetal2 shapes it finds. The block itself draws no TopMetal2.

Clocks
------

clk_core enters on the west edge at mid-height and pclk on the north edge.
The tree inside the block starts at the pin, so the top level sees the
block's insertion delay as the latency from the pin to the registers. The
insertion delay and skew measured on the routed block are in the run table.
On the routed base (run S2) the insertion delay over all 10,389 clk_core
sinks, SRAM clock pins included, is 2.597 ns at the slow corner with 0.585 ns
of skew, and 1.291 ns with 0.378 ns at the fast corner, by ``scripts/check_clock.tcl`` on the flow's own extraction.

Outline and pins for the final drop
-----------------------------------

The base was routed in the 2,460 x 1,640 um outline above at 57.4%
utilization (1,602,836 um2 of cells, run F2), against the specification's 52%.
At 52% the rows must cover 3,082,400 um2. The macros, their halos and the cut
rows take 1,111,051 um2 of core, so the core needs 4,193,400 um2. As a 3:2
rectangle with 3.78 um rows that is 442 rows, a core of 2,510.40 x 1,670.76 um
and a die of 2,541.12 x 1,701.00 um with the present margins. The bank column
(1,347.14 um) then leaves 161.8 um above and below it.

The pins keep their sides, layers, order and pitch (Floorplan, Pins). Each
side's group stays centred as it is now: the west and east groups at the
core's mid-height, the APB group between the north coefficient SRAM and the
bank column, and the scan pairs at the centres of eight equal strips of the
core's width. In the larger outline these centres move with the core, so the
top level should take the pin positions from the final drop's DEF.
