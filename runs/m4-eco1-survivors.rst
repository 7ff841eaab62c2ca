Mutants, draws of other seeds at ECO 1
======================================

The sign-off command's mutation draw at ``oam_pipe_eco1`` catches 30 of 30 and 20 of 20.
Draws with ``--seed`` 2, 3 and 4 (record e1) left eight survivors, all in logic that
release 1.0 and ECO 1 share. The bench on the patched copy now catches six of them. The
other two change no output that the specification allows to differ. Release 1.0's bench
in ``tb/`` is frozen with its release, so the new checks are in the bench hunks of
``eco/eco1.patch``. The RTL hunks are unchanged, and so is every layout of release 1.1.

==========  =====================================================  ==========================  ============================================
Mutant      Place                                                  Why the bench missed it     Test now
==========  =====================================================  ==========================  ============================================
s2, 95      ``histogram.sv:193``, ``clear_addr[4]`` inverted       each clear started at       ``histogram``: three rounds of clears at
            while idle or draining                                 word 0 in the words the     varied start cycles, after loading the first
                                                                   bench read, by chance       and last word of every counter memory
s3, 3       ``histogram.sv:296``, ``update_enter`` stuck at 0      no table read met an        ``histogram``: 16 table reads into a stream
            in ``table_grant``                                     update in the same cycle    of one lookup every two cycles, with
                                                                                               ``HIST_DROP`` and the counter exact after
s4, 17      ``pipe_parser.sv:117``, ``match_zero[2]`` stuck at 1   no key ran into the         ``formats``: TLV starts from 22 to 126 cut
                                                                   unused bytes of the last    0, 1 and 2 bytes into the key, the key
                                                                   beat                        carried on past the end, under three
                                                                                               ``MATCH`` values, and no option expected
s4, 22      ``pipe_parser.sv:113``, ``!port_eop`` stuck at 0       as for 17                   as for 17
s4, 20      ``pipe_parser.sv:243``, ``pre_target[21]`` stuck at 0  a jump 32 bytes past        ``formats``: jumps from every second-beat
                                                                   byte 126 came 1 time in 16  start landing 4, 8, 16 and 32 bytes past
                                                                                               byte 126, over a look-alike option there
s4, 94      ``pipe_parser.sv:366``, ``walk_age == 3`` inverted     no cut option header was    ``formats``: four pairs a pipe of a cut
                                                                   followed at once by a       one-beat packet and, with no idle cycle, a
                                                                   two-beat packet             two-beat packet; the first stays malformed
s2, 102     ``realigner.sv:291``, reset of ``stage_valid``         proved below                none
s4, 98      ``pipe_regs.sv:93``, ``request_valid`` inverted in     proved below                none
            ``remote_wait``
==========  =====================================================  ==========================  ============================================

Each of the six was put by hand into a scratch copy of the patched RTL, in all four pipes.
The bench before this change passed all six. The new bench failed each in the named run,
for example ``pipe 1 HIST_DROP after table reads in traffic: read 2b, expected 27`` (3)
and ``pipe 1 first word after clear 0: read 00010001, expected 00000000`` (95), and
passed the unchanged design. The reference model now reads the unused bytes of a
packet's last beat as zero when it compares a TLV key, since they are no part of the
packet.

The two left:

- 102. ``stage_valid`` is loaded from ``slot_valid``, which is zero from the first reset
  edge because ``beat_valid`` and ``spill_need`` reset. Without its own reset it is zero
  after three cycles of reset, ``out_valid`` resets all along, and a pipe's reset lasts
  at least 70 core cycles, also after a loss of lock.
- 98. The mutant sets ``remote_wait`` a cycle late and keeps it after the access. The flag
  only gates ``hist_ack``, which comes five or more cycles after the request, and the bus
  carries one access at a time, with ``bus_req`` a one-cycle pulse that the bridge follows
  with nothing until ``bus_done``. ``bus_ack`` and ``bus_rdata`` cannot differ.

Neither is proved by a tool, so both stay survivors of their draws.

Results
-------

Run m4 is the sign-off command's lock, design, bench, mutants and coverage checks at both
ECO levels, and its mutants check at ``oam_pipe_eco1`` with ``--seed`` 2, 3 and 4, on the
patch committed with this record:

===============================  ==========================  ==========================
Draw                             All modules (of 30)         Control logic (of 20)
===============================  ==========================  ==========================
``oam_pipe_eco1``, own draw      30, 100%                    20, 100%
``oam_pipe_eco1``, seed 2        30, 100%                    19, 95% (102)
``oam_pipe_eco1``, seed 3        30, 100%                    20, 100%
``oam_pipe_eco1``, seed 4        30, 100%                    19, 95% (98)
``oam_stamper_eco1``, own draw   30, 100%                    19, 95% (90, record m3)
===============================  ==========================  ==========================

Coverage at ``oam_pipe_eco1`` stays at 100% of lines and 210 of 211 branches. The new
cases add 4,164 cycles to the bench's 470,469 (0.9%). The twelve runs took 61 s together
in the partition's check on a machine running two top sign-offs, against 53 to 64 s for
the bench before the change under similar load.

Open
----

- No clear in the bench meets updates in flight, so the half of the ``HIST_CLEAR`` rule
  that lets them finish first is not tested (the branch at ``histogram.sv:193`` that
  coverage lists).
- Mutant 95 is caught only by a clear that happens to start while its bit is set, about
  one clear in two. The bench makes twelve such clears.
- The specification does not say whether a TLV whose class or type bytes lie past the
  packet's end can match a zero byte of ``MATCH``. The design reads those bytes as zero
  and the model does the same, and the new cases avoid the question.
- The partition's port table gives no minimum low time for ``rst_n``. The argument for
  102 rests on the top's reset rules.
