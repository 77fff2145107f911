ABC mapping and the outline from the measured area
==================================================

Run P2 placed with a WNS of -0.019 ns but at 83.0% utilization in the trial
core of 2,069 x 1,368 um, and the floorplan check failed::

    standard cell area 1425122 um2, row area 1717464 um2, utilization 83.0%

Two causes were found. The ABC script's own buffering and sizing steps
(``buffer -c; upsize -c; dnsize -c``) added about 0.22 mm2 of cells that
placement repair then partly removed again. The design is also 2.7 times the
planned size (record 01), so no mapping could bring it to 52% in that core.

Mapping
-------

Two scratch runs on commit 2239f87 compared the mappings.

.. list-table::
   :header-rows: 1

   * - run
     - ABC script
     - synthesized area (um2)
     - placed WNS (ns)
     - placed area (um2)
   * - P2
     - strash, dch, map, buffer, upsize, dnsize
     - 1,412,100
     - -0.019
     - 1,425,122
   * - E1
     - ABC default with a delay target
     - 1,207,970
     - -4.514
     - 1,406,906
   * - E2
     - strash, dch, map (no buffering or sizing)
     - 1,189,224
     - -0.018
     - 1,413,913

E1 is small but leaves ripple adders in the gain unit's divider, 67 levels
deep (``u_gain.divide_start`` to ``u_gain.divide_remainder[10]`` at
-4.514 ns). E2 keeps ABC's delay-oriented mapping and lets placement repair
do the buffering with real wires, so it is both the smallest and as fast as
P2. The flow now uses it.

Outline
-------

The outline is sized so that the placed cells fill 52% of the rows. With
about 1.44 mm2 of cells this needs 2.79 mm2 of rows, and the macros with
their halos take 1.11 mm2 more, so the die is 2,460 x 1,640 um (3:2) with a
core of 2,429 x 1,607 um. The extra width goes mostly to the east strip,
which grows from 270 to 540 um, because the peak engine holds 0.44 mm2 of
cells. Run P3::

    worst slack max 0.020
    tns max 0.000
    worst slack min -0.547
    standard cell area 1444598 um2, row area 2791587 um2, utilization 51.7%

    PASS  utilization            51.7% (1444598 um2 of cells in 2791587 um2 of rows)
    PASS  chains                 8 chains of 1483 1482 1483 1482 1483 1482 1482 431 flops, 10808 scan flops in all, ends clear of synchronizers

The worst placed paths are in the lanes' divider and the peak engine's
filter, each with 20 to 35 ps of slack. The placement picture
(``layout_place.png``) shows the gain unit split between the north-west
region and the south-east corner, far from the lanes it serves. It meets
timing now, but a region for it near the lanes' east edge is the first thing
to try if the tree or routing costs slack there.

Channels
--------

``scripts/channel_density.tcl`` measured the cells in each bank channel of
P3 (design review DR8)::

    channel 0  90.7 um tall    2266 cells      35366 um2 of cells in     59307 um2 of rows   59.6%
    channel 1  90.7 um tall    2215 cells      37857 um2 of cells in     62272 um2 of rows   60.8%
    channel 2  90.7 um tall    3106 cells      35519 um2 of cells in     62272 um2 of rows   57.0%
    channel 3  90.7 um tall    2469 cells      35551 um2 of cells in     59307 um2 of rows   59.9%

The channels are 6 to 9 points denser than the block. A try with a partial
placement blockage of 50% over each channel (``dbBlockage`` with a maximum
density) failed in detailed placement::

    [ERROR DPL-0036] Detailed placement failed.

because the global placer spread cells into the channels that the detailed
placer then treated as blocked. The change was taken out, and the channels
have no blockage. Whether 60% routes with the 688 bank pins of each channel
is for global routing to show.

Not run yet: clock tree, hold repair (hold is -0.547 ns before the tree),
routing and IR drop.
