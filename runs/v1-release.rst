Release 1.0
===========

Release 1.0 is the block at commit ``1361dcc``. It follows run t4 with two changes to the
design: the histogram's read in a forwarded update's slot (record f2) and the partition's
``scan_out`` buffers placed at their pins, which the top's slew check needed after the
partition was rebuilt. The bench gained the ``counters`` run (record f2).

Runs
----

=========================================  ============  =====================================================
Run                                        Commit        Result
=========================================  ============  =====================================================
``make signoff SIGNOFF_RECORD=--record``,  ``1361dcc``   SIGNOFF PASS at both levels (28 and 29 checks, lock
clean clone, empty ``build/``, default                   not applicable), 19 own steps passed, 0 failed, in 75
thread counts                                            minutes
``signoff run signoff/oam_pipe.toml``      ``8669654``   SIGNOFF PASS, 30 checks, lock passed, 16 minutes
``--release``
``signoff run signoff/oam_stamper.toml``   ``8669654``   SIGNOFF PASS, 31 checks, lock passed, 34 minutes
``--release``
=========================================  ============  =====================================================

The clean clone stood outside the project's folder, so its two whole runs could not read
the locked limits and report the lock check as not applicable. The release runs were made
from a second clone at ``8669654`` on the same ``build/``. Against ``1361dcc`` it adds the
sign-off figures that the first run recorded (``runs/signoff.csv``), documents, run
records, the pictures and their scripts, the PLL report's heading and the access-lane
proof, and nothing that the flow or the sign-off configuration reads besides the
recorded figures. The release runs compared the lock and passed it.

A first partition release run from that clone at ``6f3b06f``, before the recorded figures
were committed, failed only its record check against run t4's figures
(``setup_slack_ns: 0.060967, recorded as 0.042252``), and was repeated at ``8669654``.

Last lines of the partition's release run::

    PASS  faults       7 of 7 items passed, 155 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_beats_per_kcycle=1000 bench_traced_per_kcycle=500
    bench_latency_max_cycles=11 bench_latency_min_cycles=11 bench_cycles=25015
    synth_cells=31720 die_area_um2=26434 core_area_um2=25694 cell_area_um2=6238.1
    wire_length_um=3.8984e+05 power_mw=63.442 period_ns=0.91429 setup_slack_ns=0.060967
    hold_slack_ns=0.010387 timed_endpoints=62470 exceptions=0 excepted_endpoints=0
    SIGNOFF PASS oam_pipe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Last lines of the top's release run::

    PASS  faults       10 of 10 items passed, 663 s
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_beats_per_kcycle=1000 bench_traced_per_kcycle=500
    bench_latency_max_cycles=11 bench_latency_min_cycles=11 bench_cycles=25015
    synth_cells=4579 die_area_um2=1.4297e+05 core_area_um2=1.4282e+05 cell_area_um2=1448.3
    wire_length_um=1.9467e+05 power_mw=262.08 period_ns=6.4 setup_slack_ns=0.023587
    hold_slack_ns=0.017784 timed_endpoints=18052 exceptions=20 excepted_endpoints=871
    max_delays_ns=14.914 latency_spread_cycles=0
    SIGNOFF PASS oam_stamper: 31 passed; not applicable: frozen, antenna, rebuilt

Figures
-------

The README's table of targets is from this run. The pictures were drawn from a working
build made at eight threads, whose ``final.def`` at both levels and flat timing reports are
byte-equal to the release build's (four threads). The release runs' output, the own steps'
results and the PLL report are in ``runs/reports/``.

===============================  =====================================================
Figure                           Value
===============================  =====================================================
partition, sign-off              setup +61.0 ps, hold +10.4 ps, 38,879 cells, 6,238.1 um2
top, sign-off                    setup +23.6 ps, hold +17.8 ps, 12,329 cells, 1,448.3 um2
flat, ``func``                   setup +7.2 ps SS, hold +28.6 ps SS and +10.7 ps FF
flat, ``shift``                  hold +28.6 ps SS and +8.2 ps FF
hold cells                       partition 2,683 (188.8 um2), top 1,269 (98.2 um2)
IR per rail                      VDD 1.84%, VSS 1.88%, ``VDDPLL`` 0.61%
===============================  =====================================================

The mirrored partitions
-----------------------

Flat timing reports every place in both modes at SS and FF, and each place meets setup,
hold, its clock offset and its partition minimums (``build/flat/*.checks``). The
floorplan check holds the mirrored copies on the top's tracks and rows, and fails on
``tests/cases/shifted_partition.def``.

The DRC deck of the top's sign-off ran on 297 of the die's 1,485 windows. Of these, 71 fell
on the mirrored east partitions (``u_pipe_e1`` 39, ``u_pipe_e2`` 32), 67 on the west ones
(``u_pipe_w1`` 27, ``u_pipe_w2`` 40) and 159 on the spine, bands and channels
(``make drc-windows``). None reported a violation in a judged rule.

The top's LVS check traced the GDS's metal and vias to the cells' and the partitions' pins,
with the partitions taken at their pins and not checked inside: 0 of 17,410 nets open, 0
shorts, and 0 of 4,847 ports without a label. Its report gives no count per place. In the
routed DEF each of the four partitions has all of its 1,332 signal pins on a net of the
top, and the open and short checks cover those nets, but no report splits them by place.
ASAP7 has no LVS deck, so no device was extracted.

What was not checked
--------------------

- The partitions' insides at the top, which the partition's own run covers.
- The DRC deck's other 1,188 windows.
- The access-lane mutant of the top, which the sign-off draw still lists as a survivor;
  it is proved under the bus rule from a start of zeros only (record m3).
