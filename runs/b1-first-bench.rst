Bench, first runs on the whole RTL
==================================

The first runs of the eleven bench runs on the complete RTL found three faults.

1. A pipe register read before the PLL was enabled returned data instead of being
   rejected. The specification then reset ``PLL_CTRL.enable`` to 0, while the RTL reset it
   to 1. With a reset value of 0, a ``reg_rst_n`` pulse alone stopped the PLL, dropped lock
   and reset the whole core domain with its traffic, which a user of the register port
   would not expect. The specification was changed to a reset value of 1, so that the PLL
   starts after the register reset without software and a register reset leaves the core
   domain alone. The documents, the reference model and the bench followed.
2. ``MALFORMED`` was not counted for a matching TLV behind an NSH Length below 2
   (``+test=formats``, 3 counted for 4 expected on pipes 1 and 2). The parser now judges
   every option against the end of the NSH header.
3. Outputs were not zero while ``out_valid`` was low in the first cycles of a core reset
   and after the core clock returned from a PLL stop (``+test=both_resets``, ``+test=pll``,
   for example pipe 2 at cycle 6233 with stale data and metadata). Two causes: the
   realigner's output word had no reset while ``out_valid`` had one, and after a clock
   stop the reset synchronizer released two edges after the clock returned, too early to
   flush the data stages. The output word is now reset with ``out_valid``, and the core
   reset's release is held for eight more cycles while its assertion passes at once.

After the fixes all eleven runs pass in 19 to 31 s together:

========================  ======
Figure (workload run)     Value
========================  ======
beats_per_kcycle          1000
traced_per_kcycle         500
latency_max_cycles        11
latency_min_cycles        11
========================  ======

The sign-off command's bench check passes at both levels, and coverage passes at the top.
