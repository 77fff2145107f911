Runs
====

Each row is one run of the flow on the full design. Timing is at the slow
corner (1.08 V, 125 C) with ideal clocks, scan flops, clock gates, 5% derates
and the specification's uncertainty. Area is standard-cell area with scan and
repair, no fill, and utilization is that area over the rows left once the
macros and their halos are taken out. A dash means the stage was not reached.
Runs marked as experiments used a scratch copy of the flow with one setting
changed, as their record says.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - utilization
   * - P1
     - RTL before the peak rework, flow scripts before their first commit
     - placement
     - -0.525
     - -11.554
     - -0.662
     - \-
     - \-
     - 1,531,762
     - 89.2%
   * - P2
     - 2239f87, flow scripts before their first commit
     - placement
     - -0.019
     - -0.019
     - -0.642
     - \-
     - \-
     - 1,425,122
     - 83.0%
   * - E1
     - 2239f87, experiment: ABC default script with a delay target
     - placement
     - -4.514
     - -878.284
     - -0.655
     - \-
     - \-
     - 1,406,906
     - 81.9%
   * - E2
     - 2239f87, experiment: ABC mapping without its buffering and sizing
     - placement
     - -0.018
     - -0.018
     - -0.663
     - \-
     - \-
     - 1,413,913
     - 82.3%
   * - P3
     - 2239f87, flow of 4be80d7
     - placement
     - +0.020
     - 0.000
     - -0.547
     - \-
     - \-
     - 1,444,598
     - 51.7%
   * - C1
     - P3 database, first clock tree stage, propagated clocks
     - clock tree
     - -0.147
     - -0.160
     - +0.041
     - \-
     - \-
     - 1,581,371
     - 56.6%
   * - C2
     - P3 database, clock tree stage of the commit that adds this row
     - clock tree
     - -0.143
     - -0.143
     - +0.075
     - \-
     - \-
     - 1,595,302
     - 57.1%
   * - G1
     - C2 database, global route of the commit that adds this row
     - global route, stopped after 50 congestion iterations
     - \-
     - \-
     - \-
     - left, not measured
     - \-
     - 1,595,302
     - 57.1%
   * - G2
     - C2 database, global route of 447bbd9
     - global route, overflow left
     - -6.555
     - -1583.003
     - -0.505
     - 12,005
     - \-
     - 1,595,302
     - 57.1%
   * - P4
     - ee87314, flow of 782ab55 (unit regions)
     - placement
     - +0.016
     - 0.000
     - -0.663
     - \-
     - \-
     - 1,462,506
     - 52.4%
   * - C3
     - P4 database, tree of eeb4812 (buffers 250 um apart)
     - clock tree
     - -0.015
     - -0.015
     - +0.093
     - \-
     - \-
     - 1,593,317
     - 57.1%
   * - G3
     - tree stage on P4-era placement, global route of 447bbd9
     - global route
     - -4.811
     - -601.579
     - -0.261
     - 0
     - \-
     - 1,595,861
     - 57.2%
   * - G4
     - C3 database, global route of eeb4812 (repair on the global routes)
     - global route
     - -0.298
     - -2.905
     - -0.156
     - 0
     - \-
     - 1,599,397
     - 57.3%
   * - R1
     - G4 database, route stage of 36486c7
     - detailed route
     - \-
     - \-
     - \-
     - 0
     - 0 router markers
     - \-
     - \-
   * - F1
     - R1 after the first ECO form (one round)
     - final database
     - -0.240
     - -0.522
     - +0.042
     - 0
     - \-
     - 1,601,437
     - 57.4%
   * - S1
     - sign-off on F1
     - sign-off, every mode and corner
     - -0.763
     - \-
     - +0.030
     - 0
     - 1 (M2.b)
     - 1,601,437
     - 57.4%
   * - F2
     - R1 after the ECO of 36486c7 (two rounds)
     - final database
     - -0.193
     - -0.261
     - +0.053
     - 0
     - \-
     - 1,602,836
     - 57.4%
   * - S2
     - sign-off on F2, make signoff of 676035f
     - sign-off, every mode and corner
     - -0.703
     - -10.29
     - +0.025
     - 0
     - 1 (M2.b)
     - 1,602,836
     - 57.4%
   * - P5
     - ee87314, 52% outline, merge regions through legalization
     - placement (DPL-0036, 316 cells)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - P6, P7
     - as P5, regions for the first legalization only
     - placement (DPL-0036, 63 and 32 cells)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - P8
     - merge cells clamped after global placement, placer buffers dropped
     - placement repair, stopped
     - -2.3
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - P9
     - as P8, placer buffers moved to their nets
     - placement repair, stopped
     - -5.8
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - P11
     - merge regions in global placement, placer buffers removed
     - placement repair, stopped
     - -7.8
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - P12
     - ee87314, flow of 5bf52b9 (no merge region)
     - placement
     - +0.019
     - 0.000
     - -0.622
     - \-
     - \-
     - 1,481,029
     - 48.0%
   * - C5
     - P12, tree with sg13g2_buf_16 leaves (experiment)
     - clock tree
     - -0.022
     - -0.022
     - +0.096
     - \-
     - \-
     - 1,616,179
     - 52.4%
   * - C6
     - P12, tree with sg13g2_buf_4 leaves (flow of 5bf52b9)
     - clock tree
     - -0.010
     - -0.010
     - +0.089
     - \-
     - \-
     - 1,567,861
     - 50.8%
   * - G5
     - C6, global route of 5bf52b9 (sign-off capacitance scale, 20 ohm cuts)
     - global route
     - -0.179
     - -2.673
     - -0.018
     - 0
     - \-
     - 1,582,912
     - 51.3%
   * - R2
     - G5, route stage of 5bf52b9
     - detailed route (extracted, sign-off scale)
     - -1.163
     - -15.224
     - +0.029
     - 0
     - 0 router markers
     - \-
     - \-
   * - F3
     - R2 after the ECO of 5bf52b9 (two rounds)
     - final database
     - -0.405
     - -1.283
     - +0.063
     - 0
     - \-
     - 1,585,971
     - 51.4%
   * - S3
     - sign-off on F3, flow of 5bf52b9
     - sign-off, every mode and corner
     - -0.405
     - -1.283
     - +0.048
     - 0
     - 0
     - 1,585,971
     - 51.4%
   * - F4
     - F3 after the third ECO round (d9660cc)
     - final database
     - +0.043
     - 0.000
     - +0.063
     - 0
     - \-
     - not kept
     - 51.4%
   * - S4
     - sign-off of F4, slack and electrical only, stopped
     - sign-off, slack and electrical
     - 57 of 57 slack items pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - F5
     - F3's rebuild after rounds 3 and 4 of the ECO (7cb3c13)
     - final database
     - +0.047
     - 0.000
     - +0.063
     - 0
     - 0 router markers
     - 1,586,484
     - 51.4%
   * - S5
     - sign-off on F5, commit 9cae8f1
     - sign-off, every mode and corner: SIGNOFF PASS
     - +0.047
     - 0.000
     - +0.063
     - 0
     - 0
     - 1,586,484
     - 51.4%
   * - B2
     - experiment: clock balance of B1 on F5, then repair and route
     - detailed route (extracted)
     - -0.04
     - \-
     - \-
     - 0
     - 0 router markers
     - \-
     - \-
   * - RF1
     - final revision, flow of 2b822b9, routed and extracted
     - detailed route
     - -1.702
     - -156.705
     - +0.016
     - 0
     - 0
     - \-
     - 54.9% (global route)
   * - FF4
     - RF1 after rounds 1 to 4 of the ECO (flow of 7cb3c13, 7 threads)
     - final database, final revision
     - -0.491
     - -3.543
     - +0.056
     - 0
     - 0 router markers
     - 1,700,699
     - 55.1%
   * - SF1
     - sign-off on FF4, commit 877e8dd, stopped after 19 checks
     - sign-off, final revision
     - -0.491
     - -3.543
     - \-
     - 0
     - \-
     - 1,700,699
     - 55.1%
   * - FF5
     - FF4 after the fifth ECO round (4a42b40)
     - final database, final revision
     - -0.220
     - -0.387
     - +0.055
     - 0
     - 0 router markers
     - 1,701,105
     - 55.1%
   * - SF2
     - sign-off on FF5, commit 4a42b40
     - sign-off, final revision: slack, electrical, clocks and gatesim miss
     - -0.220
     - -0.387
     - \-
     - 0
     - \-
     - 1,701,105
     - 55.1%
   * - X6
     - experiment: a sixth ECO round (round 5's code) on FF5
     - detailed route (extracted), final revision
     - -0.276
     - -0.612
     - +0.056
     - 0
     - 0 router markers
     - \-
     - 55.1%
   * - SF3
     - sign-off on FF5, commit 809fc98, with the own checks
     - sign-off, final revision: slack, electrical and clocks open, gatesim's pending row stale
     - -0.220
     - -0.387
     - +0.055
     - 0
     - DRC 0
     - 1,701,105
     - 55.1%
   * - FF6
     - FF5 after ECO round 6 (useful skew, flow of 889b88b, 8 threads)
     - detailed route (extracted), final revision
     - +0.068
     - 0
     - +0.055
     - 0
     - 0 router markers
     - \-
     - 55.1%
   * - FF7
     - FF6 after ECO round 7 (slew margin, flow of 889b88b, 8 threads)
     - final database, final revision
     - +0.068
     - 0
     - +0.054
     - 0
     - 0 router markers
     - 1,701,343
     - 55.1%
   * - SF4
     - sign-off on FF7, commit b00d771, with the own checks
     - sign-off, final revision: SIGNOFF PASS; own clock and merge-cell checks miss
     - +0.067
     - 0
     - +0.054
     - 0
     - DRC 0
     - 1,701,343
     - 55.1%
   * - RL1
     - release bars on the base's F5, working tree of b00d771
     - sign-off --release, base: SIGNOFF PASS
     - +0.047
     - 0
     - +0.063
     - 0
     - DRC 0
     - 1,586,484
     - 51.4%
   * - RL2
     - release bars on FF7, working tree of b00d771
     - sign-off --release, final revision: SIGNOFF PASS
     - +0.067
     - 0
     - +0.054
     - 0
     - DRC 0
     - 1,701,343
     - 55.1%
   * - P14
     - flow of 43271dc (merge cells moved into their channels)
     - global route repair, stopped
     - -2.609
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - K1
     - clean checkout of ac67e72, base, make signoff at 8 threads (sign-off in a second session)
     - sign-off, every mode and corner: SIGNOFF PASS; own checks 13 passed, 2 failed (skew, merge_cells)
     - +0.047
     - 0.000
     - +0.063
     - 0
     - 0
     - 1,586,484
     - 51.4%
   * - RLK1
     - release bars on K1, in its clone
     - sign-off with --release: SIGNOFF PASS, record 17 of 17
     - +0.047
     - 0.000
     - +0.063
     - 0
     - 0
     - 1,586,484
     - 51.4%
   * - KF1
     - clean checkout of ac67e72, final revision, make signoff at 8 threads (resumed in a second session)
     - sign-off, every mode and corner: SIGNOFF PASS; own checks 10 passed, 4 failed (insertion, skew, merge_cells)
     - +0.067
     - 0.000
     - +0.054
     - 0
     - 0
     - 1,701,343
     - 55.1%
   * - RLKF1
     - release bars on KF1, in its clone
     - sign-off with --release: SIGNOFF PASS, record 17 of 17
     - +0.067
     - 0.000
     - +0.054
     - 0
     - 0
     - 1,701,343
     - 55.1%
   * - T1
     - experiment: final revision's tree with the delay-buffer derate at 0.5 and 0
     - clock tree, before repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - T2
     - experiment: final revision's tree without insertion delay
     - clock tree, before repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - T3
     - experiment: final revision's tree, delay buffers removed on STA
     - clock tree, before repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - T4
     - experiment: final revision's clock gates cloned by sink group (S = 350 and 600 um)
     - clock tree, before repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - T5
     - experiment: tree builder without obstruction awareness, final revision and base; with T4 at 600 um
     - clock tree, before repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - G1
     - experiment: T4 at 600 um with T5 through the tree stage and global route (final revision)
     - global route (estimated)
     - -0.394
     - -19.248
     - -0.105
     - 0
     - \-
     - 1,702,395
     - 55.2%
   * - T6
     - experiment: clock structure with the builder's delay buffers on the trunk, final revision (KF1's placement)
     - global route (estimated)
     - -0.550
     - -8.562
     - +0.043
     - 0
     - \-
     - 1,696,422
     - 55.0%
   * - T6
     - the same, base (K1's placement)
     - global route (estimated)
     - -0.516
     - -3.319
     - -0.070
     - 0
     - \-
     - 1,589,200
     - 51.5%
   * - T7
     - experiment: builder's delay buffers off the trunk, taps trimmed, final revision
     - global route (estimated)
     - -0.458
     - -7.758
     - +0.023
     - 0
     - \-
     - 1,699,966
     - 55.1%
   * - T8
     - experiment: gate copies fed from the trunk, taps and gates trimmed, base
     - global route (estimated)
     - -0.245
     - -2.719
     - +0.075
     - 0
     - \-
     - 1,589,433
     - 51.5%
   * - T8
     - the same, final revision
     - global route (estimated)
     - -0.274
     - -5.659
     - +0.043
     - 0
     - \-
     - 1,716,598
     - 55.6%
   * - T9
     - experiment: T8 trimmed again on the global routes, final revision
     - global route, stopped in repair (EST-0104)
     - -2.492 (before repair)
     - -822.815
     - -0.019
     - \-
     - \-
     - \-
     - \-
   * - M
     - experiment: merge placement with the gain band moved west and the column's ends held free, final revision
     - tree stage; global route stopped
     - -0.256
     - -3.603
     - +0.084
     - \-
     - \-
     - \-
     - 55.1%
   * - H1
     - head of main (T8 in the flow, fitted estimates from placement on), base
     - global route (estimated)
     - -0.627
     - -5.191
     - +0.022
     - 0
     - \-
     - 1,576,815
     - 51.1%
   * - H1
     - the same, final revision
     - global route (estimated)
     - -0.681
     - -10.124
     - +0.036
     - 0
     - \-
     - 1,712,342
     - 55.5%
   * - E
     - experiment: skew stage (taps, gates and leaves trimmed on the global routes), regions split at macros, H1's placement, base
     - global route (estimated)
     - +0.046
     - 0.000
     - -0.035
     - 0
     - \-
     - 1,598,980
     - 51.8%
   * - E
     - the same, final revision
     - global route (estimated)
     - -0.311
     - -1.306
     - +0.033
     - 0
     - \-
     - 1,742,091
     - 56.4%
   * - F
     - experiment: E's skew stage with a second repair in global route, final revision
     - global route (estimated)
     - -0.062
     - -0.143
     - +0.051
     - 0
     - \-
     - 1,742,533
     - 56.5%
   * - K2
     - clean checkout of f099fae, base, eight threads
     - global route (estimated)
     - +0.074
     - 0.000
     - -0.036
     - 0
     - \-
     - 1,599,082
     - 51.8%
   * - KF2
     - clean checkout of f099fae, final revision, eight threads (F's database)
     - global route (estimated)
     - -0.062
     - -0.143
     - +0.051
     - 0
     - \-
     - 1,742,533
     - 56.5%
   * - EF1
     - experiment: ECO round 1 with the clock window on F's routed layout, final revision, four threads
     - ECO round 1 (extracted)
     - -0.093
     - -0.130
     - +0.039
     - 0
     - 0
     - \-
     - \-
   * - EF2
     - the same, round 2
     - ECO round 2 (extracted)
     - -0.045
     - -0.045
     - +0.062
     - 0
     - 0
     - \-
     - \-
   * - EF3
     - the same, round 3
     - ECO round 3 (extracted)
     - -0.114
     - -0.203
     - +0.063
     - 0
     - 0
     - \-
     - \-
   * - EF4
     - the same, round 4 (slew buffers; one over the fanout limit, since changed)
     - ECO round 4 (extracted)
     - +0.069
     - 0.000
     - +0.063
     - 0
     - 0
     - \-
     - \-
   * - K2R
     - K2 routed, base
     - detailed route (extracted)
     - -0.285
     - -0.329
     - -0.041
     - \-
     - 0
     - \-
     - \-
   * - CL1
     - experiment: K2's tree stage with clock nets on Metal3 to Metal5 and the trunk at double width and spacing, base
     - global route (estimated)
     - -0.012
     - -0.012
     - -0.020
     - 0
     - \-
     - 1,596,859
     - 51.7%
   * - CL1R
     - the same, routed at four threads
     - detailed route, stopped in its third iteration (21,151 violations after the second)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - MR1
     - experiment: merge form R (a region for each merge, channel and west mouth), final revision
     - placement, legalization failed (DPL-0036, 198 cells)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - MR2
     - the same, legalized over the whole die
     - placement
     - -8.766
     - -4,208.495
     - -0.605
     - \-
     - \-
     - 1,523,299
     - 49.4%
   * - K3
     - clean checkout of 5eb0180 (mended RTL), base, eight threads
     - global route (estimated)
     - -0.250
     - -0.907
     - +0.072
     - 0
     - \-
     - 1,638,338
     - 53.1%
   * - KF3
     - clean checkout of 5eb0180 (mended RTL), final revision, eight threads
     - global route (estimated)
     - -0.803
     - -3.148
     - +0.055
     - 0
     - \-
     - 1,756,504
     - 56.9%
   * - K3R
     - K3 routed, base
     - detailed route (extracted)
     - -0.280
     - -2.946
     - -0.022
     - \-
     - 0
     - \-
     - \-
   * - KF3R
     - KF3 routed, final revision
     - detailed route (extracted)
     - -0.821
     - -5.401
     - +0.038
     - \-
     - 0
     - \-
     - \-
   * - K3E1
     - K3, ECO round 1 (e73507d)
     - ECO round 1 (extracted)
     - +0.029
     - 0.000
     - +0.054
     - 0
     - 0
     - \-
     - \-
   * - K3E2
     - K3, ECO round 2
     - ECO round 2 (extracted)
     - -0.091
     - -0.173
     - +0.060
     - 0
     - 0
     - \-
     - \-
   * - K3E3
     - K3, ECO round 3
     - ECO round 3 (extracted)
     - -0.078
     - -0.087
     - +0.064
     - 0
     - 0
     - \-
     - \-
   * - K3F
     - K3, ECO round 4 and the port stage, base
     - final database (extracted)
     - +0.087
     - 0.000
     - +0.064
     - \-
     - 0
     - 1,642,099
     - 53.2%
   * - K3S
     - sign-off of K3F (e73507d)
     - sign-off, SIGNOFF PASS rgs-base
     - +0.086948
     - 0.000
     - +0.063502
     - \-
     - 0
     - 1,642,099
     - 53.2%
   * - KF3E1
     - KF3, ECO round 1 (e73507d)
     - ECO round 1 (extracted)
     - -1.369
     - -162.126
     - +0.023
     - 5 gcells
     - 0
     - \-
     - \-
   * - KF3E2
     - KF3, ECO round 2
     - ECO round 2 (extracted)
     - -1.496
     - -48.582
     - +0.063
     - 10 gcells
     - 0
     - \-
     - \-
   * - KF3E3
     - KF3, ECO round 3, stopped after it
     - ECO round 3 (extracted)
     - -2.340
     - -31.205
     - +0.062
     - 7 gcells
     - 0
     - \-
     - \-
   * - EX1E1
     - experiment: KF3's round 1 with the repair on the placement estimate and the other cells held
     - ECO round 1 (extracted)
     - -1.293
     - -47.729
     - +0.011
     - 3 gcells
     - 0
     - \-
     - \-
   * - EX1E2
     - experiment: EX1's round 2
     - ECO round 2 (extracted)
     - -0.511
     - -9.989
     - +0.061
     - 3 gcells
     - 0
     - \-
     - \-
   * - K4E1
     - K3's route, ECO round 1 of cd99f7d, base
     - ECO round 1 (extracted)
     - -0.086
     - -0.230
     - +0.054
     - 0
     - 0
     - \-
     - \-
   * - K4E2
     - K4, ECO round 2
     - ECO round 2 (extracted)
     - -0.082
     - -0.111
     - +0.060
     - 0
     - 0
     - \-
     - \-
   * - K4E3
     - K4, ECO round 3
     - ECO round 3 (extracted)
     - -0.035
     - -0.035
     - +0.060
     - 0
     - 0
     - \-
     - \-
   * - K4F
     - K4, ECO round 4 (nothing to buffer) and the port stage, base
     - final database (extracted)
     - -0.035
     - -0.035
     - +0.060
     - \-
     - 0
     - 1,642,291
     - 53.2%
   * - KF4E1
     - KF3's route, ECO round 1 of cd99f7d, final revision
     - ECO round 1 (extracted)
     - -1.293
     - -47.729
     - +0.011
     - 3 gcells
     - 0
     - \-
     - \-
   * - KF4E2
     - KF4, ECO round 2
     - ECO round 2 (extracted)
     - -0.511
     - -9.989
     - +0.061
     - 3 gcells
     - 0
     - \-
     - \-
   * - KF4E3
     - KF4, ECO round 3
     - ECO round 3 (extracted)
     - -1.055
     - -8.700
     - +0.061
     - 3 gcells
     - 0
     - \-
     - \-
   * - K5E5
     - K4's round 4, ECO round 5 of b84d92e, base
     - ECO round 5 (extracted)
     - -0.035
     - -0.035
     - +0.060
     - 0
     - 0
     - \-
     - \-
   * - K5E6
     - K5, ECO round 6 (useful skew on six registers)
     - ECO round 6 (extracted)
     - +0.082
     - 0.000
     - +0.060
     - 0
     - 0
     - \-
     - \-
   * - K5E7
     - K5, ECO round 7 (nothing to buffer)
     - ECO round 7 (extracted)
     - +0.082
     - 0.000
     - +0.060
     - 0
     - 0
     - \-
     - \-
   * - K5F
     - K5, port stage and finish, base
     - final database (extracted)
     - +0.082
     - 0.000
     - +0.060
     - \-
     - 0
     - 1,642,346
     - 53.2%
   * - K5S
     - sign-off of K5F (b84d92e)
     - sign-off, SIGNOFF PASS
     - +0.081699
     - 0.000
     - +0.060115
     - \-
     - 0
     - 1,642,346
     - 53.2%
   * - KF5P
     - 4bd8216, final revision, 50 um keep-outs at the channels' east mouths
     - placement
     - +0.050
     - 0.000
     - \-
     - \-
     - \-
     - 1,576,075
     - 51.1%
   * - KF5C
     - KF5
     - clock tree
     - -0.010
     - -0.010
     - +0.082
     - \-
     - \-
     - 1,699,131
     - 55.0%
   * - KF5G
     - KF5
     - global route, after repair
     - -0.098
     - -0.313
     - +0.067
     - 0
     - \-
     - 1,755,559
     - 56.9%
   * - KF5R
     - KF5
     - detailed route (extracted)
     - -0.291
     - -1.822
     - +0.032
     - \-
     - 0
     - \-
     - \-
   * - KF5E1
     - KF5, ECO round 1 of 4bd8216
     - ECO round 1 (extracted)
     - -0.460
     - -3.099
     - +0.061
     - 0
     - 0
     - \-
     - \-
   * - KF5E2
     - KF5, ECO round 2
     - ECO round 2 (extracted)
     - -0.126
     - -0.299
     - +0.061
     - 0
     - 0
     - \-
     - \-
   * - KF5E3
     - KF5, ECO round 3: OpenROAD crashed in the setup repair's pin swap (signal 11)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - K6F
     - 3e98cbe, base: K3's route, seven ECO rounds, port stage and finish; byte for byte K5F
     - final database (extracted)
     - +0.082
     - 0.000
     - +0.060
     - \-
     - 0
     - 1,642,346
     - 53.2%
   * - K6S
     - sign-off of K6F (3e98cbe)
     - sign-off, SIGNOFF PASS
     - +0.081699
     - 0.000
     - +0.060115
     - \-
     - 0
     - 1,642,346
     - 53.2%
   * - KF6E1
     - KF5's route, ECO round 1 of 3e98cbe (no pin swapping), final revision
     - ECO round 1 (extracted)
     - -0.476
     - -2.775
     - +0.061
     - 0
     - 0
     - \-
     - \-
   * - KF6E2
     - KF6, ECO round 2
     - ECO round 2 (extracted)
     - -0.025
     - -0.025
     - +0.061
     - 0
     - 0
     - \-
     - \-
   * - KF6E3
     - KF6, ECO round 3
     - ECO round 3 (extracted)
     - -0.157
     - -0.472
     - +0.057
     - 0
     - 0
     - \-
     - \-
   * - KF6E4
     - KF6, ECO round 4
     - ECO round 4 (extracted)
     - -0.157
     - -0.472
     - +0.057
     - 0
     - 0
     - \-
     - \-
   * - KF6E5
     - KF6, ECO round 5
     - ECO round 5 (extracted)
     - -0.006
     - -0.006
     - +0.057
     - 0
     - 0
     - \-
     - \-
   * - KF6E6
     - KF6, ECO round 6 (useful skew on five registers)
     - ECO round 6 (extracted)
     - +0.107
     - 0.000
     - +0.057
     - 0
     - 0
     - \-
     - \-
   * - KF6F
     - KF6, ECO round 7, port stage and finish
     - final database (extracted)
     - +0.107
     - 0.000
     - +0.057
     - \-
     - 0
     - 1,759,462
     - 57.0%

Records: ``01_first_synthesis.rst`` (cell count per unit and the lane count),
``02_mapping_and_outline.rst`` (ABC mapping and the outline from the measured
area). Hold is repaired after the clock tree, which runs P1 to P3 do not
reach. Rows C1 and C2 have propagated clocks, and their hold is the worse
of the slow and fast corners. Their record is
``04_clock_tree_and_global_route.rst``. Rows P4 to G4 are in
``05_regions_tree_and_global_route.rst``. G3 was routed on the tree stage of
a scratch copy of the flow on the P4 placement of the RTL before ee87314.
Rows R1 to S2 are in ``06_first_full_pass.rst``. F rows are the flow's own
extracted timing, S rows the sign-off's, whose slow corner reads about
0.5 ns worse. Rows P5 to S3, F4, S4, F5, S5 and B2 are in ``07_closure_outline.rst``; from P12 on
the estimates carry the sign-off's slow-corner capacitance scale, and the
placement experiments X, Y, Z and V are listed there. Rows RF1, FF4, SF1, FF5, SF2, X6, SF3, FF6, FF7,
SF4, RL1 and RL2, the final revision and the release bars, and the tree
trials T1 to T5 (clock arrivals only) and G1 are in ``08_final_revision.rst``, and
the clean-checkout runs K1, KF1, RLK1 and RLKF1 (release 1.0) in
``09_clean_checkout.rst``. The correlation of estimates with the extraction
is in ``10_clock_correlation.rst``. The clock structure trials T6 to T9,
on release 1.0's placements, and the merge placement M are in
``11_clock_structure.rst``. All of them ran in scratch builds. H1 is the
committed flow run to global route in the build folders. Trials A to F of
the skew stage are in ``12_clock_skew_stage.rst``, and the ECO trial EF and
the release 1.1 runs K2 and KF2 in ``13_eco_window_release_runs.rst``.
The trials CL1 (clock layers and trunk rule) and MR1 and MR2 (merge form
R) are in ``14_clock_layers_and_merge_form_r.rst``. The hold column of
these rows is the fast corner's. K3 and KF3, the layouts of the mended RTL,
and the ECO runs K4, KF4 and EX1 are in ``15_settings_and_reset_mends.rst``,
and K5, KF5, K6 and KF6 in ``16_mouth_keepout_and_pin_swap.rst``.
