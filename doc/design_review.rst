==========================================
OAM telemetry stamper: design review
==========================================

The plan was reviewed before design work by reviewers who had only the requirements and
the plan, and a second review followed. Each row below is a failing case that the review
showed, with its severity, the change that was made and the test or run that covers it.
Bench runs are named by their plusargs, and the project's scripts by path.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 22 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A walk of two TLVs per cycle reaches byte 86 by cycle 5. An option at byte 126
       behind 26 empty TLVs is missed, or the latency grows to about 21 cycles. Pointer
       doubling at 192 bytes costs about 19,000 cells.
     - high
     - The TLV walk is a reachability chain over one beat's 16 positions per cycle, and
       the next start is carried into the next beat.
     - ``+test=formats`` (option behind 26 empty TLVs at byte 126 and behind mixed-length
       TLVs), latency figures of ``+test=workload``
     - fixed
   * - DR-2
     - ``HIST_CLEAR`` also zeroed the table, so every packet missed until software
       reloaded up to 512 entries.
     - medium
     - The command clears the four counter SRAMs only. A core reset clears all six.
     - ``+test=histogram`` (load, count, clear, count again on the same paths)
     - fixed
   * - DR-3
     - After a clear, the next update of the last word written took the stale
       forwarding register and wrote the old counts back.
     - medium
     - Every write other than an update and every core reset invalidate the SRAM's
       forwarding register.
     - ``+test=histogram`` (update, clear, update the same word: 1 in that bin, 0 beside)
     - fixed
   * - DR-4
     - With the PLL unlocked, a held pipe access blocked the only register port, so the
       PLL could not be enabled.
     - medium
     - Core-domain accesses during a core reset or without lock are acknowledged at once
       with 0 and set ``STATUS.REJECTED``.
     - ``+test=pll``
     - fixed
   * - DR-5
     - A ``reg_rst_n`` pulse during a pipe read left the core half busy, and its late
       acknowledge was taken for the next write. A core reset while the acknowledge
       crossed returned cleared data or replayed the access.
     - high
     - Four-phase handshake with a one-bit tag. A reset of either domain aborts both
       halves, and the core half finishes and discards an issued pipe access.
     - ``+test=crossing_resets``, ``+test=core_reset``, ``+test=reg_reset``,
       ``+test=both_resets``
     - fixed
   * - DR-6
     - The PDK's SRAM models OR the write data into the word. Zeroing an unknown word
       leaves it unknown, and a count of 1 becomes 3 on its next update.
     - high
     - The project's own SRAM models replace the word on a write, in RTL and netlist
       runs.
     - ``+test=histogram`` (counts past 2, counts after a clear), sign-off netlist runs
       from random starts, ``make reset-xcheck``
     - fixed
   * - DR-7
     - With the idle cycle missing, two traced packets one cycle apart put a write and
       a read of different words on one single-port SRAM in the same cycle.
     - medium
     - An update that reaches its SRAM in the previous update's write cycle is dropped
       and counted in ``HIST_DROP``.
     - ``+test=histogram`` (back-to-back traced packets to one SRAM, same and different
       words, ``out_err`` and the counters)
     - fixed
   * - DR-8
     - A partition output budget of 480 ps left 25 ps for the band and the clock offset
       together, so a partition that met it could miss the top's 455 ps.
     - high
     - Partition budgets of 425 ps in and 510 ps out (25 ps band, 30 ps offset). The top
       tree balances the spine registers against each partition's pin arrival plus its
       insertion delay within 30 ps.
     - the early constraint check of both levels in CI holds each level to its budgets;
       flat timing across both levels at the slow and fast corners in both modes, and the
       skew through the hierarchy, follow the clock trees and routing
     - open: budgets in place, flat timing not run yet
   * - DR-9
     - At 92 x 230 um the macros and about 7,400 scan flops left about 0.086 um2 for
       each other cell, so growth took utilization to about 52.8%.
     - medium
     - First outline of 100 x 230 um, set from the first placed area. That placement
       reached 55.9%, so the outline is 115 x 230 um (48.4% at placement).
     - ``scripts/partition_utilization.tcl`` on the placed partition in CI
       (``make check-utilization``)
     - fixed
   * - R2-1
     - The packet ports were timed to a core clock that never left the block. The PLL,
       mux and tree delay (500 ps at SS and 250 ps at FF, for example) moves the capture
       edge against the scheduler's clock, and timing from the mean arrival hides it.
     - high
     - ``core_clk_out`` from a tap of the balanced tree, with its offset to the port
       registers held within 30 ps and the packet windows given against it in the
       integration notes.
     - a check of the phase of ``core_clk_out`` against the mean arrival at the port
       registers, and flat timing, once the clock trees are built
     - fixed: d is +17.9 ps at SS and +23.0 ps at FF in flat timing (t3)
   * - R2-2
     - The core clock stops during a pipe read. The register domain waits for an idle
       core half that never clocks again, so ``PLL_CTRL`` cannot be written, and a
       register reset does not help.
     - high
     - The wait for an idle core half applies only before a crossing is launched.
       ``PLL_CTRL``, ``STATUS``, targets 5 to 7 and rejected accesses complete in
       ``reg_clk``, and the core reset, held while lock is low, clears the register
       domain's view of the core half.
     - ``+test=pll`` (PLL stopped during a pipe read, then ``PLL_CTRL`` written)
     - fixed
   * - R2-3
     - Idle cycles inside a packet were not excluded. One idle cycle in the first beats
       breaks the fixed schedule and gives wrong headers or missed records.
     - high
     - ``valid`` stays high from ``sop`` to ``eop`` by the scheduler's rule. A gap is
       detected, the packet ends with ``out_err`` and ``FRAME_ERR`` counts it, and no
       record is inserted when the gap falls in the beats that the pipe collects before
       it decides (specification, section Latency and throughput).
     - ``+test=framing``
     - fixed
   * - R2-4
     - A core reset ends while beat 2 of packet B is at the input. A plain delay line
       forwards B's tail with its ``eop``, which joins A's head into one packet with
       ``out_err`` low.
     - medium
     - The input drops every beat until the first ``sop`` after a reset. A cut packet
       has no ``eop``, and the receiver abandons it at the next ``sop``.
     - ``+test=core_reset``
     - fixed
   * - R2-5
     - Which packets update the histogram was open. Binning every NSH packet needs one
       update per cycle, twice what a single-port counter SRAM takes.
     - medium
     - Only packets whose record was inserted update the histogram. Untraced,
       unsupported, overflow and malformed packets never do.
     - ``+test=formats``, ``+test=histogram``
     - fixed

The reviews also worked these cases through the plan and found that they held: packets
of 60, 150 and 1,500 bytes through insertion and shift, the spill beat in the idle
cycle, the histogram slot schedule at one traced packet every two cycles, the histogram
loop (about 550 ps available against 300 to 450 ps needed), the pin counts on every
edge, the track counts of the bands, channels and spine, the realigner's select fan-out,
the route from the spine to the outer partitions (about 205 ps against 457 ps), the PLL
rail (at most 2 ohm for 2%) and the latency at a 192-byte window. The loop and route
delays are estimates, the loop's from the typical-only SRAM views.


Reset stage at the partition boundary
=====================================

Each partition registers ``rst_n`` once more at its boundary, and the bridge's core half
and the bus fan-out take the same delayed reset (``bus_rst_n``). This change was reviewed
against the specification and the Interface specification in the same way, by working
each reset case through the RTL edge by edge.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 22 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R3-1
     - ``core_rst_n`` rises just after a ``core_clk`` edge and 0.1 ns before a
       ``reg_clk`` edge. ``STATUS.core_reset`` clears at 4.1 ns, and a pipe read first
       sampled at that edge starts its crossing at 8.1 ns and reaches the core half at
       the tenth ``core_clk`` edge (9.1 ns). The time-of-day logic leaves reset only at
       the twelfth edge (11.0 ns) and the core half and the pipes at the thirteenth
       (11.9 ns, or 12.8 ns with a late resolution), so the access is held by logic in
       reset for three edges. The 5.5 ns bound in No transfer into logic in reset is
       wrong, and so was the earlier 4.6 ns, which predates the eight-cycle hold.
     - medium
     - ``STATUS.core_reset`` is released from ``bus_rst_n`` synchronized into ``reg_clk``,
       with its assertion still taken at once from ``core_rst_n`` and the lock, so that
       core-target accesses are rejected until the core half and the pipes have left
       reset. The bound and the ``STATUS`` and Resets rows are restated from the
       thirteenth edge.
     - ``+test=core_reset`` and ``+test=both_resets`` (a pipe read and a ``TOD_CMD``
       write first sampled at the ``reg_clk`` edge where ``STATUS.core_reset`` clears,
       with the release just after a ``core_clk`` edge)
     - fixed
   * - R3-2
     - The PLL is stopped with beats in flight and enabled again. The pipes load their
       output registers at the first three edges of the restarted clock and enter reset
       at the fourth, so three beats can leave. The PLL row of the Resets table still
       gives two edges of old state and the third edge for the pipes.
     - low
     - The row states that the time-of-day logic enters reset at the third edge and the
       pipes, the bridge's core half and the bus fan-out at the fourth, after three
       edges of old state.
     - ``+test=pll`` (clock stopped with beats in flight, the beats that leave after
       the restart counted)
     - fixed

These cases were also worked through the change and held. A core reset in mid-traffic
lets each pipe move three more cycles, and every spine and pipe register is reset within
four core cycles (3.7 ns). A pipe access outstanding at the assertion is dropped by the
bridge, the fan-out and the pipe at the same edge, so no late ``bus_ack`` follows the
release. An access that reaches the core half in the first cycle after the time-of-day
release is taken with the pipes at the fourteenth edge. A core reset in each cycle of a
crossing is rejected in ``reg_clk``, and a write that the core half still performs in the
first three edges is erased at the fourth. A ``TOD_CMD`` load performed at the third edge
reaches the counter inside its reset, and the first one after the release acts at the
sixteenth edge, before its ``reg_ack``. After a loss of lock the frozen busy and
acknowledge flags hold off a new crossing until the core half's reset has cleared them.
Both resets at 64 ns from a random start, the 6.7 ns abort chain, 70 ``core_clk`` and 10
``ref_clk`` cycles, scan shift through the two new registers, the 11-cycle packet
latency, the first beat at the fourteenth edge with ``FRAME_ERR`` counting from there,
and every pipe control output known from the fourth edge after the clock starts were
checked as well. The edge numbers of the ``core_rst_n`` rows, the 3.7 ns chain and the
5.5 ns time delivery chain are correct.

ECO 1: programmable histogram bin scale
=======================================

The bin scale of release 1.1 was worked through before it was made, against the
specification, the plan and the released design. The request was worded from these
rows, and so was the plan's definition of the scaled bins.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 22 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1-1
     - A thirteenth bench run for the bin scale breaks the sign-off command's limit of
       twelve runs, all of which are in use, and the twelve already take close to the
       40 s that the command allows together, so neither ECO level could pass.
     - high
     - The new cases are in the existing ``histogram`` and ``core_reset`` runs, and the
       runs stay under 40 s together.
     - ``signoff run --only design,bench`` at ``oam_pipe_eco1`` and ``oam_stamper_eco1``
       in ``make ci``
     - fixed
   * - E1-2
     - CI checked only lock, design and bench at the partition's ECO level, so a
       surviving mutant in the new logic (``bin_shift[2]`` stuck at 0, say) would stay
       green until ``make signoff``.
     - medium
     - CI runs at each ECO level what it runs at the release levels: lock, design,
       bench, mutants, coverage and the early constraint check.
     - ``make ci`` (steps ``ci-pipe-eco1-function``, ``ci-top-eco1-function``,
       ``ci-pipe-eco1-early``, ``ci-top-eco1-early``), record e1
     - fixed
   * - E1-3
     - The fan-in cone of the bin register reaches back through the 32-bit delay select,
       which also feeds the delay field. Copying the cone whole duplicates about 31
       select cells, adds 31 loads to ``delay_negative``, and the repair that follows
       resizes or moves start cells.
     - medium
     - The cone is cut wherever the routed netlist already carries a net of the patched
       synthesis, and start cells are locked and left unsized during the ECO's repair.
       The bin is taken from the delay register ``field_delay`` in the next cycle, so
       the new cone does not pass through the select at all (record e1 gives the
       timing that decided this).
     - frozen figures of ``oam_pipe_eco1`` (cells added, removed, resized and moved),
       record e1
     - fixed
   * - E1-4
     - Bin 0 was given as below 2^(s+1) ns and the scaled bin as above it, so a delay of
       exactly 2^(s+1) ns (256 ns at s = 7) fell in no bin, and that is the boundary
       the bench must test.
     - low
     - Bin 0 is below 2^(s+1) ns and the scaled bin starts at 2^(s+1) ns.
     - ``+test=histogram``: delays of 2^(s+1) - 1 and 2^(s+1) ns at every shift
     - fixed

These cases were also worked through and held. At s = 0 the bins are those of release
1.0 (bin 0 for delays of 0 and 1 ns, bin 15 from 32,768 ns). At s = 7 the delays of 255,
256, 2^22 - 1, 2^22 and 10^9 - 1 ns fall in bins 0, 1, 14, 15 and 15. A ``CTRL`` write
changes the registers in the cycle that raises the register port's acknowledge, so a
packet that reaches the north pins after that acknowledge is binned with the new shift.
Every core reset returns the shift to 0, and a register-domain reset alone leaves it.
The random ``CTRL`` write of ``+test=both_resets`` still passes with a nonzero shift. The
frozen lists of both levels fit a change that adds and removes flops, scan links and
clock sinks when these are named as exceptions. The added logic was estimated at well
under the period and at a few hundred cells, within the partition's free area at 50%
utilization.

The ECO levels and CI steps named in this table are those of release 1.1 (commit
``2ebd4f1``). The mainline carries the change in ``rtl/`` and ``tb/``, and ``make ci``
runs the same lock, design, bench, mutation, coverage and early constraint checks at
``oam_pipe`` and ``oam_stamper``. E1-3 concerned the change on the routed release
database, which the mainline does not make, since it builds both levels from synthesis.

Release 1.2: clock gating and power recovery
============================================

The gating plan was worked through before the RTL changed, against the requirements,
the plan and the released design, by reading only. The plan was corrected where a row
found it wrong. CG-6 comes from the sign-off command's notes on tool traps.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 22 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - CG-1
     - Output data registers gated by the incoming ``valid`` keep a one-beat packet's
       data on ``out_data`` and ``out_meta`` in the idle cycle after it, where the
       interface requires zeros, and the spill beat of a grown packet repeats the
       ``eop`` beat, since the merge stage's incoming ``valid`` is low in the spill slot.
     - high
     - A register is gated only where its value in a gated cycle stays the same or is
       never read. A stage loads when a beat enters or leaves it, and the merge stage's
       entering valid includes the spill beat.
     - every bench run on the RTL and on both netlists (sign-off ``bench`` and
       ``gatesim``), ``+test=framing`` and the traced phase of ``+test=workload`` in
       particular
     - fixed in the RTL
   * - CG-2
     - Gated output data registers beside free ``out_valid``, ``out_sop`` and
       ``out_eop`` registers are balanced only coarsely by the tree builder, against
       port registers held near their mean arrival, 66.1 ps of hierarchy skew and
       +10.4 ps of partition hold in release 1.1.
     - high
     - The tree is planned so that gated and free branches are balanced through the
       gates at both levels.
     - partition sign-off timing (port registers, hold at FF), ``make flat-timing``
       skew through the hierarchy at SS and FF in both modes, ``core_clk_out`` phase
     - fixed in the flow; gated and free means 3 ps apart, skew and phase within their
       limits in run v1.2b (records g2 and g4)
   * - CG-3
     - The SRAM models applied a bench preload only at an edge of their own clock. With
       the macro gated, the first edge is the read itself, so ``+test=histogram`` reads
       0 where it preloaded 0003FFFE, and two preloads with no access between them
       collapse into one, so the bench no longer catches a clear that skips the first
       words.
     - high
     - The SRAM models in ``sim/``, which are not part of the bench, apply a preload
       when it is requested.
     - ``+test=histogram`` on the RTL and both netlists; the planted clear that skips
       word 0 (``signoff/oam_pipe.faults.toml``) fails it
     - fixed
   * - CG-4
     - The ``workload`` run is 25,015 cycles and its pipes carry beats in under 3,000 of
       them, so with gating the whole-run power passes any goal near release 1.1's
       whatever the design draws at line rate, and static IR is judged at about two
       thirds of the sustained current.
     - high
     - Power and IR are taken over the line-rate phase of ``workload``, with the
       whole-run figure beside them, and the goal is three quarters of release 1.1's
       power in the same window.
     - sign-off ``power`` and ``ir`` at both levels with ``[power]`` ``from_ns`` and
       ``to_ns``, and the same window on the release 1.1 databases (record g1)
     - fixed in the configurations
   * - CG-5
     - A copy of a stage's ``valid`` per 64-bit slice, or a reset term on every gate,
       adds mutants that change no output, which only a proof can clear while the bench
       is locked.
     - medium
     - One valid register per stage in the RTL, copies made by synthesis or layout.
       Only gates of registers with a synchronous reset take the reset in their enable.
     - sign-off ``mutants`` with the default draw and with seeds 2 to 4 at both levels
       (record m5)
     - fixed in the RTL; all eight draws pass their bars (record m5)
   * - CG-6
     - An ICG whose enable or test enable is held at 1 passes no clock edge in the
       flow's timer, so a ``shift`` analysis with ``scan_en`` held at 1, or a gate with
       a constant enable, leaves its registers untimed in the flow's repair and in the
       project's own flat timing, while sign-off times them.
     - high
     - The flow and the own flat timing leave ``scan_en`` free and fail on any register
       without a timed check, in both modes.
     - ``make flat-timing`` (timed endpoints against registers in each mode), the CI
       placement gate, and the planted gate held shut (``make flat-bad-input``), which
       must fail
     - fixed in the flow and the checks (records g2 and k2)

These cases were also worked through and held. Setup and hold at gates whose enable comes
straight from a register have ample margin. ``scan_en`` as the test enable serves
``shift`` and the ``+test=scan_clock`` run, and the four-state reset flush is not
affected. A top of four partitions' power plus the spine (4.3 mW) and the PLL (4.0 mW)
is consistent. Synthesized cells should fall, since the feedback multiplexers removed
outnumber the gates added (an estimate, before synthesis).
