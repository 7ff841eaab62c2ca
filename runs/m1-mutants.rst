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

The tests were extended on all four pipes with different data: records at every word
slot with random queue depths, long TLVs that land on the last start of the window, chains
of short TLVs under a random match value and its complement, options cut by the end of
short packets, back-to-back updates on every counter SRAM after the clear, the clear with
a non-zero forwarding word, reads of idle words while updates keep an SRAM busy, six
adjusts that wrap the second, the exact ``reg_clk`` edge at which ``STATUS.core_reset``
clears, and a read of the other way's word after every table write. That last read showed
that a table way's chip enable stuck at 1 is visible after all, because both ways share a
write enable. The reference model had counted an update that arrived during a clear as a
miss when its path had no table entry, where the specification drops it, and was mended.

===========  =====================  ======================
Level        All modules (of 30)    Control logic (of 20)
===========  =====================  ======================
oam_stamper  29 caught, 97%         19 caught, 95%
oam_pipe     29 caught, 97%         20 caught, 100%
===========  =====================  ======================

The bench's eleven runs take 23.2 s together. Three mutants survive. Bit 18 of a histogram
counter read and bit 17 of an event counter's increment need 2^17 or more counts in one
counter, against a few hundred in a run of 30,000 cycles. The third inverts the request in
the histogram's access lane select, which reloads the lane from a bus address that is held
between requests, so no input is expected to show it; that is reasoned, not proved.
