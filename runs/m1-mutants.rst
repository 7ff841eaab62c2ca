Mutants, first draws
====================

Once every bench run passed, the sign-off command's mutation check was run at both levels.

===========  =====================  ======================  ========
Level        All modules (of 30)    Control logic (of 20)   Bars
===========  =====================  ======================  ========
oam_stamper  21 caught, 70%         17 caught, 85%          85%, 70%
oam_pipe     23 caught, 77%         17 caught, 85%          85%, 70%
===========  =====================  ======================  ========

The top's draw takes mutants in every instance of the flattened design, and most
survivors sat in the pipes that the bench loaded lightly. The richest cases (formats,
the histogram cases of the design review, parity and software reads) ran on one pipe,
so that, for example, pipe 3 never carried an odd queue depth in a record, no update of
bins 12 to 15 followed another one cycle later, and no TLV jumped 16 or more positions
ahead of the option. Other survivors needed a time-of-day adjust of several hundred
million nanoseconds across the wrap with a fraction carry, and the exact edge at which
``STATUS.core_reset`` clears after a core reset.

Two survivors cannot be shown by a short run: bit 18 of a histogram counter read, and a
bit 17 of an event counter's increment, need counts of 2^17 or more. One holds a table
SRAM's chip enable at 1, which changes only idle reads that nothing uses.

Both draws stand in ``signoff/pending`` with their figures while the tests are extended.
