Configuration once per packet, the packet end and beat 3
========================================================

Five cases broke rules of the specification and the interface specification with legal
input on the RTL of run v1.2b (``8d2b0c9``). Cycles below are core cycles at the ports of
``oam_pipe``, with cycle 0 the cycle in which the packet's ``sop`` beat is at ``in_*``.

Cases and causes
----------------

=====  ===========================================  ==============================================================
Case   Rule broken                                  Cause in the RTL
=====  ===========================================  ==============================================================
1      a configuration write is atomic (Interface   ``record_builder`` built the node ID, interface ID and wide node
       specification, Requests that meet); a        ID words from the live registers. The realigner places a record
       ``NODE_ID`` write with ``bus_req`` in cycle  that crosses a beat boundary in two cycles, so it read them twice
       7 gave a record with bytes of both values
2      the same; a ``MATCH`` write in cycle 0 gave  ``pipe_parser`` compared the TLV keys of each beat with the live
       ``OPT_LATER`` for one TLV of each value, or  ``MATCH`` as that beat passed the port stage, so the beats of one
       no record under either value                 packet met different values
3      the same; a ``CTRL`` write in cycle 6        ``stamp_en`` was read at the judgement, ``bin_shift`` one cycle
       counted the packet in the bin of the old     later as the bin was registered, and ``hist_en`` one more cycle
       scale under the new ``hist_en``              later in the histogram
4      a byte past the packet's end holds no TLV    class and type bytes past the end compared as zero
       (Error cases); with ``MATCH`` = 0 a 30-byte  (``match_zero``), so they matched a ``MATCH`` byte of zero
       packet counted ``MALFORMED``
5      every accepted window stamps correctly       the beat groups of five modules were sized from the last TLV
       (Insertion, decision rule 1); at 160 bytes   start alone, 3 groups up to 190 bytes, while the record reaches
       output beat 3 started with option header     byte 192 from a 151-byte window and the option header from 183:
       bytes; at 190 a packet that ended inside     beat 3 was taken whole from the shifted data and an ``eop`` in
       its option header was stamped                beat 3 escaped the option-end test
=====  ===========================================  ==============================================================

Mends (``31f3854``)
-------------------

- The record's node ID, interface ID and wide node ID are held with its other fields at
  ``dec_sop``.
- ``MATCH`` is taken with the ``sop`` beat at the parser's port stage and held for the
  packet's later beats.
- ``CTRL`` is read once, at the judgement: ``hist_en`` and ``bin_shift`` are registered
  with the decision, and the update carries ``hist_en`` to the histogram.
- A class or type byte past the packet's end never matches.
- The beat groups cover ``START_LAST + 43``, the last byte that the option header and the
  largest record can reach: 3 groups and 11 cycles up to a 150-byte window, 4 groups and
  12 cycles from 151 (specification, Latency and throughput). The built window of 128
  bytes keeps 3 groups and 11 cycles.

The reference model reads a byte past the packet's end as no match, follows a
configuration write as either value for every packet in flight, and takes the window as a
parameter.

Tests
-----

The runs ``formats`` (cases 1, 2, 4) and ``histogram`` (case 3) of the sign-off bench,
and ``make bench-window`` at 160 and 190 bytes (case 5), each fail on ``8d2b0c9`` and
pass on ``31f3854`` (seed 1; seeds 2 to 4 fail in the same trials before the mend). The
write cases sweep the packet's ``sop`` over 24 offsets around the write's request in both
directions, so they do not rest on one length of the register port's crossing. Lines of
the failing runs on ``8d2b0c9``::

    pipe 1 output cycle 10341: data differs; ... first byte 0 of the beat: expected 09, seen f6
    pipe 1 OPT_LATER after MATCH writes in packets: read 00000037 at 400a, expected 00000035
    pipe 1: CTRL written 00000023 in a packet (lead 10): bin 8 counted 1 and bin 11 0,
      expected no count or one in bin 11
    pipe 1 register 0000000d: read 0000001e at 400d, expected 0000001b   (MALFORMED)
    window 160: sop latency 11 cycles, specified 12

Each node ID and ``MATCH`` sweep catches its case at one offset of 24 (in both
directions), and the first ``CTRL`` form in one trial of 48; the sweep is wide enough for
a crossing several cycles longer or shorter. ``make bench-window`` sends no register
writes and no cut packets, so case 2's form with the old key's option in beat 2 runs only
at 128 bytes, with that option at byte 118.

Bench times on ``31f3854`` (``make bench``, seed 1): 81.9 s for the twelve runs, against
74.6 s before, with ``formats`` 4.2 to 7.2 s and ``histogram`` 5.0 to 6.6 s.

Runs on the mended RTL
----------------------

=============================================  ================================================================
Run                                            Result
=============================================  ================================================================
c1a: sign-off of ``oam_pipe``, whole, at       SIGNOFF PASS, 30 checks (record compared, unchanged figures
``31f3854``, working build, four threads       within its tolerance), 65 minutes; the bench then lacked the new
                                               tests; mutation survivor 14 of the draw as in run v1.2b
c1b: sign-off of ``oam_stamper`` at            SIGNOFF PARTIAL, 27 checks run, all passed, 37 minutes; bench
``2aaf0b5`` with the mended RTL and the new    17 of 17 (73 s of runs), one mutation survivor (32, below). IR,
tests, same build, all checks but ``ir``,      DRC and faults were left out, since the top's floorplan fix
``drc`` and ``faults``, six threads            (record i1) was not yet in
c1c: sign-off of ``oam_stamper`` at            SIGNOFF PARTIAL, 5 checks run, all passed, 22 minutes on four
``7c558f6``, ``--only lock,design,bench,``     threads; bench 17 of 17 (79 s of runs), mutants with no survivor
``mutants,coverage``                           in the same draw
c1d: sign-off of ``oam_pipe`` at               SIGNOFF PARTIAL, 5 checks run, all passed, 8 minutes on twelve
``1339f37``, the same five checks              threads; bench 15 of 15, mutants with survivor 14 as before
=============================================  ================================================================

Run c1b's top draw no longer leaves survivor 32 of run v1.2b (``match_zero[2]``, whose
logic is gone). Its survivor 32 is run v1.2b's survivor 31, the walk's entry into
position 12 of a beat from position 0 on pipe W2 (``g_entry[12].from[0]``), now at
``rtl/pipe_parser.sv:248``. The formats run sends every jump from the lower to the
upper half of a walked beat on every pipe from commit ``f99b4e5`` (a TLV at byte 62
with a length of 41 to 44 and the option, or a TLV ahead of it, at byte 110 among them);
with this mutant on pipe W2 it fails (output byte 15, the NSH length, 1c where 22 is
expected), and run c1c's draw leaves no survivor.

The release run of both levels on the mended RTL with the top's IR fix (record i1) is
run v1.2c (``runs/v12-release.rst``).
