Unit regions, tree spacing and a clean global route
====================================================

Run G2 (runs/04) overflowed the bank column because the peak engine and the
gain unit were placed on both sides of it. This pass steers both units during
global placement, retunes the tree on the new placement and adds repair on
the global routes. All runs below are on the RTL of ee87314, which adds the
pclk reset synchronizer asked for by the crossings check (see the end).

Regions
-------

``flow/place.tcl`` gives the peak engine a region over the east strip (from
8 um east of the bank column to the core's east edge) with the return ports'
buffers, and the gain unit a region 340 um wide ending 40 um west of the
column, between 55 um above the column's foot and 70 um below its top. The
regions steer global placement only. With them still in force, the
legalization after repair ran for 8 minutes without finishing, so they are
removed once global placement is done. The picture (``layout_place.png``,
on the global-route database of G4) shows the peak engine in the strip, the
gain unit between the lanes and the channels and the merges in their channels.

The same stage now frees scan_en during repair_design. At placement it got
2,139 buffers, and the scan flops no longer wait for the tree stage to have
their SCE slew mended.

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - utilization
   * - P3
     - no regions
     - +0.020
     - 0.000
     - -0.547
     - 51.7%
   * - P4
     - regions
     - +0.016
     - 0.000
     - -0.663
     - 52.4%

Tree
----

The tree alone was built on P4 with several trunk buffer distances (scratch
copy of the tree step, no repair), and measured with
``scripts/check_clock.tcl`` on placement parasitics:

.. list-table::
   :header-rows: 1

   * - trial
     - slow insertion (ns)
     - slow skew (ns)
     - fast skew (ns)
   * - 300 um (flow of runs/04)
     - 2.726
     - 0.614
     - 0.547
   * - 300 um, ``-balance_levels``
     - 2.726
     - 0.614
     - 0.547
   * - 250 um
     - 2.571
     - 0.474
     - 0.389
   * - 350 um
     - 2.818
     - 0.694
     - 0.624

On the P3-era netlist with regions, 300 um had given 0.466 ns, so the skew
moves by about 0.15 ns between nearly equal netlists. The flow now uses
250 um. A buffer at the clk_core pin with the tree below it was tried twice
more and failed both times: the builder then left the nets below the buffer
without a tree, and the latest sink arrived at 105.9 ns.

The tree stage on P4 (run C3) keeps the trial's figures, since the tree is
locked after its first legalization::

    PASS  insertion slow         2.571 ns at u_merge[3].u_bank[1].u_macro/A_CLK, limit 3.000 ns
    PASS  skew slow              0.474 ns (2.097 to 2.571 ns, from u_ingest.tile_settings[108]$_DFF_PN0_/CLK), ...
    PASS  insertion fast         1.500 ns at u_lane[2].g_divide[6].remainder_in[6]$_DFF_PN0_/CLK, limit 3.000 ns
    PASS  skew fast              0.389 ns (1.111 to 1.500 ns, from u_ingest.tile_settings[108]$_DFF_PN0_/CLK), ...

C3 ends with slow setup WNS -0.015 ns (one path), hold +0.108 ns slow and
+0.093 ns fast, 1,205 hold buffers and 57.1% utilization.

Global route
------------

With the regions, the first global route (G3, the old layer adjustments of
0.65, 0.5, 0.15 and 0.15) had no overflow, but the slow corner read
-4.811 ns on the global routes. The worst path ends in the peak engine
through ``u_peak.cell_15004``, whose output net joins two cells 341 um apart
in the strip. Its guides run west over the bank column on Metal3, down the
gain unit's side on Metal2 and Metal4 and back east, 2.7 mm in all, and load
the o21ai_1 with 0.418 pF (6.2 ns of slew). Metal2 and Metal4 are the only
vertical layers, the strip needs most of both, and 0.65 left Metal2 a third
of its tracks. Two scratch routes of the same database with other
adjustments:

.. list-table::
   :header-rows: 1

   * - run
     - Metal2 / Metal3 / Metal4 and Metal5
     - slow WNS (ns)
     - slow TNS (ns)
     - route time
   * - G3
     - 0.65 / 0.5 / 0.15
     - -4.811
     - -601.6
     - 5.1 min
   * - scratch 1
     - 0.4 / 0.3 / 0.15
     - -2.346
     - -276.8
     - 1.4 min
   * - scratch 2
     - 0.25 / 0.25 / 0.1
     - -1.528
     - -252.9
     - 1.4 min

The flow takes the second. Its worst paths are then long but ordinary nets
(staging to survival, the merge's parked-word control across its channel),
so the stage now repairs setup and hold on the global routes, legalizes, and
routes again from scratch before the reports and the antenna repair. G4 is
that stage on C3:

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - G4
   * - overflow
     - 0
     - 0
   * - slow setup WNS / TNS (ns)
     - -3.369 / -287.8
     - -0.298 / -2.905
   * - slow hold WNS (ns)
     - -0.053
     - -0.046
   * - fast hold WNS (ns)
     - \-
     - -0.156
   * - utilization
     - 57.1%
     - 57.3%

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          581414        243345           41.85%             0 /  0 /  0
    Metal3          704133        297280           42.22%             0 /  0 /  0
    Metal4          695482        115997           16.68%             0 /  0 /  0
    Metal5          860606         85401            9.92%             0 /  0 /  0

The worst setup path left is inside lane 2's divider
(``u_lane[2].g_divide[6].divisor_in[0]`` to ``g_divide[7].bits_in[0]``,
-0.298 ns), then the south coefficient SRAM's read data to its capture flops
(-0.270 ns). The worst hold paths at the fast corner are shift paths between
a merge and lane 2 (-0.156 ns). Repair after the second route is left to the
routed database (``flow/eco.tcl``), where extracted wires decide it.

Cell density in the bank channels on G4 (``scripts/channel_density.tcl``)
is 65.5%, 63.3%, 62.9% and 65.6% for channels 0 to 3, with the capture
flops, the hold cells and the repair buffers.

The crossings check and an RTL change
--------------------------------------

``signoff run --only crossings`` on the runs/04 database listed the core
reset's synchronizer output reaching pclk flops::

    fail unlisted/func: 318 crossings with no [[crossing]] entry: ...
      u_core_reset_sync.q (clk_core) to u_regs.u_status_request_sync.q (pclk) and 13 more.

Those flops (the status copy and acknowledge, and the CORE_UP and status
request synchronizers) left reset on a clk_core edge. A second synchronizer
on pclk (``u_core_reset_pclk_sync``) now releases them. The bench passes
unchanged (16 of 16 items, pixel_cycles 128, latency 1,024), and with the
crossing entries in ``signoff/rgs.toml`` the check passes 11 of 11 items on
the C3 database, structure 7 of 7 and equiv 6 of 6.

What failed or was not checked
------------------------------

- G4 still has setup and hold misses on the global routes (above).
- Utilization after repair is 57.3%, over the specification's 52% for the
  base netlist.
- The tree trials were judged on placement parasitics only.
