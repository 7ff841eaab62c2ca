Release 1.2
===========

Release 1.2 is release 1.1's function with clock gates at both levels (record g4). It is
not signed off. Run v1.2b, from a clean clone of ``66acf6a`` with an empty ``build/``,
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
