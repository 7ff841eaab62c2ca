Reset stage at the partition boundary
=====================================

``rst_n`` drove about 7,400 flops in each partition straight from the spine, timed in
half a period, so the partition's reset closure rested on the top's reset tree. Each
``oam_pipe`` now registers ``rst_n`` once in ``local_rst_n``, which the placement puts at
the pin (``flow/oam_pipe/place.tcl``), and repair builds the partition's reset fan-out
from it. The reason for the RTL change after the freeze is this finding; the change is in
``rtl/oam_pipe.sv``, ``rtl/clock_reset.sv`` and ``rtl/oam_stamper.sv``.

The pipes now enter and leave reset one cycle after the spine's time-of-day logic. The
bridge's core half and the bus fan-out take the same delayed reset (``bus_rst_n``), so
they issue nothing while a pipe is in reset. The change was reviewed against the
requirements and the specification (``doc/design_review.rst``, rows R3-1 and R3-2). R3-1
showed that a request taken when ``STATUS.core_reset`` cleared could wait three edges in
logic still in reset, so the register domain now sees the core domain leave reset only
once the pipes and the core half have (``core_async_rst_n & bus_rst_n`` into the
``u_core_state_sync`` synchronizer), and the port rejects core-target accesses until then.
R3-2 restated the PLL restart row. The Interface specification's Resets section gives the
new edges: the pipes leave reset at the thirteenth ``core_clk`` edge, the first beat is the
one at the fourteenth, and ``STATUS.core_reset`` clears two ``reg_clk`` edges after the
pipes' release. The minimum reset length stays 64 ns; its longest chain is unchanged.

=====================================  ===============================================
Run                                    What it exercises
=====================================  ===============================================
``+test=core_reset``                   each core reset alone in mid-traffic; register
                                       accesses at each ``reg_clk`` edge around the
                                       release, refused before ``STATUS.core_reset``
                                       clears and performed after
``+test=both_resets``                  both resets at the minimum length from a random
                                       start (all registers and memories random)
``+test=crossing_resets``              each reset and both in each cycle of a crossing
``+test=pll``                          the three edges of old state after a PLL restart
bound check in ``tb/oam_pipe_checks``  fails on a ``bus_req`` that a pipe samples while
                                       its own reset stage is low
=====================================  ===============================================

All eleven runs pass in 25.9 s (``make bench``). The bound check failed as intended on a
copy of the RTL without the partition's reset stage; a copy with the bus fan-out on the
spine's reset passes, since the bridge's two register stages leave a cycle of margin. Packet latency is unchanged
(11 cycles for every packet, ``+test=workload``). Sign-off of both levels is in run t4.

Not checked: the four-state netlist simulation at an access first sampled at the edge
where ``STATUS.core_reset`` clears, which the review named as a possible unknown; the
four-state reset simulation of the RTL passes.
