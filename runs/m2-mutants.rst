Mutants, second draws
=====================

Record m1 left three survivors: bit 18 of a histogram counter read and bit 17 of an event
counter's increment, which need counts of 2^17 or more, and the request of the
histogram's access-lane select. The draws were run again at both levels on the RTL with
the partition's reset stage and the bench that follows it (record r3).

===========  ==============================  ==============================  ========
Level        All modules (of 30)             Control logic (of 20)           Bars
===========  ==============================  ==============================  ========
oam_stamper  m1: 29 caught, 97%              m1: 19 caught, 95%              85%, 70%
             m2: 30 caught, 100%             m2: 19 caught, 95%
oam_pipe     m1: 29 caught, 97%              m1: 20 caught, 100%             85%, 70%
             m2: 29 caught, 97%              m2: 20 caught, 100%
===========  ==============================  ==============================  ========

The reset stage changed the text that some draws come from, so the top's draw no longer
holds the counter-read mutant of m1. It was put by hand into a copy of
``rtl/histogram.sv`` (bit 18 of the lane select's or stuck at 0, lanes 1, 2 and 3 in
turn), and ``+test=histogram`` failed on each, while the bench before this change passed
it. At the top, mutant 104 was set aside by the command's rule and redrawn.

What each survivor needed
-------------------------

- Counter read, bit 18. Every counter SRAM of every pipe is loaded with one word whose
  lanes sit just below the carries into bits 17, 18 and 31 and below saturation, and each
  bin of that set counts three updates across them. The load goes through a package in
  the project's SRAM model (``sim/fakeram_256x128.sv``), which does nothing unless the
  bench asks, so it also works with a netlist. The reference model now saturates its
  counters.
- Event counter, bit 17 (``oam_pipe`` 27, ``SPILL_DROP``). No register writes an event
  counter, and the sign-off command refuses a bench that reaches inside the design, so the
  counter cannot be loaded. Counting to 2^17 takes 131,072 spill drops at one a cycle,
  about 9 s more bench time. Neither was done, and the mutant survives.
- Access-lane select (``oam_stamper`` 90). Inverting the request reloads the lane from the
  register bus address in every cycle without a request, and that address changes only
  with a new request, so the lane differs only if a request reaches the pipe while
  another is outstanding, which the pipe register bus rule excludes. The equivalence
  checker was run on ``pipe_regs`` and ``histogram`` behind that rule, the mutant against
  the original, from reset. Two runs ended without an answer (900 s each, once with
  unset registers chosen after reset). With the rule taken away it found a difference at
  ``bus_rdata[0]`` in 13 s. It is neither shown nor proved, and survives.

A new survivor of the second run at the top, 103 (``~access_counter`` stuck at 1 in the
histogram's null grant), answers a counter read at once from the SRAM's last word. The
reads during traffic now read the lanes that the updates count, and it is caught in
``+test=histogram``.

Found on the way
----------------

- The bench's requester left ``reg_req`` high after a chained access that had no
  successor, so the port repeated the old access and the next one could take its answer.
  It now drops the request when no access follows at once.
- A read in the slot that a forwarded update frees reads the update's word, not its own.
  ``count_addr`` in ``rtl/histogram.sv`` takes the slot's set for every accepted update,
  also a forwarded one, ahead of the read's index. A read of set 199 during updates of set
  200 every other cycle returned 0x00040001 (set 200) for 0. The RTL is not changed here.
  The bench reads the updated word in that case, which passes, so a read of another word
  in a forwarded slot stays unchecked until the RTL is changed.

Commands
--------

::

    signoff run signoff/oam_stamper.toml --only design,bench -j 4 --out build/bench_dev/bench_top
    signoff run signoff/oam_stamper.toml --only mutants -j 4 --out build/bench_dev/mut_top
    signoff run signoff/oam_pipe.toml --only design,bench -j 4 --out build/bench_dev/bench_pipe
    signoff run signoff/oam_pipe.toml --only mutants -j 4 --out build/bench_dev/mut_pipe
    make bench BENCH_DIR=build/bench_dev BENCH_THREADS=4
    make bench-four-state BENCH_DIR=build/bench_dev BENCH_THREADS=4

Design and bench passed at both levels (``rtl_simulation_s`` 15.0 s at the top, 16.9 s at
the partition). The mutation runs took 529 s at the top and 126 s at the
partition on four cores. ``make bench`` took 25.9 s for the eleven runs, and the
four-state runs passed.
