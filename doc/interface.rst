Range-gate stitcher: interface
==============================

The block has two streams on clk_core, histograms in from the west and returns
out to the east, and an APB4 slave on pclk along the north edge. This page
gives what is seen at the ports and in the registers, and the outcome wherever
two requests can meet. The processing itself is in the Specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - clk_core
     - in
     - 1
     -
     - core clock, 135 MHz
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - hist_valid
     - in
     - 1
     - clk_core
     - a beat is offered
   * - hist_ready
     - out
     - 1
     - clk_core
     - the block takes the beat
   * - hist_data
     - in
     - 48
     - clk_core
     - four 12-bit bins, bin 4k in bits 11:0
   * - hist_last
     - in
     - 1
     - clk_core
     - last beat of a tile
   * - ret_valid
     - out
     - 1
     - clk_core
     - a return beat is offered
   * - ret_ready
     - in
     - 1
     - clk_core
     - the packer takes the beat
   * - ret_data
     - out
     - 64
     - clk_core
     - return beat (Specification, Return beats)
   * - ret_last
     - out
     - 1
     - clk_core
     - last beat of a tile's returns
   * - pclk
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to clk_core
   * - presetn
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - pclk
     - APB4 control
   * - apb_paddr
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - apb_pwdata
     - in
     - 32
     - pclk
     - write data
   * - apb_pstrb
     - in
     - 4
     - pclk
     - byte strobes
   * - apb_pprot
     - in
     - 3
     - pclk
     - ignored
   * - apb_prdata
     - out
     - 32
     - pclk
     - read data
   * - apb_pready
     - out
     - 1
     - pclk
     - end of the access phase
   * - apb_pslverr
     - out
     - 1
     - pclk
     - access failed
   * - test_mode
     - in
     - 1
     - static
     - bypasses the reset synchronizers, 0 in normal use
   * - scan_en
     - in
     - 1
     - static
     - scan shift enable, 0 in normal use
   * - scan_in
     - in
     - 8
     - scan clock
     - chain inputs, chains 0 to 6 on clk_core and 7 on pclk
   * - scan_out
     - out
     - 8
     - scan clock
     - chain outputs

Every output comes from a flop. hist_ready and ret_ready reach nothing but a
flop's enable, so the neighbours see a full cycle less their budgets. Port
budgets in normal operation are 3.0 ns each way on hist_*, 3.4 ns on ret_* and
10 ns on apb_*, against the mean clock arrival at the block's registers.

Streams
-------

Both streams transfer a beat at a rising clk_core edge where valid and ready
are both 1. The block holds ret_valid, ret_data and ret_last stable until the
beat is taken. It does not rely on the sender holding hist_valid, and it may
drop hist_ready in any cycle.

Tiles arrive as 1,024 beats in the order given in the Specification (Tiles,
gates and beats), with hist_last on the last. Returns leave pixel by pixel, at
most three per pixel, and a tile without returns sends one empty beat. The
first tile after a core reset is discarded up to its hist_last (Specification,
Resets).

With hist_valid and ret_ready held high, the block takes one beat per cycle,
so a pixel takes 128 cycles, and a tile's last return leaves within 1,100
cycles of its last beat.

Back-pressure on ret_ready stops the peak engine at its output. The engine
keeps its tile buffer, the lanes cannot start the tile after next, staging
fills, and hist_ready falls. How many beats the block takes before hist_ready
falls depends on where the tiles stand, and no beat is lost. A long stall
lets the block hold two tiles in its buffers and two gates in staging.

Registers
---------

Addresses are byte offsets. Reserved bits read 0 and ignore writes. Register
writes honour the byte strobes. A write to ID has no effect. An address that is
not listed ends with PSLVERR and reads 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - read
     - 0x5247_5301
     - block identifier and revision
   * - 0x004
     - STATUS
     - read, write 1 to clear
     - 0
     - see below
   * - 0x008
     - COMMIT
     - write
     -
     - any write sends the settings to the core, whatever its data and byte strobes, and reads 0
   * - 0x010
     - SHOTS
     - read and write
     - 0x0000_03E8
     - 15:0 N
   * - 0x014
     - MIN_COUNT
     - read and write
     - 0x0000_0040
     - 19:0 minimum of A and B for a new gain
   * - 0x018
     - GAIN_LIMIT
     - read and write
     - 0x4000_0400
     - 15:0 GAIN_MIN, 31:16 GAIN_MAX, both Q4.12
   * - 0x01C
     - GAIN_STEP
     - read and write
     - 0x2000_0800
     - 15:0 STEP_DOWN, 31:16 STEP_UP, both Q4.12
   * - 0x020
     - FILTER
     - read and write
     - 0x4020_1008
     - 7:0 w0 (outer taps) to 31:24 w3 (centre taps)
   * - 0x024
     - THRESHOLD
     - read and write
     - 0x0000_8000
     - 26:0 least filter output of a candidate
   * - 0x028
     - SEPARATION
     - read and write
     - 0x0000_0008
     - 8:0 bins within which candidates are one target
   * - 0x400 to 0x7FC
     - FACTOR
     - read and write
     - undefined
     - efficiency factors, two per word

STATUS fields:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - FRAME_ERR
     - sticky: hist_last came early or was missing
   * - 1
     - NODATA_HIT
     - sticky: a bin with counts had no surviving shot (h > 0, S <= 0)
   * - 2
     - CFG_VALID
     - the core holds settings from a commit since its last reset
   * - 3
     - CORE_UP
     - core_rst_n is released

STATUS is a copy of the core's status, refreshed by a handshake every few
pclk cycles, so a change shows after at most ten pclk cycles. A read never
waits. While the core is in reset the copy reads 0. A write of 1 to bit 0 or
bit 1 clears that bit in the core. If an event sets a bit in the same cycle as
the clear arrives, the bit stays set.

The settings registers (0x010 to 0x028) are read back as written. They are not
the settings in use, which change only by a commit.

Efficiency factors
^^^^^^^^^^^^^^^^^^

Word offset a = (address - 0x400) / 4 holds the factors of gate ``a[7:5]``
and bins ``2 * a[4:0]`` (bits 15:0) and ``2 * a[4:0] + 1`` (bits 31:16). A
factor is written only when both of its byte strobes are set, so a factor is
always written whole. Reads return both factors. The factors are not reset and
must be loaded before the first commit.

Factors of even gates sit in coefficient SRAM 0 and of odd gates in SRAM 1, at
word ``16 * floor(g / 2) + floor(b / 4)`` and field ``b mod 4``.

Waits and errors
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - access
     - wait states
     - PSLVERR
   * - ID, STATUS read, COMMIT read, settings registers
     - none
     - never
   * - COMMIT write, STATUS write
     - until the core has taken the request, at most 8 pclk and 8 clk_core cycles
     - when the core is in reset
   * - FACTOR read or write
     - until the coefficient SRAM is free, at most one gate (128 clk_core cycles) plus 8 pclk and 8 clk_core cycles
     - when the core is in reset
   * - unlisted address
     - none
     - always

After a presetn that cut a factor access short, the core finishes that access
first, so the next COMMIT, STATUS write or factor access can wait one gate
more.

An access that ends with PSLVERR has no effect, except a FACTOR write that a
core reset cuts short after the SRAM was written. The core is seen as in reset
from the third pclk edge after core_rst_n falls, or the fourth when the fall
comes too close to the first, until STATUS.CORE_UP reads 1. An access that
the core acknowledges before then ends normally.

Where requests meet
-------------------

- APB and the lanes on a coefficient SRAM. The lanes read one SRAM during a
  gate and never stall within it, so the SRAM of the other parity is free for
  APB. A factor access to the SRAM in use waits for the end of the gate. A
  factor written while tiles flow is used from the next gate that reads its
  word. Whether a gate still in flight sees the old or the new factor is
  free.
- A commit against a running tile. Tiles already started keep their settings.
  A tile whose first beat is taken after the COMMIT write has completed uses
  the new set. For a tile whose first beat is taken while the commit is in
  flight, the order is free, but the tile uses one whole set. Of two commits
  before a tile starts, the later wins.
- Settings written without a commit have no effect on the core.
- Back-pressure on ret_ready reaching hist_ready: see Streams.
- core_rst_n alone. The core drops every tile in flight, clears its settings
  and status, restarts the tile number and holds hist_ready low until the next
  commit. A commit or factor access in progress ends with PSLVERR or completes
  normally, and either way the core ends with a whole set or none. The register
  file keeps its values.
- presetn alone. The register file returns to its reset values and apb_pready
  is 0 until the release has passed its synchronizer. The core keeps its
  settings and keeps processing. STATUS bits held in the core are kept, and
  presetn does not reset the status copy, so STATUS shows them as soon as the
  release has passed the synchronizer. A commit or factor access in flight
  either completes in the core with its full address and data or has no
  effect.
- Both resets together. The block returns to its state after power-up: factors
  are kept, everything else is reset, and a commit is needed.
- Framing errors: see the Specification (Framing errors).

Reset lengths
^^^^^^^^^^^^^

clk_core may run at 100 to 135 MHz and pclk at 10 to 50 MHz. Each reset must
stay asserted for the longest of 100 ns, five pclk cycles and thirteen clk_core
cycles. That is enough for the two-flop synchronizers of the other clock to see
it and for every handshake between the domains to return to idle, except a
factor access that presetn cuts short while it waits for its SRAM. The core
finishes that access first, which can take up to one more gate (Waits and
errors). A transfer offered in the first cycle after a reset is released is not
taken until the release has passed the synchronizer: hist_ready and
apb_pready stay 0 for those cycles.
