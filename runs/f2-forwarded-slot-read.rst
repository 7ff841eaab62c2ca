Read in a forwarded update's slot
=================================

A histogram register read may take the counter SRAM's slot that a forwarded update
leaves free, since that update takes its word from the forwarding register and needs no
SRAM read (``doc/interface.rst``, histogram access rules). The read returned the
update's word instead of its own. ``count_addr`` in ``rtl/histogram.sv`` took the slot's
set for every accepted update, a forwarded one too, ahead of the read's index, so the
SRAM was read at the update's set while the read's lane select and reply followed the
read. Record m2 found it with a read of set 199 during updates of set 200 every other
cycle.

Change
------

The SRAM address takes the update's set only for an update that is not forwarded
(``update_accept & ~forward``). The enable already left forwarded updates out, so the
read in that cycle now addresses its own word. This is a change after the RTL freeze
(record f1), for the reason above.

The bench's ``forwarded_slots`` step reads bin 5 of set 199 while bin 5 of set 200 (same
SRAM, same lane) is updated every other cycle. Before, it read the updated word itself,
which passed with the fault in place.

=========================================  ====================  =========================
Run of ``+test=histogram``                 RTL before            RTL after
=========================================  ====================  =========================
bench of record m2 (reads the same word)   pass                  pass
bench with the read of another word        fail                  pass
=========================================  ====================  =========================

The failing line on the RTL before the change::

    pipe 0 read of another word in the memory of forwarded updates: read 0002000f at 3c75,
    expected 00000000 (cycle 6955, 6578000)

Commands::

    make bench BENCH_DIR=build/bench_fix BENCH_THREADS=4
    signoff run signoff/oam_pipe.toml --only design,bench -j 4 --out build/bench_dev/bench_pipe
    signoff run signoff/oam_stamper.toml --only design,bench -j 4 --out build/bench_dev/bench_top

All twelve runs pass on the changed RTL (``make bench``), and the sign-off command's
bench check passes at both levels. The partition and the top were rebuilt from it, and
their figures are those of the release run in ``runs/README.rst``.

Event counters past 2^17
------------------------

The same bench change adds ``+test=counters``. The surviving mutant 27 of record m2 holds
bit 17 of one event counter's increment at 0, and the sign-off command's draw places it in
the write of ``event_count[6]``, ``SPILL_DROP``, not in all counters at once. A first
version of the run sent 2^17 + 64 untraced one-beat packets into every pipe and took
``PKT_IN`` across bit 17. It caught the same fault put by hand into every counter, but the
sign-off command's mutation run of the partition still listed mutant 27 as a survivor,
since no spill was dropped.

The run now sends 2^17 + 64 short traced packets, whose records need a second beat, back
to back into pipe 1 (W1, the copy that the partition's own runs replace with a mutant or
its netlist), against the scheduler's idle rule. Each counts in ``PKT_IN``,
``PKT_TRACED`` and ``SPILL_DROP`` (131,103 spill drops, since the last packet of each
group of 4,096 is followed by idle cycles), and the final check reads every counter
against the model. With bit 17 of ``SPILL_DROP``'s increment held at 0 by hand, it fails::

    pipe 1 register 0000000e: read 0000001f at 400e, expected 0002001f

===========================================  =======================  ======================
Partition mutation draw                      m2                       after
===========================================  =======================  ======================
all modules (of 30)                          29 caught, 27 survives   30 caught
===========================================  =======================  ======================

Command: ``signoff run signoff/oam_pipe.toml --only mutants -j 6 --out
build/bench_dev/mut_pipe`` (137 s). The run takes 14.1 s, and the twelve runs together take
40.2 s in ``make bench``.
