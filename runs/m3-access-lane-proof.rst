Proof of the access-lane mutant
===============================

Mutant 90 of the top-level mutation draw inverts ``acc_req`` as the load condition of
``access_lane`` in ``rtl/histogram.sv``, so the lane is loaded from ``acc_addr`` in every
cycle without a request and held in the cycle of a request. No bench run catches it
(record m2). A miter of the original and the mutant now proves that no output differs
while the pipe register bus keeps to its rule, from a start of zeros, and shows a
counterexample once the rule is taken away. The mutant remains a survivor for the
sign-off command, whose own proof allows any input.

Rule as assumed
---------------

The rule is taken from the Interface specification, sections "Pipe register bus" and
"No transfer into logic in reset". It is assumed on the inputs of ``pipe_regs``, so the
proof needs no rule at the histogram's own port. ``pipe_regs`` captures ``bus_we``,
``bus_addr`` and ``bus_wdata`` only with ``bus_req``, and these registers drive
``acc_we``, ``acc_addr`` and ``acc_wdata``.

=========================================================  ====================================================
Document                                                   Assumption in the miter
=========================================================  ====================================================
``bus_req`` is a one-cycle pulse                           no ``bus_req`` in two cycles in a row
``bus_we``, ``bus_addr``, ``bus_wdata`` valid with         free in every cycle, the request cycle included
``bus_req``
at most one request outstanding                            no ``bus_req`` from the cycle after a request until
                                                           the cycle of its ``bus_ack``. A new request may come
                                                           in the ``bus_ack`` cycle itself
no ``bus_req`` reaches a pipe in reset                     no ``bus_req`` while ``rst_n`` is low, and the count
                                                           of outstanding requests is cleared
=========================================================  ====================================================

``rst_n`` stands for the partition's registered reset (``local_rst_n``). It is low in
the first cycle and free afterwards, so resets of any length at any time are covered,
which is more than the specification allows. The answer within 400 cycles is the pipe's
promise and is not assumed. The update inputs (``upd_valid``, ``upd_spi``, ``upd_bin``)
and the eight event inputs from the rest of the pipe are free in every cycle.

Miter
-----

``tests/proofs/access_lane_miter.sv`` holds two copies of ``pipe_regs`` and
``histogram`` joined as in ``oam_pipe``. The second copy's histogram is
``histogram_mutant``, which ``tests/proofs/access_lane_mutant.patch`` makes from
``rtl/histogram.sv`` at build time. The patch moves the ``access_lane`` load into a block
of its own under ``~acc_req`` and renames the module. The make step stops if the patch no
longer applies. Both copies take the same inputs. From the first clock edge on, 40
assertions compare in every cycle:

- the outputs of ``pipe_regs`` that leave the pair (``bus_ack``, ``bus_rdata``, and the
  configuration outputs from ``stamp_en`` to ``match_type``),
- every output of ``histogram`` (``acc_ack``, ``acc_rdata``, ``busy``, ``ev_miss``,
  ``ev_parity``, ``ev_drop``),
- the pins of all six SRAMs: ``ce`` always, ``we`` and ``addr`` when ``ce`` is high,
  and ``wdata`` when both are high.

The rest of ``oam_pipe`` is the same logic in both designs, receives from the pair only
the configuration outputs and sends it only the update and event inputs. Equal pair
outputs in every cycle therefore give equal ``oam_pipe`` and ``oam_stamper`` outputs,
provided the rest of the pipe starts in the same state in both designs.

The SRAM wrappers are replaced by ``tests/proofs/sram_free.v``, whose read data is free
in every cycle. The Yosys script then drives each mutant SRAM's read data from the
original's. This is sound for any common contents at power-up and for any read
behaviour of the macro. Free read data covers every sequence that the real macro can
return. Up to the first cycle in which the two copies drive an SRAM differently, both
memories have received the same pin sequence from the same contents and return the same
words. A real difference therefore appears in the miter, at an output or at an SRAM pin
assertion. As a control, a mutant copy with one more change (not kept), ``table_addr``
taken from ``access_index ^ 1``, failed the SRAM address assertion at step 258 under the
rule.

Two start states are set up. In the task ``bus_rule`` every register of both copies
starts at 0 before the first reset, as in the sign-off command's mutant rule. The arrays
(``forward_word``, ``event_count`` and others) are mapped to registers first, so they
start at 0 too. In ``bus_rule_any_start`` each register of each copy takes its own
power-up value, independent of the other copy.

A third task, ``bus_rule_reach``, keeps the rule and asserts that a counter read is
never answered with data other than 0 in the cycle in which the next counter read, of
another lane, is issued. This is the closest spacing the rule allows. The assertion must
fail, which shows that the assumptions leave the relevant traffic possible.

Method
------

SymbiYosys 0.68 runs Yosys 0.69 (``read_slang``) and ABC on the AIGER model with
``fold; strash; scorr; pdr``. From the zero start Yosys already merges the configuration
registers of the two copies, which load from shared inputs, so 6 of the 40 assertions are
constant and 34 reach ABC. ``scorr`` merges the registers that match between the two
copies by induction and reduces the model from 2,642 latches and 27,535 AND nodes to 806
latches and 6,915 AND nodes. ``pdr`` then finds 32 of the 34 assertions trivial and
proves ``bus_rdata`` and ``acc_rdata`` within a few frames (frame 0 to frame 13 over the
runs made).

For the independent start every register is marked ``keep`` before Yosys optimizes, since
Yosys would otherwise merge registers of the two copies that load from shared inputs and
so give them one power-up value. All 40 assertions then reach ABC, ``scorr`` reduces the
model only from 2,907 to 2,877 latches, and ``pdr`` works on almost the whole miter. Each
task runs on one thread under a 19-minute limit (1,140 s). This task ended without an
answer at the limit, with 30 of the 40 assertions proved. ``bus_rdata``, six SRAM address
assertions and three SRAM write data assertions stayed open. Two earlier runs without the
``keep`` marks passed in 817 s and 1,009 s, but there the registers that Yosys merged
(for example ``request_addr``, ``request_wdata``, ``issue_spi`` and ``compare_spi``)
started alike in both copies, so they prove a narrower start.

A first attempt with plain ``pdr`` and a bounded model check of the whole miter did not
finish. The bounded check reached 53 of about 260 steps in 10 minutes, because the
clear after reset takes 256 cycles before any access is served.

Results
-------

Runs on ``rtl/histogram.sv`` and ``rtl/pipe_regs.sv`` as of commit d7270f9, with one
thread each:

===============================  ========================  ===============================  ==========
Target                           Task                      Result                           Time
===============================  ========================  ===============================  ==========
``proof-access-lane``            ``bus_rule``              PASS, proved                     13 s
``proof-access-lane``            ``bus_rule_reach``        FAIL as required, step 261       11 s
``proof-access-lane-any-start``  ``bus_rule_any_start``    TIMEOUT, 30 of 40 proved         1,141 s
``proof-access-lane-no-rule``    ``no_bus_rule``           FAIL, counterexample, step 260   27 s
===============================  ========================  ===============================  ==========

Both ``bus_rule`` and ``bus_rule_reach`` gave the same results on ``rtl/histogram.sv``
and ``rtl/pipe_regs.sv`` of commit 4357a35, the RTL of the m2 draw.

From the proof's log::

    Proved output 1 in frame 1 (converged).
    Proved output 5 in frame 0 (converged).
    Property proved.  Time =     1.39 sec
    summary: engine_0 (abc pdr) returned PASS
    DONE (PASS, rc=0)

Without the rule::

    summary: engine_0 (abc pdr) returned FAIL
    summary:   failed assertion access_lane_miter._witness_.check_2469 at access_lane_miter.sv:256.7-256.47 step 260
    DONE (FAIL, rc=2)

The counterexample is replayed on the model before it is written. In it a counter read
(``0x100C``, lane 0) is issued in step 248 and waits for the clear that follows the
reset, and further requests come while it is outstanding, among them a counter read of
lane 3 (``0x1003``, step 255) and a pipe register read (``0x001``, step 257). The
histogram grants in steps 257 and 258. The register read changes ``acc_addr`` in step 258,
the mutant loads lane 1 from it, and the reply of step 259 selects lane 1 in the mutant
and lane 3 in the original. ``acc_rdata`` is 0 in the original and ``0x10`` in the mutant
in step 260 (assertion at line 256). Another run showed a table read and a counter read in
two cycles in a row, with ``bus_rdata`` differing in step 261 (line 246), because the model
checker reports the first trace it finds.

What is proved
--------------

- ``pipe_regs`` and ``histogram`` with the mutant give the same outputs and the same SRAM
  pins in every cycle as the original, for every input sequence that keeps to the rule
  above, from a start of zeros in every register, with any SRAM contents at power-up, the
  same in both.
- Under the same rule, the closest spacing of two counter reads is reachable, and the
  check finds a difference once the rule is taken away.

What is not proved
------------------

- Independent power-up values of the two copies' registers. That proof ends without an
  answer at the 19-minute limit (30 of 40 assertions).
- That the spine keeps to the rule. ``reg_bridge`` and ``bus_fanout`` are not in the
  miter, and the rule is assumed.
- The rest of ``oam_pipe`` and the spine are left out by the argument above, not by a
  proof. The argument needs the rest of the pipe to start in the same state in both
  designs.
- The SRAM contents at power-up are the same for both copies. Independent contents are
  not covered.
- The equivalence checker of the flow was not used. It has no setting for assumptions on
  inputs, and its earlier run with the rule built in front of both designs gave no answer
  in 900 s.

Commands
--------

::

    make -f tests/proofs/proof.mk proof-access-lane
    make -f tests/proofs/proof.mk proof-access-lane-any-start   (ends without an answer)
    make -f tests/proofs/proof.mk proof-access-lane-no-rule
    make -f tests/proofs/proof.mk proof-access-lane PROOF_DIR=build/proof_dev/old PROOF_RTL=build/proof_dev/rtl_4357a35

The last command reads the two files of commit 4357a35, written there with ``git show``.
The outputs are under ``build/proof_dev/``. ``proof-access-lane`` fails unless the proof
ends PASS and the witness is reached. ``proof-access-lane-no-rule`` is expected to fail,
and it prints whether it found a counterexample, proved the miter or gave no answer.
