Mutants, second draws
=====================

Record m1 left three survivors: bit 18 of a histogram counter read and bit 17 of an event
counter's increment, which need counts near 2^17, and the request of the histogram's
access-lane select, reasoned but not proved. The bench now preloads one word of every
counter SRAM just below a carry, through a hook in the project's SRAM model
(``sim/fakeram_256x128.sv``, idle unless the bench asks), and counts across it. The event
counters are registers that no register write can load, and the bench does not deposit
into them. The mutation draws were run again at
both levels on the RTL with the reset stage (``signoff run ... --only mutants``, own
output folders):

===========  ==============================  ==============================  ========
Level        All modules (of 30)             Control logic (of 20)           Bars
===========  ==============================  ==============================  ========
oam_stamper  30 caught, 100% (m1: 97%)       18 caught, 90% (m1: 95%)        85%, 70%
oam_pipe     29 caught, 97% (m1: 97%)        20 caught, 100% (m1: 100%)      85%, 70%
===========  ==============================  ==============================  ========

The draws differ from m1's, because the reset stage changed the expressions they are
drawn from, so the counts are not of the same mutants.

Still surviving, with the reason:

- ``oam_pipe`` 27: bit 17 of ``event_count[i] + 1`` stuck at 0 in the counter's write. It
  needs 2^17 events in one counter, against a few thousand in a run; a test that deposits
  a count below the carry is still open.
- ``oam_stamper`` 90: ``acc_req`` inverted in the histogram's access-lane select, the m1
  survivor. The equivalence checker was asked to prove it equal to the original with the
  bus held between requests: two runs ended without an answer (exit 2), and a run with the
  bus inputs free found a difference at ``bus_rdata[0]`` after 528 cycles (exit 1), so it
  is not equivalent under free inputs and no bench input seen so far shows it. Open.
- ``oam_stamper`` 103: ``~access_counter`` stuck at 1 in the histogram's null grant. Open.

Both levels pass the bars. The bench's eleven runs take 31.8 s together.
