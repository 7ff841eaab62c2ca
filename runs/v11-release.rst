Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1 (record e1). Run v1.1c is its release run, at
commit ``989b783``, with the fault fix of ``b55ab82`` for the release top's re-run. Runs
v1.1 and v1.1b, below it, came before the ECO top's frozen check could run.

Run v1.1c
---------

Against run v1.1b, commit ``989b783`` gives the ECO top's frozen check a start that it
can take. The ECO top's final layout is the release top's DEF itself, which the check
refuses as its own start ("frozen.start is the final layout itself"), and the release
top's database from the router is of a newer schema than the command reads. The start is
now the release top's DEF read with the release partition's LEF and written again by
OpenROAD (``flow/oam_stamper/release_top_db.tcl``, ``build/top_eco1/release_top.odb``).
The check then compares the release layout with the ECO top's: the netlist, placement,
pins, outline and each of the 17 routing and cut layers. Its ``tool:`` row and the DEF
comparison that stood in for it (``make eco1-top-frozen``) are removed. The bench checks
of record m4 are in this run.

=========================================  ============  =====================================================
Run                                        Commit        Result
=========================================  ============  =====================================================
``make signoff SIGNOFF_RECORD=--record``,  ``989b783``   ``oam_pipe`` SIGNOFF PASS (29 checks),
clean clone, empty ``build/``, default                   ``oam_pipe_eco1`` SIGNOFF PASS (29),
thread counts                                            ``oam_stamper_eco1`` SIGNOFF PASS (30),
                                                         ``oam_stamper`` SIGNOFF FAIL (29 passed, faults
                                                         failed, see below), 24 own steps passed and 0
                                                         failed, 188 minutes
``signoff run`` with ``--release`` at      ``989b783``   SIGNOFF PASS, 30 checks, lock and record passed,
``oam_pipe_eco1``                                        58 minutes on four threads beside the tops
``signoff run`` with ``--release`` at      ``989b783``   SIGNOFF PASS, 31 checks, frozen 21 of 21, lock and
``oam_stamper_eco1``                                     record passed, 53 minutes on eight threads
``signoff run`` with ``--record`` at       ``b55ab82``   SIGNOFF PASS, 30 checks, faults 10 of 10, 77
``oam_stamper``, whole, on the same build                minutes on six threads beside the ECO top's
                                                         release run
=========================================  ============  =====================================================

The recorded figures came out equal to those of run v1.1b at all four levels, so
``runs/signoff.csv`` did not change. The release runs were made on the same build, each
with its own output folder, so that the levels check of the top read the record runs.

The release top's faults check planted 10 faults in copies of the project and failed on
one: the clean run of ``flat_timing_partition_one_net`` stopped with ``[ERROR ORD-0007]
build/top/final.odb does not exist``. The command copies a project of over 3 GB with its
small files and those that the configuration names, and the new start database
(225 MB) took this one over that size, so its copies lacked the routed databases from
which the flat-timing script extracts the parasitics. Commit ``b55ab82`` names both
routed databases under the fault's ``needs``, and the release top's sign-off was run
again whole, with ``--record``, on the same build, beside the ECO top's release run. The
design, its scripts and every other configuration are those of ``989b783``.

=====================================  ===========  =====================================
Part of ``make signoff``               Minutes      Note
=====================================  ===========  =====================================
both designs to GDS and views          27           one job at a time, four threads
second reading of the makefiles        13           redoes the top's views once
partitions side by side                38           seven threads each
tops side by side                      83           ECO top 67, release top 83
own steps                              26           17 of release 1.0, 7 of ECO 1
=====================================  ===========  =====================================

From the partitions' end the ECO partition's release run (four threads) shared the
machine with the tops, and CI's rehearsal (below) with the first half hour of the build.

Frozen figures of run v1.1c:

=====================  =======================================================================
Level                  Frozen check
=====================  =======================================================================
``oam_pipe_eco1``      7 of 7 items; 200 cells added, 64 removed, 0 resized, 0 moved, 647 nets
                       rerouted; placement allows the 64 removed cells and the clock tree the
                       7 added flops by ``frozen.except``
``oam_stamper_eco1``   21 of 21 items: netlist, placement, pins, outline, M1 to M9 and V1 to V8
                       unchanged; 0 cells added, removed, resized or moved, 0 nets rerouted
=====================  =======================================================================

Figures of the own steps in run v1.1c, equal to run v1.1b's: flat ECO design setup
+7.2 ps (func SS), hold +28.6 ps SS and +10.7 ps FF (func), +8.2 ps FF (shift); skew
66.1 and 42.0 ps (func), 55.4 and 60.4 ps (shift); IR VDD 1.839%, VSS 1.877%, VDDPLL
0.610%. Mutants: partitions 30 of 30 and 20 of 20 at both releases; tops 30 of 30 and
19 of 20 (survivor 90, record m3) at both releases.

CI at ``989b783``, on a clean clone with an empty HOME and a niced run beside the build
of run v1.1c: 12 passed, 0 failed, in 24 minutes.

Last lines of the ECO top's release run::

    PASS  frozen       21 of 21 items passed, 370 s
    ...
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS oam_stamper_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Faults and verdict of the release top, in ``make signoff`` and in its re-run::

    ERROR faults       9 of 10 items passed, 958 s
            error flat_timing_partition_one_net: the command fails without the fault:
            [ERROR ORD-0007] build/top/final.odb does not exist.
    SIGNOFF FAIL oam_stamper (not signed off): 29 passed; failed: faults; not applicable:
    frozen, antenna, rebuilt, record

    PASS  faults       10 of 10 items passed, 937 s
    SIGNOFF PASS oam_stamper: 30 passed; not applicable: frozen, antenna, rebuilt, record

The console output of the four record runs, both release runs, the release top's re-run
and the own steps are in ``runs/reports/v1.1c/``.

What v1.1c did not check
~~~~~~~~~~~~~~~~~~~~~~~~

- One ``make signoff`` from a clean clone with SIGNOFF PASS at all four levels. In run
  v1.1c three levels passed there, and the release top passed in a whole re-run on the
  same build after the fault's ``needs`` were mended. No second clean-clone run was made
  at ``b55ab82``.
- The bench's time limit: the record runs reported 42 to 68 s for the twelve runs and the
  release runs 48 and 71 s, beside other runs, against 40 s. The command notes it and
  passes the check.
- The top's DRC deck ran on 297 of its 1,485 windows, as in every run before.

Run v1.1b
---------

Release 1.1 at commit ``47443f7``. Against run v1.1 (``ec66347``) it adds the stamp fix
that keeps parallel readings of the makefiles from remaking a finished partition
(``8d8fd11``), CI's fourth wave and documents. Run v1.1b repeats the whole sign-off from
a clean clone of ``47443f7`` under the project's folder, so that every run compared the
lock.

Runs of v1.1b
~~~~~~~~~~~~~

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

Verdicts of v1.1b
~~~~~~~~~~~~~~~~~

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

Figures of v1.1b
~~~~~~~~~~~~~~~~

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

What v1.1b did not check
~~~~~~~~~~~~~~~~~~~~~~~~

- The top's frozen check by the sign-off command, as above (run in v1.1c).
- The bench's time limit. The partition's release run reported 48 s for the twelve runs,
  the record runs 54 to 61 s, all beside other runs. After the run, on an idle machine
  and one run after another, the release 1.0 bench took 55.4 s and the release 1.1 bench
  with the checks of record m4 57.5 s, against 40 s (``counters`` 20 s of it).
- The bench checks of record m4, added after this run, are not in it. They change only
  the bench hunks of ``eco/eco1.patch``, and were run with the function checks of both
  ECO levels (record m4).
