Seven ECO rounds for the base, keep-outs at the channels' mouths, and pin swapping
==================================================================================

K4's base ended its four ECO rounds 35 ps short of setup, and KF4's rounds
on the final revision did not converge (runs/15). This record gives the
base with all seven rounds (K5, signed off), the final revision placed
again with keep-outs at the bank channels' east mouths (KF5, stopped by a
crash of the router in its third ECO round), and both revisions' rounds
run again without that crash (K6 and KF6).

K5: the base with rounds 5 to 7
-------------------------------

The base took four ECO rounds and the final revision seven. K4's base
ended at -0.035 ns on one peak-engine register, the kind of miss that
rounds 5 to 7 (slow drivers, useful skew, near-slew buffers) mend in the
final revision, so both revisions now take seven (b84d92e). K5 is
``REVISIONS=base SIGNOFF_ARGS=--record THREADS=8 make signoff`` in a clone
of b84d92e on cores 0 to 7, in K4's build folder: rounds 1 to 4 were up to
date and are K4's, and rounds 5 to 7, the port stage, finish, GDS and
sign-off ran.

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS / TNS before, slow (ns)
     - after the round's own repair (ns)
     - nets routed again
   * - 5 (slow drivers on failing paths)
     - -0.035 / -0.035
     - -0.035
     - 0
   * - 6 (useful skew)
     - -0.035 / -0.035
     - +0.063
     - 11
   * - 7 (near-slew drivers)
     - +0.082 / 0
     - +0.082
     - 0

Round 5 found no driver over 1.0 ns of slew on a failing path. Round 6 put
an sg13g2_buf_2 (0.15 ns) before the clock pin of six capture registers
with slack under its margin, each 0.26 to 0.35 ns under the window's top of
2.604 ns::

    eco: clk_core arrivals 2.154 to 2.461 ns, window top 2.604 ns
    eco: u_peak.field_sum[51]$_DFF_PN0_, slack -0.035071501258698845, gets sg13g2_buf_2 (0.15 ns; 0.265 ns to the window top, 3.536 ns launched, 1.168 ns hold at fast)

and the others were ``u_merge[0].merged_word[31]``, ``u_peak.field_sum[49]``,
``u_merge[0].merged_word[16]``, ``u_peak.pair[67]`` and
``u_peak.field_sum[50]``. Round 7 found nothing. The port stage buffered two
ports (4 nets routed again, no router violation, one antenna round with no
net left over the ratio), and the finish stage read::

    slow  setup WNS   0.082 ns  TNS     0.000 ns
    fast  hold  WNS   0.060 ns  TNS     0.000 ns
    standard cell area 1642346 um2, row area 3086538 um2, utilization 53.2%

with the worst path from ``u_merge[0].peak_buffer[2]`` to the delayed
``u_peak.field_sum[51]``. The sign-off run printed::

    PASS  slack        57 of 57 items passed, 437 s
    PASS  lvs          12 of 12 items passed, 1121 s
    PASS  drc          3 of 3 items passed, 2980 s
    SIGNOFF PASS rgs-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with lock passing (2 of 2 items), setup +0.081699 ns, hold +0.060115 ns,
121.86 mW and 5.703 m of wire. The clock check on the final database, over
all 10,728 clk_core sinks with the SRAM clock pins, passes at every corner:
2.154 to 2.489 ns (skew 0.335 ns) slow, 1.374 to 1.624 ns (0.251 ns)
typical, 0.940 to 1.133 ns (0.192 ns) fast, with the six delayed registers
now the latest sinks (``u_peak.field_sum[49]``) and 77 ps of clock-pin slew
at most at the typical corner. The own checks ended ``signoff: 17 passed,
1 failed``, the floorplan check failing on utilization (53.2%) and merge
cells (2,108), both in ``signoff/pending`` as for K3. The clone and its
``runs/signoff.csv`` did not survive the session's end, so the figures
above are read from the run's log; K6 below writes the record again.

The placement change of d973b03 (below) runs placement again for the base
with no keep-out. Run alone at 3e98cbe on K4's power-grid database, at
eight threads, it wrote ``place.odb`` and ``place_global.odb`` with the same
SHA-256 as K4's (f80ebd78cfc6a3e4... and af4e0f4231d4ef65...), so the
base's placement is unchanged by it.

KF5: keep-outs at the channels' east mouths
-------------------------------------------

KF4's round 3 read +0.017 ns on its own reading and -1.055 ns after
routing and extraction. Its worst path, ``u_peak.weight[11]`` to
``u_peak.low_half[100]``, read +0.524 ns on the placement estimate of the
same database; its short nets in the peak engine's west edge extracted at
three to four times their estimated capacitance (``u_peak.cell_20335/Y``
0.013 pF estimated, 0.051 pF extracted, on 40 um of pin box), so the
router had taken them round. Every round's congestion report placed its
three gcells over capacity (capacity 0, usage 1) at (2,016 to 2,030, 295
to 317) um, beside ``u_merge[3].u_bank[0]``'s north-east corner at channel
3's east mouth, where the merges' nets to the peak engine enter the strip.
K4's rounds lost only 0.12 to 0.18 ns between the two readings.

d973b03 puts a soft placement blockage at each channel's east mouth during
global placement: from the column's east edge 50 um east, and 20 um north
and south of the channel (``MOUTH_KEEPOUT``, 50 for the final revision and
0 for the base). KF5 placed the final revision again with them, in a clone
of 4bd8216, eight threads on cores 8 to 14::

    keep-out (1993.5 273.8) (2043.5 404.5) um
    keep-out (1993.5 613.4) (2043.5 744.2) um
    keep-out (1993.5 953.1) (2043.5 1083.8) um
    keep-out (1993.5 1292.7) (2043.5 1423.4) um

.. list-table::
   :header-rows: 1

   * - stage
     - KF5 setup WNS / TNS, slow (ns)
     - KF5 fast hold (ns)
     - KF5 utilization
     - KF3 setup WNS / TNS (ns)
   * - placement
     - +0.050 / 0
     - \-
     - 51.1%
     - +0.019 / 0
   * - clock tree
     - -0.010 / -0.010
     - +0.082
     - 55.0%
     - +0.006 / 0
   * - global route, after repair
     - -0.098 / -0.313
     - +0.067
     - 56.9%
     - -0.803 / -3.148
   * - detailed route, extracted
     - -0.291 / -1.822
     - +0.032
     - \-
     - -0.821 / -5.401

Overflow was 0 at global route. The detailed route took 1 h 20 min with no
router violation and two antenna rounds. The rounds then came back with no
gcell over capacity in their global routes (KF4 had three in every round):

.. list-table::
   :header-rows: 1

   * - round
     - KF5: repair's reading / extracted (ns)
     - KF5: nets routed again
     - KF4: repair's reading / extracted (ns)
   * - 1
     - +0.048 / -0.460 (TNS -3.099)
     - 168
     - +0.081 / -1.293
   * - 2
     - +0.090 / -0.126 (TNS -0.299)
     - 30
     - +0.080 / -0.511

The loss between a round's reading and its extraction fell from 0.6 to
1.4 ns (KF4) to 0.51 and 0.22 ns. Round 3 then crashed in its setup
repair, on its first repair pass::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# odb::dbITerm::disconnect() in /usr/local/bin/openroad.bin
     4# rsz::SwapPinsMove::swapPins(sta::Instance*, sta::LibertyPort*, sta::LibertyPort*) in /usr/local/bin/openroad.bin

The pin-swap move disconnects a pin, and the global router's callback on
that disconnect fails. The round cannot go on with that move, so 3e98cbe
leaves it out of the final revision's setup repair (``ECO_PIN_SWAP=0``,
``-skip_pin_swap``); the base, whose seven rounds ran without it crashing,
keeps it. The setting is hashed with the rounds' inputs, and the change to
``flow/eco.tcl`` runs every round of both revisions again from their
routed databases.

K6 and KF6: the rounds of 3e98cbe
---------------------------------

Both revisions ran ``make signoff`` (``REVISIONS=base`` and
``REVISIONS=final``, ``SIGNOFF_ARGS=--record``, eight threads) from
15:07 in fresh clones of 3e98cbe: the final revision in KF5's build folder
on cores 0 to 7, the base in a copy of K4's build folder without its ECO
rounds on cores 8 to 14. The base's placement ran again (the new placement
settings file is hashed) and gave K4's placement byte for byte, so its
clock tree, global route and detailed route were not run again.

Each round's repair reading and the extraction of its result, which the next
round (or the finish stage, after the port stage) reads:

.. list-table::
   :header-rows: 1

   * - round
     - K6: repair's reading / extracted (ns)
     - K6: nets routed again
     - KF6: repair's reading / extracted (ns)
     - KF6: nets routed again
   * - routed, before round 1
     - \- / -0.280 (TNS -2.946)
     - \-
     - \- / -0.291 (TNS -1.822)
     - \-
   * - 1
     - +0.095 / -0.086
     - 209
     - +0.014 / -0.476 (TNS -2.775)
     - 171
   * - 2
     - +0.090 / -0.082
     - 44
     - +0.090 / -0.025
     - 17
   * - 3
     - +0.089 / -0.035
     - 6
     - +0.090 / -0.157 (TNS -0.472)
     - 14
   * - 4 (slew and far sinks)
     - -0.035 / -0.035
     - 0
     - -0.157 / -0.157
     - 4
   * - 5 (slow drivers)
     - -0.035 / -0.035
     - 0
     - -0.299 / -0.006
     - 10
   * - 6 (useful skew)
     - +0.063 / +0.082
     - 11
     - +0.093 / +0.107
     - 10
   * - 7 (near-slew drivers)
     - +0.082 / +0.082
     - 0
     - +0.107 / +0.107
     - 2

No round of either revision had a gcell over capacity in its global route or
a router violation, and every round's clock window check passed. K6's seven
ECO databases, its final database and its GDS have the same SHA-256 as
K5's, so K6 rebuilds K5 byte for byte at 3e98cbe. In KF6, without pin swapping, round 1's repair stopped at
+0.014 ns against KF5's +0.048 ns, and the rounds lost 0.12 to 0.49 ns
between reading and extraction (KF5 0.22 to 0.51 ns, KF4 0.6 to 1.4 ns).
Round 5 buffered five merge gates with 1.45 to 2.32 ns of slew on failing
paths (four in ``u_merge[3]``); its own reading, on the placement estimate of
the new nets, was -0.299 ns, and the extraction of its result -0.006 ns.
Round 6 delayed five capture registers' clocks by 0.15 ns
(``u_peak.field_sum[11]``, ``[13]`` and ``[14]``,
``u_merge[3].bank_write_data[56]`` and ``u_peak.low_half[102]``), under
the window's top of 2.797 ns, and round 7 buffered one merge gate near the
slew limit. The latest sink then read 2.625 ns (``u_peak.field_sum[14]``)
at the slow corner, with 0.278 ns of skew.

The port stage buffered two ports in each revision (K6 4 nets routed again,
KF6 4), and the finish stage read:

.. list-table::
   :header-rows: 1

   * - final database
     - setup WNS, slow (ns)
     - hold, fast (ns)
     - hold, slow (ns)
     - cell area (um2)
     - utilization
   * - K6
     - +0.082
     - +0.060
     - +0.163
     - 1,642,346
     - 53.2%
   * - KF6
     - +0.107
     - +0.057
     - +0.171
     - 1,759,462
     - 57.0%

KF6's worst path at the finish runs from ``u_merge[0].peak_buffer[2]`` to
``u_peak.field_sum[52]`` through ``u_peak.cell_28299`` (sg13g2_o21ai_1),
which drives 0.110 pF at 1.653 ns of slew: the same kind of small gate
driving a long net between the merges and the peak engine as in K3 and KF3,
now inside the period.

K6's sign-off run printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  crossings    12 of 12 items passed, 226 s
    PASS  slack        57 of 57 items passed, 498 s
    PASS  lvs          12 of 12 items passed, 1135 s
    PASS  drc          3 of 3 items passed, 2716 s
    SIGNOFF PASS rgs-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every figure of its report equals K5's: setup +0.081699 ns, hold
+0.060115 ns (fast), 121.86 mW (clock 52.0 mW, SRAMs 8.6 mW), 5.703 m of
wire, IR drop 0.190% on VDD and 0.454% on VSS, clock_skew 0.513 ns, port
skew 0.095 ns (clk_core) and 0.284 ns (pclk) at the slow corner, and
82.0 ps of clock-pin slew at the typical corner. Its recorded rows are in
``runs/signoff.csv``. The own checks ended ``signoff: 17 passed, 1 failed``
as K5's did, on the floorplan check's utilization and merge_cells items.
The routed layout, from K6's GDS by ``scripts/routed_picture.py``, is
``layout_routed_k6.png``.

KF6's own checks, run in the same ``make signoff`` on its final database,
passed the clock check at every corner over all 11,405 clk_core sinks with
the SRAM clock pins:

.. list-table::
   :header-rows: 1

   * - KF6 final database
     - earliest to latest (ns)
     - skew (ns)
     - port registers, mean (ns)
   * - slow
     - 2.348 to 2.625
     - 0.278
     - 2.486 (2.382 to 2.575)
   * - typical
     - 1.488 to 1.716
     - 0.227
     - 1.588 (1.489 to 1.648)
   * - fast
     - 1.016 to 1.216
     - 0.200
     - 1.099 (1.017 to 1.163)

with 87 ps of clock-pin slew at most at the typical corner, against release
1.0's final revision at 3.241 ns and 1.113 ns of skew (FF7). The scan shift
passed through all eight chains (11,826 scan flops, 1,884 cycles), and the
reset, reset assertion and TopMetal2 checks passed, with every bad input
failing. The floorplan check read 57.0% utilization (an information item
for the final revision, against about 56%) and failed on 6,813 merge cells
outside their channels (7,419 in FF7), which ``signoff/pending`` lists
(own:final_merge_cells). Its own checks ended ``signoff: 15 passed, 2
failed``: the floorplan check, and the sign-off step, below.

KF6's sign-off
--------------

The sign-off run of that ``make signoff`` was killed by the kernel for
memory (``Out of memory: Killed process ... (python3) ... anon-rss:11843572kB``)
while both revisions' sign-off runs were in their DRC at once on a
47 GB machine. Before that it had printed 23 checks passing and one
failing::

    FAIL  crossings    8 of 11 items passed, 420 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core_reset_sync.q (clk_core) to u_core_reset_pclk_sync.metastable (pclk).

The mend of runs/15 made the pclk copy of the core reset a synchronizer of
the core's synchronized reset, and ``signoff/rgs.toml`` was changed to list
it then, but ``signoff/rgs_final.toml`` still listed the old reset crossing
into the pclk synchronizer. 43f0ea6 gives the final revision the base's two
entries. ``signoff run signoff/rgs_final.toml --only crossings`` (four
threads, own ``--out``) then passed, 12 of 12 items. The whole sign-off run
was started again alone, once the base's had ended.
``signoff run signoff/rgs_final.toml -j 8 --out build/signoff/final
--record``, in the same clone pulled to 43f0ea6 (eight threads on cores 0
to 7, nothing else running beside it), printed::

    PASS  frozen       5 of 5 items passed, 417 s
    PASS  crossings    12 of 12 items passed, 442 s
    PASS  slack        57 of 57 items passed, 497 s
    PASS  lvs          12 of 12 items passed, 1207 s
    PASS  drc          3 of 3 items passed, 3502 s
    SIGNOFF PASS rgs-final: 30 passed; not applicable: rebuilt, levels, faults, record

Recorded figures (``runs/signoff.csv``): setup +0.107414 ns, hold
+0.056952 ns (fast), 91,072 cells in synthesis, 1,759,462 um2 of cells,
6.194 m of wire, 134.5 mW on the workload run (clock 62.9 mW, sequential
56.4 mW, SRAMs 8.6 mW; release 1.0's final revision read 108.7 mW with
37.0 mW of clock), IR drop 0.182% on VDD and 0.336% on VSS, clock_skew
0.265 ns, and port skew 0.108 ns (clk_core) and 0.198 ns (pclk) at the slow
corner. The mutant check kept the same six survivors as the base's, and
coverage read 99.72% of lines and 98.73% of branches. The routed layout is
``layout_routed_kf6.png``.

What was not run
----------------

- ``signoff run --release`` and ``make views`` / ``make final-views`` on K6
  and KF6.
- KF6's own checks were not run again after 43f0ea6, which changes only
  the sign-off configuration that they do not read.
- Pin swapping was left out of the final revision's rounds on the strength
  of one crash; whether the crash recurs on other inputs was not tried.
