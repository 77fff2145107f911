Testbench, coverage and mutants
===============================

The twelve runs of ``tb/rgs_tb.sv`` pass on the RTL in
``signoff run signoff/rgs.toml --only lock,design,bench``::

    PASS  bench        16 of 16 items passed, 43 s
    figures: bench_pixel_cycles=128 bench_latency_cycles=1024

Coverage over all runs is 99.7% of lines and 99.0% of branches, with no
exclusion.

Mutants
-------

The first mutant run caught 24 of 30 in the whole design (80%, against the
bar of 26) and 17 of 20 in control logic. Each survivor was read and answered
with a better test where one could be written:

- ``rgs_merge.sv:215``, bit 8 of the parked word stuck at 1 in the no-data
  test. No overlap value was ever 0xFEFF. The overlap scenario now builds one
  in field 0 of bank 3 (N = 12,438, three full bins, then h = 803 at S = 153).
  A second draw pointed at the same field, which is why the case sits at bin 3
  of its gate and not at bin 15.
- ``rgs_gain.sv:72``, the low bit of the upper step limit stuck at 1. No
  scenario clamped a rising gain at an even limit. The overlap scenario now
  has a tile with STEP_UP of 1.0 and strongly varying gate gains.

The run after those changes::

    PASS  mutants      2 of 2 items passed, 241 s

Four survivors remain in the whole design and three in control logic, which
the bars allow. They are weaknesses of the bench, listed here:

- ``rgs_sram_256x64.sv:13``, A_REN of a bank stuck at 1. A read during a write
  only changes the capture flops of the bank being written, which nothing
  reads then.
- ``rgs_sync.sv:13``, the first stage of the status request synchronizer
  without reset. It only shows as a spurious status transfer in the first
  cycles after reset, which copies the same status.
- ``rgs_staging.sv:222``, ingest's write valid stuck at 1 in a write enable.
  No test was found that reaches it.
- ``rgs_peak.sv:572``, bit 3 of the open target's bin stuck at 1 in the
  distance to a second candidate in the same cycle. It needs a dropped
  candidate and a second one exactly SEPARATION bins from the open target in
  one group of four bins. No scenario builds that yet.
- Control: ``rgs_coef.sv:89`` (a read enable that a factor write masks),
  ``rgs_ingest.sv:189`` (the settings clock gate's enable held on, which
  reloads the same settings) and ``rgs_staging.sv:275`` (a valid flag without
  reset).

After the pclk reset synchronizer was added (ee87314), the mutants were
drawn again over the changed RTL and the run still passes both bars with the
same counts (4 survivors of 30 and 3 of 20). One survivor is new and replaces
the status request synchronizer's:

- ``rgs_sync.sv:13``, the first stage of ``u_core_reset_pclk_sync`` stuck at
  1. The pclk side of the register crossings then leaves reset one pclk
  cycle earlier, and CORE_UP reads 1 one cycle sooner. The specification
  gives no cycle count for that release, so no run checks it.

Coverage on the same commit is still above its bar (3 of 3 items).

The merge's forwarding of a write still in flight is never used with the
present schedule, because the old word of a parked overlap was written by the
previous gate at least 112 cycles before. The coverage report lists both of
its branches as not reached, with the test_mode bypass of the two reset
synchronizers and one branch of ingest's skid register::

    rtl/rgs.sv:61           rgs         cond_then  assign core_reset_n = test_mode ? ...
    rtl/rgs.sv:62           rgs         cond_then  assign apb_reset_n = test_mode ? ...
    rtl/rgs_ingest.sv:75    rgs_ingest  if         end else if (take_port) begin
    rtl/rgs_merge.sv:194    rgs_merge   if         else if ((old_pending[0] || ...
    rtl/rgs_merge.sv:199    rgs_merge   cond_then  assign old_word = forward ? ...

The test_mode branches belong to the scan simulation, which is not written
yet.

Survivors answered after RTL freeze
-----------------------------------

Two more survivors now have tests, and the other five were read against the
specification and are equivalent at the ports. The run on 2c87421
(``signoff run --only mutants``) gives 28 of 30, two of them replaced by the
command's own proofs, and 17 of 20 in control logic.

- ``rgs_sync.sv:13`` (``u_core_reset_pclk_sync`` first stage stuck at 1) is
  killed. The resets run releases the core reset 0.2 pclk periods after a
  pclk edge and reads STATUS at the fourth pclk edge after it, where CORE_UP
  must still be 0: the pclk side leaves reset through two flops and CORE_UP
  then passes its own synchronizer (Specification, Resets).
- ``rgs_peak.sv:572`` is killed by the new seam scenario, which the overlap
  run streams after its own tiles: four pixels, each with an open target
  whose bin has bit 3 clear, a weaker dropped candidate, and a second
  candidate in the same group of four bins 9 to 11 bins away, with a
  SEPARATION of 9.

The five left are listed as survivors with the reason each changes no port:

- ``rgs_sram_256x64.sv:13`` (A_REN stuck at 1 in ``u_merge[1].u_bank[0]``)
  only refreshes the macro's read register on a write. Both readers sample
  the capture flops two edges after their own read, the peak engine never
  reads the buffer being written, and forwarding is proved unreachable.
- ``rgs_staging.sv:222`` (write valid stuck at 1 for staging SRAM 0) writes
  only while SRAM 0 is free, rewriting the last beat with its own data, or
  zeros after reset that the next gate 0 overwrites before any read.
- ``rgs_coef.sv:89`` (a factor write also reads) refreshes the capture
  register after a write, which the lanes and the register file do not use.
- ``rgs_ingest.sv:189`` (settings gate open while the beat count is 0)
  reloads the same tile settings between tiles, and staging reads them only
  at a tile's first gate-0 beat.
- ``rgs_staging.sv:275`` (``access_valid`` without reset) takes the reset
  value of ``request_valid`` on the first clock edge, since the clock runs
  for at least 13 cycles during reset.

The merge's two forwarding branches are now proved unreachable on the whole
block by ``formal/merge_forward.sby`` (``make formal``; ``make formal-bad``
moves the window a cycle later, and the proof of the merge task then
fails). They stand as a coverage exclusion in ``signoff/rgs.toml`` with
that reason.
