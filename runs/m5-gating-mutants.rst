Mutants of the clock-gated RTL
==============================

Release 1.2 puts clock gates into the units of both levels, and design review CG-5 asks
for the sign-off command's mutation check with its own draw and with seeds 2 to 4 on that
RTL before the layout is closed. Run m5 is these eight draws on the RTL of commit 440c69a
with the bench as locked, and the project's own proofs of the survivors. Neither the RTL
nor the bench was changed.

Draws
-----

Each draw ran alone with ``--only mutants``, the partition's own draw and seed 2 on four
threads and the others on three, on a machine shared with other jobs.

===========  ==========  ===================  =====================  ======================  ======
Level        Draw        All modules (of 30)  Control logic (of 20)  Survivors               Time
===========  ==========  ===================  =====================  ======================  ======
oam_pipe     own         30, 100%             19, 95%                99                      358 s
oam_pipe     seed 2      29, 96.7%            18, 90%                3, 97, 103              385 s
oam_pipe     seed 3      29, 96.7%            17, 85%                19, 90, 99, 104         506 s
oam_pipe     seed 4      28, 93.3%            19, 95%                6, 9, 98                545 s
oam_stamper  own         26, 86.7%            19, 95%                9, 12, 25, 27, 105      578 s
oam_stamper  seed 2      26, 86.7%            17, 85%                0, 4, 14, 20, 98, 100,  624 s
                                                                     109
oam_stamper  seed 3      28, 93.3%            16, 80%                4, 16, 94, 102, 105,    650 s
                                                                     106
oam_stamper  seed 4      26, 86.7%            18, 90%                4, 9, 11, 17, 107, 108  496 s
===========  ==========  ===================  =====================  ======================  ======

Every draw meets the bars of 85% and 70%. The top's own draw and seeds 2 and 4 catch 26
of 30, one more than the bar needs. The command judged none of the 35 survivors further. Every report says::

    note: survivors were not tried for equivalence: the design has a loop or a cell that the
    prover cannot model; see .../mutants/proofs/proof_model.log
    note: survivors were not tried for differences that no output uses: the design has a cell
    that cannot be modelled, $mem_v2

and the model log ends with ``Cannot find the model for subcircuit $mem_v2``. The register
arrays of the histogram and the register block (``forward_word``, the write controls,
``event_count``) become memory cells, since their elements load through gates of their
own. The command therefore replaces or sets aside no survivor in this release, and each
one below was judged by the project's own miters.

Own miters
----------

Every survivor is a patch in ``tests/proofs/mutants/`` that makes the mutant in one RTL
file and renames its module. ``make -f tests/proofs/mutants.mk mutant-proof-CASE`` builds a
miter of the original and the mutant and runs SymbiYosys 0.68 (Yosys 0.69 with
``read_slang``, ABC ``scorr`` and ``pdr``). The units upstream of the mutated one are one
instance that feeds both sides. The mutated unit and the units after it are a pair, and
every output of the pair is compared in every cycle, except the few read only inside the
pair (``cur_index``, ``ev_frame_err``, the decision fields and the record fields). The
rest of the level is the same logic on both sides and receives only compared outputs, so
equal compared outputs give equal outputs of the level from the same start.

Inputs are free in every cycle, and every register starts at 0 as in the command's rule.
Each clock gate becomes the load enable of its registers (``formalff -declockgate``), and
the register arrays stay registers. The six SRAMs are cut out as in record m3. Their read
data is free in every cycle, the mutant's side reads what the original reads, and the pins
are compared wherever the macro takes them (``ce`` always, ``we`` and the address with
``ce``, the write data with both). The datapath miters are written by
``tests/proofs/datapath_miters.py``.

Three rules are assumed where a case needs them. For each, a run without the rule finds a
difference.

=================  ========================================  ==============================  =================
Rule               Source                                    Assumption                      Cases
=================  ========================================  ==============================  =================
functional mode    the command's ``[[inserted]]`` hold       ``scan_en`` at 0                pipe s2 103,
                                                                                             pipe s4 98,
                                                                                             top s3 102,
                                                                                             top s4 108
reset length       Interface specification, section          ``rst_n`` low for at least 2    top s3 4 (2),
                   "Minimum reset length" (70 core cycles)   or 3 cycles once asserted       pipe s2 103 (3)
pipe register bus  Interface specification, section          as in record m3                 pipe s4 98
                   "Pipe register bus"
=================  ========================================  ==============================  =================

The other proofs hold with ``scan_en`` free. Two controls must differ and do: mutant 1 of
the partition's own draw (``access_we`` stuck at 0 in the zero reply, which the
``histogram`` run catches) at step 4, and a register block that answers a write with read
data at step 3.

The first form of the miters proved the histogram control too. The SRAM stand-ins left
their read data undriven, which the frontend tied to 0, and the register arrays were read as
memories whose write ports under different gated clocks the mapping did not keep. The read
data now comes from ``$anyseq``, the arrays are read with ``--no-implicit-memories``, and
every result below is from the mended form.

Survivors
---------

The 30 cases of ``mutants.mk`` ran together with ``-j 4`` in 20 min 17 s. Times are those of
that run.

=============  ===========================================================  =====================================
Mutant         Change                                                       Disposition
=============  ===========================================================  =====================================
pipe own 99    ``index_count`` resets to 1                                  proved, input and realigner, 166 s
pipe s2 3      ``dec_place[5][7]`` stuck at 0 in ``rec_place[5][9]``        proved, builder, 9 s
pipe s2 97     reset write of ``keep_memory[0]`` in every cycle             proved, histogram, 8 s
pipe s2 103    ``stage_valid`` without reset                                proved, datapath, 1,089 s
pipe s3 19     bound 36 read as 37 in ``ctx_keep[0][18]``                   proved, parser and realigner, 38 s
pipe s3 90     reset write of ``event_count[2]`` in every cycle             proved, register block, 5 s
pipe s3 99     ``port_valid`` stuck at 1 in ``sop_now``                     proved, input and parser, 64 s
pipe s3 104    ``take_memory[3]`` without reset                             proved, histogram, 36 s
pipe s4 6      clock inverted at the gate of ``event_count[6]``             changes an output, pending
pipe s4 9      address bit 2 inverted at table way 1's pin                  proved, histogram, 12 s
pipe s4 98     ``request_valid`` inverted in ``remote_wait``                proved, register block, 8 s
top own 9      test enable of ``forward_word[0]``'s gate stuck at 1         proved, histogram, 40 s
top own 12     ``ce_in`` stuck at 1 at table way 1's macro                  argued below
top own 25     ``walk_age[0]`` stuck at 0 in line 2's hit                   proved, input and parser, 21 s
top own 27     bit 2 of ``group_count``'s next value stuck at 0             proved, input and parser, 17 s
top own 105    ``keep_forward[3]`` loads in reset with ``read_busy[3]``     proved, histogram, 42 s
top s2 0       ``dec_rotate[3]`` stuck at 1 in ``rec_place[7][10]``         changes ``out_data`` (step 19),
                                                                            pending
top s2 4       ``ctx_overflow`` stuck at 0                                  changes ``out_data`` (step 12),
                                                                            pending
top s2 14      ``ref_clk`` inverted at the PLL                              changes an output, pending
top s2 20      ``dec_rotate[8]`` stuck at 1 in ``rec_place[5][13]``         changes ``out_data`` (step 11),
                                                                            pending
top s2 98      ``access_table`` stuck at 1 in ``null_grant``                changes ``acc_ack`` (step 4), pending
top s2 100     ``group_count`` wraps                                        proved, input and parser, 69 s
top s2 109     reset write of ``keep_memory[3]`` in every cycle             proved, histogram, 9 s
top s3 4       ``ev_frame_err`` without reset                               proved, input and register block,
                                                                            32 s
top s3 16      ``ref_clk`` inverted at the PLL (as top s2 14)               changes an output, pending
top s3 94      ``take_forward[3]`` without reset                            proved, histogram, 65 s
top s3 102     target compare stuck at 1 in pipe 2's request copy           proved, fan-out and pipe 2's register
                                                                            block, 8 s
top s3 105     reset write of ``event_count[6]`` never                      changes ``bus_rdata`` (step 4),
                                                                            pending
top s3 106     ``ack_matches`` ignores the tag                              argued below
top s4 4       ``reg_clk`` inverted in the register domain's clock mux      changes an output, pending
top s4 9       address bit 4 stuck at 0 at counter memory 1's pin           changes an output, pending
top s4 11      first stage of the bridge's busy synchronizer stuck at 0     changes an output, pending
top s4 17      ``ce_in`` stuck at 1 at table way 0's macro                  argued below
top s4 107     first stage of the register reset synchronizer stuck at 1    changes an output, pending
top s4 108     ``!walk_sop`` stuck at 1 in ``more``                         proved, datapath, 619 s
=============  ===========================================================  =====================================

Twenty survivors are proved to change no output. The head of each patch names the draw,
the pipe and the change. Mutant 9 of the partition's
seed 4 inverts one address bit at every access of one macro. Its miter compares the
histogram's own address, since the inverted macro holds the original's words at permuted
addresses and so returns the same data. Mutant 108 of the top's seed 4 changes the
parser's decision fields after a packet cut by a new ``sop``, but no output of the pipe,
so its miter runs through the builder and the realigner.

Mutant 6 of the partition's seed 4 moves a register to the other clock edge, which a miter
of one clock cannot hold. ``make -f tests/proofs/mutants.mk mutant-sim-pipe4_6_event_clock``
runs both register blocks side by side and reads ``SPILL_DROP`` in the cycle of a spill
drop::

    SPILL_DROP read in the cycle of a drop: original 2, mutant 3, acknowledges 11
    DIFFERS

The same run on an unchanged copy prints ``SAME``.

Argued, not proved
~~~~~~~~~~~~~~~~~~

- Top mutants 12 (own draw) and 17 (seed 4) tie a table macro's ``ce_in`` pin to 1. The
  wrapper gates the macro's clock with the same ``ce``, so the macro sees a clock edge only
  in cycles in which ``ce`` is 1, and the macro reads ``ce_in`` only at its edge. The
  command's rule for pins of an idle RAM would set these aside, but it did not run.
- Top mutant 106 (seed 3) takes any acknowledge while a crossing is up. A foreign
  acknowledge needs the core half busy with an older access when the new crossing is
  launched, and the register half launches only when it sees the core half idle through
  ``busy_synced``. With both resets at their minimum length that view is settled before
  the register domain takes a request. This rests on two clocks and is not proved.

Changes an output
~~~~~~~~~~~~~~~~~

Twelve survivors change an output that no run of the locked bench produces. Each stands in
``signoff/pending`` under a key of its own with the mutant, what it changes and why the
bench misses it. The ``ref_clk`` row covers both draws of that mutant. The bench's lock
list allows these rows, and ``signoff lock`` passes.

Rerun on the register-per-block RTL
-----------------------------------

Commit 66acf6a holds each event counter in a register ``count`` inside its block
``g_event_count[i]`` and each forwarding word in a register ``word`` inside ``g_forward[m]``,
assigned to ``event_count[i]`` and ``forward_word[m]``. The function is unchanged. The
patches of ``pipe3_90_event_reset`` and ``top3_105_event_reset`` wrote ``event_count[i]``
inside the counter's block and no longer applied. They now make the same change on
``count``: the reset write of counter 2 is enabled in every cycle, and that of counter 6 is
never enabled. The other 26 patches still apply without fuzz, and each makes exactly the
change it made on the RTL of the draws, some at a new line offset.

Run m5b repeated every case that patches ``rtl/histogram.sv`` or ``rtl/pipe_regs.sv``, and
the directed run of the partition's seed 4 mutant 6, four at a time on a machine shared
with other jobs. Every case reaches its expected verdict.

================================  ========  ========  ===============================  ======
Case                              Expected  Verdict   Counterexample                   Time
================================  ========  ========  ===============================  ======
control_histogram_access_we       differs   differs   ``acc_rdata``, step 4            14 s
pipe2_97_keep_memory              proved    proved                                     12 s
pipe3_104_take_memory             proved    proved                                     42 s
pipe4_9_table_address             proved    proved                                     15 s
top1_9_forward_gate               proved    proved                                     46 s
top1_105_keep_forward             proved    proved                                     42 s
top2_98_null_grant                differs   differs   ``acc_ack``, step 4              26 s
top2_109_keep_memory              proved    proved                                     13 s
top3_94_take_forward              proved    proved                                     63 s
control_regs_write_data           differs   differs   ``bus_rdata``, step 3            6 s
pipe3_90_event_reset              proved    proved                                     6 s
pipe4_98_remote_wait              proved    proved                                     10 s
pipe4_98_remote_wait_no_rule      differs   differs   ``bus_ack``, step 7              10 s
top3_105_event_reset              differs   differs   ``bus_rdata``, step 4            8 s
================================  ========  ========  ===============================  ======

Times include the miter's build and are wall-clock times of each make call. The directed run
took 20 s and prints the same answer as before::

    SPILL_DROP read in the cycle of a drop: original 2, mutant 3, acknowledges 11
    DIFFERS

Two planted variants were run once and not kept. A copy of ``pipe3_90_event_reset`` with
the zero write after the increment, where it wins outside reset, differs at step 2 on
``bus_rdata``. The directed run on a renamed, unchanged copy of the register block prints
``SAME``. The 16 cases of the other RTL files were not rerun, since their files did not
change. The sign-off command's draws were not repeated on this RTL, so the survivor numbers
and the line numbers in ``signoff/pending`` refer to the RTL of commit 440c69a.

Open
----

- The sign-off command's figures stand as in the table. The proofs are the project's own,
  and the command still counts these mutants as survivors.
- The proofs hold from the zero start only, with the same SRAM contents on both sides.
- Top mutant 106 and the two ``ce_in`` mutants are argued, not proved.
- The ``ref_clk`` row is listed although the specification gives no phase between
  ``ref_clk`` and the core clock, because lock and every core output move against it.
- Record m3's proof of the access-lane mutant no longer applies. Its patch fails on the
  release 1.2 ``rtl/histogram.sv`` (2 of 3 hunks), and its SRAM stand-in lacks ``scan_en``.
  It was not redone, since that mutant was not drawn here.
- PDR gives up on outputs by time, so the run time of a proof depends on the machine's
  load. The proof of the partition's seed 2 mutant 103 took 1,089 s in the run above and
  under three minutes in an earlier run beside one other proof.
- The twelve pending survivors need bench cases, which the locked bench does not allow in
  this release.

Commands
--------

::

    signoff run signoff/oam_pipe.toml --only mutants -j 4 --out build/pipe_s1
    signoff run signoff/oam_pipe.toml --only mutants -j 4 --seed 2 --out build/pipe_s2
    signoff run signoff/oam_pipe.toml --only mutants -j 3 --seed 3 --out build/pipe_s3
    signoff run signoff/oam_pipe.toml --only mutants -j 3 --seed 4 --out build/pipe_s4
    signoff run signoff/oam_stamper.toml --only mutants -j 3 --out build/top_s1
    signoff run signoff/oam_stamper.toml --only mutants -j 3 --seed 2 --out build/top_s2
    signoff run signoff/oam_stamper.toml --only mutants -j 3 --seed 3 --out build/top_s3
    signoff run signoff/oam_stamper.toml --only mutants -j 3 --seed 4 --out build/top_s4
    python3 tests/proofs/datapath_miters.py
    make -j 4 -k -f tests/proofs/mutants.mk mutant-proofs
    make -f tests/proofs/mutants.mk mutant-sim-pipe4_6_event_clock
    signoff lock

Run m5b, each case alone and four at a time::

    make -f tests/proofs/mutants.mk mutant-proof-CASE PROOF_DIR=build/proofs
    make -f tests/proofs/mutants.mk mutant-sim-pipe4_6_event_clock PROOF_DIR=build/proofs
