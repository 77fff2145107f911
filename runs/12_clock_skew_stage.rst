Clock skew on the global routes
===============================

The structure of runs/11 lines the taps and gates up on estimates from
placement, and on the global routes they came apart again: H1's base taps
read 1.637 to 1.917 ns at the slow corner after being trimmed to one
arrival, and the leaves below each tap spread over 0.2 to 0.35 ns. The
sinks of a single leaf net, though, arrived within 29 ps of each other
(1,703 leaf nets read from H1's ``grt.odb``). So the skew is made between
leaves, not inside them, and it can be trimmed leaf by leaf once the routes
are known.

A stage of its own, ``flow/skew.tcl``, now runs between the tree and global
route. It routes the block, trims the taps and gates again by their late
arrival (``flow/clock_balance.tcl``), and pads every early leaf net
(``flow/clock_leaves.tcl``), routing again after each pass (Floorplan,
Clocking, Balance). It runs in a session of its own, because T9's repair
after such edits in one session stopped with EST-0104 (runs/11), and the
global-route stage reads its database. The tree stage also changed: a
region whose registers a macro splits gets one tap for each part, the gate
copies are split the same way, and every trunk cell is kept off the macros.

Every trial ran in a scratch build on H1's placements (the committed
placement with the fitted values), with the scripts copied at its start, at
three or four threads. Clock figures over all clk_core sinks with the SRAM
clock pins are read by ``scripts/clock_correlation.tcl`` on the global
routes, one corner per session. The skew stage's own report reads only the
sinks of leaf nets at the slow corner.

Trials
------

A padded leaves with sg13g2_buf_1 to a target set again on every pass.
Each pass delayed the late leaves as well, and the target followed them
(2.257, 2.408, 2.464 ns). A pad ahead of a gate tree's sg13g2_buf_16 leaf
cost 0.16 to 0.22 ns, not the 0.12 ns assumed, and legalizing pads that
were all put on one spot moved some 77 um. The base ended at 2.378 to
2.721 ns, the final revision at 2.731 to 3.480 ns.

B set the target once, on the first pass, measured each leaf's pad delay
and legalized the pads in every pass. The base came to 2.087 to 2.445 ns on
its leaves. The latest leaves were gate trees' sg13g2_buf_16 leaves with one
pad, which swung from one side of the target to the other.

C split regions and gate copies at macros by the one-sixth rule and ran the
global route's repair with 0.25 ns of setup margin. It split regions 10, 20,
02 and 32 in both revisions, among them the final revision's region 20, whose
staging settings gate had driven registers on both sides of the lower
staging SRAM. On the base's global routes setup came to -0.088 ns, where A's
margin of 0.05 ns had reached +0.006 ns in repair and -0.306 ns after routing
again. Its clock reading found sinks at 1.919 ns that the leaf pass had
never seen: they hang on tree nets that also drive buffers.

D lined the taps and gates up by their late arrival (95th percentile)
instead of their middle, so that the leaves below need delay added only, and
padded a leaf only when it was early by more than 0.6 of a pad.

E gave the sinks on such mixed nets an sg13g2_buf_4 of their own (169 nets
in the base, 208 in the final revision), and sized the pad for the driver
it feeds (sg13g2_buf_4 ahead of sg13g2_buf_16). The base's leaves then read
2.268 to 2.436 ns in the skew stage::

    169 tree nets drove sinks beside buffers, 169 leaf buffers added
    pass 1: 1723 leaves, mean arrival 1.904 to 2.386 ns, target 2.360 ns, 2210 pads added
    pass 2: 1723 leaves, mean arrival 2.209 to 2.452 ns, target 2.360 ns, 301 pads added
    pass 3: 1723 leaves, mean arrival 2.248 to 2.442 ns, target 2.360 ns, 6 pads added
    after trimming: 1723 leaves, mean arrival 2.268 to 2.436 ns, 2511 pads

Results
-------

Global route, calibrated estimates. Latest sink and skew in ns at slow,
typical and fast, over all clk_core sinks with the SRAM clock pins. H1 is
runs/11's reading of the flow before this stage.

.. list-table::
   :header-rows: 1

   * - trial
     - revision
     - latest (slow)
     - skew slow / typical / fast
     - setup WNS / TNS (ns)
     - fast hold WNS (ns)
     - overflow
     - utilization
   * - H1
     - base
     - 2.718
     - 0.559 / 0.366 / 0.270
     - -0.627 / -5.191
     - +0.022
     - 0
     - 51.1%
   * - C
     - base
     - 2.464
     - 0.545 / 0.393 / 0.260
     - -0.088 / -0.232
     - -0.015
     - 0
     - 51.4%
   * - D
     - base
     - 2.429
     - 0.501 / 0.327 / 0.234
     - -0.039 / -0.128
     - 0.000
     - 0
     - 51.3%
   * - E
     - base
     - 2.448
     - 0.194 / 0.160 / 0.140
     - +0.046 / 0.000
     - -0.035
     - 0
     - 51.8%
   * - H1
     - final
     - 3.541
     - 1.217 / 0.601 / 0.455
     - -0.681 / -10.124
     - +0.036
     - 0
     - 55.5%
   * - D
     - final
     - 2.811
     - 0.569 / 0.370 / 0.261
     - -0.219 / -4.235
     - +0.016
     - 0
     - 55.8%
   * - E
     - final
     - 2.772
     - 0.228 / 0.185 / 0.165
     - -0.311 / -1.306
     - +0.033
     - 0
     - 56.4%
   * - F
     - final
     - 2.775
     - 0.264 / not read / not read
     - -0.062 / -0.143
     - +0.051
     - 0
     - 56.5%

The base's E passes the judging at global route in every item but one: its
fast hold misses by 35 ps on one path, from the port scan_in[0] straight to
the scan input of ``u_coef.capture_data[64]``, which is left to the ECO rounds'
hold repair. The clock pins' slew is at most 90 ps at the typical corner. The base's E was taken into the build folder and
routed (below).

In the final revision, E's setup misses by 0.311 ns on four endpoints behind
one net. ``place30622`` (sg13g2_buf_1), a buffer from placement's repair,
drives 0.152 pF with 0.959 ns of slew after the second global route, and
the global route's repair had passed it. F adds a second repair on the
second route's estimates to ``flow/grt.tcl`` (setup with 0.1 ns to spare,
then hold), with incremental routing of the nets it changes, on E's skew
stage. It resized 27 cells and brought setup to -0.062 ns, and it did not
stop with EST-0104::

    worst slack max -0.311
    worst slack min 0.033
    ...
    slow  setup WNS  -0.062 ns  TNS    -0.143 ns
    fast  hold  WNS   0.051 ns  TNS     0.000 ns

F changes no clock cell. Its clock was read at the slow corner only
(2.511 to 2.775 ns, against E's 2.543 to 2.772 ns). The
incremental route writes no congestion report, so the overflow of 0 is the
full second route's.

Both revisions were then taken into the build folders and routed side by
side, the base's E at eight threads and the final revision's F at seven.
The base's E ran the global-route stage without F's second repair, so the
base's routed layout is a trial of the skew stage and not yet the committed
flow's, whose ``grt.tcl`` has changed since. Each stage of the build folders
was marked up to date for the committed scripts (their input hashes written
again), since the scripts that changed before the tree stage change no
result there (procedures added to ``flow/config.tcl`` and not called before
the tree).

The pictures ``runs/clock_tree_skew_base.png`` (E) and
``runs/clock_tree_skew_final.png`` (F) are drawn by ``scripts/clock_dump.tcl``
and ``scripts/clock_picture.py`` from the global-route databases: macros in
grey, the trunk and trims as lines from driver to load, taps red, gate
copies green, SRAM clock leaves orange. The split taps stand on either side
of the staging SRAMs.

Routed base
-----------

The base's E was routed with ``make route`` at eight threads beside the
final revision's route, in 3 h 9 min: no router violation, and four antenna
rounds left no net over the ratio::

    router violations 0
    antenna rounds 4, nets still over the ratio 0

Extracted by ``flow/extract.tcl`` and read by ``scripts/clock_correlation.tcl``
from the SPEF of each corner, against the global-route estimate of the same
tree (ns):

.. list-table::
   :header-rows: 1

   * - corner
     - global route, earliest to latest (skew)
     - routed and extracted, earliest to latest (skew)
   * - slow
     - 2.254 to 2.448 (0.194)
     - 2.101 to 2.395 (0.294)
   * - typical
     - 1.419 to 1.579 (0.160)
     - 1.354 to 1.569 (0.215)
   * - fast
     - 0.960 to 1.100 (0.140)
     - 0.923 to 1.097 (0.174)

So the routed base meets the specification's clock limits with room
(2.395 ns against 3.0 ns, 0.294 ns against 0.6 ns) before any ECO round, but
the estimate no longer predicts the routed skew within 50 ps. Every sink
arrives earlier once routed, by 0.113 ns on average and by 0.017 to
0.201 ns, and the earliest routed sinks are the staging settings gate's
tree in region 02 (2.101 ns routed against 2.275 ns estimated). The latest
sink is 53 ps earlier than estimated. The fitted values of runs/10 came from
release 1.0's clock nets. The skew stage's many short pad and leaf nets may
route shorter than their global routes, but this was not measured per net.

The first ECO round's own reading of the extracted layout (before repair)::

    slow  setup WNS   0.032 ns  TNS     0.000 ns
    slow  hold  WNS  -0.039 ns  TNS    -0.039 ns
    fast  hold  WNS  -0.026 ns  TNS    -0.026 ns

Routed final revision
---------------------

The final revision's F was routed at seven threads beside the base, in
3 h 8 min, with no router violation and two antenna rounds. Extracted:

.. list-table::
   :header-rows: 1

   * - corner
     - global route, earliest to latest (skew)
     - routed and extracted, earliest to latest (skew)
   * - slow
     - 2.511 to 2.775 (0.264)
     - 2.419 to 2.677 (0.258)
   * - typical
     - not read
     - 1.556 to 1.756 (0.201)
   * - fast
     - not read
     - 1.054 to 1.247 (0.193)

Its insertion is 0.323 ns under the limit and its skew 0.342 ns under, where
release 1.0's final revision missed both (3.241 ns and 1.113 ns). Here the
estimate's skew is within 6 ps of the routed one, but its latest sink is
98 ps late. The first ECO round's reading before repair::

    slow  setup WNS  -0.251 ns  TNS    -0.894 ns
    fast  hold  WNS   0.047 ns  TNS     0.000 ns

Not run or not read
-------------------

- The routed correlation holds for the latest sink (53 ps) but not for skew
  (0.100 ns more routed than estimated at the slow corner); the leaf trims
  are set on an estimate that reads the gate trees' leaves about 0.17 ns
  late.
- The ECO rounds, sign-off and views of either revision on the new
  structure were not finished. The first ECO round of each was started on
  the routed layouts and had not ended when this record was written.
- Merge cells outside their channels were not counted on these layouts.
- Hold after the leaf pads is repaired in the global-route stage only; the
  skew stage's own figures are read before any repair.
- Typical and fast skew are read but not trimmed; the pads are sized at the
  slow corner.
