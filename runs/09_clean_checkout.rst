Sign-off from a clean checkout (K1, KF1)
========================================

Release 1.0 needs one ``make signoff`` from a clean checkout, and the
figures of S5 and SF4 came from build folders that were already up to date.
We started both revisions from a fresh ``git clone`` of ac67e72, with no
build folder, side by side and each pinned to eight cores (taskset, cores 0
to 7 and 7 to 14)::

    REVISIONS=base SIGNOFF_ARGS=--record THREADS=8 make signoff     # K1, from 10:43
    REVISIONS=final SIGNOFF_ARGS=--record THREADS=8 make signoff    # KF1, from 10:54

Eight threads is the count at which F5 and FF7 were built, and the flow
repeats exactly only at a fixed count. The two runs share no stage, because
the final revision is laid out from its own synthesis in the base's outline.
Only its sign-off reads the base's final database, as the start of its
[frozen] table, so KF1 signs off after K1's flow has finished.

Repeatability
-------------

Each stage that finished was compared (sha256) with the database in the
build folder that S5 and SF4 signed off. The route's SPEF differs only in
its ``*DATE`` line, and round 1's summary is the same line for line.

.. list-table::
   :header-rows: 1

   * - stage
     - K1 against F5's build
     - KF1 against FF7's build
     - K1 finished
     - KF1 finished
   * - synthesis to the tree (synth.v, floorplan, scan, pdn, place, cts)
     - identical
     - identical
     - 11:05
     - 11:20
   * - global route
     - identical
     - identical
     - 11:34
     - 11:58
   * - detailed route (route.odb)
     - identical
     - identical
     - 14:15
     - 14:54
   * - ECO round 1 (eco1.odb)
     - identical
     - identical
     - 15:08
     - 16:20
   * - ECO round 2 (eco2.odb)
     - identical
     - identical
     - 16:03
     - 17:11
   * - ECO round 3 (eco3.odb)
     - identical
     - identical
     - 17:06
     - 17:56
   * - ECO round 4 (eco4.odb)
     - identical
     - \-
     - 17:50
     - \-
   * - finish and GDS (final.odb, final.gds)
     - identical
     - \-
     - 17:55
     - \-

Detailed route took 2 h 41 min for the base and 2 h 56 min for the final
revision with both runs sharing the machine, against 2 h 19 min for F5's
route. Rounds 1 to 3 of the base took 53, 55 and 63 minutes with their
extractions, and rounds 1 and 2 of the final revision 1 h 26 min and 51 min. FF7's round 1
had run at 7 threads and came out the same.

Status
------

K1's flow step passed at 17:55: the base's final database and GDS from the
clean checkout are byte for byte F5's, which S5 signed off. Its ``signoff
run`` started then. By 18:27, 24 of its groups had passed, among them
slack (57 of 57 items), clocks, gatesim and LVS (12 of 12), and none had
failed, but DRC takes most of the run's 1.8 hours and the session ends
before it. KF1 was in round 4, with rounds 4 to 7, the finish and its
sign-off still to run (about six hours and 1.8 hours).

Both runs stop at the session's end. The clone and its build folder are
left under /var/cache. If they are still there, the next session runs the
same two commands in the same clone. The Makefile rebuilds a stage only
when its inputs' content changes, so K1 goes straight to its sign-off and
KF1 resumes at its first round without a database. The last database
written before the stop is checked against its log first, because a stage
killed while writing could leave a partial file.
