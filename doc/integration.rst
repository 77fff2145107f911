Range-gate stitcher: integration notes
======================================

The block is delivered as one hard macro, rgs, in two revisions that share
their outline, pins, macros and power grid. Each revision comes as GDS,
netlist, LEF abstract, Liberty timing models, SPEF and SDC (Views below). This
page gives what the top level must provide around the block. Outline, pins
and grid are those of ``flow/floorplan.tcl`` and ``flow/pdn.tcl``, and
measured figures below come from the runs of the run table in runs/.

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
ours, with a TopVia2 array at every crossing of equal nets. The feed points
assume straps every 200 um for each net, VDD from y = 100 um and VSS from y = 200 um, which
gives eight crossings on each strap and 200 feed points for each net. The
[power] table of ``signoff/rgs.toml`` holds these points, written by
``scripts/ir_sources.py``. On the signed-off base (run S5) the static drop
at these points is 0.286% of VDD (3.4 mV) and 0.639% of VSS (7.7 mV), about
a tenth and a fifth of the 3% limit of each rail, which leaves the rest for
the top level's own grid. The final revision at the same points (run SF4)
drops 0.206% of VDD (2.5 mV) and 0.440% of VSS (5.3 mV). A top level with a wider strap pitch must run the
drop again with its own points.

The top level's TopMetal2 straps must keep the kit's spacing to each other
(TM2.bR). ``scripts/check_tm2_spacing.py`` checks it on any GDS and reports
the TopMetal2 shapes it finds. The block itself draws no TopMetal2.

Clocks
------

clk_core enters on the west edge at mid-height and pclk on the north edge.
The tree inside the block starts at the pin, so the top level sees the
block's insertion delay as the latency from the pin to the registers. Both
neighbours balance their own port flops to the insertion at our port
registers, which are the flops that take hist_valid, hist_last and hist_data
or drive hist_ready, ret_valid, ret_last and ret_data. The limits are 3.0 ns
of insertion and 0.6 ns of skew at every corner (Floorplan, Clocking).

Either clock may stop while the other runs. Tiles stream without pclk, and
ID, STATUS reads and the settings registers answer without clk_core. An
access that needs the core waits until clk_core runs.

The figures below are from the signed-off base of the current RTL, run K6
(runs/16_mouth_keepout_and_pin_swap.rst), over all 10,728 clk_core sinks,
SRAM clock pins included, with ``scripts/check_clock.tcl`` in a session with
one corner loaded, on the flow's extraction under the functional
constraints. The port registers are the 116 flops named above.

.. list-table:: clk_core insertion of the base, run K6 (ns)
   :header-rows: 1

   * - corner
     - port registers, mean (range)
     - latest sink
     - skew over all sinks
   * - slow
     - 2.330 (2.279 to 2.391)
     - 2.489
     - 0.335
   * - typical
     - 1.488 (1.429 to 1.527)
     - 1.624
     - 0.251
   * - fast
     - 1.027 (0.971 to 1.067)
     - 1.133
     - 0.192

The neighbours should balance their port flops to the mean at the port
registers. All three corners are inside the clock targets. The latest
sinks are the registers whose clocks the last ECO rounds delayed for
setup. The sign-off's clock items pass on the same database, with a
clock_skew figure of 0.513 ns and a port skew of 0.095 ns at the slow
corner. ``make views`` has not been run on K6, so its Liberty models'
insertion is not given here; release 1.0's base models read 2.208, 1.489
and 1.073 ns.

The final revision of the current RTL, run KF6, reads as follows over all
11,405 clk_core sinks with the same check, on its final database:

.. list-table:: clk_core insertion of the final revision, run KF6 (ns)
   :header-rows: 1

   * - corner
     - port registers, mean (range)
     - latest sink
     - skew over all sinks
   * - slow
     - 2.486 (2.382 to 2.575)
     - 2.625
     - 0.278
   * - typical
     - 1.588 (1.489 to 1.648)
     - 1.716
     - 0.227
   * - fast
     - 1.099 (1.017 to 1.163)
     - 1.216
     - 0.200

Its port registers sit about 0.16 ns (slow) later than the base's, so a
top level that takes the final revision must balance to these figures and
not the base's. All three corners are inside the clock targets. ``make
final-views`` has not been run on KF6.

Reset and start-up
------------------

core_rst_n resets the clk_core domain and presetn the pclk domain. Each is
asserted asynchronously and released through a two-flop synchronizer on its
own clock. core_rst_n also clears the pclk side of the register crossings
through a second synchronizer on pclk, which asserts and releases it on pclk
edges (Specification, Resets).
clk_core may run at 100 to 135 MHz and pclk at 10 to 50 MHz. Each reset must
stay asserted, with both clocks running, for the longest of 100 ns, five pclk
cycles and thirteen clk_core cycles. The synchronizers of the other clock and
the handshakes between the domains need that long to return to idle, except a
factor access that presetn cuts short while it waits for its SRAM. The core
finishes that access first, which can take up to one more gate (Interface,
Reset lengths).

After power-up the top level must bring the block up in this order:

#. Hold test_mode and scan_en at 0.
#. Start clk_core and pclk with core_rst_n and presetn low, and keep both
   resets low for the reset length above once both clocks run.
#. Release both resets, in either order. hist_ready and apb_pready stay 0
   until each release has passed its synchronizer.
#. Read STATUS until CORE_UP is 1. Before that, a COMMIT write or a factor
   access ends with PSLVERR (Interface, Waits and errors). ID tells the two
   revisions apart (Revisions below).
#. Load every efficiency factor (0x400 to 0x7FC). The factor SRAMs are not
   reset, so they hold no defined values after power-up (Interface,
   Efficiency factors).
#. Write the settings registers (0x010 to 0x028) and then COMMIT.
#. Wait for hist_ready. It rises once the commit has reached the core, and
   STATUS.CFG_VALID then reads 1 (Specification, Settings).

Note that ingest then discards every beat up to and including the next
hist_last, so the first tile offered after a core reset is lost even when it
starts on a tile boundary. That tile is not counted and does not set
FRAME_ERR (Specification, Resets).

Later resets need less. A core reset alone drops every tile in flight and
clears the settings in use, while the register file and the factors are kept,
so software waits for CORE_UP and writes COMMIT once more. A commit or factor
access that the core reset cuts short may end with PSLVERR and should then be
repeated. presetn alone returns the register file to its reset values while
the core keeps running on the settings it holds. Software must then write the
settings again before the next COMMIT, because a commit always sends the
whole set as the registers hold it. Both resets together return the block to
its state after power-up, except that the factors are kept (Interface, Where
requests meet).

Views
-----

``make views`` (the base) and ``make final-views`` (the final revision) run
``scripts/views.sh`` on the final database of a build and write the hand-off
views into its views folder. Every view is read back by
the tool that will use it, and the script ends with ``VIEWS PASS`` only when
every step has passed. Corners are the kit's slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V) libraries.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rgs.gds``
     - the layout, checked for the DEF's outline and for no shape on TopVia2
       or TopMetal2
   * - ``rgs.v``
     - the final netlist, identical to the flow's own
   * - ``rgs.lef``
     - abstract with every pin, VDD and VSS on their TopMetal1 straps, and an
       obstruction over the whole outline on Metal1 to TopMetal1
   * - ``rgs_slow.lib``, ``rgs_typ.lib``, ``rgs_fast.lib``
     - timing models of functional mode
   * - ``rgs_slow.spef``, ``rgs_typ.spef``, ``rgs_fast.spef``
     - parasitics, one extraction with C_UNIT set to 1.12, 1 and 0.88 PF
   * - ``sdc/rgs_func.sdc``, ``sdc/rgs_shift.sdc``, ``sdc/rgs_capture.sdc``
     - the block's constraints for each mode
   * - ``sdc/rgs_timing_model.sdc``
     - the functional constraints that the models were written from

The abstract leaves TopMetal2 free over the whole block, so the top level can
route and strap over it. The models cover functional mode only. For the scan
modes the top level times the netlist with the SPEF and the mode's SDC.

A timing model is written from the routed database and the corner's SPEF in a
session with only that corner loaded, because with several corners loaded the
fast model came out with the slow corner's clock-to-output. Its constraints
are the functional SDC without set_driving_cell, because write_timing_model
would otherwise count the driving cell into every input arc. The arcs carry no
OCV derate, so the top level applies its own. VDD and VSS appear in the models
as plain input pins without pg_pin groups, and a tool that checks power pins
should take them from the abstract.

The mode SDCs take the port budgets against the mean clock arrival at the
block's registers, which they compute with procedures of the sign-off tool
(``source /opt/signoff/sdc.tcl``). They can be read only where that tool is
installed, and the top level should keep its own constraints for the block's
ports.

The views below are release 1.0's, of the RTL before the mends of
runs/15; ``make views`` has not been run on K6. The base's views were
written from F5 by ``make views`` and every step
passed (``VIEWS PASS``): the abstract reads back into OpenROAD as a
2,548.8 x 1,699.2 um block with 230 pins and nothing on TopMetal2, the
netlist reads into Yosys with no warning, and the LEF's size and pins match
the routed database (``scripts/check_lef.py``, which rejects a moved
ret_valid and a TopMetal2 obstruction). The models give ret_valid
2.580 ns (slow), 1.673 ns (typical) and 1.161 ns (fast) after clk_core at
the smallest load.

The final revision's views were written from its database FF7 by
``make final-views`` and every step passed: the same 2,548.8 x 1,699.2 um
abstract with 230 pins and nothing on TopMetal2, a netlist of 262,835 cells
read by Yosys with no warning, and models that give ret_valid 2.686 ns
(slow), 1.726 ns (typical) and 1.187 ns (fast) after clk_core, with a
clk_core insertion of 2.742, 1.868 and 1.360 ns.

Scan and test modes
-------------------

Every flop is a scan flop, and the flops are stitched into eight chains after
global placement (Floorplan, Scan). Chains 0 to 6 shift on clk_core and
chain 7 on pclk. At the placement of runs K3 to K6 (the base from 5eb0180), chains 0
to 6 held 1,530 or 1,531 flops each and chain 7 held 433, 11,149 scan flops in
all.
The counts can move slightly with each placement, and the build's chain
report (``place_chains.txt``) gives those of its database. The two stages of
a synchronizer are adjacent on their chain, and no chain ends on a first
stage.

Chain i has its own pair of pins, scan_in[i] and scan_out[i], on Metal2 on
the south edge. scan_out[i] is driven by a buffer at its pin, and scan_in[i]
drives a buffer or a hold cell ahead of its chain's first flop (Floorplan,
Port buffers). test_mode and scan_en sit at the centre of the same edge.
Their places are in the pin tables above.

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
     - constraints
   * - func
     - 0
     - 0
     - clk_core 7.407 ns, pclk 20 ns
     - ``rgs_func.sdc`` and ``rgs_scan.sdc``
   * - shift
     - 1
     - 1
     - both 40 ns
     - ``rgs_shift.sdc`` and ``rgs_scan.sdc``
   * - capture
     - 1
     - 0
     - both 40 ns
     - ``rgs_capture.sdc`` and ``rgs_scan.sdc``

The files are in constraints/. scan_en puts every flop into shift and opens
every clock gate through its test enable. In capture the clock gates follow
their functional enables again. test_mode takes the four reset synchronizers
out of the path, so core_rst_n and presetn reach the flops directly in both
scan modes. The tester must hold both resets high through shift and capture,
because a low reset clears the flops that are being loaded or captured. The
two clocks stay asynchronous on the tester, and the crossings between them
keep the functional 7.4 ns bound. In the scan modes every port has 10 ns each
way. In functional mode the scan ports carry no data and get 3.0 ns.

``make scan-shift`` runs ``scripts/scan_shift.py`` on the final database. It
writes the netlist, traces every chain from scan_in to scan_out, and shifts a
pattern through all eight chains at 25 MHz in a gate-level simulation with
the kit's cell models. The check passes when each chain delivers the pattern
after exactly its traced length. On the signed-off base of the current
RTL (K6's own checks) it passed with all eight chains (1,531 flops on
chains 0 to 5, 1,530 on chain 6, 433 on chain 7), 11,149 flops and 1,787
cycles, and on the final revision (KF6) with 11,826 flops (1,627 or 1,628
on chains 0 to 6, 433 on chain 7) and 1,884 cycles. ``make scan-shift-bad`` cuts
chain 3 open and must fail.

Revisions
---------

The base revision ships to the first sample lot. The final revision changes
only the merge. Where two gates overlap, the base takes the plain average of
the two bins, and the final revision weights the new gate by
w = G(g-1) / (G(g-1) + G(g)), where G is a gate's gain. A corrected count
scaled by a larger gain is noisier, so the gate with the smaller gain gets the
larger share (Design review, DR1). For gains 1 and 2, for example, the new
gate gets a weight of about one third. With equal gains w is exactly one half,
so GAIN_LIMIT = 0x1000_1000 with STEP_UP of at least 0x1000 (its reset value
is 0x2000) makes the block merge exactly as the base does.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - final
   * - merge of an overlap
     - floor((old + new) / 2)
     - weighted by w, rounded to nearest
   * - ID register
     - 0x5247_5301
     - 0x5247_5302
   * - latency budget, last beat to last return (cycles)
     - 1,046
     - 1,059
   * - latency of the workload run (cycles)
     - 1,024
     - 1,037 (run SF2, FIGURE latency_cycles; 128 cycles a pixel)
   * - outline, pins, macros, power grid
     - as above
     - the same

The final revision's latency is the base's measured 1,024 cycles plus the 13
cycles that the weighting adds to the merge (Specification, Pipeline and
latency), still within the 1,100 of the Interface (Streams). The ports, the
registers other than ID, and the reset and start-up order are the same in both
revisions.

The final revision is built from the base's sources with ``eco/final.patch``
applied to a copy, and its sign-off holds it to the base's outline, pins and
pin order, which passes. Its layout is routed in the base's floorplan with
seven ECO rounds, the sixth of which delays the clock of thirteen capture
registers with setup to spare on the paths they launch (useful skew), and
it has a SIGNOFF PASS (run SF4 in runs/08_final_revision.rst: slow setup
+0.067 ns, fast hold +0.054 ns). Its clock tree is later and wider than the
base's (Clocks, above), and its own clock check misses insertion at the slow
corner and skew at every corner.
