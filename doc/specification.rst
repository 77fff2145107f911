Range-gate stitcher: specification
===================================

The range-gate stitcher (rgs) sits in the receive path of a long-range SPAD
lidar, between the sensor die's histogram receiver and the point-cloud packer.
It takes gated photon-count histograms, corrects them for pile-up and detector
efficiency, stitches the eight range gates of each pixel into one 400-bin
histogram and sends the returns it finds in that histogram to the packer. It is
one flat block in IHP SG13G2, clocked at 135 MHz (clk_core, 7.407 ns), with
twelve SRAMs and about 86,000 cells (the first plan's 31,000 did not hold
for four lanes, as the run record of the first synthesis shows). Registers sit on a 32-bit APB4 slave in
its own clock domain (pclk, 50 MHz).

clk_core reaches every register and SRAM clock pin within 3.0 ns of the
clk_core pin, and within 0.6 ns of each other, at every corner, because both
neighbours balance their port registers to that insertion. The sign-off
holds every register clock pin's slew to 150 ps at the typical corner, and
every net, clock nets included, to the kit's fanout of 8 (antenna diodes
aside). The Clocking section of the Floorplan document plans the tree for
these limits.

This document is the reference for the RTL, the reference model in model/ and
the testbench. The ports, registers and every case in which two requests meet
are in the Interface document. Floorplan and power grid sizes are derived in
the Floorplan document.

Numbers and formats
-------------------

All arithmetic is on unsigned integers unless a quantity is marked signed.
Division always truncates toward zero, and ``floor(x / 2^k)`` is a plain right
shift of a non-negative value. ``sat(x)`` clips a value to 0xFFFE.

.. list-table::
   :header-rows: 1

   * - quantity
     - width and format
     - range or meaning
   * - h, raw bin count
     - 12 bits
     - 0 to 4095
   * - N, shots per pixel
     - 16 bits
     - 0 to 65535, register SHOTS
   * - S, survival count
     - 19 bits, signed
     - N minus up to 63 full bins, so at least -257,985
   * - F, efficiency factor
     - 16 bits, Q4.12
     - 0x1000 is 1.0
   * - corrected bin v, scaled bin x, stitched bin X
     - 16 bits
     - 0 to 0xFFFE, and 0xFFFF means no data
   * - G, gain
     - 16 bits, Q4.12
     - 0x1000 is 1.0
   * - overlap sums A and B
     - 20 bits
     - 16 bins of at most 0xFFFE
   * - filter weights w0 to w3
     - 8 bits each
     - register FILTER
   * - filter output f
     - 27 bits
     - at most 8 x 255 x 0xFFFE
   * - range r
     - 13 bits, in sixteenths of a bin
     - 17 to 6,384

The code 0xFFFF marks a bin that no surviving shot could reach. It is carried
from the lanes through the merge into the peak engine, and every data value
saturates at 0xFFFE so that the code is never produced by arithmetic.

Tiles, gates and beats
----------------------

A tile is eight pixels (p = 0 to 7). Each pixel has eight gates (g = 0 to 7)
of 64 bins (b = 0 to 63), and gate g starts at stitched bin 48g, so gates
g - 1 and g overlap in 16 bins and the pixel stitches to 400 bins
(s = 0 to 399).

The tile arrives gate by gate: gate 0 of pixels 0 to 7, then gate 1 of pixels
0 to 7, and so on. A (gate, pixel) pair is a job of 16 beats (k = 0 to 15), and
beat k carries bins 4k to 4k + 3, bin 4k in hist_data[11:0]. Beat number n of
the tile is therefore ``128g + 16p + k``, a tile is 1,024 beats, and hist_last
is set on beat 1,023 and on no other.

Processing
----------

The processing below is exact. The reference model implements it as written,
and the RTL must give bit-identical return beats.

Survival count
^^^^^^^^^^^^^^

For each job, S starts at N and drops by every bin count seen so far in the
job::

    S(0) = N
    S(b + 1) = S(b) - h(b)

S is signed, and a bin with S(b) <= 0 is one that no surviving shot could
reach. The RTL must close this loop in one cycle for the four bins of a beat
(S1 = S0 - h0, S2 = S1 - h1, and so on), because each bin's correction depends
on all earlier bins of its gate.

Pile-up and efficiency correction
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each bin gets first-order Coates correction, then the efficiency factor
F(g, b) of its gate and bin::

    if S(b) <= 0:   v = 0xFFFF                      (no data)
    else:           c = min(floor(h * N / S), 0xFFFE)
                    v = sat(floor(c * F(g, b) / 4096))

A bin with S(b) <= 0 and h > 0 also sets the sticky status bit NODATA_HIT
when the lanes process it, even if its tile is dropped later. The lanes
process every gate of a dropped tile before the gate that holds the beat
ending it, and never that gate. Note that c >= h whenever S > 0, because
S <= N.

Gain
^^^^

Each job gets one gain, which brings the gate to the scale of the gate before
it. For gate 0, G = 0x1000. For gate g >= 1 of pixel p:

- B is the sum of v(0) to v(15) of this job.
- A is the sum of x(48) to x(63) of job (g - 1, p), the previous gate's last 16
  bins after its own scaling, as they were written.
- G(prev) is the gain of job (g - 1, p).

The new gain is::

    if any of the 32 bins in A or B is no data, or A < MIN_COUNT,
       or B < MIN_COUNT, or B = 0:
        G = G(prev)
    else:
        raw  = min(floor(A * 4096 / B), 0xFFFF)
        low  = max(GAIN_MIN, floor(G(prev) * STEP_DOWN / 4096))
        high = min(GAIN_MAX, floor(G(prev) * STEP_UP / 4096))
        G    = min(max(raw, low), high)

When low is above high, high wins. The gain of gate 0 is not clamped. A ratio of two small counts is no estimate,
so a dark overlap keeps the previous gain instead of sending it to a clamp.
Every bin of the job is then scaled::

    x = 0xFFFF                          if v = 0xFFFF
    x = sat(floor(G * v / 4096))        otherwise

Merge
^^^^^

The scaled job is written into the pixel's stitched histogram X. Bins 16 to
63 of a job, and all 64 bins of gate 0, are written as they are::

    X(48g + b) = x(b)

Bins 0 to 15 of gates 1 to 7 fall on bins that gate g - 1 wrote as its bins
48 to 63, and are merged with them. Only bins with data are averaged::

    old = X(48g + b),  new = x(b)
    old = 0xFFFF:  X = new
    new = 0xFFFF:  X = old
    otherwise:     X = floor((old + new) / 2)

The average is the base revision's weight of one half in
``old + w * (new - old)``. The final revision replaces it by a weight per
gate pair.

Peak engine
^^^^^^^^^^^

Each pixel's stitched histogram X(0) to X(399) is searched for up to three
returns.

1. Ambient. The 25 block sums of X(16m) to X(16m + 15), m = 0 to 24, are formed
   over the blocks that hold no no-data bin. The ambient level is
   ``amb = floor(min / 16)`` of those sums, or 0 when every block holds a
   no-data bin.
2. Subtraction. ``y(i) = max(X(i) - amb, 0)``, and y(i) = 0 for a no-data bin.
3. Matched filter, symmetric with eight taps::

       f(i) = sum over t = 0..7 of W(t) * y(i - 3 + t),  i = 0 to 399
       W = [w0, w1, w2, w3, w3, w2, w1, w0]

   with y = 0 outside 0 to 399. The filter's centre lies half a bin above i.
4. Candidates. Bin i, with 1 <= i <= 398, is a candidate when
   ``f(i) >= THRESHOLD``, ``f(i) > f(i - 1)`` and ``f(i) >= f(i + 1)``.
5. Targets. Candidates are taken in rising i. The open target T is replaced by
   a candidate that lies less than SEPARATION bins above it
   (``i - T.i < SEPARATION``) only if the candidate's f is larger, and such a
   candidate is otherwise dropped. A candidate further away closes T and opens
   a new one. After a replacement the distance is measured from the new T, and
   a candidate with the same f as T is dropped. This removes the double peak
   that a target can leave at a seam.
6. Top three. Of the closed targets the three with the largest f are kept, and
   a later target replaces the weakest kept one only if its f is strictly
   larger (so ties keep the nearer target). Where the weakest kept targets
   tie, the farther one is displaced. The kept targets are reported in rising
   i, with return index 0, 1 and 2.
7. Interpolation. For a kept target at i, with fl = f(i - 1), fc = f(i) and
   fr = f(i + 1)::

       den = 2 * fc - fl - fr            (at least 1 for a candidate)
       d   = floor(8 * |fr - fl| / den), negated when fr < fl
       r   = 16 * i + 8 + d

   d lies between -7 and 8, because fc > fl, so r is the return's range in
   sixteenths of a bin from the start of gate 0. A pulse centred on one bin
   reads as the start of that bin.

Return beats
^^^^^^^^^^^^

One 64-bit beat is sent per return, pixel by pixel and in return index order
within a pixel. ret_last is set on the tile's last beat. A tile without any
return sends one beat with the empty flag set and every other field zero
except the tile number, with ret_last.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - empty: the tile had no return
   * - 62:61
     - zero
   * - 60:45
     - tile number
   * - 44:42
     - pixel
   * - 41:40
     - return index
   * - 39:27
     - range r
   * - 26:0
     - amplitude, f at the return's bin

The tile number counts tiles from 0 after a core reset and wraps at 16 bits.
It advances once for every tile that ends, dropped tiles included, so the
packer always places a return at the right pixels (see Framing errors).

Example
^^^^^^^

With N = 1,000, weights 8, 16, 32 and 64, a flat ambient of 2 counts per raw
bin and one target of 200 counts in gate 4, bin 8, the target lands at
stitched bin 200. Its raw bin is corrected by about N / S, where S is 1,000
minus the 16 ambient counts before it, so c = floor(200 * 1000 / 984) = 203
before the efficiency factor. After ambient subtraction the filter sees a single
bin, so f(199) and f(200) are both 64 times its height. Bin 199 is the candidate
(f(200) is not larger than f(199)), fl is 32 and fr is 64 times the height, so
d = 8 and r = 16 x 199 + 8 + 8 = 3,200, the start of stitched bin 200.

Settings
--------

Settings are the fields of SHOTS, MIN_COUNT, GAIN_LIMIT, GAIN_STEP, FILTER,
THRESHOLD and SEPARATION. Software writes them in the pclk register file and
then writes COMMIT. The commit sends the whole set across to clk_core by a
handshake, and the core keeps it as pending. Ingest takes the pending set at
the first beat of the next tile it accepts, and each later stage keeps the copy
that belongs to the tile it works on (the peak engine keeps one for each tile
buffer). One tile therefore never mixes two sets.

The efficiency factors are held in two SRAMs and are not settings. A factor
written while tiles flow is used from the next gate that reads its word.
Software that needs a clean change stops the stream first.

After a core reset the core holds no settings. It keeps hist_ready low until
the first commit arrives, and STATUS.CFG_VALID shows that state. Because a core
reset also clears the pending set, software must commit again after every core
reset. The pclk registers keep their values through a core reset, so a single
write to COMMIT is enough.

Framing errors
--------------

Ingest counts beats from 0 to 1,023 and expects hist_last on beat 1,023 only.

- hist_last on an earlier beat ends the tile there. The tile is dropped, the
  next beat is beat 0 of a new tile, and FRAME_ERR is set. Earlier tiles
  still in the pipeline finish normally.
- Beat 1,023 without hist_last ends the tile and drops it. Ingest then discards
  every beat up to and including the next hist_last, and that stretch counts as
  one more dropped tile. FRAME_ERR is set at beat 1,023, and not again at the
  end of the stretch. A hist_last later than beat 1,023 is this case.

A dropped tile sends no beat, but its number is used, so the tiles around it
keep their numbers. For example, if tile 11 ends early, tile 10 still sends all
its returns, and the tile after 11 is numbered 12.

Resets
------

core_rst_n resets the clk_core domain and presetn the pclk domain. Each is
asserted asynchronously and released through a two-flop synchronizer on its own
clock, which test_mode bypasses. core_rst_n also clears the pclk side of the
register crossings (the status copy and the CORE_UP synchronizer) through a
second synchronizer on pclk, which asserts and releases it on pclk edges, so
that no pclk flop sees it change between edges. The command handshake, the
lane sequencer and the coefficient SRAM requests are reset two clk_core edges
after the rest of the core and released two edges after it, so that a core
reset never changes a coefficient SRAM input between edges.

- While core_rst_n is asserted, hist_ready and ret_valid are 0, and an APB
  access that needs the core ends with PSLVERR once the pclk side has seen the
  reset (Interface, Waits and errors). Every tile in flight is
  dropped, the tile number restarts at 0 and the settings in use are cleared.
  After the release, and once a commit has arrived, ingest discards beats up to
  and including the next hist_last, so that it starts on a tile boundary. That
  stretch is not counted as a tile and does not set FRAME_ERR.
- While presetn is asserted, apb_pready is 0 and the register file returns to
  its reset values. The core keeps running on the settings it last took, and
  presetn never causes a load. A commit or factor access that presetn cuts
  short either completes in the core with its full data or has no effect.

clk_core may run at 100 to 135 MHz and pclk at 10 to 50 MHz. Each reset must
stay asserted for the longest of 100 ns, five pclk cycles and thirteen clk_core
cycles. That is enough for the far clock's synchronizers to see the reset and
for every handshake between the domains to return to idle, except a factor
access that presetn cuts short while it waits for its SRAM. The core finishes
that access first, which can take up to one more gate.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - rate
     - work
   * - ingest
     - rgs_ingest
     - 1 beat per cycle
     - counts beat, pixel and gate, checks hist_last, writes staging
   * - staging
     - rgs_staging
     - 1 write and 1 read per cycle
     - two 256x48 SRAMs, gate g in SRAM g mod 2, 128 words each used
   * - survival
     - rgs_survival
     - 1 beat per cycle
     - S and its four prefixes
   * - coefficients
     - rgs_coef
     - 1 word per cycle
     - two 64x64 SRAMs, even gates in 0 and odd gates in 1
   * - lanes (4)
     - rgs_lane
     - 1 bin per cycle each
     - c and v for bin j of every beat
   * - gain
     - rgs_gain
     - 1 job per 16 cycles
     - A, B, serial divide, clamps, delay until G is known, scaling
   * - merge (4)
     - rgs_merge
     - 1 bin per cycle each
     - bank j of both tile buffers, word assembly, parked overlap word
   * - peak engine
     - rgs_peak
     - 4 bins per cycle
     - ambient, filter, targets, interpolation, return beats
   * - registers
     - rgs_regs
     - pclk
     - APB4 slave, register file, crossings to clk_core

Four lanes are used. Lane j takes bin j of every beat, so lane j always
writes bank j, and the lanes work on one job in lockstep. Three lanes would
read a gate in 171 cycles while ingest fills one in 128, which adds 86 cycles
to the latency and misses the specification's 1,100 cycles, so the lane count
is fixed at four.

The lanes read a gate from staging in the 128 cycles after its last beat is
written, decoded one beat early so that the ping-pong costs no cycle and
hist_ready stays high in steady state. The lanes start a tile only once its
tile buffer has been released by the peak engine. Once started, a tile never
stalls in the lanes or the merge, so a gate's coefficient SRAM is busy for
exactly 128 cycles.

Stitched bin s of pixel p goes to bank s mod 4 of the tile buffer, at word
``25p + floor(s / 16)`` and field ``floor(s / 4) mod 4`` (bits 16 times the
field and up). A job touches four words in each bank. The first, its overlap
word, is parked in the merge and merged after the rest of the job in a free
slot, which takes one read and one write. The other three are assembled and
written whole. Per bank and job this is one read and four writes in sixteen
cycles.

The peak engine works on the other tile buffer. One read of the same word in
all four banks gives 16 consecutive stitched bins, so the ambient pass reads a
pixel in 25 cycles. Filtering runs at four bins per cycle, 100 cycles a pixel.
The filter reads each word twice and keeps only the half it needs next, which
saves a 192-bit holding register, and the next pixel's ambient pass is read in
the odd cycles between. Read data arrives three cycles after the request,
straight from the capture flops at the bank pins.

Latency is counted from the clk_core edge that accepts a tile's last beat to
the edge that accepts its last return, with ret_ready held high.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - lanes read gate 7
     - 128
   * - lane pipeline (staging read, survival, product, divide, factor)
     - 26
   * - gain (B after four beats, divide, clamps) and scaling
     - 22
   * - merge and the last parked word
     - 6
   * - ambient pass of pixel 0
     - 28
   * - eight pixels at 100 cycles
     - 800
   * - filter, candidates and top three, last pixel
     - 12
   * - interpolation of the last pixel's returns and output
     - 24
   * - total, against the specification's 1,100
     - 1,046

The per-stage figures are the budget. Measured figures are recorded with the
run that produced them.

RTL freeze
----------

The base RTL is frozen at commit ee87314, whose last change (the pclk release
of the core reset, Resets above) was asked for by the crossings check of the
first sign-off runs. The frozen design is the one placed and routed in the
first full pass (its run record, First full pass). From the freeze on, an RTL
change needs a reason from a report, a review or a failing test, named in its
commit, and the coverage and mutant runs stay in CI. The outline and pins
that the final drop must keep are in the Integration notes.
