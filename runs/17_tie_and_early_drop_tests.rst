Tie and early-drop tests
========================

Each of two one-line changes to the RTL changes the return beats at the
ports of rgs. The tests below show each one. The RTL is unchanged.

The changes
-----------

- ``rgs_peak.sv``, line 571: ``second.centre > first.centre`` becomes
  ``>=``. The peak engine takes two candidates from one group of four bins
  in the same cycle. After the first has opened or replaced the open
  target, the second one replaces it when its f is equal. Specification,
  Peak engine, step 5, says that a candidate with the same f as the open
  target is dropped.
- ``rgs_staging.sv``, line 202: the line that clears ``tile_active`` is
  deleted. ``tile_active`` then stays set once the first tile has begun.
  Ingest hands over a dropped entry when a tile ends inside its gate 0.
  With the line deleted, that entry is taken as the drop of a begun tile,
  which frees the buffer of the tile before it. If the peak engine is still
  reading that buffer, because ret_ready is low, the next tile but one is
  merged into it and the engine reads the new tile's bins. The test of it
  therefore holds ret_ready low.

The tests
---------

Both scenarios come from ``model/make_vectors.py``, each on a seed of its
own (14 and 15). Run again, the generator gives the other scenarios byte
for byte as committed.

- ``ties`` is one tile with the seam scenario's settings: single-bin
  spikes, a two-tap filter, N = 60,000, SEPARATION 9, unit factors. Spikes
  three bins apart put candidates at bins 4m and 4m + 3 of one group. The
  generator adjusts each raw count until the corrected height is exact, and
  it checks the candidates, their f and the targets against the model.
  Pixels 0 and 7 tie inside a group after the first candidate opened a
  target. Pixel 7 lies in gate 2. Pixel 1 ties after the first candidate
  closed a target, pixel 2 after it replaced a weaker one, and pixel 6 has
  two such pairs. Pixel 3 ties with the open target from the next group.
  Pixel 4 ties in the second candidate of a group whose first is weaker.
  Pixel 5 is the control: there, a second candidate one count stronger
  replaces the first. The overlap run streams ``ties`` after ``seam``.
- ``early_drop`` is four tiles. Tile 0 has a target inside gate 0 of every
  pixel. Tile 1 ends on beat 5. Tile 2 is clean, and tile 3 has no target
  below bin 100. The generator checks that replacing any one pixel's gate 0
  of tile 0 by tile 3's changes that pixel's kept targets. The new
  ``test_early_drop`` holds ret_ready low from the first beat. hist_ready
  must then stay 0 for 2,000 cycles, with the stream stopped inside gates
  0 to 3 of tile 3: tile 0 holds buffer 0 and tile 2 buffer 1, so gate 0 of
  tile 3 must wait for buffer 0. Then ret_ready goes high and every return
  beat is compared. The dropped_shots run performs this test after its own.

The final revision's patch (``eco/final.patch``) was built again on the new
generator and bench. Its hunks are the same, with new line numbers, and
its two lists carry the new scenario and test. ``scripts/final_source.sh``
applies it with no offset and generates both scenarios from the final
model, which passes them.

Runs
----

All runs are ``signoff run``. B17, M17a, M17b and FB17 ran at four
threads, on clones of the working tree with these changes, and F17 and
G17 ran in the working tree at bff5bdb:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
   * - B17
     - as committed
     - ``--only design,bench``: bench 16 of 16 items pass
   * - M17a
     - line 571 of ``rgs_peak.sv`` with ``>=``
     - bench 15 of 16: the overlap run fails on ``ties``, with six errors
   * - M17b
     - line 202 of ``rgs_staging.sv`` deleted
     - bench 15 of 16: the dropped_shots run fails in ``test_early_drop``
   * - F17
     - as committed (bff5bdb)
     - ``-j 8 --only lock,design,bench,mutants,coverage``: 5 passed. Lines
       99.852%, branches 99.049%. Mutants 28 of 30, and 16 of 20 in
       control, with the same six survivors as in run record 15
   * - G17
     - as committed, synthesized by ``make synth``
     - ``-j 8 --only gatesim``: all twelve runs pass on the synthesized
       netlist, from three random starts and from all ones. The final
       netlist item is an error: this machine holds no routed database
       (``there is no file build/rgs/final.odb``), so the new tests have
       not run on the final netlist
   * - FB17
     - the final revision (``make final-source``)
     - ``signoff run signoff/rgs_final.toml --only design,bench``: bench
       16 of 16 items pass; latency 1,037 cycles

M17a's first error, on pixel 0, is the second candidate of the group
taken in place of the first::

    ERROR at 228214.552 ns: tile 0 return beat 0: expected 00000000480001900 (last 0 empty 0 tile 0 pixel 0 index 0 range 144 amplitude 6400), got 00000000600001900 (last 0 empty 0 tile 0 pixel 0 index 0 range 192 amplitude 6400)

M17b fails on the stall and then on the data. Tile 3 is merged into
buffer 0 while the engine still has pixels 2 to 7 of tile 0 to read::

    ERROR at 298294.232 ns: with ret_ready held low, hist_ready was 0 for 0 cycles at beat 3079; it must stay 0 inside gates 0 to 3 of tile 3 (beats 2055 to 2566), because both tile buffers are full after the early end of tile 1
    ERROR at 299227.640 ns: tile 0 return beat 3: expected 00000080710003fd0 (last 0 empty 0 tile 0 pixel 2 index 0 range 226 amplitude 16336), got 00000685ec00033b0 (last 0 empty 0 tile 3 pixel 2 index 0 range 3032 amplitude 13232)

On the committed RTL, ``test_early_drop`` prints ``hist_ready 0 for 2000
cycles at beat 2314 of 3079``.

The twelve runs together took 4.554 s of simulation in B17 (figure
rtl_simulation_s), against 4.094 s in the same run at 146662e, before
the new tests.

CI
--

``.ci/run`` in a fresh clone of 6ef5085, with an empty HOME and eight
threads, printed ``ci: 15 passed, 0 failed``. Its function step passed
bench 16 of 16 items, coverage 5 of 5 and mutants 2 of 2.
