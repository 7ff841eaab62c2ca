Release 1.2
===========

Release 1.2 is release 1.1's function with clock gates at both levels (record g4). Run
v1.2c signed it off at both levels, on the RTL mended by record c1 and with the top's
floorplan and budget stage of record i1. Run v1.2b, from a clean clone of ``66acf6a`` with an empty ``build/``,
passed the partition whole and every own step, and failed the top on its static IR
drop at the line-rate power, which the sign-off command measures from this release on
(CG-4). The partition's ``--release`` run and the top's faults check ran out of disk
space and were repeated alone.

Runs
----

=========================================  ============  =====================================================
Run                                        Commit        Result
=========================================  ============  =====================================================
v1.2a: ``make signoff                      ``fbc0bc6``   both levels built; ``oam_pipe`` SIGNOFF FAIL (28
SIGNOFF_RECORD=--record``, clean clone,                  passed, rtl failed); stopped during the top's run
empty ``build/``
v1.2b: ``make signoff                      ``66acf6a``   ``oam_pipe`` SIGNOFF PASS (29 checks),
SIGNOFF_RECORD=--record``, clean clone,                  ``oam_stamper`` SIGNOFF FAIL (28 passed; ir failed,
empty ``build/``, default thread counts                  faults stopped on a full disk), 17 own steps passed
                                                         and 0 failed, 144 minutes
``signoff run`` with ``--release`` at      ``ba65a54``   SIGNOFF FAIL, 29 passed, faults 5 of 9 (the bench
``oam_pipe``, beside the top's record run                could not be compiled on a full disk)
``signoff run --only faults`` at           ``535e6a1``   PASS, faults 10 of 10 (1204 s) at the top and 9 of 9
both levels, alone, same build                           (452 s) at the partition
``signoff run`` with ``--release`` at      ``535e6a1``   SIGNOFF PASS, 30 checks, lock and record passed,
``oam_pipe``, alone, same build                          28 minutes on ten threads
=========================================  ============  =====================================================

Run v1.2a, at ``fbc0bc6``, built both levels and passed every check of the partition but
one. The sign-off command's RTL comparison read the event counters of ``pipe_regs`` and
the forwarding words of ``histogram`` as memories, since each array was written under
several gated clocks, one for each element, and the reader could not map them::

    ERROR rtl          0 of 1 items passed, 1072 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Commit ``66acf6a`` holds each counter and each forwarding word in a register of its own
generate block, assigned to the array, which changes no function. The one planted fault
whose patch met those lines was moved to them, and the mutant proofs of record m5 that
touch the two files were run again on the new RTL, each at its expected verdict (run
m5b). The layouts came out the same apart from the register names (the top's final DEF
was byte-identical). The mutation check's note from run v1.2a that survivors could not be
tried for equivalence, because of the arrays, is gone in run v1.2 at the partition.

Figures
-------

Recorded figures of run v1.2b (``runs/signoff.csv``), against release 1.1 (run v1.1c, the
ECO levels for the top's figures):

=========================  ================  ================  ================  ================
Figure                     ``oam_pipe`` 1.1  ``oam_pipe`` 1.2  ``oam_stamper``   ``oam_stamper``
                                                               1.1               1.2
=========================  ================  ================  ================  ================
synthesized cells          31,726            31,431            4,579             4,183
cell area                  6,252 um2         6,220 um2         1,448 um2         1,355 um2
setup slack, SS            +60.9 ps          +27.8 ps          +23.6 ps          +42.1 ps
hold slack                 +10.4 ps          +4.4 ps           +17.8 ps          +16.2 ps
power, line-rate window    66.489 mW         45.627 mW         275.768 mW        191.399 mW
wire length                393,051 um        392,102 um        194,674 um        189,518 um
=========================  ================  ================  ================  ================

The partition's hold slack is that of the shift mode at FF, at a packet input (record
g2). Release 1.1's power in the window is that of record g1; its record runs took the
whole run. Goals: partition power at most 49.86 mW and 31,726 cells, top at most
206.82 mW and 4,579 cells, all met (goals 3 of 3 and 7 of 7).

The mutation check drew 30 and 20 mutants at each level. The partition caught 29 and 20,
with survivor 14, bit 20 of an event counter's increment, which the bench's run length
cannot reach. The top caught 28 and 20, with 3 mutants proved to change no output and
survivors 31 and 32 in the parser. With the arrays gone, the command's prover now runs on
these designs, which it could not in record m5. The three survivors are listed in
``signoff/pending`` without a proof.

Last lines of the partition's record run and the top's::

    PASS  faults       9 of 9 items passed, 347 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oam_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    FAIL  ir           2 of 3 items passed, 1878 s
            fail drop/VSS: 2.5648 % (at most 2), 16.2 mV at output3680 (75.087, 0)
    ERROR faults       1 of 10 items passed, 499 s
            error flat_timing_partition_one_net: the project could not be copied: [Errno 28]
            No space left on device
    SIGNOFF FAIL oam_stamper (not signed off): 28 passed; failed: ir, faults; not
    applicable: frozen, antenna, rebuilt, record

The disk filled because the partition's ``--release`` run and the top's faults check
copied the project side by side, beside build folders of earlier runs. The older folders
were removed and the faults checks were repeated alone, each with ``--only faults`` and
its own output folder, on the same build:

    PASS  faults       10 of 10 items passed, 1204 s     (oam_stamper)
    PASS  faults       9 of 9 items passed, 452 s        (oam_pipe)

Every check of both levels has therefore passed on the build of run v1.2b, apart from
the top's IR drop. The partition's ``--release`` run, repeated alone on the same build at
``535e6a1``, passed with the locked limits and the recorded figures compared, and with the
11 own rows of record m5 in ``signoff/pending``::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS oam_pipe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Console output of the record and release runs and the line of own steps are in
``reports/v1.2/``.

What v1.2 did not check
~~~~~~~~~~~~~~~~~~~~~~~

- The top is not signed off, and its ``--release`` run was not made.
- The top's IR fix was tried only on a development build (record g4); no sign-off run
  of the whole top was made on it.
- The bench took 61 s at the partition's record run, against the 40 s that the command
  notes.
- The DRC deck ran on 58 of the partition's 288 windows and 297 of the top's 1,485.

Run v1.2c
---------

Run v1.2c is ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of ``ba8bb59``
with an empty ``build/``, at the default thread counts, started at 16:59 and ended at
20:18, 199 minutes in all. It holds the five RTL mends of record c1 and the top's floorplan without a south
edge row and its budget stage of record i1. Make's second reading of the hand-off views
at the start of the sign-off redid the top's stages from the floorplan, since their
stamps had been taken before the partition's views existed; the flows are deterministic
at a fixed thread count, so the top came out the same.

=========================================  ============  =====================================================
Run                                        Commit        Result
=========================================  ============  =====================================================
v1.2c: ``make signoff`` with               ``ba8bb59``   ``oam_pipe`` SIGNOFF PASS (29 checks),
``SIGNOFF_RECORD=--record``, clean                       ``oam_stamper`` SIGNOFF PASS (30 checks),
clone, empty ``build/``                                  19 own steps passed and 0 failed
``signoff run`` with ``--release`` at      ``5f18fc2``   SIGNOFF PASS, 30 checks, lock and record passed,
``oam_pipe``, same build, beside the                     66 minutes on six threads
top's record run
=========================================  ============  =====================================================

The top's ``--release`` run was not made. Own figures of the run: flat setup +17.5 ps
(func SS, the spine's register-port crossing) and hold +10.6 ps (func FF), shift hold
+3.3 ps (FF); skew 70.7 and 41.7 ps (func), 73.7 and 58.1 ps (shift); the spine 4.5 to
6.0 ps (SS) and 10.7 to 12.5 ps (FF) ahead of the partitions; ``core_clk_out`` +26.3 and
+28.1 ps at the packet port registers; hold cells 3,603 in the partition and 2,958 at the
top; SLVT 0.92% of 170,159 cells; partition utilization 49.8%; channels 9.936 um.

=========================  ================  ================  ================  ================
Figure                     ``oam_pipe``      ``oam_pipe``      ``oam_stamper``   ``oam_stamper``
                           v1.2b             v1.2c             v1.2b             v1.2c
=========================  ================  ================  ================  ================
synthesized cells          31,431            31,083            4,183             4,168
cell area                  6,220 um2         6,304 um2         1,355 um2         1,511 um2
setup slack, SS            +27.8 ps          +45.4 ps          +42.1 ps          +36.8 ps
hold slack                 +4.4 ps           +10.1 ps          +16.2 ps          +15.8 ps
power, line-rate window    45.627 mW         45.567 mW         191.399 mW        191.59 mW
wire length                392,102 um        396,775 um        189,518 um        191,980 um
=========================  ================  ================  ================  ================

The top's cell area grew by the budget stage's cells: it padded 2,239 partition inputs in
the functional pass and 5 scan inputs in the shift pass, since before it the new
partition's packet and bus inputs arrived up to 6.2 ps under their minimum input delays
at FF (worst ``port_min_u_pipe_e2/func/FF``, -6.2 ps at ``in_data[206]``). The top's IR
check passed at the line-rate power with the partitions' own power: the top grid drops
VDD 1.159% and VSS 1.193%, and through the partition 1.420% and 1.443% (``make
ir-total``). The mutation draws left survivor 14 at the partition (bit 20 of an event
counter's increment) and survivor 32 at the top (``g_entry[12].from[0]`` on pipe W2),
which the formats run catches from ``f99b4e5`` (record c1, run c1c). The bench's runs took
87 s at the partition and 81 s at the top, against the 40 s that the command notes.

Last lines of the two record runs::

    PASS  faults       9 of 9 items passed, 387 s
    SIGNOFF PASS oam_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    PASS  faults       10 of 10 items passed, 1201 s
    SIGNOFF PASS oam_stamper: 30 passed; not applicable: frozen, antenna, rebuilt, record

The console output of the record runs, the partition's release run and the line of own
steps are in ``reports/v1.2c/``.
