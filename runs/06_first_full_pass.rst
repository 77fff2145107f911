First full pass
===============

This record takes the G4 database (runs/05) through detailed routing, the
timing ECO, the final database and the GDS, and runs the full sign-off on it
in every mode (func, shift, capture) at every corner. All runs are on the
frozen RTL of ee87314.

Detailed route (R1)
-------------------

``flow/route.tcl`` places filler (no decap cells), routes on Metal2 to
Metal5 and checks antennas on the routed wires. The router's first pass left
49,010 markers and converged to none in 28.8 minutes on 12 threads. Three
rounds of diodes then cleared 44 antenna nets (65 diodes, then one net that
needed three rounds), each round followed by the router. The stage took
49 minutes in all::

    Total wire length = 5545607 um.
    Total wire length on LAYER Metal2 = 1703593 um.
    Total wire length on LAYER Metal3 = 2220329 um.
    Total wire length on LAYER Metal4 = 990952 um.
    Total wire length on LAYER Metal5 = 630731 um.
    Total number of vias = 735911.
    router violations 0
    antenna rounds 3, nets still over the ratio 0

Timing ECO, first form (X1, F1)
-------------------------------

The first ECO read parasitics extracted in its own session, repaired setup
and hold, split the four gated-clock nets with 16 sinks (runs/04) into two
groups of 8 behind an sg13g2_buf_8 each, and routed the 293 touched nets
again. Extracting in the ECO's own session first broke the router, which
found the wires that extraction had rewritten (``DRT-1010 Unsupported
non-orthogonal wire``), so extraction now runs in a session of its own
(``flow/extract.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - R1, before the ECO
     - F1, after it
   * - slow setup WNS / TNS (ns)
     - -1.554 / -10.909
     - -0.240 / -0.522
   * - slow hold WNS (ns)
     - -0.180
     - +0.121
   * - fast hold WNS (ns)
     - -0.039
     - +0.042
   * - utilization
     - \-
     - 57.4%

These figures used the flow platform's extraction rules with the via
resistances of its ``setRC.tcl`` (2 ohm a cut), which had reached the
database.

Sign-off on F1 (S1)
-------------------

``make signoff`` (``scripts/signoff.sh``) ran the full sign-off on F1 with
``--record``, then the own checks::

    SIGNOFF FAIL rgs-base (not signed off): 25 passed; failed: drc, slack, clocks, electrical;
      not applicable: frozen, rebuilt, levels, faults, record

The 25 passing checks include bench, gatesim (24 of 24), coverage, mutants,
equiv, rtl, structure, crossings (11 of 11), placement, macros, grid,
routing, antenna, power (129.5 mW), ir, lvs (12 of 12), corners, parasitics,
sdc, constrained and exceptions. The static drop is 0.945% on VDD (11.3 mV)
and 1.466% on VSS (17.6 mV) against 3%, fed at the feed points of the
Integration notes. The misses:

- slack: func at the slow corner, -0.763 ns, 97 of 22,630 endpoints. The
  worst paths run through merge cells placed south of the bottom bank, on the
  far side of an SRAM from the rest of their merge. A net from
  ``u_merge[3].cell_1449`` at y = 276 um to its load at y = 129 um cannot
  cross the bank (Metal1 to Metal4 are blocked there) and takes 0.226 pF
  round it, 3.3 ns of slew. Every hold check is met (+0.030 ns worst, fast).
- electrical: 83 pins over the slow corner's slew limit on those nets, two
  SRAM data inputs over the typical corner's 0.476 ns, and SRAM outputs
  loaded with up to 82.6 fF against the 64 fF end of their tables.
- clocks: 22 register clock pins over 150 ps of slew at the typical corner,
  222 ps worst. ``clknet_3_0_0_u_coef.g_request[1].u_write_gate.gated_clk``
  is one leaf net with three sinks at the north coefficient SRAM and two at
  the south one, 1.3 mm apart.
- drc: one Metal2 corner-to-corner spacing (M2.b) at (2,084.16, 1,119.55) um
  in the peak engine, between two cells' pin shapes, which the router's own
  rules do not flag.

The own checks passed on F1 except the skew at the slow corner, on extracted
parasitics: 0.609 ns (2.012 to 2.621 ns), the earliest sinks being the same
coefficient flops.

Second form of the ECO
----------------------

From S1's findings, the ECO now runs two rounds, each on parasitics
extracted from its input with the kit's OpenRCX rules and the technology
LEF's cut resistances (as the sign-off extraction does), repairs design with
25% slew and 20% capacitance margins (for the typical corner's SRAM input
limit and the SRAM output tables), repairs setup with a 0.05 ns margin, and
groups the sinks of every clock leaf net by place (at most 8 within 150 um)
behind their own buffers. Because the extraction procedure went into
``flow/config.tcl``, which every stage hashes, the whole flow ran again from
synthesis. It reproduced P4, C3, G4 and R1 exactly.

The extraction with the kit's rules and cut resistances gave the same slack
on R1 as the first form (-1.554 ns), so the flow's figures still read about
0.5 ns better than the sign-off at the slow corner. The sign-off scales wire
capacitance by corner (1,095 pF of wire at the slow corner, 977 pF typical,
860 pF fast in S1), and the flow's single extraction does not.

.. list-table::
   :header-rows: 1

   * - figure
     - X2 round 1 (from R1)
     - X2 round 2
     - F2
   * - slow setup WNS before repair (ns)
     - -1.554
     - -0.127
     - \-
   * - slow setup WNS after repair, estimated (ns)
     - +0.013
     - +0.089
     - -0.193 (TNS -0.261)
   * - hold WNS slow / fast (ns)
     - \-
     - \-
     - +0.121 / +0.053
   * - repair
     - 42 buffers, 60 resized, 7 hold buffers
     - 9 buffers, 7 resized, 6 hold buffers
     - \-
   * - clock leaf nets split
     - 18
     - 0
     - \-
   * - nets routed again, router markers, antenna nets
     - 662, 0, 0 after 2 rounds
     - 100, 0, 0 after 1 round
     - \-
   * - utilization
     - \-
     - \-
     - 57.4% (1,602,836 um2)

F2 has 5,551,604 um of signal wire and 737,235 vias. The routed picture
(``layout_routed.png``, Metal2 to TopMetal1 from the GDS) is drawn by
``scripts/routed_picture.py``.

Sign-off on F2 (S2)
-------------------

``make signoff`` ran again on F2 with ``--record`` (``runs/signoff.csv`` holds
its figures). Slack per mode and corner, from the sign-off's reports:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func
     - slow
     - -0.703 (TNS -10.29, 75 endpoints)
     - +0.147
   * - func
     - typical
     - +1.833
     - +0.083
   * - func
     - fast
     - +2.558
     - +0.025
   * - shift, capture
     - slow
     - +2.304
     - +0.147
   * - shift, capture
     - typical
     - +4.292
     - +0.083
   * - shift, capture
     - fast
     - +5.440
     - +0.025

Against S1, the worst setup path moved from -0.763 to -0.703 ns and the
failing endpoints from 97 to 75, the clock pins over 150 ps from 22 to 14
(222 to 196 ps), and the SRAM output loads from 82.6 to 65.4 fF. The second
ECO form dropped a fix of the first: its sink grouping skips leaf nets whose
loads are not all registers, so the four gated-clock buffers with 16 sinks
are back over the fanout limit of 8. The misses and their causes are the
rows of ``signoff/pending``.

Own checks on S2
----------------

``scripts/signoff.sh`` ran every own check after the sign-off, each with the
bad input that must fail (``build/signoff/own_checks.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - result on F2
     - bad input
   * - floorplan, pins, chains, utilization (``check_floorplan.tcl``)
     - pass: 57.4%, 228 pins on their sides, 8 chains of 1,482 to 1,483 and 433 flops
     - a turned bank fails
   * - insertion and skew (``check_clock.tcl``)
     - pass: slow 2.597 / 0.585 ns, fast 1.291 / 0.378 ns
     - a 1.0 ns insertion limit fails
   * - SRAM output loads (``check_macro_loads.tcl``)
     - fail: one pin, u_merge[2].u_bank[1] A_DOUT[25], 65.3 / 65.4 / 65.6 fF at slow / typical / fast against 64 fF
     - a 1 fF limit fails
   * - scan shift (``scan_shift.py``)
     - pass: all eight chains at their traced lengths, 10,810 flops, 1,739 cycles
     - chain 3 cut open fails
   * - four-state reset check
     - pass: no control output unknown after reset
     - a run without reset fails
   * - TopMetal2 spacing (``check_tm2_spacing.py``)
     - pass: 0 TopMetal2 shapes in the block's GDS
     - three shapes just past TM2.bR fail
   * - GDS stream
     - pass: every placed master and via in the GDS
     - a master without GDS fails

::

    signoff: 14 passed, 4 failed

The four failures are the sign-off command (its misses are the rows of
``signoff/pending``) and the SRAM load check at the three corners. The
sign-off printed SIGNOFF FAIL because ``signoff/pending`` was written after
it. Runs with ``--only slack,clocks,electrical`` and ``--only electrical``
afterwards read the rows, and slack, clocks and electrical then reported
OPEN. The drc row was not run again.

What failed or was not checked
------------------------------

- The misses of ``signoff/pending``: setup at the slow corner, slew,
  capacitance and fanout, scan_out without port buffers, clock-pin slew at
  the typical corner, one M2.b marker, one SRAM output load, and utilization
  over 52%.
- The stricter antenna deck for the SRAM pins was not run, and the SRAM
  abstracts carry no antenna data.
- No full sign-off ran with ``signoff/pending`` in place.
