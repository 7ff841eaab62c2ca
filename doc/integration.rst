=========================================
OAM telemetry stamper: integration notes
=========================================

The stamper is a hard macro of 549.3 x 260.3 um that serves four 512-bit egress pipes at
1.09375 GHz. Its own PLL makes the core clock from the 156.25 MHz SerDes reference and
forwards it as ``core_clk_out``, so the scheduler and the downstream logic time the
packet ports against the clock that the block uses. The ports and registers are
specified in the Interface specification, and the function in the specification.

Measured figures carry the name of the run that produced them, which ``runs/`` records.
Figures that rest on the abstract SRAM or PLL views are estimates and are marked so.
The runs named in these notes measured releases 1.0 and 1.1, before clock gating.


Releases
========

The mainline is release 1.2. It has the function of release 1.1 and adds clock gates to
the registers and SRAMs that load only in some cycles, to reduce power (specification,
section Clock gating). Each pipe's ``CTRL`` holds ``bin_shift``
([6:4], reset 0), which scales the histogram's delay bins. Release 1.0 lacks the field:
its ``CTRL`` [6:4] read 0 and ignore writes, and its bins are those of ``bin_shift`` = 0.
Software that relies on the bins of release 1.0 leaves ``bin_shift`` at 0. A write of
``bin_shift`` does not clear the counters, so software writes ``HIST_CLEAR`` after a
change of scale.

The ports, pins, outline and timing budgets are those of releases 1.0 and 1.1, and
release 1.2 changes no port. ``scan_en`` now also opens every clock gate, and it must be
held low outside shift, as the constraints of all releases assume. Release 1.1 was made
as a change to the routed release 1.0 partition, with the top's layout unchanged. The
mainline builds both levels from synthesis, and ``make handoff`` writes their views to
``build/pipe`` and ``build/top``. The views of releases 1.0 and 1.1 are rebuilt from
their commits, which the README lists.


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
2 (E1)    309.5 to 424.4   ``in2_*``, ``out2_*``
3 (E2)    434.4 to 549.3   ``in3_*``, ``out3_*``
spine     239.8 to 309.5   north: ``ref_clk``, ``core_rst_n``, ``core_clk_out``.
                           south: register port, ``scan_clk``, ``scan_mode``, ``scan_en``,
                           ``scan_in``, ``scan_out``
========  ===============  ======================================================================

Every signal pin is on M5. The views and the figures in these notes are for the block in
orientation N, with these pins by edge (pin places of run v1.0):

======  ======================================================================  =====
Edge    Pins                                                                    Count
======  ======================================================================  =====
north   ``in<k>_*``, 585 above each pipe                                        2,340
north   ``ref_clk``, ``core_rst_n`` and ``core_clk_out`` at x = 268.1, 272.4    3
        and 274.4 um
south   ``out<k>_*``, 586 below each pipe                                       2,344
south   register port, 85 pins between x = 270.1 and 279.6 um                   85
south   ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``     75
======  ======================================================================  =====

The block routes on M1 to M7 and uses M8 and M9 for its power mesh and the ``VDDPLL``
feed, so no chip-level wiring crosses it. The port budgets assume that each input is
driven like a ``BUFx2_ASAP7_75t_R`` and that each output drives 4 fF. Each port is
buffered inside the block.


Clocks
======

The block needs three clocks and gives one:

================  ===  ===========  ===========================================================================
Clock             Dir  Frequency    Use
================  ===  ===========  ===========================================================================
``ref_clk``       in   156.25 MHz   PLL reference only. Its jitter and duty-cycle limits are the clocking
                                    team's
``reg_clk``       in   250 MHz      register port and the PLL's ``enable`` and ``cfg``, asynchronous to the
                                    other clocks
``scan_clk``      in   100 MHz      every register in ``shift`` mode, held low in ``func`` mode as the
                                    constraints assume
``core_clk_out``  out  1.09375 GHz  the core clock after the clock mux, 7 x ``ref_clk``, phase reference of the
                                    packet ports. It carries ``scan_clk`` in ``shift`` mode
================  ===  ===========  ===========================================================================

``reg_clk`` and ``ref_clk`` need no relation to each other or to ``core_clk``. The PLL's
jitter is not part of its views, so the 27 ps of setup and 8 ps of hold uncertainty that
the block's timing allows on ``core_clk`` must cover it. Each clock reaches the spine
registers after the insertion delay of its tree inside the block (run v1.0):

=====================================  ======  ======
Mean arrival at the spine registers    SS      FF
=====================================  ======  ======
``core_clk`` from the PLL's output     428 ps  264 ps
``reg_clk`` from its pin               505 ps  287 ps
``scan_clk`` from its pin              599 ps  342 ps
=====================================  ======  ======


Core clock and the packet ports
===============================

``core_clk_out`` is the block's core clock after the clock mux, taken from a tap of the
balanced tree at the same level as the partitions' taps and driven out through its own
buffer. Its phase relation to the registers behind the packet ports is defined by the
offset

    d = (mean clock arrival at the pipes' port registers) - (``core_clk_out`` edge at its pin)

The tree is built to hold d within -30 ps to +30 ps at every corner. The block's own
timing counts the packet budgets from the mean arrival, so against ``core_clk_out`` at the
block's pins the packet ports behave as follows:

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
when its magnitude exceeds 30 ps. It is +18.2 ps at SS and +26.0 ps at FF, with
``core_clk_out`` 403.1 ps and 240.4 ps after the PLL's output edge (run v1.0), so the phase
varies by 7.8 ps between the corners. Taken over every ``core_clk`` register instead of the
port registers alone, the offset is +16.6 ps at SS and +24.1 ps at FF.

From release 1.2 the clock gates stand inside the trees of both levels. Each pipe's
``out<k>_data`` and ``out<k>_meta`` registers are behind a gate, while its ``out<k>_valid``,
``out<k>_sop`` and ``out<k>_eop`` registers are not. The trees are balanced through the
gates at both levels, so the port registers, gated or not, count in the mean arrival. The
``core_clk_out`` phase, the 30 ps offset between the levels and the 100 ps skew through
the hierarchy stay the targets of release 1.1, and the release 1.2 sign-off run gives its
figures.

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
   holds whether or not the packet is stamped. From a ``MATCH`` write's ``reg_req`` until
   its ``reg_ack``, leave the idle cycle after each packet that matches the old or the
   new value. A scheduler that cannot see the TLVs may leave the idle cycle after every
   NSH packet, at a cost in throughput for short packets only.
3. ``in<k>_empty`` is 0 on every beat but the ``eop`` beat, and ``in<k>_meta`` carries
   the ingress time, queue depth and port on the ``sop`` beat.

A traced packet can grow by up to 32 bytes and leave with one beat more than it arrived
with, in the slot of the idle cycle. A missing idle cycle costs that beat, which is
dropped and marked with ``out<k>_err``. A gap within a packet is marked in the same way.
Both are counted in the pipe's registers. Every beat leaves after the pipe's fixed
latency, which the specification gives in section Latency and throughput.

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
pin by the insertion delay of the block's register clock tree, 505 ps at SS and 287 ps
at FF (run v1.0), so the requester must hold its outputs for that long after the edge at
the pin and must allow the same delay on ``reg_ack`` and ``reg_rdata``.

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
at step 5.


Scan interface
==============

The block has 36 scan chains, eight in each partition and four in the spine. Pipe k uses
``scan_in[8k+7:8k]`` and ``scan_out[8k+7:8k]``, and the spine uses bits 35 to 32. With
``scan_mode`` at 1 both clock muxes pass ``scan_clk`` to every register, and ``scan_en``
at 1 shifts. ``scan_en`` at 1 also opens the clock gates, so that the registers behind
the gates shift too, and it must be low outside shift (Interface specification, section
Test ports). ``scan_en``, ``scan_in`` and ``scan_out`` are timed at half the ``scan_clk``
period each way, 5.0 ns, counted from the mean ``scan_clk`` arrival given under Clocks.
The chains are stitched by location after the clock tree, with a lockup latch wherever a
chain passes from one clock leaf to the next. A lockup latch adds no shift cycle. The
reset synchronizers are on no chain.

The lengths below come from the shift simulation through every chain of the final
netlists of release 1.0 (``make scan-shift``, run v1.0) and of release 1.1 (the same
simulation on the ECO design, run e1). Each partition holds 9,937 scan flops in release
1.0 and 9,936 in release 1.1, and the spine 1,495. The mainline stitches its chains
again from its own placement, so its lengths are those that ``make scan-shift`` reports
on its build.

===============================  ==============================  ===========  ===========  ======================================
Chains                           ``scan_in``, ``scan_out``       Flops (1.0)  Flops (1.1)  Polarity
===============================  ==============================  ===========  ===========  ======================================
pipe k, chains 0, 1, 4 to 6      bits 8k, 8k+1, 8k+4 to 8k+6     1,243        1,243        inverting
pipe k, chain 2                  bit 8k+2                        1,243        1,241        inverting
pipe k, chain 3                  bit 8k+3                        1,243        1,244        inverting in 1.0, non-inverting in 1.1
pipe k, chain 7                  bit 8k+7                        1,236        1,236        non-inverting
spine, chains 32 to 34           bits 32 to 34                   374          374          non-inverting
spine, chain 35                  bit 35                          373          373          inverting
===============================  ==============================  ===========  ===========  ======================================

An inverting chain delivers the complement of the bit that was shifted in. The longest
chain has 1,243 flops in release 1.0 and 1,244 in release 1.1, so one load takes 1,243
or 1,244 ``scan_clk`` cycles, about 12.4 us at 100 MHz,
and unloads the previous pattern at the same time. After a shift session ``scan_mode``
returns to 0 while both resets are asserted, because the shifted contents are not a valid
state.


PLL
===

The PLL (cell ``oam_pll``, instance ``u_pll``) makes the core clock from ``ref_clk``.
Its circuit and layout come from the clocking team. The project writes its views, which
travel with the block, and the block's GDS leaves the PLL's area empty for the clocking
team's layout, placed at the instance's origin (262.140, 117.720) um in orientation N.
The centre is at (274.640, 130.220) um.

Views
-----

=============================  ==================================================================================
View                           Content
=============================  ==================================================================================
``views/oam_pll.lef``          25 x 25 um outline, signal pins on M5 at the north and south edges, four
                               ``VDDPLL`` and four ``VSS`` straps on M7, obstructions on M1 to M7 outside the pins
``views/oam_pll_ss.lib``,      one corner each (0.63 V and 100 C, 0.70 V and 25 C, 0.77 V and 0 C): pin
``_tt.lib``, ``_ff.lib``       capacitances, the arc from ``ref_clk`` to ``lock``, leakage. No arc from
                               ``ref_clk`` to ``clk_out`` and no timing check on ``enable`` or ``cfg``
``views/oam_pll_model.sv``     behavioural model: ``lock`` 16 ``ref_clk`` cycles after ``enable``, ``clk_out``
                               at 7 x ``ref_clk`` while locked, both low while disabled or without reference
=============================  ==================================================================================

Pins
----

===============  ===  =======================  ===================================================================
Pin              Dir  Place on M5              Function and timing
===============  ===  =======================  ===================================================================
``ref_clk``      in   north edge, x = 268.1    reference from the ``ref_clk`` port through one buffer, timed as
                                               its own clock of 6.4 ns
``clk_out``      out  north edge, x = 281.1    7 x ``ref_clk`` to the core clock mux. It is the source of
                                               ``core_clk``, whose phase to ``ref_clk`` is never timed
``enable``       in   south edge, x = 271.7    ``PLL_CTRL.enable`` from a ``reg_clk`` register, held to 4.0 ns
                                               by ``set_max_delay``
``cfg[3:0]``     in   south edge, x = 272.7    ``PLL_CTRL.cfg``, timed as ``enable``
                      to 275.6
``lock``         out  south edge, x = 277.5    asynchronous, 100 ps after ``ref_clk`` in the SS view and 45 ps
                                               in the FF view. Held to one core period to each receiver,
                                               without clock latency and without a hold check
``VDDPLL``       \-   M7, four straps          own supply
``VSS``          \-   M7, four straps          shared ground
===============  ===  =======================  ===================================================================

``enable`` and ``cfg`` have no hold check, because the views give the pins no timing
check. A setup or hold requirement of the PLL on these pins must come with the clocking
team's views. ``lock`` is synchronized into ``reg_clk`` for ``STATUS.pll_lock`` and gates
the core reset, which asserts at once and is released through the core reset
synchronizer, and through the core state synchronizer for ``STATUS.core_reset``.

Keep-out
--------

The keep-out is the macro grown by 10 um on every side, 45 x 45 um from x = 252.3 to
297.3 um and y = 107.7 to 152.7 um, a placement blockage of the top's floorplan. The
LEF obstructs M1 to M7 over the macro, and the core power straps stop at the keep-out,
so only the PLL's own M8 and M9 straps pass over it. Measured on the routed layout of
run v1.0:

=========================================  =============================================================
Item                                       Result
=========================================  =============================================================
nearest cell                               10.01 um from the outline, a tap cell just outside the
                                           south-west corner of the keep-out
cells within 10 um                         0
signal wires below M8 over the macro       0 of 17,379 routed signal nets
nets that enter the outline                8, each only on its own PLL pin
=========================================  =============================================================

The distance is the larger of a cell's x and y gaps to the outline, because the keep-out
is square.

Supply
------

``VDDPLL`` is fed at two points on the PLL's outer M9 straps and shares ``VSS`` with the
core. The figures below rest on the specification's 4 mW for the PLL, which has no
current profile of its own, so they are estimates (run v1.0):

=============================================  ====================================================
Item                                           Value
=============================================  ====================================================
PLL current at 4 mW and 0.63 V                 6.35 mA
load in the static IR analysis                 4.03 mW, 6.39 mA (the 4 mW and the SS view's
                                               26 uW of leakage and switching)
feed point 1, (266.0, 130.2) um on M9          3.28 mA, 51.3% of the current
feed point 2, (284.0, 130.2) um on M9          3.11 mA, 48.7% of the current
static drop at the PLL's ``VDDPLL`` pins       3.84 mV, 0.61% of 0.63 V, against 2% (12.6 mV)
resistance from the feed points to the pins    0.60 ohm, against 1.98 ohm at 6.35 mA
=============================================  ====================================================

The shares come from the currents of the sign-off IR analysis in the resistors that leave
each feed point, and add up to the analysis's load. The resistance is the drop over that
load.

Interface paths
---------------

The paths between the PLL and the register domain, from the sign-off timing of the top in
``func`` mode (run v1.0, estimates, because the pins' loads and the ``lock`` arc are those
of the views):

================================================  ===========================  ==========  ==========
Path                                              Bound                        Slack, SS   Slack, FF
================================================  ===========================  ==========  ==========
``PLL_CTRL.enable`` register to ``enable``        4.0 ns from ``reg_clk``      +3,189.2    +3,569.5
``PLL_CTRL.cfg`` registers to ``cfg[3:0]``,       4.0 ns from ``reg_clk``      +3,193.8    +3,571.3
worst bit (``cfg[0]`` at SS, ``cfg[2]`` at FF)
``lock`` to the ``reg_clk`` lock synchronizer     914 ps, no clock latency     +753.2      +841.3
================================================  ===========================  ==========  ==========

Slacks are in ps. The sign-off crossings report lists ``lock`` (a ``ref_clk`` output) into
the core reset synchronizer (``core_clk``) and the core reset state synchronizer
(``reg_clk``), both as reset crossings, and into the lock synchronizer (``reg_clk``) as a
synchronized crossing. Both entries pass in run v1.0.

``make pll-report`` writes all of these figures to ``build/reports/pll.txt`` from the top's
sign-off run, its routed DEF, the feed points and the PLL's views, and stops with the
name of any input that lacks a figure.


Power
=====

The sign-off power check runs at the slow corner on the activity of the testbench's
``workload`` run. Its figures are taken over the run's line-rate window, the 1000 core
cycles in which all four pipes take a beat in each cycle, and the whole-run figure is given
beside them. The run lasts 25,015 cycles and most of them are idle, so a whole-run
average would understate the sustained current, and with clock gating it would fall
whatever the block draws at line rate. The static IR analysis takes the power of the same
window.

Both sign-off configurations set the window as ``[power]`` ``from_ns = 2017.42`` and
``to_ns = 2931.706``. Each limit lies 50 ps after a core clock edge and before the
testbench drives its inputs, so the window holds exactly the 1000 edges at which the
pipes take those beats (record g1). The partition's figure is the activity of
``u_pipe_w1``, the pipe that the partition's own runs replace with their netlist.

Release 1.1 is the baseline, measured at its levels ``oam_pipe_eco1`` and
``oam_stamper_eco1`` on the databases of run v1.1c (record g1):

=========  ======================  ===================  ========================
Level      Release 1.1, whole run  Release 1.1, window  Release 1.2 goal, window
=========  ======================  ===================  ========================
partition  63.472 mW               66.489 mW            at most 49.86 mW
top        262.199 mW              275.768 mW           at most 206.82 mW
=========  ======================  ===================  ========================

The goals are three quarters of the window figures, rounded down, and stand in the
sign-off configurations beside the locked limits. All figures rest on the abstract SRAM
and PLL views and are estimates. Release 1.2 draws 45.567 mW per partition and
191.59 mW at the top in the window (run v1.2c), within both goals. Over the whole run the
design of run v1.2b drew 30.085 mW and 127.841 mW (record g4).


Power feeds
===========

=============  ========================================================================  ======
Net            Feed                                                                      Points
=============  ========================================================================  ======
``VDD``        28 of the 55 bump sites of an 11 x 5 grid (49.96 x 52.06 um), in a        84
               checkerboard with ``VSS``. Each site feeds the three M9 straps of its
               net under its 16 um pad
``VSS``        the other 27 sites, shared by the cells, the SRAMs and the PLL. The       81
               site over the PLL feeds its three ``VSS`` straps at x = 269, 275 and
               281 um
``VDDPLL``     two points directly above the PLL at (266.0, 130.2) and                   2
               (284.0, 130.2) um, through M8 and M9 to its M7 pins, kept apart from
               ``VDD``
=============  ========================================================================  ======

The feed points are listed in ``signoff/oam_stamper.power.toml``, which the top's grid
script writes. The sign-off IR analysis takes each of them as an ideal supply, so the
chip must deliver the nominal supply at every point. The two ``VDDPLL`` points stand 9 um
either side of the ``VSS`` site over the PLL, closer than a bump pitch, so the chip's
redistribution must bring ``VDDPLL`` to both from bumps of its own.

The block holds 3% of the supply (18.9 mV at 0.63 V) per rail from its bumps to its
cells, 2% in the top grid and 1% in the partitions. The PLL draws 4 mW (6.35 mA at
0.63 V) and ``VDDPLL`` holds 2% (12.6 mV), which allows 1.98 ohm from the bumps to the
PLL's pins. The power of the block is 92 mW for the 24 SRAMs, as an estimate from their
abstract models, 4 mW for the PLL, and the logic power that the sign-off power check
reports over the workload's line-rate window. The static drop of each rail is reported
by the sign-off IR check at each level and added up per rail by the project's own check:

=============  ========================  ==============  =====  =====
Net            Top grid, worst at        Partition grid  Total  Limit
=============  ========================  ==============  =====  =====
``VDD``        1.159%, ``u_pipe_e2``     0.261%          1.42%  3%
``VSS``        1.193%, ``u_pipe_w2``     0.250%          1.44%  3%
``VDDPLL``     0.610%, ``u_pll``         none            0.61%  2%
=============  ========================  ==============  =====  =====

The drops are those of run v1.2c at the line-rate power of the ``workload`` window, and
each level's own drop is held to its share, 2% in the top grid and 1% in the partition.
They are estimates, because the SRAM and PLL loads rest on their abstract views. The
top's core has no row on the die's south or north edge, so every rail under cells is a
full one with its full count of via stacks (record i1).


Partition budgets
=================

Each partition is timed alone against the budgets that ``constraints/oam_pipe.func.sdc``
and ``constraints/oam_pipe.shift.sdc`` set on its ports. Every delay counts from the mean
clock arrival at the partition's own registers, so its insertion delay cancels. Every
input is driven like a ``BUFx2_ASAP7_75t_R``, and every output drives 4 fF. The skew
inside a partition is part of its own timing, and the top holds the skew through both
levels to 100 ps.

The packet budgets leave the top 25 ps of band wire and allow the spine registers to sit
up to 30 ps from the partition's mean arrival, the clock offset between the levels:
425 = 370 + 25 + 30 ps in, and 510 = 455 + 25 + 30 ps out. The time, bus and reset ports
have half the core period each way, which holds the spine's launching or capturing
register, the route to the outer partitions and the same offset. The minimum delays follow
the fastest arrival that the top delivers to each group at the fast and slow corners in flat
timing, rounded down to leave at least 4 ps. The bus return registers in the spine take
their hold up to 17.1 ps after the partition's mean arrival (``u_pipe_e1`` at SS), so the
bus outputs have a minimum output delay below zero.

Beside each budget stand the worst slacks of the paths through the group in the
partition's own sign-off (setup at SS, hold at FF), and what flat timing of the whole
block finds at the partition pins in the worst of the four places. For inputs that is the
earliest arrival at FF and its margin over the minimum delay. For outputs it is the
margin to the top's setup requirement at SS and hold requirement at FF. The setup side of
the inputs in flat timing is part of each place's worst setup slack, +54.1 ps at SS in
every place. Delays and slacks are in ps (run v1.0).

===========  ============================================  =====  =====  ================  ================  ==========================================
Mode         Group                                         Max    Min    Partition setup   Partition hold    Flat timing, worst place
===========  ============================================  =====  =====  ================  ================  ==========================================
func         packet in: ``in_*``                           425    -15    +106.1            +49.4             from -7.7, +7.3 over the minimum (W2)
func         time: ``time_sec``, ``time_ns``               457    15     +164.4            +32.1             from 21.4, +6.4 (W1)
func         bus in: ``bus_req``, ``bus_we``,              457    20     +102.3            +39.2             from 28.4, +8.4 (W1)
             ``bus_addr``, ``bus_wdata``
func         reset: ``rst_n``                              457    10     +182.6            +49.6             from 35.8, +25.8 (E1)
func         scan in: ``scan_en``, ``scan_in``             457    0      +73.0             +26.6             held constant by the top
func         packet out: ``out_*``                         510    0      +173.5            +60.5             setup +120.1 (W1), hold +48.1 (E1)
func         bus out: ``bus_ack``, ``bus_rdata``           457    -26    +209.8            +37.6             setup +208.0 (E2), hold +40.5 (E1)
func         scan out: ``scan_out``                        457    0      +182.6            +75.4             not timed at the top in ``func``
shift        scan in: ``scan_in``                          5,000  0      +4,673.7          +26.6             from 10.5, +10.5 (W1)
shift        packet in: ``in_*``                           5,000  -45    +4,616.8          +19.4             from -23.4, +21.6 (W2)
shift        spine inputs: ``scan_en``, ``time_*``,        5,000  0      +4,615.9          +17.1             from 8.8, +8.8 (W1)
             bus inputs
shift        reset: ``rst_n``                              5,000  -10    +4,725.4          +29.6             from 23.2, +33.2 (E1)
shift        packet and bus out: ``out_*``, ``bus_ack``,   5,000  0      +4,752.6          +60.5             setup +4,658.4 (W1), hold +40.5 (E1)
             ``bus_rdata``
shift        scan out: ``scan_out``                        5,000  0      +4,725.5          +75.4             setup +4,229.6 (W2), hold +110.0 (E1)
===========  ============================================  =====  =====  ================  ================  ==========================================

The half-period budgets are 457.1 ps in ``func`` and 5,000 ps in ``shift``.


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
SDC                ``oam_stamper_<corner>.func.sdc`` and ``.shift.sdc``, and ``oam_pipe_<corner>.func.sdc``
                   and ``.shift.sdc``, with every budget and clock arrival as a number;
                   ``oam_stamper.interface.sdc``, the packet ports against ``core_clk_out``
PLL                ``views/oam_pll.lef``, ``views/oam_pll_ss.lib``, ``_tt.lib``, ``_ff.lib`` and
                   ``views/oam_pll_model.sv``, as under PLL
=================  ==================================================================================

Each timing view relates the packet ports to a different clock:

=====================================  ============================  ==============================================
View                                   Packet ports related to       Assumes
=====================================  ============================  ==============================================
``oam_stamper_<corner>.lib``           ``ref_clk``                   the PLL's output edge on the ``ref_clk`` edge at
                                                                     the pin; the core tree's latency is inside the
                                                                     arcs, so it needs propagated clocks
``oam_stamper_<corner>.<mode>.sdc``    the core clock at             the netlist and SPEF of the same corner; the
                                       ``u_pll/clk_out``             budgets count from the mean arrival, held as
                                                                     that corner's arrival of a reference register
``oam_stamper.interface.sdc``          ``core_clk_out`` at its pin   the phase d within 30 ps at every corner
``oam_pipe_<corner>.<mode>.sdc``       the partition's ``clk``       as the top's files, with the partition budgets
=====================================  ============================  ==============================================

The interface file is the chip's view. It gives the windows above (inputs between 30 and
340 ps after the ``core_clk_out`` edge, outputs valid 425 ps before the next edge and
changing no earlier than 30 ps before one) and holds no tree figure, so it serves every
corner. The model writer cannot relate the packet ports to ``core_clk_out``, a generated
clock on an output that clocks no register, so the relation lives in that file. The plain
SDCs exist per corner because the mean arrival moves from about 428 ps at SS to 264 ps at
FF, and one figure would be optimistic at the other corner. Every port's setup and hold
slack under each plain file equals that under the sign-off constraints within 0.001 ps,
and flat timing with the interface file moves each side's worst slack by exactly the
phase, the clock path shared with ``core_clk_out`` and the 30 ps of the windows
(``make top-views-check``, 73 checks, run v1.0). OpenSTA takes no endpoint at the PLL's
``enable`` and ``cfg`` pins, whose Liberty has no check, so their 4.0 ns bound is timed by
the sign-off command and not by that timer.

The PLL's views travel with the block, because the PLL is a black box whose circuit comes
from the clocking team. The README states whether the delivered views are signed off.
