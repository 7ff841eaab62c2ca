=========================================
OAM telemetry stamper: integration notes
=========================================

The stamper is a hard macro of 549.6 x 260.3 um that serves four 512-bit egress pipes at
1.09375 GHz. Its own PLL makes the core clock from the 156.25 MHz SerDes reference and
forwards it as ``core_clk_out``, so the scheduler and the downstream logic time the
packet ports against the clock that the block uses. The ports and registers are
specified in the Interface specification, and the function in the specification.


Placement and ports
===================

The block is placed with its packet inputs facing the scheduler on the north edge and
its packet outputs on the south edge. The pipes lie side by side, pipe 0 at the west
edge, and each pipe's pins stand directly above or below its partition:

========  ===============  ======================================================================
Pipe      x range (um)     North edge, south edge
========  ===============  ======================================================================
0 (W2)    0 to 114.9       ``in0_*``, ``out0_*``
1 (W1)    124.8 to 239.8   ``in1_*``, ``out1_*``
2 (E1)    309.8 to 424.7   ``in2_*``, ``out2_*``
3 (E2)    434.6 to 549.5   ``in3_*``, ``out3_*``
spine     239.8 to 309.8   north: ``ref_clk``, ``core_rst_n``, ``core_clk_out``.
                           south: register port, ``scan_clk``, ``scan_mode``, ``scan_en``,
                           ``scan_in``, ``scan_out``
========  ===============  ======================================================================

The block routes on M1 to M7 and uses M8 and M9 for its power mesh and the ``VDDPLL``
feed, so no chip-level wiring crosses it. The port budgets assume that each input is
driven like a ``BUFx2_ASAP7_75t_R`` and that each output drives 4 fF. Each port is
buffered inside the block.


Core clock and the packet ports
===============================

``core_clk_out`` is the block's core clock after the clock mux, taken from a tap of the
balanced tree at the same level as the partitions' taps and driven out through its own
buffer. Its phase relation to the registers behind the packet ports is defined by the
offset

    d = (mean clock arrival at the pipes' port registers) - (``core_clk_out`` edge at its pin)

The tree is built to hold d within -30 ps to +30 ps at every corner, the same bound as
the clock offset between the block's two levels. The block's own timing counts the
packet budgets from the mean arrival, so against ``core_clk_out`` at the block's pins
the packet ports behave as follows:

=======================  ==============================================================================
Ports                    Requirement or guarantee, from a rising edge of ``core_clk_out`` at its pin
=======================  ==============================================================================
``in<k>_*``              each new value must arrive between 30 ps and 340 ps after the edge that
                         launches it (370 ps less the 30 ps offset)
``out<k>_*``             each new value appears between 30 ps before and 489 ps after the edge
                         (914 - 455 + 30 ps), and is stable from 489 ps to 884 ps
=======================  ==============================================================================

The wire between the block's pins and the scheduler's or receiver's registers, and the
insertion delay of their own clock trees, are the integrator's. The offset d is measured
on the routed block by the project's flat timing at the slow and fast corners, which fails
when its magnitude exceeds 30 ps. It is +17.9 ps at SS and +23.0 ps at FF, with
``core_clk_out`` 403.6 ps and 240.8 ps after the PLL's output edge.

``core_clk_out`` runs only while the PLL is locked. It is low while the PLL is disabled or
unlocked, and in ``shift`` mode it carries ``scan_clk``. Logic clocked by it must
therefore expect the clock to stop and restart with the block's core reset, as described
under Resets and PLL bring-up.


Scheduler obligations
=====================

The block has no backpressure, so the scheduler must keep these rules:

1. ``in<k>_valid`` stays high from the ``sop`` beat to the ``eop`` beat of every packet.
2. After each packet that carries a TLV matching the pipe's ``MATCH`` register and
   starting at byte 126 or earlier, the next cycle is idle (``in<k>_valid`` low). This
   holds whether or not the packet is stamped. A scheduler that cannot see the TLVs may
   leave the idle cycle after every NSH packet, at a cost in throughput for short
   packets only.
3. ``in<k>_empty`` is 0 on every beat but the ``eop`` beat, and ``in<k>_meta`` carries
   the ingress time, queue depth and port on the ``sop`` beat.

A traced packet can grow by up to 32 bytes and leave with one beat more than it arrived
with, in the slot of the idle cycle. A missing idle cycle costs that beat, which is
dropped and marked with ``out<k>_err``. A gap within a packet is marked in the same way.
Both are counted in the pipe's registers. Every beat leaves exactly 11 cycles after it
arrived.

The receiver must take ``out<k>_err`` with ``out<k>_eop`` as a damaged packet. After a
reset or a stopped clock, the packet that was in flight never gets its ``eop``, so the
receiver must abandon an open packet when the next ``sop`` arrives.


Register port
=============

The register port is a four-signal request and acknowledge port on ``reg_clk``
(250 MHz). The requester holds ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata``
until it samples the one-cycle ``reg_ack``, and may present the next access in the
following cycle. The block's budgets are 2.0 ns each way, counted from the mean arrival
of ``reg_clk`` at the port registers inside the block. That arrival lags the ``reg_clk``
pin by the insertion delay of the block's register clock tree, 494 ps at SS and 282 ps
at FF, so the requester must hold its outputs for that long after the edge at the pin and
must allow the same delay on ``reg_ack`` and ``reg_rdata``.

The port never blocks. An access to a core-domain register while the core domain is in
reset or the PLL is unlocked is acknowledged at once with data 0 and sets
``STATUS.REJECTED``. Software that polls through such a window clears that bit
afterwards by writing 0x100 to ``STATUS``. ``PLL_CTRL`` and ``STATUS`` can be reached at
any time outside a register reset, also with the core clock stopped.

Typical use:

=============================  ===========================================================================
Task                           Accesses
=============================  ===========================================================================
configure a pipe               write ``NODE_ID``, ``NODE_ID_WIDE_HI``, ``NODE_ID_WIDE_LO``, ``IF_ID`` and
                               ``MATCH``, then ``CTRL``. Change the node IDs with ``stamp_en`` at 0
load a path into the table     write ``TABLE`` of way w at index ``spi[23:16] ^ spi[15:8] ^ spi[7:0]`` with
                               ``{set, spi}``, and remove it by writing ``TABLE_FLAGS``
read a histogram               read ``HIST`` at 0x1000 + 16 x set + bin for the 16 bins of a set
clear the counters             write ``HIST_CLEAR``, then read it until bit 0 is 0 (256 core cycles)
set the time                   write ``SET_SEC_LO``, ``SET_SEC_HI``, ``SET_NS``, ``SET_FRAC``, then
                               ``TOD_CMD`` = 1
adjust the time                write ``ADJ_NS``, then ``TOD_CMD`` = 2
read the time                  read ``TOD_NS`` first, then ``TOD_SEC_LO``, ``TOD_SEC_HI`` and ``TOD_FRAC``
=============================  ===========================================================================

A pipe register is reached at ``reg_addr`` = ((k + 1) << 13) + pipe address.


Resets and PLL bring-up
=======================

Both reset ports are asynchronous and active low, and each must be held for at least
16 ``reg_clk`` cycles (64 ns) with ``reg_clk`` running. The core reset is also held
inside the block while the PLL is unlocked. ``PLL_CTRL`` is reset by ``reg_rst_n`` to
``enable`` = 1 and ``cfg`` = 0, so the PLL starts from the register reset without any
access, and a later register reset leaves it running. A register reset alone therefore
never disturbs the core clock, ``core_clk_out``, the core domain or the packet traffic.
The bring-up from power-on is:

1. Start ``ref_clk`` and ``reg_clk``, and hold ``reg_rst_n`` and ``core_rst_n`` low for
   at least 64 ns. The PLL is enabled at the first ``reg_clk`` edge of the register reset
   and locks 16 ``ref_clk`` cycles (102.4 ns) later.
2. Release ``reg_rst_n`` and ``core_rst_n``, and wait three ``reg_clk`` cycles before the
   first access.
3. Read ``STATUS`` until bit 0 (``pll_lock``) is 1 and bit 1 (``core_reset``) is 0.
4. If the clocking team's configuration is not 0, write it to ``PLL_CTRL`` bits 7:4 with
   bit 0 clear, then again with bit 0 set, and repeat step 3.
5. Read each pipe's ``HIST_CLEAR`` until bit 0 is 0, which ends the clear that follows
   the core reset.
6. Clear ``STATUS.REJECTED`` if it was set while polling, configure the pipes and load
   the tables, and then start traffic.

A register reset alone needs no new bring-up. It clears ``STATUS.REJECTED`` and returns
``PLL_CTRL.cfg`` to 0 while the PLL keeps running, and software repeats an access that it
cut. Software stops the PLL by writing 0 to ``PLL_CTRL`` bit 0, which stops the core clock
and resets the core domain, and starts it again by writing 1. A register reset while the
PLL is stopped starts it in the same way. A loss of lock, seen as ``STATUS.pll_lock`` at
0, also resets the core domain, and the PLL relocks by itself while ``ref_clk`` runs and
``PLL_CTRL.enable`` is 1. After each of these, software waits as in step 3 and continues
at step 5. In ``shift`` mode (``scan_mode`` = 1) every register shifts on ``scan_clk``.
After a shift session ``scan_mode`` returns to 0 while both resets are asserted, because
the shifted contents are not a valid state.


Power feeds
===========

=============  =================================================================================
Net            Feed
=============  =================================================================================
``VDD``        M8 and M9 mesh of the block, fed at bump locations on a grid of about 50 um
``VSS``        same mesh, shared by the cells, the SRAMs and the PLL
``VDDPLL``     two bump points directly above the PLL at (266.0, 130.2) and (284.0, 130.2) um,
               through M8 and M9 to
               its M7 pins, kept apart from ``VDD``
=============  =================================================================================

The block holds 3% of the supply (18.9 mV at 0.63 V) per rail from its bumps to its
cells, 2% in the top grid and 1% in the partitions. The package and chip grid must
deliver the nominal supply at the bumps. The PLL draws 4 mW (6.35 mA at 0.63 V) and
``VDDPLL`` holds 2% (12.6 mV), which allows 1.98 ohm from the bumps to the PLL's pins.
The power of the block is 92 mW for the 24 SRAMs, as an estimate from their abstract
models, 4 mW for the PLL, and the logic power that the sign-off power check reports on
the workload's activity. The static drop of each rail is reported by the sign-off IR
check at each level and added up per rail by the project's own check.


Hand-off views
==============

``make handoff`` builds every view from a clean checkout. The top's views are in
``build/top`` and ``build/top/views``, the partition's in ``build/pipe`` and
``build/pipe/views``:

=================  ==================================================================================
View               Content
=================  ==================================================================================
GDS                ``final.gds``, the assembled block with its partitions merged, and the PLL's area
                   left for the clocking team's layout
LEF                ``oam_stamper.lef``: pins on the north and south edges, the real shapes of a 1 um
                   band along the edges with their vias, the inside closed, power on M8 and M9
Liberty            ``oam_stamper_SS.lib``, ``_TT`` and ``_FF``, one corner a session
netlist            ``oam_stamper.v`` with supply pins, the partitions as cells
SPEF               ``oam_stamper_<corner>.spef`` and ``oam_pipe_<corner>.spef``
SDC                ``oam_stamper.func.sdc`` and ``oam_stamper.shift.sdc``
=================  ==================================================================================

The timing model relates every packet port to ``ref_clk``. The PLL's Liberty has no arc
from its reference to its output, so for the model the core clock is derived from
``ref_clk`` times 7 with the PLL's output edge on the reference edge, and the core tree's
latency is inside the arcs. The model must be timed with propagated clocks: with ideal
clocks its hold and clock-to-output figures are 430 to 446 ps optimistic. Its arcs are
within 18 ps of flat timing at SS and 10 ps at FF. The SDC copies source the sign-off
command's helper for the port budgets (``at_mean_arrival``).

The PLL's own views (``views/oam_pll.lef``, ``views/oam_pll_ss.lib``,
``views/oam_pll_tt.lib``, ``views/oam_pll_ff.lib`` and the behavioural model
``views/oam_pll_model.sv``) travel with the block, because the PLL is a black box whose
circuit comes from the clocking team. The README states whether the delivered views
are signed off.
