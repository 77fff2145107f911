Range-gate stitcher: floorplan
==============================

The block is a 2,460 x 1,640 um rectangle (3:2) with twelve SRAMs. Data enters
on the west edge, flows east through the correction lanes and the four bank
channels, and leaves on the east edge. The floorplan is built by
``flow/floorplan.tcl``, which finds every macro by its master and instance
name, so the same script serves every netlist of the design.

Outline and rows
----------------

The core keeps a margin of 15.36 um on the west and east sides and 15.12 um at
the bottom, which leaves room for the pins and for the supply straps to turn
at the edge. Rows are 3.78 um tall and sites 0.48 um wide. We use 425 rows,
so the core is 2,429.28 x 1,606.50 um. Rows are cut 5 um around every macro
(the halo), so a cell can sit within 5 um of an SRAM pin.

The core height is set by the bank column, described below:

.. list-table::
   :header-rows: 1

   * - item
     - count
     - height (um)
   * - 256x64 bank
     - 8
     - 950.24
   * - bank channel (24 rows)
     - 4
     - 362.88
   * - gap between two banks that meet back to back (3 rows)
     - 3
     - 34.02
   * - column
     -
     - 1,347.14

This leaves 129.7 um between the column and the core edge at the top and at the
bottom. The outline was first drawn at 2,100 x 1,400 um, which the column
alone set, for a block of 31,000 cells. The placed design holds 1.44 mm2 of
cells (run P3 in runs/), so the rows must cover about 2.79 mm2 for 52%, and
the macros with their halos take 1.11 mm2 more. That gives 3.90 mm2 of core
and the 2,460 x 1,640 um die. The width follows from the 3:2 outline, and it
gives the west region and the east strip the widths derived below.

Utilization is the standard cell area (scan flops, tree and repair buffers
included, no fill) over the area of the rows that remain once the macros and
their halos are taken out. With this outline the rows cover 2,791,587 um2. The
specification's 52% for the base netlist is therefore about 1,451,600 um2 of
cells, and the final drop's 56% about 1,563,300 um2.
``scripts/check_floorplan.tcl`` fails a placed database above 60% and flags
one below 45%.

Tracks are on the cells' grid: 0.48 um for vertical and 0.42 um for horizontal
tracks on Metal1 to Metal5, which matches the technology LEF's pitches and the
row height (nine tracks a row). Signals route on Metal2 to Metal5 only.

Macros
------

Every SRAM has its pins along the bottom edge on Metal2 and blocks Metal1 to
Metal4, so a macro is a wall for vertical wiring. Each macro is therefore
turned so that its pin edge faces the logic it talks to. Positions are snapped
by ``place_macro`` to the routing tracks and the manufacturing grid.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - place
   * - ``u_merge[j].u_bank[1].u_macro``
     - R0
     - bank column, above channel j
   * - ``u_merge[j].u_bank[0].u_macro``
     - MX
     - bank column, below channel j
   * - ``u_staging.u_sram[0].u_macro``
     - R0
     - west edge, above the ingest channel
   * - ``u_staging.u_sram[1].u_macro``
     - MX
     - west edge, below the ingest channel
   * - ``u_coef.u_sram[0].u_macro``
     - R0
     - north-west corner
   * - ``u_coef.u_sram[1].u_macro``
     - MX
     - south-west corner

Bank column
~~~~~~~~~~~

The eight banks stand in one column whose west edge is at x = 1,030.5 um, so
its centre (1,422.7 um) lies east of the die centre. Lane 0's pair is at the
top and lane 3's at the bottom. In each pair, bank j of tile buffer 1 is
upright above channel j and bank j of tile buffer 0 is mirrored below it, so
both pin rows face the channel. Two pairs meet back to back, where neither has
pins.

A channel is 90.72 um tall. It holds what must sit at the pins: the capture
flops on both banks' A_DOUT (128), the write data, address and control
registers (about 90), and later the hold delay cells on the SRAM inputs. That
is about 220 scan flops of 69 um2 and a few hundred delay cells, some
20,000 um2, against about 63,000 um2 of rows in the channel. The rest is
left to the 688 macro pins' wiring. The merge arithmetic belongs at the
channel's west mouth, and the peak engine's read data leaves at its east end.

West region and east strip
~~~~~~~~~~~~~~~~~~~~~~~~~~

The west region is the 1,104.8 um between the core's west edge and the bank
column. The staging SRAMs face each other across the 90.72 um ingest channel
at mid-height, right behind the histogram pins. The lanes belong east of them,
each near the west mouth of its channel. The coefficient SRAMs lie along the
north and south core edges, facing the lanes, and leave 320 um between
themselves and the column. The APB slave uses that gap on the north side,
under the APB pins.

The east strip is the 540 um between the column and the core's east edge. It
holds the peak engine next to the return pins. Global placement keeps the
peak engine in the strip and the gain unit in a 340 um wide band that ends
40 um west of the column, by two placement regions that are removed again
before legalization. Without them both units were spread over both sides of
the column, and their nets overflowed it. The peak engine has 0.44 mm2
of cells, so at 52% it needs about 0.84 mm2 of rows, and the strip gives
0.87 mm2.

Pins
----

Pins sit on Metal3 on the west and east edges and on Metal2 on the north and
south edges. Each side's pins are placed in order at a fixed pitch and centred
on the logic they serve.

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - centre
     - pitch (um)
   * - west
     - hist_data, hist_valid, hist_last, hist_ready, clk_core, core_rst_n
     - mid-height (699.3 um)
     - 4.2
   * - east
     - ret_data, ret_valid, ret_last, ret_ready
     - mid-height (699.3 um)
     - 4.2
   * - north
     - apb_*, pclk, presetn
     - x = 915 um, between the north coefficient SRAM and the column
     - 2.4
   * - south
     - scan_in[i] and scan_out[i]
     - x = 15.36 + (i + 0.5) x 258.66 um, one pair per chain
     - 4.8
   * - south
     - test_mode, scan_en
     - core centre
     - 4.8

Power grid
----------

VDD and VSS are built by ``flow/pdn.tcl``:

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - Metal1
     - rails along every row
     - 0.44
     - 3.78
   * - TopMetal1
     - vertical straps, the block's supply pins
     - 4.0
     - 100.8 per net, VDD and VSS 50.4 apart
   * - Metal5
     - horizontal straps over each SRAM
     - 2.0
     - 20.0 per net

The rails join TopMetal1 through via stacks at every crossing. TopMetal2 is not
used, because it belongs to the top level, whose straps will feed ours where
they cross.

The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 in vertical stripes.
VDD! covers the lower 38.8 um of a macro and VDDARRAY! the upper 73.3 um (of
the 118.78 um macros), and both connect to VDD. A 20 um pitch puts at least
one strap of each net over each half, in either orientation. The Metal5 straps
join TopMetal1 where they cross. We tried Metal5 straps over the standard
cells as well, between two rails, but their via stacks to TopMetal1 then
blocked the rails' own stacks (PDN-0179), so Metal5 carries supply only over
the SRAMs.

The rails themselves drop little. If the block draws about 100 mA (an
assumption until the power run), the 471 mm of rows carry about 0.2 uA per um.
A 0.44 um Metal1 rail at roughly 0.1 ohm per square is about 0.23 ohm per um,
and fed from straps 100.8 um apart its worst drop is 0.2e-6 x 0.23 x 100.8^2 /
8, well under 1 mV. The budget of 36 mV (3% of 1.2 V) is left to the straps
and the top level's feed points. This is an estimate and is checked by the
static IR run after routing.

Clocking
--------

clk_core enters at mid-height on the west edge. OpenROAD's tree builder
builds the tree from the pin, with sg13g2_buf_16 at the root, buffers 250 um
apart on the trunks and leaf clusters of at most 8 sinks within 50 um (the
kit's fanout limit). The clock gates' branches hang below their gates. The
SRAM clock pins sit at the middle of each macro's bottom edge. They are taken
off the net while the tree is built, and each then joins the nearest leaf
net of flops that still has room, so the SRAMs are on the register tree and
not on a separate macro tree. Insertion delay must stay at most 3.0 ns and
skew within 0.6 ns at every corner, over flops and SRAM clock pins. The farthest sinks from the pin are the east strip's flops, about
2,000 um east and up to 700 um north or south, about 2.7 mm of wire along the
tree.

pclk enters on the north edge over the APB slave, so its tree is small.

Scan
----

Every flop is replaced by its scan twin (sg13g2_sdfrbp_1 or sg13g2_sdfrbpq_1)
before the power grid is built, and every clock gate's test enable is on
scan_en. There are eight chains, chains 0 to 6 on clk_core and chain 7 on
pclk. They are stitched after global placement. The clk_core flops are split
into seven strips of equal flop count from west to east, and each chain runs
north along the west half of its strip and back south along the east half, so
both of its ends come near its pins.

Synchronizers stay on the chains. A synchronizer's first stage is recognized
by structure (it takes a signal from a port, a tie or another clock's flop,
and feeds exactly one flop on its own clock), and its second stage is always
put right after it on the chain. No first stage then drives any flop other than
its second stage, and no chain ends on one. The same rule also pairs the flops
that capture settings held stable across the crossing, which costs nothing.
The chain report (``place_chains.txt``) counts these pairs per chain.
