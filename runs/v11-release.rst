Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1 (record e1), at commit ``47443f7``. Against run
v1.1 (``ec66347``) it adds the stamp fix that keeps parallel readings of the makefiles
from remaking a finished partition (``8d8fd11``), CI's fourth wave and documents. Run
v1.1b repeats the whole sign-off from a clean clone of ``47443f7`` under the project's
folder, so that every run compared the lock.

Runs
----

=========================================  ============  =====================================================
Run                                        Commit        Result
=========================================  ============  =====================================================
``make signoff SIGNOFF_RECORD=--record``,  ``47443f7``   ``oam_pipe`` SIGNOFF PASS (29 checks),
clean clone, empty ``build/``, default                   ``oam_pipe_eco1`` SIGNOFF PASS (29),
thread counts                                            ``oam_stamper`` SIGNOFF PASS (30),
                                                         ``oam_stamper_eco1`` SIGNOFF OPEN (29 passed, frozen
                                                         open), 26 own steps passed and 0 failed, 192 minutes
``signoff run`` with ``--release`` at      ``47443f7``   SIGNOFF PASS, 30 checks, lock and record passed,
``oam_pipe_eco1``                                        41 minutes
``signoff run`` with ``--release`` at      ``47443f7``   SIGNOFF FAIL, 30 passed, frozen failed with the
``oam_stamper_eco1``                                     error below, lock and record passed, 80 minutes
=========================================  ============  =====================================================

The recorded figures came out equal to those of runs v1.0 and v1.1 at all four levels, so
``runs/signoff.csv`` did not change. The release runs were made on the same build, each
with its own output folder, so that the levels check of the top read the record runs.

=====================================  ===========  =====================================
Part of ``make signoff``               Minutes      Note
=====================================  ===========  =====================================
both designs to GDS and views          28           one job at a time, four threads
second reading of the makefiles        14           redoes the top's views once
partitions side by side                42           seven threads each
tops side by side                      81           ECO top 62, release top 81
own steps                              28           19 of release 1.0, 7 of ECO 1
=====================================  ===========  =====================================

Other sign-off runs shared the machine for part of it: the function checks of record m4
(three threads) beside the tops, and the two ECO release runs (six threads each) beside
the release top's last 20 minutes and the own steps. The times are longer than the same
run would take alone.

Verdicts
--------

``oam_stamper_eco1`` passes every check but frozen, which the sign-off command ends in an
error, "frozen.start is the final layout itself". The ECO keeps the release top byte for
byte, which is what the check is asked to confirm. With the release top's database as the
start, the command cannot read it (``incompatible database schema revision 0.139 >
0.129``). Both were tried again with signoff 1.6d on this build and gave the same
errors. The row stands in ``signoff/pending`` with a reason that starts with ``tool:``,
and ``make eco1-top-frozen`` compares the two DEFs in its place. It passed, and its bad
input (one cell moved by a site) failed it, as the own steps require. ``--release``
allows nothing open, so it cannot pass at this level while the row stands.

Last lines of the ECO partition's release run::

    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_beats_per_kcycle=1000 bench_traced_per_kcycle=500
    bench_latency_max_cycles=11 bench_latency_min_cycles=11 bench_cycles=25015
    synth_cells=31726 die_area_um2=26434 core_area_um2=25694 cell_area_um2=6252.1
    wire_length_um=3.9305e+05 power_mw=63.472 period_ns=0.91429 setup_slack_ns=0.06094
    SIGNOFF PASS oam_pipe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Verdict of the ECO top's release run::

    ERROR frozen       0 of 1 items passed, 52 s
    PASS  drc          3 of 3 items passed, 4617 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL oam_stamper_eco1 (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

The console output of the four record runs, both release runs and the own steps' results
are in ``runs/reports/v1.1b/``.

Figures
-------

=============================  ==========================================================
Figure                         Value (run v1.1b)
=============================  ==========================================================
``oam_pipe``                   setup +61.0 ps, hold +10.4 ps, 38,879 cells, 63.4 mW
``oam_pipe_eco1``              setup +60.9 ps, hold +10.4 ps, 39,015 cells, 63.5 mW
ECO 1, frozen                  200 cells added, 64 removed, 0 resized, 0 moved, 647 nets
                               rerouted
``oam_stamper``                setup +23.6 ps, hold +17.8 ps, 262.1 mW
``oam_stamper_eco1``           setup +23.6 ps, hold +17.8 ps, 262.2 mW
flat, ECO 1, ``func``          setup +7.2 ps SS, hold +28.6 ps SS and +10.7 ps FF
flat, ECO 1, ``shift``         hold +8.2 ps FF, skew 60.4 ps FF
IR per rail, ECO 1             VDD 1.839%, VSS 1.877%, ``VDDPLL`` 0.610%
=============================  ==========================================================

What was not checked
--------------------

- The top's frozen check by the sign-off command, as above.
- The bench's time limit. The partition's release run reported 48 s for the twelve runs,
  the record runs 54 to 61 s, all beside other runs. After the run, on an idle machine
  and one run after another, the release 1.0 bench took 55.4 s and the release 1.1 bench
  with the checks of record m4 57.5 s, against 40 s (``counters`` 20 s of it).
- The bench checks of record m4, added after this run, are not in it. They change only
  the bench hunks of ``eco/eco1.patch``, and were run with the function checks of both
  ECO levels (record m4).
