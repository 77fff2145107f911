Settings at the port, the core reset's assertion, and the layout again
======================================================================

Three faults at the ports of both revisions needed RTL changes after the RTL
freeze, so both revisions are laid out again from synthesis. This record
gives the faults, the tests that catch them, the function sign-off on the
mended RTL, and the new layout runs K3 (base) and KF3 (final revision) as
far as they got.

Faults and fixes
----------------

A tile took a set committed after its first beat was taken. Ingest copied
the pending set when it decoded a tile's first beat into its write stage,
not at the edge where the port took it. After two short dropped tiles, the
next tile's first beat can wait in the port or skid register for up to a
gate while the first dropped tile's gate holds staging SRAM 0, and a COMMIT
arriving in that time reached it. Staging had the same fault one stage
later: it took N for the survival count and beat_settings from ingest's
current copy when it read a tile's gate 0, which for a tile dropped before
its gate 2 could already belong to the next tile. Ingest now snapshots the
pending set on every edge at which the port can take a beat after one with
hist_last (168 flops and a clock gate), and staging keeps the queued
tile's copy from the gate-0 handover (168 flops and a clock gate). A first
beat parked in the skid register needs no copy of its own, because the port
copy loads again only behind a one-beat tile, which is dropped unread.

A core reset could hang an APB access that waited on the core. The pclk
copy of the core reset cleared the CORE_UP synchronizer as soon as
core_rst_n fell, so CORE_UP fell between pclk edges and reached the APB
response and request flops through different logic. The same reset cleared
the factor read data while pclk could be copying it. The pclk copy of the
core reset is now a plain two-flop synchronizer of the core's own
synchronized reset, asserted and released on pclk, and the factor read data
and the held status have no reset. CORE_UP is now seen at the third pclk
edge after core_rst_n falls, or the fourth when the fall is too close to the
first (Interface, Waits and errors).

A core reset just after a factor write's SRAM edge could write a wrong
factor, because the coefficient SRAMs' request flops, and the flops behind
them, were cleared asynchronously inside the address and data hold windows.
A second clk_core reset, two edges behind the core's in both directions,
now resets the coefficient path: all of rgs_coef, the staging sequencer,
and the command handshake's core side and factor request in rgs_regs.

The change adds 339 flops and two clock gates. Synthesis of the base goes
from 86,226 to 86,582 cells, and the final revision's to 91,084.

Tests
-----

Two bench runs and one structural check were added, each written from the
specification. Both runs failed on the RTL before the mend::

    ERROR at 62793.912 ns: tile 3 return beat 0: expected 00000600f40002cc0 (... range 488 amplitude 11456), got 00000600f38002a60 (... range 487 amplitude 10848)
    BENCH FAIL: 10 errors in test settings_edge

    ERROR at 104013.910 ns: STATUS reads 0x0000000d: NODATA_HIT is 0, but gate 0 of tile 2 (dropped at beat 137) has counts with no surviving shot under its own SHOTS of 200

``settings_edge`` commits 30, 110 and 5 cycles after the first beat of a
tile that follows two dropped tiles (1 and 1, 64 and 2, 300 and 1 beats),
and each tile must keep the set it started on. ``dropped_shots`` sends the
dropped tile of the fault with ret_ready held low. The sign-off allows
twelve bench runs, so the commit and empty tests now run inside the overlap
run.

A zero-delay simulation can't reach the two reset faults, so
``scripts/check_reset_assertion.py`` (``make reset-assertion``) reads the
RTL as synthesis does, in functional mode, and fails any pclk flop that
takes a flop cleared at once by core_rst_n (R1), and any flop at or behind a
coefficient SRAM input that is cleared at once by core_rst_n (R2). On the
RTL before the mend it failed 40 flops (R1 19, R2 21). On the mended RTL::

    INFO  R1 on 36 of 41 pclk flops, synchronizer first stages exempt: 5, ports core_rst_n
    INFO  R2 on 21 flops at and behind 2 cells of RM_IHPSG13_1P_64x64_c2_bm_bist
    RESET ASSERTION PASS: 36 pclk flops and 21 SRAM-side flops

``make reset-assertion-bad`` runs it on a small case in
``tests/cases/reset_assertion`` and sees both rules fail. R1 covers
core_rst_n only. With presetn added it also flags the command holding
flops, which is expected, since presetn drops the access it cuts.

The function sign-off on the mended RTL at 18b355e
(``signoff run --only lock,design,bench,mutants,coverage,crossings``, four
threads) passed lock, design, bench (with both new runs), coverage and
mutants, and failed only on the five pending rows that these runs had
replaced, which then went. Crossings needs the routed database and did not
run. Figures: pixel_cycles 128, latency_cycles 1024, as before.

The mutant check of that run left seven survivors. Five are the ones
answered in ``03_testbench_and_mutants.rst``, at new line numbers. Two are
in the new logic:

- ``rgs_staging.sv:316`` (capture_first true at index 0 of any gate) reads N
  and beat_settings from the queue's copy at every pixel start. The copy
  loads only at a non-dropped gate-0 handover, and the next tile's gate 0
  needs 128 writes into SRAM 0 after this tile's gate 6 has freed it, while
  this tile's last index-0 read (gate 7, pixel 7) is captured about 116
  cycles after gate 6 ends. That margin of about 12 cycles holds by
  structure, so this changes no port.
- ``rgs_ingest.sv:92`` (after_last follows hist_last in every cycle, valid or
  not) shows only when hist_last is low in idle cycles and a commit
  completes in a gap between tiles. The bench drove random values in idle
  cycles, so the mutant took the new set anyway. test_commit now commits
  its last tile's set in a gap of 77 cycles with hist_last held low there.
  On a copy of the RTL with this mutant, built with the sign-off's own
  Verilator command, the commit run fails::

      ERROR at 77854.376 ns: tile 3 return beat 0: expected 00000602ba0004908 (... range 1396 amplitude 18696), got 00000602b38002900 (... range 1383 amplitude 10496)

The sign-off on the bench with that test (``--only
lock,design,bench,mutants,coverage``, four threads) ends ``SIGNOFF PARTIAL
rgs-base (not signed off): 5 passed``: bench 16 of 16 items, coverage 5 of
5, mutants 28 of 30 caught and 16 of 20 in control, and the after_last
mutant is reported caught by the overlap run. Its six survivors are the five
above and ``rgs_staging.sv:316``.

Layout runs K3 and KF3
----------------------

Both revisions were started from a fresh clone of 5eb0180 with no build
folder, at eight threads each, the base with ``REVISIONS=base
SIGNOFF_ARGS=--record make signoff`` on cores 0 to 7 and the final revision
with ``make final-source`` and ``make BUILD=build/final ... ECO_ROUNDS=7
gds`` on cores 8 to 14. The flow is release 1.1's with the port stage.

.. list-table::
   :header-rows: 1

   * - stage
     - K3 setup WNS / TNS (ns)
     - K3 fast hold (ns)
     - K3 utilization
     - KF3 setup WNS / TNS (ns)
     - KF3 fast hold (ns)
     - KF3 utilization
   * - placement
     - +0.022 / 0.000
     - \-
     - 48.3%
     - +0.019 / 0.000
     - \-
     - \-
   * - clock tree
     - -0.035 / -0.053
     - +0.080
     - 51.6%
     - +0.006 / 0.000
     - +0.089
     - 55.0%
   * - skew stage (global routes, before repair)
     - -3.247 / -499.375
     - -0.022
     - \-
     - -3.497 / -766.267
     - +0.017
     - \-
   * - global route, after repair
     - -0.250 / -0.907
     - +0.072
     - 53.1%
     - -0.803 / -3.148
     - +0.055
     - 56.9%

Overflow is 0 on both. K2 read +0.074 ns at global route and KF2 -0.062 ns,
so both revisions lost setup with the new netlist. The worst paths of both
run from a merge's peak buffer to the peak engine's field sums, through one
small merge gate that drives the long net east to the peak column::

         2    0.097    1.461    1.234    5.320 ^ u_merge[2].cell_174/Y (sg13g2_o21ai_1)
         1    0.087    0.633    0.957    6.276 v u_peak.cell_28298/Y (sg13g2_nand2_2)
                                        -0.250   slack (VIOLATED)    (K3)

         3    0.153    2.276    1.824    6.793 ^ u_merge[2].cell_916/Y (sg13g2_o21ai_1)
                                        -0.803   slack (VIOLATED)    (KF3)

The global route's repair started from -3.635 ns on 1,703 endpoints (K3)
and stalled at -0.417 ns for some hundred iterations on a lane divider
before it reached -0.250 ns. The gate above was left at drive 1 with 1.5 to
2.3 ns of slew. These are the merge cells outside their channels that
``signoff/pending`` already lists (own:merge_cells), and sizing that gate is
work the ECO rounds' repair does, so both routes were let run.

Over all clk_core sinks with the SRAM clock pins, ``scripts/clock_correlation.tcl``
on the global routes at the slow corner reads K3 at 2.253 to 2.493 ns (skew
0.240 ns, 10,728 sinks) and KF3 at 2.547 to 2.781 ns (skew 0.234 ns, 11,405
sinks), against K2's 2.248 to 2.466 ns and KF2's 2.775 ns latest. At the
typical and fast corners K3 reads skew 0.168 and 0.144 ns (latest 1.599 and
1.106 ns) and KF3 0.202 and 0.159 ns (latest 1.815 and 1.277 ns). The floorplan check on K3's
placement passes every item and counts 2,105 merge cells outside their
channels (1,900 on K1's placement), and ``signoff run --early`` on it passes
sdc, constrained and exceptions.

Pictures: ``layout_grt_k3.png`` and ``layout_grt_kf3.png`` (cells by unit at
global route).

K3's detailed route took 2 h 0 min at eight threads on eight cores (18:45
to 20:45), with no router violations after the main iterations and three
antenna rounds, the last with no net over the ratio. ECO round 1's clock
window check on the extracted route passes at every corner:

.. list-table::
   :header-rows: 1

   * - K3 routed and extracted
     - earliest to latest (ns)
     - skew (ns)
   * - slow
     - 2.180 to 2.486
     - 0.307
   * - typical
     - 1.380 to 1.600
     - 0.220
   * - fast
     - 0.939 to 1.120
     - 0.181

It reads setup -0.280 ns (TNS -2.946 ns) and fast hold -0.022 ns, against
K2's -0.285 and -0.041 ns at the same point, and round 1 went on to repair
them.

KF3's detailed route, started again at 18:59 after a first start had been
stopped, took 2 h 0 min at eight threads on seven cores, with no router
violations and two antenna rounds. Its clock window check passes:

.. list-table::
   :header-rows: 1

   * - KF3 routed and extracted
     - earliest to latest (ns)
     - skew (ns)
   * - slow
     - 2.405 to 2.701
     - 0.296
   * - typical
     - 1.541 to 1.767
     - 0.225
   * - fast
     - 1.060 to 1.240
     - 0.180

KF3's first ECO round read setup -0.821 ns (TNS -5.401 ns) and fast hold
+0.038 ns, repaired 58 endpoints and 23 hold paths, and then stopped in its
global route for guides::

    eco: 791 nets to route again
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The same round, run again in a scratch copy of the flow up to that global
route with a congestion report, found five gcells one track over, all in
the peak engine's column between (2,001, 288) and (2,030, 317) um::

    violation type: Horizontal congestion
        srcs: net:_62685_ net:_62686_ net:_62692_
        comment: capacity:2 usage:3 overflow:1

A detailed route clears an overflow of one track in a few gcells, so the ECO
rounds and the port stage now accept such a global route, report the gcells,
and count them in each round's summary (a3c05ad). KF3's round 1 was started
again with it. Its detailed route went from 3,725 violations to 0, and the
antenna check then found 15 nets. The antenna repair routed the guides
again, marked them congested once more, and the router refused them::

    [INFO ANT-0002] Found 15 net violations.
    [ERROR DRT-0352] Input route guides are congested.

``repair_antennas`` takes ``-allow_congestion`` as well, so the antenna loops
of the ECO rounds and the port stage now pass it (46095a3). K3's round 1 had
finished before these changes, with 615 nets routed again, no router
violations and one net still over the antenna ratio after five rounds. Both
changes to ``flow/eco.tcl`` make that round run again, and both revisions'
first rounds were started again at 21:45 on 46095a3. In KF3's, the first
detailed route again ended with 0 violations and the antenna check with 15
nets, and after ``repair_antennas -allow_congestion`` the router took the
guides and began its antenna pass (``DRT-0194 Start detail routing``, no
DRT-0352). Neither round had finished when these runs were stopped.

K3: ECO rounds, port stage and sign-off
---------------------------------------

Both first rounds ran again from 22:31 on e73507d, whose flow scripts are
46095a3's, in the same build folders, eight threads each (base on cores 0
to 7, final revision on 8 to 14). K3's four rounds took 25 to 30 minutes
each. Its round 1 repeated the earlier round 1 (615 nets routed again, one
net over the antenna ratio after five rounds). Each round's figures, read
by the next round on its own extraction, and the finish stage's:

.. list-table::
   :header-rows: 1

   * - K3
     - setup WNS / TNS, slow (ns)
     - hold, fast (ns)
     - nets routed again
   * - routed, before round 1
     - -0.280 / -2.946
     - -0.022
     - \-
   * - after round 1
     - +0.029 / 0
     - +0.054
     - 615
   * - after round 2
     - -0.091 / -0.173
     - +0.060
     - 270
   * - after round 3
     - -0.078 / -0.087
     - +0.064
     - 87
   * - after round 4 and the port stage (finish)
     - +0.087 / 0
     - +0.064 (slow +0.169)
     - 73 and 4

Rounds 2 and 3 each repaired to their margin on their own reading and came
out worse once routed and extracted: the cause is in the next section.
Round 4 only buffers drivers over a slew or capacitance limit. It put an
sg13g2_buf_8 after five of the earlier rounds' own fanout buffers, for
example ``eco: net37048 gets eco4_slew_buffer_0 after fanout37048``, and
with the port stage the worst path went from -0.078 to +0.087 ns. The port stage buffered
two ports (``port buffers 2``, 4 nets routed again, no router violation, no
antenna net). The finish stage read the worst path inside the peak engine::

    Startpoint: u_peak.window[67]$_DFF_PN0_
    Endpoint: u_peak.pair[67]$_DFF_PN0_
                                         0.087   slack (MET)
    standard cell area 1642099 um2, row area 3086538 um2, utilization 53.2%

The clock check on the final database, over all 10,728 clk_core sinks with
the SRAM clock pins, passes at every corner:

.. list-table::
   :header-rows: 1

   * - K3 final database
     - earliest to latest (ns)
     - skew (ns)
     - port registers, mean (ns)
   * - slow
     - 2.159 to 2.477
     - 0.317
     - 2.329 (2.281 to 2.380)
   * - typical
     - 1.380 to 1.587
     - 0.207
     - 1.488 (1.430 to 1.529)
   * - fast
     - 0.941 to 1.107
     - 0.167
     - 1.028 (0.971 to 1.068)

Typical clock-pin slew is 77 ps at most, with no pin over 150 ps.

The sign-off run in ``make signoff`` printed::

    PASS  crossings    12 of 12 items passed, 179 s
    PASS  slack        57 of 57 items passed, 384 s
    PASS  lvs          12 of 12 items passed, 832 s
    PASS  drc          3 of 3 items passed, 2443 s
    SIGNOFF PASS rgs-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Crossings, which had not run on the mended RTL before, passes on the routed
database. The lock item was not applicable because the clone had no locked
copy of the limits beside it (``there is no ../shared/lock``). In a run of
its own from the working copy, whose limits file is identical to the
clone's, ``signoff run signoff/rgs.toml --only lock`` passed (2 of 2
items). Recorded figures (runs/signoff.csv): setup +0.086948 ns, hold
+0.063502 ns, 86,570 cells, 1,642,100 um2 of cells, 5.714 m of wire, and
121.9 mW on the workload run (clock 52.0 mW, sequential 55.4 mW, SRAMs
8.6 mW), against 103.4 mW for release 1.0's base with 33.6 mW of clock
power. The clock takes 18.4 of the 18.5 mW of increase; the tree since
release 1.0 is the trunk-and-tap structure with its trims and leaf pads
(runs/11, runs/12). Its power was not broken down by cell.

The project's own checks in the same ``make signoff`` ended
``signoff: 17 passed, 1 failed``. The failing step is the floorplan check
on the final database, on two items:

- ``utilization  53.2% (1642099 um2 of cells in 3086538 um2 of rows),
  outside 52.0% +/- 1.0``. K2 read 51.9%; the mends' 339 flops and two
  clock gates, in the frozen outline, take the base over. It is listed in
  ``signoff/pending`` (own:utilization).
- ``merge_cells  2108 merge cells outside their channel and west mouth``,
  already listed (own:merge_cells).

Every other own step passed, the bad inputs failing as they must: the clock
check at three corners, the scan shift through all eight chains (11,149
scan flops, 1,787 cycles), the port, floorplan, clock, GDS and scan bad
inputs. The routed layout is ``layout_routed_k3.png``.

KF3: ECO rounds that diverged
-----------------------------

KF3's round 1 now finished: the global route for guides left five gcells
one track over, the detailed route cleared them, and the antenna repair
with ``-allow_congestion`` routed its two rounds clean. But the rounds'
results moved away from their own readings:

.. list-table::
   :header-rows: 1

   * - KF3
     - repair's own end, slow (ns)
     - setup WNS / TNS after routing and extraction (ns)
     - gcells over
     - nets routed again
   * - routed, before round 1
     - \-
     - -0.821 / -5.401
     - \-
     - \-
   * - round 1
     - +0.047
     - -1.369 / -162.126
     - 5
     - 791
   * - round 2
     - +0.039
     - -1.496 / -48.582
     - 10
     - 648
   * - round 3
     - -0.210
     - -2.340 / -31.205
     - 7
     - 754

The run was stopped in round 4. Two paths read on the extracted results
(a script in a scratch folder printed each path's nets with their pin box
and the extracted timing):

- After round 1, ``u_merge[1].accumulator[32]`` at -1.369 ns: the path
  runs through ``fanout39943`` (sg13g2_buf_1), which round 1's
  repair put on a net whose nine loads span 1,097 um
  (758, 1022 to 1541, 1336 um); its output slew is 2.299 ns.
- After round 3, ``u_peak.low_half[100]`` at -2.340 ns:
  ``u_peak.cell_20451`` (sg13g2_o21ai_1) drives 0.082 pF with 1.3 ns of
  slew on a net whose two pins are 57 um apart, in the gcells that round 1
  found over capacity (2,002 to 2,010, 274 to 323 um), and ``place22713``
  (sg13g2_buf_8) drives loads 1,142 um apart.

The rounds' log shows why the repair did not see either::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The resizer keeps a parasitics source of its own, and ``read_spef`` does not
set one. Every net that a round's repair created or changed was therefore
timed on the wire load model, which here means no wire at all, while the
nets it left kept their extracted values. A buffer on a 1 mm net looked free,
and the repair stopped where its own reading reached its margin. The routed
result then showed the wires. The rounds have read their parasitics this way
since they were written, so every earlier round repaired the same way (K2's
read -0.376 ns after round 1 from -0.285 ns before it); the base's smaller
changes let its rounds come back, the final revision's did not. In addition, ``detailed_placement`` in each round could
move every cell but the clock tree's, so that 600 to 800 nets a round were
routed again, all of them on wires that no repair had seen, many through
the peak engine's crowded column.

Trial EX1 ran KF3's round 1 again from its routed database in a scratch
copy of the flow (seven threads), with two changes to ``flow/eco.tcl``.
Just before the repair, ``estimate_parasitics -placement`` sets the
resizer's source, with the layer values fitted to the extraction, and the
extracted parasitics are read again over it, so that unchanged nets keep
their extracted values and changed nets get the placement estimate (the
estimate read first and the SPEF at the start of the script stopped the
repair with ``EST-0104 inconsistent parasitics state``, since the filler
removal came between). Around ``detailed_placement`` every cell that the
repair did not add or resize is held in place, so that only new and resized
cells move. The round printed no EST-0027, held 108,962 cells in place and
routed 243 nets again (791 before), with three gcells over in its global
route and no router violation. Its repair read +0.081 ns at its end, on its
own parasitics, but after routing and extraction the round read::

    slow  setup WNS  -1.293 ns  TNS   -47.729 ns
    fast  hold  WNS   0.011 ns

The worst path, to ``u_peak.y_right[36]``, read +0.634 ns on the placement
estimate of the same routed database and -1.293 ns on its extraction. It
runs from ``u_peak.arrival_tag[0]`` down a chain of placement buffers
whose nets run 200 to 350 um north and south along the peak engine's west
edge, beside the bank column, where the merges' nets enter the strip:

.. list-table::
   :header-rows: 1

   * - driver
     - pins
     - span of its pins (um)
     - extracted load (pF)
     - slew (ns)
   * - place34767 (sg13g2_buf_2)
     - 3
     - 349
     - 0.159
     - 0.513
   * - fanout39952 (sg13g2_buf_1, added by round 1)
     - 9
     - 333
     - 0.182
     - 1.148
   * - place34766 (sg13g2_buf_2)
     - 9
     - 340
     - 0.249
     - 0.794

place34767's three pins stand in a line 349 um long, and its net carries
0.46 fF a micron of that length against about 0.19 fF for a direct route,
so the router took it far round; the nine-pin nets carry 0.55 and 0.73 fF
a micron of their span. The gcells
over capacity of every KF3 round lie in the same column (2,001 to 2,030 um
east). So the estimate is not the only fault: in the peak engine's west
edge the nets that a round routes again find no direct tracks, because
every other wire stays where it is. KF3's first detailed route, which routed
every net at once, read -0.821 ns, close to its global route's -0.803 ns.

EX1's round 2, from its round 1 in the same scratch folder, routed 78 nets
again with three gcells over and no router violation, and the extraction
of its result read::

    slow  setup WNS  -0.511 ns  TNS    -9.989 ns
    fast  hold  WNS   0.061 ns

So with the repair on the placement estimate and the other cells held,
the rounds come back towards timing (-1.293, then -0.511 ns), where KF3's
went away from it (-1.369, -1.496, -2.340 ns). Both changes are taken into
``flow/eco.tcl``. They change the script that every ECO round hashes, so
both revisions' ECO rounds run again from their routed databases: K3's
signed-off result stays the record of e73507d's flow, and the final
revision's rounds were started again on the new flow.

The peak engine's west edge stays crowded. In KF3's global route database,
counted by cell centre in 20 um squares, the cells fill 65 to 105% of the
squares just east of channel 3's mouth (y 300 to 320 um), and the whole
strip carries 435,694 um2 of peak cells in 886,800 um2, with the repair and
tree buffers on top. Global placement's density target is 0.60 over the
die. The gcells over capacity in every round sit in the squares next to
``u_merge[3].u_bank[0]``'s north-east corner (1,994 to 2,038, 288 to
317 um), with a capacity of 0 to 2 tracks. Not yet tried: a placement
blockage there, which moves placement and so every stage after it.

A trial that routes every signal net again after a round's repair (every
wire destroyed, new guides) was started on EX1's round 1 and stopped
unfinished to free its cores for the runs above; it gave no figure.

K4 and KF4: the ECO rounds of cd99f7d
-------------------------------------

Both revisions' ECO rounds started again at 02:27 from K3's and KF3's
routed databases, in a fresh clone of cd99f7d with the same build folders,
eight threads each (K4 base on cores 0 to 7, KF4 on 8 to 14). The stages up
to detailed route were not run again, since none of their inputs changed.
Each round's repair reading and the next round's extraction:

.. list-table::
   :header-rows: 1

   * - round
     - K4: repair's reading / extracted (ns)
     - K4: nets routed again
     - KF4: repair's reading / extracted (ns)
     - KF4: nets routed again, gcells over
   * - 1
     - +0.095 / -0.086 (TNS -0.230)
     - 209
     - +0.081 / -1.293 (TNS -47.729)
     - 243, 3
   * - 2
     - +0.090 / -0.082 (TNS -0.111)
     - 44
     - +0.080 / -0.511 (TNS -9.989)
     - 78, 3
   * - 3
     - +0.089 / -0.035 (TNS -0.035)
     - 6
     - +0.017 / -1.055 (TNS -8.700)
     - 44, 3

K4's round 4 found no driver over a slew or capacitance limit and routed
nothing again, and its port stage and finish left the base at::

    slow  setup WNS  -0.035 ns  TNS    -0.035 ns
    fast  hold  WNS   0.060 ns
    standard cell area 1642291 um2, row area 3086538 um2, utilization 53.2%

so cd99f7d's base misses setup by 35 ps where e73507d's K3 met it by
87 ps. K3's rounds reached timing through round 4's buffers after the weak
fanout buffers that its blind repair had put in; with the repair seeing its
wires there were none to buffer.

KF4's rounds 1 and 2 repeat EX1's to the picosecond at eight threads
instead of seven. Its round 3 did not reach its margin on its own reading
(+0.017 ns) and came out at -1.055 ns, so the final revision's rounds do
not converge on cd99f7d either. K4 converges but its rounds lose 0.12 to 0.18 ns between
the repair's reading and the extraction, against K3's rounds on e73507d,
whose round 4 buffers brought them to +0.087 ns. K4's worst path after
round 1 again runs down the peak engine's west edge: from
``u_merge[0].peak_buffer[2]`` through ``place28349`` (sg13g2_buf_4, pins
610 um apart, 1,906 to 2,014 um east) and ``place26637`` (513 um) to
``u_peak.field_sum[71]``, with ``u_peak.cell_10332`` (sg13g2_nand2_1)
driving 86 um at 0.978 ns of slew. So both revisions' remaining loss sits
in the column of wiring between the bank column and the peak engine, which
the merges' nets to the peak engine share with the peak engine's own.

What was not run
----------------

- K4's sign-off, which was running when this record was written (with
  setup at -0.035 ns it cannot pass), and KF4's rounds 4 to 7, port stage,
  finish and sign-off (running when this record was written; with round 3
  at -1.055 ns they are not expected to close). The signed-off K3 is the result of e73507d's rounds; cd99f7d's
  base has not been signed off.
- ``signoff run --release`` and ``make views`` on K3.
