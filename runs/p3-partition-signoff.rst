Partition, whole sign-off run
=============================

The routed partition of record p2 was run through the whole sign-off of ``oam_pipe`` in
both modes. A first whole run failed two checks. The first was gatesim, from one random
start: after the reference clock stopped, the pll run expected the pipes in reset six
cycles later, while the PLL model was still running the last burst of seven output cycles
that it ends before dropping lock. The bench now takes the clock as stopped only after
lock has had time to fall, and every run passes from three random starts. The second was
record, which needs the figures written once. The run after that, with ``--record``,
gave the first pass of the partition.

::

    PASS  slack        36 of 36 items passed, 152 s
    PASS  routing      6 of 6 items passed, 474 s
    PASS  gatesim      22 of 22 items passed, 708 s
    PASS  ir           2 of 2 items passed, 740 s
    PASS  drc          3 of 3 items passed, 750 s
    PASS  mutants      2 of 2 items passed, 786 s
    SIGNOFF PASS oam_pipe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The whole list of checks is in ``runs/reports/oam_pipe_signoff.txt``, and the figures in
``runs/signoff.csv``.

==============================  ====================
Figure                          Value
==============================  ====================
setup slack                     +45.8 ps
hold slack                      +8.9 ps
clock latency                   210 ps
clock skew                      14.9 ps
port register skew              8.7 ps
clock slew (TT)                 27.7 ps
utilization                     49.8%
power at the workload           64.0 mW (41.3 mW SRAMs, estimate)
static IR drop                  0.25% (1.55 mV)
router and DRC markers          0 (35,940 of the rules stock blocks break)
synthesized cells               31,839
wire length                     393,490 um
==============================  ====================

Not judged here: antennas (the kit has no rules), flat timing with the top, and the
partition's Liberty against its layout. The power and IR figures rest on the typical-only
SRAM views and the locked per-macro power, so they are estimates. The IR drop is the
partition's share fed at its own M6 pins; the top's share is added when the top is run.
