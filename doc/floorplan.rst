Range-gate stitcher: floorplan
==============================

The block is a 2,548.80 x 1,699.20 um rectangle (3:2) with twelve SRAMs.
Data enters on the west edge, flows east through the correction lanes and the
four bank channels, and leaves on the east edge. The floorplan is built by
``flow/floorplan.tcl``, which finds every macro by its master and instance
name, so the same script serves every netlist of the design.

Outline and rows
----------------

The die is 5,310 sites of 0.48 um wide, so its 3:2 ratio is exact. The core
keeps a of 15.36 um on the west and east sides and 15.12 um at the bottom, which
leaves room for the pins and for the supply straps to turn at the edge.
Rows are 3.78 um tall, and the 441 rows make a core of 2,518.08 x 1,666.98 um
with 17.10 um left above it. Rows are cut 5 um around every macro (the halo),
so a cell can sit within 5 um of an SRAM pin. The outline and the pins are
frozen for both revisions of the block, the base and the final drop.

The size comes from the cell area. The routed base (run F2 in runs/) holds
1,602,836 um2 of standard cells, about 1.60 mm2, so the rows must cover about
3.08 mm2 for the specification's 52%. The macros, their halos and the rows
cut around them take about 1.11 mm2 more, so the core needs about 4.19 mm2.
We rounded that up to a die that is exactly 3:2 and a whole number of sites
wide, with the margins above. The 2,548.80 x 1,699.20 um die gives a core of
4.20 mm2. One more row (442) would leave only 13.32 um above the core.

The outline was first drawn at 2,100 x 1,400 um, which the bank column alone
set, and then at 2,460 x 1,640 um from the placed cell area of run P3. The
clock tree and the repairs then added about 0.16 mm2, and the routed base
stood at 57.4% in that outline, so the present outline is sized from the
routed base instead.

The bank column, described below, must fit in the core height:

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

This leaves 159.92 um between the column and the core edge at the top and at
the bottom. The width follows from the 3:2 outline, and it gives the west region
and the east strip the widths derived below.

Utilization is the standard cell area (scan flops, tree and repair buffers
included, no fill) over the area of the rows that remain once the macros and
their halos are taken out. With this outline the rows cover 3,086,538 um2 (as
cut in the floorplan database). The specification's 52% for the base netlist
is therefore about 1,605,000 um2 of cells, and the final drop's 56% about
1,728,500 um2. ``scripts/check_floorplan.tcl`` holds the final database to
52% within one point and only reports the figure at placement, before the tree
and the repairs.

Tracks are on the cells' grid: 0.48 um for vertical and 0.42 um for horizontal
tracks on Metal1 to Metal5, which matches the technology LEF's pitches and the
row height (nine tracks a row). Signals route on Metal2 to Metal5 only.

Macros
------

Every SRAM has its pins along the bottom edge on Metal2 and blocks Metal1 to
Metal4, so a macro is a wall for vertical wiring. Each macro is therefore
turned so that its pin edge faces the logic it talks to. ``place_macro`` moves
each macro east until its first Metal2 pin sits on a track, by less than one
track pitch (0.48 um). The west-edge SRAMs asked for at x = 15.36 um, for
example, stand at x = 15.78 um. The origins as placed are in the tables under
Pins.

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

The eight banks stand in one column whose west edge is at x = 1,209.06 um, so
its centre (1,601.30 um) lies east of the die centre (1,274.40 um). Lane 0's
pair is at the top and lane 3's at the bottom. In each pair, bank j of tile
buffer 1 is upright above channel j and bank j of tile buffer 0 is mirrored
below it, so both pin rows face the channel. Two pairs meet back to back,
where neither has pins.

A channel is 90.72 um tall. It holds what must sit at the pins: the capture
flops on both banks' A_DOUT (128), the write data, address and control
registers (about 90), and later the hold delay cells on the SRAM inputs. That
is about 220 scan flops of 69 um2 and a few hundred delay cells, some
20,000 um2, against about 63,000 um2 of rows in the channel. The rest is
left to the 688 macro pins' wiring. The merge arithmetic belongs at the
channel's west mouth, and the peak engine's read data leaves at its east end.

West region and east strip
~~~~~~~~~~~~~~~~~~~~~~~~~~

The west region is the 1,193.6 um between the core's west edge and the bank
column. The staging SRAMs face each other across the 90.72 um ingest channel
at mid-height, right behind the histogram pins. The lanes belong east of them,
each near the west mouth of its channel. The coefficient SRAMs lie along the
north and south core edges, facing the lanes, and leave about 409 um between
themselves and the column. The APB slave uses that gap on the north side,
under the APB pins.

The east strip is the 540 um between the column and the core's east edge. It
holds the peak engine next to the return pins. Global placement keeps the
peak engine in the strip and the gain unit in a 340 um wide band that ends
40 um west of the column, by two placement regions that are removed again
before legalization. Without them both units were spread over both sides of
the column, and their nets overflowed it. The peak engine has 0.44 mm2
of cells, so at 52% it needs about 0.84 mm2 of rows, and the strip gives
0.90 mm2.

In the final revision, global placement also stays out of a box at each
channel's east mouth, 50 um wide from the column's edge and reaching 20 um
past the channel's top and bottom. Without it the peak engine's cells were
packed up to the column beside channel 3's mouth, the existing wires there
used every track, and the wires that the ECO rounds added went round that
corner at up to four times their estimated length (run record of KF4). The
boxes are soft blockages, so later repair and legalization may still put
cells in them, and they are removed with the regions. ``MOUTH_KEEPOUT`` in
the Makefile sets their width, 0 (none) for the base and 50 um for the
final revision.

Pins
----

Pins sit on Metal3 on the west and east edges and on Metal2 on the north and
south edges. Each side's pins are placed in order at a fixed pitch and centred
on the logic they serve. A pin is 1.2 um deep into the block and 0.3 um wide,
and it touches the die edge.

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - centre
     - pitch (um)
   * - west
     - hist_data, hist_valid, hist_last, hist_ready, clk_core, core_rst_n
     - core mid-height (y = 848.61 um)
     - 4.2
   * - east
     - ret_data, ret_valid, ret_last, ret_ready
     - core mid-height (y = 848.61 um)
     - 4.2
   * - north
     - apb_*, pclk, presetn
     - x = 1,004.40 um, between the north coefficient SRAM and the column
     - 2.4
   * - south
     - scan_in[i] and scan_out[i]
     - x = 15.36 + (i + 0.5) x 314.76 um, one pair per chain
     - 4.8
   * - south
     - test_mode, scan_en
     - core centre (x = 1,274.40 um)
     - 4.8

``place_pin`` then moves every pin to the nearest track of its layer (0.42 um
on Metal3, 0.48 um on Metal2), and a pin halfway between two tracks goes up or
east. The first west pin (hist_data[0]) is asked for at y = 739.41 um and
lands at y = 739.62 um, for example. Every west and east pin moves by 0.21 um
in this way, because the mid-height is halfway between two Metal3 tracks.

The tables below are generated from ``flow/floorplan.tcl`` and the SRAM LEFs
by ``scripts/pin_table.py``, with the same rules and the same track
snapping. They give the outline, the macros and every pin as placed.

.. include:: pins.rst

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

clk_core enters at mid-height on the west edge (y = 848.82 um), and its
sinks cover the whole core: 10,389 register and SRAM clock pins in the base
and 11,066 in the final revision, up to 2,530 um east and 830 um north or
south of the pin. The specification holds insertion to 3.0 ns and skew to
0.6 ns at every corner over all of them, and the sign-off holds the clock
pins' slew to 150 ps at the typical corner. We plan for 2.7 ns and 0.45 ns at the slow corner,
which leaves 0.3 ns and 0.15 ns for routing, on-chip variation and the ECO
rounds.

Regions
~~~~~~~

The core is cut into sixteen clock regions, four bands times four zones,
by ``flow/clock_trunk.tcl`` from the placed macros:

- The bands follow the bank pairs. Band 0 holds lane 0's pair and band 3
  lane 3's, and two bands meet halfway across the 11.3 um gap where two
  pairs stand back to back (y = 1,188.2, 848.6 and 509.0 um).
- The zones are the staging and coefficient SRAMs with their logic (west of
  the staging SRAMs' east edge, x = 612.3 um), the lanes and the gain unit
  (up to the bank column, x = 1,209.1 um), the bank column with its four
  channels (to x = 1,993.5 um), and the east strip of the peak engine.

So each merge channel with its bank pair is one region, and so is each
quarter of the east strip. Regions hold 230 to 1,270 sinks. A macro can
still split a region: a staging SRAM spans the whole west zone, so regions
10 and 20 have registers both above and below it. A region's registers are
therefore split by the side of a macro they lie on, wherever their centre
falls on the macro or at least a sixth of them lie on each of two opposite
sides, and each part gets a tap of its own (tap 10s1, for example). The
part's taps hang on the region's branch. In both revisions this splits
regions 10, 20, 02 and 32, where registers sit above and below a staging
SRAM or beyond the end of the bank column. The lines
between regions cut through logic, so short paths between neighbouring
registers can cross from one tap to another. Their hold is repaired at the
fast corner like any other path.

Trunk
~~~~~

A trunk of sg13g2_buf_16 runs from the pin to one tap per region. The
buffers are placed by script at computed points:

.. list-table::
   :header-rows: 1

   * - buffer
     - place
     - drives
   * - root
     - 10 um inside the pin
     - 370 um to the west node
   * - west node
     - centre of the west zone's taps, at the pin's height
     - 830 um to the mouth node, and the four west branches
   * - mouth node
     - 15 um west of the bank column
     - 815 um across the column to the east node (through the gap between
       lane 1's and lane 2's banks), and the two mouth nodes below
   * - mouth north and south
     - 20 um above and below the mouth node
     - four branches each, for the lanes' and the column's taps in bands 0
       and 1, or 2 and 3
   * - east node
     - 15 um east of the bank column
     - the four east branches
   * - branch
     - at its node
     - up to 900 um to its tap
   * - tap
     - centre of the region's (or part's) sinks, moved off any macro to its
       nearest free side
     - the region's tree

Every tap is six buffers from the pin. The west zone's branches are three
buffers shorter than the others' at the node, so each gets two padding
buffers spread along its wire, and the nearer taps are padded on the trunk
and not at the leaves. While the tree builder runs, the trunk's nets are
marked special, and the builder passes through them to build one tree per
tap.

A trunk stage is sized for the longest runs. At the slow corner Liberty gives
sg13g2_buf_16 0.127 ns plus 0.307 ns per pF at 0.1 ns of input slew.
Extraction of the routed clock nets gives 0.44 ohm per um on Metal2 to
Metal5 and about 0.17 fF per um with coupling, so 0.19 fF per um at the slow
corner's scale of 1.12. An 830 um stage then drives 158 fF of wire and
16 fF of input, which is 0.18 ns in the cell and 35 ps in the wire
(365 ohm times half the wire and the load). A node that also drives four
branch buffers carries 64 fF more, about 0.02 ns.

Clock gates
~~~~~~~~~~~

Every clock gate is copied once for each region its registers sit in, and
once more for each further part where a macro splits them (as for the
taps). Each copy takes the original's enable and its test enable on
scan_en. The copy stands at the centre of the registers it drives in that
region or part, so no gated net leaves its region and a gate's tree is at
most a region wide. In the final revision's first form the staging
settings gate's copy in region 20 drove registers on both sides of the
lower staging SRAM, and its net alone cost 0.727 ns (runs/11).
The copies are not sinks of their tap's tree. The branch that drives a tap
also drives one feed buffer for every seven gates of the region, at their
centre, and each gate hangs on a feed. So a gated register doesn't wait for
the register tree above its gate, and the registers of a tap are not held
back to match the gates. The tree builder puts an sg13g2_buf_16 root after
each copy, which is all the copy drives, and builds the gate's tree. A
copy's clock pin arrives about 1 ns before its registers, which leaves the
enable path over 6 ns at the slow corner. The tree stage's log lists the
copies and feeds per region.

SRAM clocks
~~~~~~~~~~~

The SRAM clock pins sit at the middle of each macro's pin edge. They are
taken off the net while the trees are built. Each then gets an sg13g2_buf_4
of its own just outside the macro, driven from the net that drives the
nearest register leaf buffer of its old net's tree. The search passes
through buffers only, so a bank's clock is never taken from behind a clock
gate, and it starts below the builder's delay buffers. The SRAM clock then
passes as many stages as the registers around it, among them the capture
flops on its outputs, which stand at its pins in the same region. The clock
check lists every SRAM clock pin against the register mean per corner.

Balance
~~~~~~~

The tree builder also balances the taps against each other, with its own
delay buffers on the trunk (up to seven, 1.05 ns, in runs/11). They are
taken out again. The tree is then balanced twice, first on estimated wires
in the tree stage and then on the global routes in a stage of its own
(``flow/skew.tcl``), because the branches that run round macros come out
later than the placement estimate sees. On the global routes the taps of the
first form spread over 0.28 ns after being trimmed to one arrival in the tree
stage.

Taps and gates come first. ``flow/clock_balance.tcl`` reads every tap's
register tree and every gate's tree, SRAM clock pins included, at the slow
corner, and lines them up by their late arrival (the 95th percentile of
their sinks). Where that is early, sg13g2_buf_16 stages (0.095 to 0.134 ns
each, with the input slew) go right after the tap buffer or ahead of the
gate's clock pin, and where it is late such stages come out again. The
target leaves out the latest tenth of the sinks, so that a gate with a
heavy net does not pull the whole block later.

Leaves come second. Below a tap, the sinks of one leaf net arrive within
30 ps of each other, but the leaves of one region spread over 0.2 to 0.35 ns,
because the builder balances on its own estimates. ``flow/clock_leaves.tcl``
first gives the sinks that a tree net drives beside its buffers an
sg13g2_buf_4 of their own (at most 8 within 150 um), since they arrive a
stage early with no driver of their own to pad. It then reads the mean
arrival of every leaf net (a net that drives sinks only) on the global
routes. The target is the latest hundredth of the leaves on the first pass.
A leaf that is early by more than 0.6 of a pad gets pads ahead of its
driver, a late one loses pads, and a late leaf on sg13g2_buf_4 gets
sg13g2_buf_8 (0.06 ns faster). The pad is sized for the driver it feeds:

.. list-table::
   :header-rows: 1

   * - leaf driver
     - pad
     - delay at the slow corner (ns)
   * - sg13g2_buf_4, clock gate
     - sg13g2_buf_1
     - 0.13 to 0.14
   * - sg13g2_buf_8
     - sg13g2_buf_2
     - 0.17
   * - sg13g2_buf_16
     - sg13g2_buf_4
     - 0.19

An sg13g2_buf_1 ahead of sg13g2_buf_16 gave 0.22 ns and slowed the driver
by 0.1 ns more with its slew, so such leaves swung from one side of the
target to the other. Each of the three passes is legalized
with every other cell locked and routed again. Leaf pads and trims are
lightly loaded buffers, and they scale over the corners a little
differently from a wire-loaded trunk stage (fast over slow is 0.51 to 0.54
against 0.58), so five trims drift about 0.03 ns against the trunk at the
fast corner. The judging reads skew at all three corners after global
route.

Scan shift uses the same tree with every gate copy enabled by scan_en. Its
paths from one register's output to the next one's scan input cross regions
where a chain crosses a band, and the flow's hold repair treats them with
scan_en free, at the fast corner, in the tree stage, global route and every
ECO round.

Budget
~~~~~~

The farthest region is a corner of the east strip. At the slow corner:

.. list-table::
   :header-rows: 1

   * - part
     - buffers
     - delay (ns)
   * - pin (0.1 ns slew) and root
     - 1
     - 0.16
   * - spine to the east node, 370 + 830 + 815 um, with the nodes' loads
     - 3
     - 0.66
   * - branch to the tap, up to 900 um
     - 1
     - 0.23
   * - tap buffer
     - 1
     - 0.14
   * - region tree: root, three levels 250 um apart, leaf of 8
     - 5
     - 0.80 to 1.10
   * - registers without a gate
     -
     - 1.99 to 2.29
   * - gate copy, its tree, and the builder's delay buffers that match it
     -
     - 0.40 to 0.60
   * - planned insertion
     -
     - 2.39 to 2.89

The wide end of the range stacks the pessimistic end of every row. The skew
budget is 0.05 ns between taps after trimming, 0.30 ns inside a region's
tree with its gate trees before the leaves are trimmed, and 0.05 ns for the
SRAM leaves, so 0.40 ns at the slow corner. Trimming the leaves takes the
second part down to about 0.15 ns, which is set by the pads' size and the
latest hundredth of the leaves, which is left as it is. The derate of 5% that sign-off applies to the clock paths is in
the timing checks and not in this budget. The estimates that judge this
budget are correlated with the extraction in runs/10.

pclk enters on the north edge over the APB slave, and the tree builder
builds its small tree from the pin.

ECO rounds
~~~~~~~~~~

The timing ECO rounds on the routed database leave the tree's cells where
they are, but they can still add cells to clock nets: the split of spread
clock nets in every round, a buffer for each sink far from its driver from
round 4 on, and the clock delay cells of round 6 (useful skew). To keep
these inside the limits, every round starts with a clock window check.
``scripts/check_clock.tcl`` runs on the round's input at the slow, typical
and fast corners with an insertion of at most 2.9 ns and a skew of at most
0.5 ns (``ECO_INSERTION_MAX`` and ``ECO_SKEW_MAX`` in the Makefile), and the
finish stage makes the same check on the final database. This leaves 0.1 ns
of each limit to sign-off's derates. A round that moves a sink outside the
window therefore stops the flow at the next stage, with the failing corner
in ``logs/clock_window_<stage>_<corner>.log``.

Round 6 delays the clock pin of a capture register that is still short of
setup. Its delay cell must keep that pin at or below the window's top at the
slow corner, which is the lower of 2.9 ns and the earliest sink plus 0.5 ns.
In release 1.0 the cap was the latest sink, which was already over 3.0 ns,
so the delayed u_peak.field_sum[11] reached 3.071 ns.

Each round times the nets it leaves on their extraction and the nets its
repair creates or changes on the placement estimate with the fitted layer
values: the estimate is made just before the repair and the extraction read
again over it, because the resizer keeps a parasitics source of its own,
which reading a SPEF does not set, and without one it timed every changed
net with no wire. Only new and resized cells move when the round legalizes;
every other cell is held, so that only the nets the repair touched are
routed again. Each round writes its repair's own reading
(``reports/ecoN_repaired.txt``) beside the next round's extracted one
(``reports/ecoN+1_before.txt``), and the difference is the part of a round
that its routing decides (runs/15).

Both revisions take all seven rounds. The final revision's setup repair in
rounds 1 to 3 leaves out the resizer's pin-swap move (``ECO_PIN_SWAP=0`` in
the Makefile, ``-skip_pin_swap``): in the final revision's round 3 that move
crashed the installed OpenROAD with signal 11 in the global router's
callback on a pin's disconnect (run record of KF5). The base keeps the move,
and its rounds ran without a crash.

Port buffers
~~~~~~~~~~~~

Placement buffers the ports at their pins, but scan stitching comes after
it and joins each scan_in port straight to the SCD pin of its chain's first
flop. test_mode, which the constraints hold at 0, also reached its three
gates with no buffer between. A later hold cell or repair buffer on that net is
then all that stands between the port and the flop. In K2's base,
scan_in[7] had none, and the sign-off's electrical check failed on it
(runs/13). After the last ECO round, ``flow/ports.tcl`` gives every input
port whose net reaches a cell other than a buffer, a delay cell or an
antenna diode an sg13g2_buf_2 at its pin. The buffer takes over all of the
net's loads except the diodes, is legalized with every other cell held, and
only the changed nets are routed again, with the ECO rounds' antenna
rounds. The stage stops with an error if any input port still meets logic.
``make ports-bad`` takes one of its buffers out again in memory and must
see the check fail.

The fix belongs in stitching, which should put the buffer in when it joins
the port. It was not made there, because that changes the placement stage
and reruns every stage after it.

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
