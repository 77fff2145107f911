Range-gate stitcher: design review
==================================

The plan was read against the requirements by reviewers who had no part in
it. Each finding below comes with a failing case that was worked through by
hand, the fix that went into the plan or the specification, and the test or
run that shows it. A finding stays open until that test or run exists and
passes. DR1 to DR11 come from the first reading, and DR12 to DR17 from a
second reading of the plan that was done after the specification was written.
A closed finding's test passes on the RTL of the commit that closed it, in
``signoff run signoff/rgs.toml --only bench``. DR1 and DR7 were closed by the
final revision's bench, coverage and mutants. DR8 was closed by the routed
layout of the first full pass.
DR18 to DR21 come from a review of the final revision's planned change, which
worked the merge's control through a cycle model. DR22 to DR31 come from a
review of the clock plan (Floorplan, Clocking) by a reviewer who was given
only the specification, the plan and the kit's Liberty files; their runs are
in runs/11. Their tests run in the final
revision's bench, ``signoff run signoff/rgs_final.toml --only bench``, on the
sources that ``scripts/final_source.sh`` builds from eco/final.patch.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 14 6

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - DR1
     - serious
     - Final revision with gains 1 and 2. A weight of G(g)^2 / (G(g-1)^2 + G(g)^2) gives the noisier, scaled-up gate 0.8, so the overlap gets noisier than a plain average.
     - The new value is weighted G(g-1) / (G(g-1) + G(g)), because the variance of a scaled Poisson count grows with its gain.
     - final revision's run overlap, scenario weighting, tile 0 (gains 1 and 2 give w = 1365 in pixel 0, and 2 and 1 give w = 2730 in pixel 1)
     - closed in the final revision
   * - DR2
     - serious
     - Dark scene. Gate 3's last 16 bins are empty, so A = 0 and G(4) goes to its clamp, a target at stitched bin 270 falls under the threshold and the error carries to every later gate. B = 0 and A = B = 0 are undefined.
     - Below MIN_COUNT in A or B, or with B = 0, the gate keeps G(g-1). G and the step from G(g-1) are clamped.
     - testbench run overlap
     - closed
   * - DR3
     - serious
     - Pixel 7 sees only sky, or the whole tile is empty, so no beat carries ret_last and the packer merges two tiles.
     - Every beat carries tile, pixel and return index. The engine holds its newest beat until it knows whether another follows. An empty tile sends one empty beat with ret_last.
     - testbench test empty (run overlap)
     - closed
   * - DR4
     - serious
     - presetn alone in mid-traffic clears N and the threshold and the next snapshot loads them. A weight update across a tile boundary gives one tile four old and four new weights.
     - Settings change only by a commit, taken at the next tile start and carried per tile. presetn never loads.
     - testbench test commit (run overlap)
     - closed
   * - DR5
     - serious
     - core_rst_n alone at beat 500 of a tile. Ingest takes the next beat as beat 0, so every later tile is misframed. An early, late or missing hist_last does the same.
     - After a core reset ingest discards through the next hist_last. Framing errors follow DR13. Both set or clear state as the specification gives.
     - testbench run framing
     - closed
   * - DR6
     - serious
     - The named units price at about 39,000 cells against a floorplan sized for 31,000.
     - Symmetric filter with 16 multipliers, lanes of about 3,500 cells, cells counted per unit at the first synthesis and the planned size corrected if the design stays off it.
     - first synthesis, per-unit table in runs/
     - closed
   * - DR7
     - moderate
     - Final revision. The weight needs G(g) and a second divide about 18 cycles after the overlap bins reach the merge. Longer lane delays would cost about 1,150 flops and 18 cycles.
     - The merge parks a job's overlap word and merges it in a free slot after the job. The base uses the same structure with a weight of one half.
     - overlap checks in every gate, coverage and mutants of the merge (final revision: 99.7% of lines and 98.9% of branches, and every mutant of the merge's logic in the draw caught)
     - closed in the final revision
   * - DR8
     - moderate
     - A 70 um channel holds 256 scan flops and hold cells for 692 macro pins and reaches about 70% once the final multiplier is added.
     - Channels of about 90 um with only pin-side registers and hold cells. Merge arithmetic at the channel's west mouth.
     - placed trial, density and congestion per channel (63% to 66% after the tree and repair in run G4, no global-route overflow, detailed route with no marker in run R1)
     - closed
   * - DR9
     - moderate
     - A retroreflector fires on every shot in bin 5, so S = 0 afterwards and c = 0/0. N below the counts makes S negative and wraps an unsigned S.
     - S is signed and 19 bits wide. A bin with S <= 0 carries no data, and c saturates.
     - testbench run overlap
     - closed
   * - DR10
     - moderate
     - The latency counted in full is about 1,045 to 1,050 of the 1,100 cycles.
     - The budget is given per stage in the specification and interpolation overlaps filtering.
     - FIGURE latency_cycles of the workload run
     - closed
   * - DR11
     - minor
     - Starting the lanes from a registered gate-complete flag makes hist_ready drop one cycle per gate, which gives 129 cycles a pixel.
     - The lanes start reading in the cycle after the last write, decoded one beat early.
     - FIGURE pixel_cycles of the workload run equal to 128
     - closed
   * - DR12
     - serious
     - A retroreflector empties gate 3 after bin 5, so its bins 6 to 63 are zeros that no shot could reach. A target of 200 in gate 4 is averaged with those zeros to 100, and the empty blocks make the ambient minimum 0 for the whole pixel.
     - Such bins carry a no-data code (0xFFFF). The overlap takes the side with data, the gain keeps G(g-1), and blocks with no-data bins are left out of the ambient minimum.
     - testbench run overlap
     - closed
   * - DR13
     - serious
     - An early hist_last treated like a core reset discards the next, good tile and restarts the tile number, so the packer places later returns at the wrong pixels.
     - An early hist_last drops only its own tile. Ingest discards to the next hist_last only when hist_last is missing. Dropped tiles keep their numbers.
     - testbench run framing
     - closed
   * - DR14
     - serious
     - After core_rst_n alone the settings in use are cleared, so S = 0 everywhere and the block reports an empty scene until software happens to commit.
     - A core reset clears the settings, hist_ready stays low until the next commit, and STATUS.CFG_VALID shows it.
     - testbench runs framing and resets
     - closed
   * - DR15
     - serious
     - Three lanes read a gate in 171 cycles while ingest fills one in 128, which gives 1,131 cycles of latency against 1,100.
     - The lane count is fixed at four.
     - FIGURE latency_cycles of the workload run
     - closed
   * - DR16
     - serious
     - With ret_ready low the lanes stall in gate 0 of a tile, which holds coefficient SRAM 0. A factor write to an even gate then waits on ret_ready, and apb_pready stays low without limit.
     - The lanes start a tile only when its buffer is free, so a gate never stalls. APB may use either coefficient SRAM between gates.
     - testbench runs apb and back-pressure (factor writes during a long stall)
     - closed
   * - DR17
     - serious
     - presetn falls while a commit crosses. The core loads cleared or mixed settings, and a factor write in flight writes a wrong factor.
     - The data crosses from holding flops that presetn does not reset and that load only when the handshake is idle. The request is a level, so its reset can't start a transfer.
     - testbench runs resets and sweep
     - closed
   * - DR18
     - serious
     - Final revision, gate g (2 to 7) starting 1 or 2 cycles after gate g - 1 ends. The merged write of job (g - 1, 7), now 13 cycles later, takes the slot that the old-word read of job (g, 0) needs. The read waits a cycle and loads after job (g, 1) has parked its word, so pixel 0 loses its new side and pixel 1 is merged twice.
     - The old-word read goes ahead of a waiting merged word, and the merged write waits for it instead. Assertions in rgs_merge check that no word is parked between the old-word read and its load, so the word loaded is the one read, and that the previous merged word was written first.
     - final revision's run overlap, scenario gaps (gate gaps of 1 and 2 cycles, targets in pixels 0 and 1 at every overlap). With the old priority the assertion fails and pixel 0's first return reads range 3154 against 3156.
     - closed
   * - DR19
     - moderate
     - The base bench has no directed gap between gates, and its random gaps give longer ones. The workload and random runs start no gate 1 or 2 cycles after the one before, so the fault of DR18 is not reached.
     - The bench holds hist_valid low for a set number of cycles before every gate from gate 1 on (pauses.hex of the gaps scenario), and make_vectors.py requires gaps of 1 and 2 and returns that change when the overlaps of pixels 0 and 1 are lost.
     - final revision's run overlap, scenario gaps (6 gate starts with a gap of 1 and 6 with a gap of 2 between gates 2 and 7)
     - closed
   * - DR20
     - moderate
     - The final revision's planned datapaths come to about 4,980 cells, not the 2,500 of the plan, so the planned size of 89,000 no longer covers it.
     - Synthesis of the final revision gives 91,026 cells against the base's 86,226. The four merges take 4,252 more and the gain unit 381 more, about 66,400 um2 before scan. That is within 1.5 times the planned 89,000, so the size check still passes, but the planned size must be raised to the measured figure.
     - Yosys synthesis of the final revision's sources with flow/synth.tcl
     - closed: the specification's limits now set the planned size to 91,000 cells, the final revision's synthesis
   * - DR21
     - moderate
     - With about 82,000 um2 more, the final revision reaches about 60% of the rows in the routed base outline, and only the larger outline of the Integration notes gives about 56%. Each merge mouth takes about 15,300 um2 more.
     - The final revision is placed in the base's outline and pins, which its sign-off holds with a frozen table, and the mouths are checked per channel.
     - placed trial of the final revision, density per channel and mouth
     - open
   * - DR22
     - serious
     - An SRAM clock that joins the nearest register leaf can sit behind a clock gate (its clock then stops with the enable) or above the builder's delay buffers (early by about 0.4 ns), and the trims did not read SRAM pins.
     - Each SRAM clock pin gets its own sg13g2_buf_4, fed from the net that drives the nearest register leaf buffer of its old net's tree. The search passes through buffers only, never a gate, and starts below the delay buffers. The trims read SRAM pins with the registers, and the clock check lists every SRAM pin against the register mean per corner.
     - cts_sram_clocks.txt of the tree trials T6 to T9, and the clock check of a routed layout (runs/11)
     - open until a routed layout passes the clock check
   * - DR23
     - serious
     - Scan shift crosses regions where a chain crosses a band. A direct hop from Q to the next scan input tolerates about 0.23 ns of capture-late skew at the fast corner (0.137 ns clock to Q plus 0.089 ns hold), less than the skew the plan allows.
     - Hold is repaired with scan_en free at the fast corner in the tree stage, in global route and in every ECO round, and the sign-off checks hold in the shift mode at the fast corner. No lock-up latches are added, because the repair covers these hops and latches would change the scan structure that the scan checks hold.
     - sign-off slack check in shift mode at the fast corner, on a routed layout of the new tree
     - open
   * - DR24
     - moderate
     - Trims are set at the slow corner. With the planned stages, the east tap ends about 0.10 ns later than the west tap at the fast corner after trimming, twice the 0.05 ns allowed between taps.
     - The judging reads skew at all three corners after global route, and the budget allows 0.05 ns between taps at the slow corner only.
     - T6 to T9 at global route, skew at typical and fast (runs/11)
     - open
   * - DR25
     - moderate
     - A lightly loaded trim buffer scales from slow to fast by 0.51 to 0.54, a wire-loaded trunk stage by 0.58 and sg13g2_slgcp_1 by 0.42 to 0.47, so balance set at slow does not hold at fast, and hold at fast between a gated and an ungated register can fall by about 0.05 ns.
     - The plan states the drift. Hold repair at fast runs after the tree in every stage, as before.
     - fast hold at global route of T6 to T9 (runs/11)
     - open
   * - DR26
     - moderate
     - A trim stage is 0.095 to 0.134 ns, so rounding leaves up to 0.07 ns per region, and balancing each region's middle arrival does not bound the skew over all sinks.
     - Two passes of trimming on the new arrivals. The judging reads the skew over all sinks, not per region. Moving taps along their branch for finer steps was not done.
     - T6 to T9 at global route (runs/11)
     - open
   * - DR27
     - moderate
     - A gate whose registers span three zones and several bands can need up to twelve copies. sg13g2_slgcp_1 is drive 1, and driving 16 registers directly takes 0.57 ns with 0.60 ns of slew at slow. The enable path to a copy was not checked.
     - The builder puts an sg13g2_buf_16 root after each copy, so a copy drives one buffer. The tree stage reports the copies (37 in the final revision, 26 in the base). Enable paths are timed with every other path.
     - cts.log and setup at global route of T6 to T9 (runs/11)
     - open
   * - DR28
     - moderate
     - The budget left out the branch buffers' load on the spine nodes (0.04 to 0.09 ns), took the region tree at its optimistic end (0.80 ns against 0.80 to 1.10) and the gate at one level. Stacking the pessimistic ends gives 2.98 ns.
     - The budget now gives ranges with the nodes' loads, 2.39 to 2.89 ns, and the structure is judged on the calibrated global-route estimate.
     - T6 to T9 at global route (runs/11)
     - open
   * - DR29
     - minor
     - The specification did not state the clock limits that the plan works to.
     - The specification now gives insertion at most 3.0 ns and skew within 0.6 ns at every corner over all register and SRAM clock pins, with the sign-off's clock-pin slew of 150 ps and fanout of 8.
     - reading of the specification
     - closed
   * - DR30
     - minor
     - The plan called the column crossing 785 um (it is 815 um) and counted four trunk buffers to a tap where its table had six, and did not say which node feeds the lanes' taps.
     - The plan gives a table of the trunk's buffers with what each drives. Every tap is six buffers from the pin.
     - reading of the plan against flow/clock_trunk.tcl
     - closed
   * - DR31
     - minor
     - The plan gives pclk no insertion, skew or slew figures.
     - None in the plan: pclk drives 220 registers under the APB slave, and the sign-off's clock checks cover it at every corner.
     - sign-off clocks check
     - open until a routed layout passes it
