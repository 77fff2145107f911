Range-gate stitcher: integration notes
======================================

The block is delivered as one hard macro, rgs: its GDS, the routed database
and DEF, and the final netlist. This page gives what the top level must
provide around it. Outline, pins and grid are those of ``flow/floorplan.tcl``
and ``flow/pdn.tcl``, and measured figures below come from the runs named in
``runs/README.rst``.

Outline and pins
----------------

The block is a 2,548.80 x 1,699.20 um rectangle with its origin at the lower
left corner. The outline and the pins are frozen for both revisions of the
block, the base and the final drop, so the top level can be built against the
tables below from now on. The size is derived in Floorplan, Outline and rows.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - signal routing
     - Metal1 to Metal5 inside the block
   * - supply straps
     - TopMetal1, vertical, inside the block
   * - TopMetal2
     - free over the whole block, for the top level's straps and routes

Signal pins sit on Metal3 on the west and east edges and on Metal2 on the
north and south edges (Floorplan, Pins). Each pin is a 1.2 x 0.3 um rectangle
that touches the die edge, on a routing track of its layer. Each side's pins
are in order at a fixed pitch, and the top level should leave them where they
are, since the block's placement and clock tree were built against them.

.. include:: pins.rst

Supplies
--------

VDD and VSS are the block's TopMetal1 straps, 4.0 um wide and 100.8 um apart
for each net, with VDD and VSS 50.4 um apart. The first VSS strap is centred
at x = 40.56 um and the first VDD strap at x = 90.96 um, and there are 25 of
each. They run the full core height.

The top level feeds the block from horizontal TopMetal2 straps that cross
ours, with a TopVia2 array at every crossing of equal nets. We assumed straps
every 200 um for each net, VDD from y = 100 um and VSS from y = 200 um, which
gives eight crossings on each strap and 200 feed points for each net. The
[power] table of ``signoff/rgs.toml`` holds these points, written by
``scripts/ir_sources.py``. The static drop of run S2 was computed in the old
2,460 x 1,640 um outline, with 24 straps and 192 points for each net. A top
level with a wider strap pitch must run the drop again with its own points.

The top level's TopMetal2 straps must keep the kit's spacing to each other
(TM2.bR). ``scripts/check_tm2_spacing.py`` checks it on any GDS and reports
the TopMetal2 shapes it finds. The block itself draws no TopMetal2.

Clocks
------

clk_core enters on the west edge at mid-height and pclk on the north edge.
The tree inside the block starts at the pin, so the top level sees the
block's insertion delay as the latency from the pin to the registers. The
insertion delay and skew measured on the routed block are in the run table.
On the routed base of run S2, in the old 2,460 x 1,640 um outline, the
insertion delay over all 10,389 clk_core sinks, SRAM clock pins included, was
2.597 ns at the slow corner with 0.585 ns of skew, and 1.291 ns with 0.378 ns
at the fast corner, by ``scripts/check_clock.tcl`` on the flow's own
extraction.
