The top's bottom edge row and the partitions' input budgets
===========================================================

Run v1.2b failed the top's static IR check at the line-rate power of the ``workload``
window, on the VSS rail of the die's bottom row::

    FAIL  ir           2 of 3 items passed, 1878 s
            fail drop/VSS: 2.5648 % (at most 2), 16.2 mV at output3680 (75.087, 0)

Cause
-----

The lowest row of the top's core sat on the die's south edge, so the M1 and M2 rail under
it was cut in half by the die boundary and had half the via stacks to M7 of any other
rail (99 against 203). The south packet port buffers stand in that row and switch in
every cycle of the window, and the rail carried their current sideways to the few stacks
it had (record g4). The north edge already had no row for the same reason.

Fix
---

``flow/oam_stamper/floorplan.tcl`` now removes the rows whose lower edge is the core's
lower edge, ahead of the tap cells, so that every rail under cells is a full one and the
port buffers move one row up. The routing stage used to take the grid's via stacks out
from under the edge ports. With no rail on either edge it found nothing to take (0 shapes,
against 728 in run v1.2b), and that step was removed.

The trial of record g4 showed that this alone moves the top's placement enough to break
three of the partitions' minimum input delays in the own flat timing. Run i1a, the top
rebuilt with the edge row gone, repeated it exactly::

    check port_min_u_pipe_w2/func/FF: FAIL worst margin -0.6 ps at packet_in in_data[287]
    check port_min_u_pipe_w1/func/FF: FAIL worst margin -1.2 ps at bus_in bus_req
    check port_min_u_pipe_w1/shift/FF: FAIL worst margin -2.6 ps at time time_ns[15]

The top's hold repair sees each partition through its timing view, whose hold checks at
the input pins hold only the partition registers' own hold. At the packet pins of
``u_pipe_w1`` that view left 12 to 25 ps of hold slack where flat timing read 0 to 2 ps
over the partition's minimum input delay, so the budgets were met or missed by chance.

A stage after routing now keeps them (``make top-budget``, ``flow/top_budget.mk``,
``flow/oam_stamper/budgets.tcl``). It writes the routed top's netlist and parasitics,
runs the own flat timing of both levels in both modes at SS and FF, and reads from it the
margin of every partition input pin over its minimum input delay. Every pin under 1 ps
gets, in a session of its own, a minimum delay on each edge equal to its hold slack in
the top's view plus its shortfall, so that the hold repair of that session sees it miss
by exactly the shortfall. The repair pads only those pins, new cells alone are placed,
and only the changed nets are routed again. These minimum delays live in that session
and are never handed off. The functional pass takes every pin that is timed in that
mode, the shift pass the scan inputs, which the functional mode holds.

In run i1b the stage padded 301 pins, each by one cell: 294 packet inputs of
``u_pipe_w2`` and ``u_pipe_w1``, and five time inputs and two bus inputs of
``u_pipe_w1``. Their margins rose by 10.3 to 15.2 ps at FF. The shift pass found no scan
input under the margin. The 2,479 pins that were not padded moved by -0.22 to +0.91 ps
at FF and -0.51 to +1.91 ps at SS through the rerouting, which the 1 ps margin covers.

Figures
-------

Run v1.2b's figures are from its record runs, and its flat timing and hold cells from the
mainline build of ``8d2b0c9``, which is the same layout. Runs i1a and i1b are
``make top-gds`` from that build at four threads, the top rebuilt from synthesis; i1a is
the routed top before the budget stage, i1b the finished top. Run i1c is the top's IR
check on the v1.2b layout, made beside i1b for a like comparison. The IR figures are from
``signoff run signoff/oam_stamper.toml --only ir``, the top's timing from
``--only slack,clocks,electrical``. Both IR runs of this record took the partitions at
0 W (below), so they compare the top's own cells only.

=====================================  ===================  ===================  ===================
Figure                                 v1.2b layout         i1a (no edge row)    i1b (and budgets)
=====================================  ===================  ===================  ===================
IR, top grid, partitions' power: VDD   1.160% (v1.2b)       1.160% (g4c trial)   not run
IR, top grid, partitions' power: VSS   2.565% (v1.2b)       1.195% (g4c trial)   not run
IR, top's own cells: VDD               0.190% (i1c)                              0.239%
IR, top's own cells: VSS               2.243% (i1c, fail)                        0.161%
IR, VDDPLL                             0.610%                                    0.610%
port_min worst, func FF                +0.8 ps (w2)         -1.2 ps (w1)         +1.0 ps (w2, w1)
port_min worst, func SS                +3.8 ps (w2)         +4.2 ps (w2)         +7.5 ps (w1)
port_min worst, shift FF               +0.0 ps (w1)         -2.6 ps (w1)         +1.0 ps (w1)
port_min worst, shift SS               +0.8 ps (w2)         +4.2 ps (w2)         +7.5 ps (w1)
flat setup, func SS                    +23.2 ps             +24.1 ps             +24.1 ps
flat hold, func FF / shift FF          +9.9 / +3.6 ps       +9.9 / +4.4 ps       +9.9 / +4.4 ps
flat checks passed                     74 of 74             71 of 74             74 of 74
top setup / hold (sign-off)            +42.1 / +16.2 ps                          +46.2 / +6.4 ps
hold cells at the top                  915, 73.6 um2        908                  1,209, 94.8 um2
=====================================  ===================  ===================  ===================

With the partitions at 0 W the v1.2b layout still failed on its bottom edge, and the new
layout's worst VSS place moved off it::

    i1c  fail drop/VSS: 2.2425 % (at most 2), 14.1 mV at output4180 (208.251, 0)
    i1b  drop/VSS: 0.16079 % (at most 2), 1.01 mV at clock_port_delay_5 (281.124, 252.72)
    i1b  drop/VDD: 0.23905 % (at most 2), 1.51 mV at clkbuf_2_2__f_clock_spine_tap_net (242.406, 22.41)

The top's worst sign-off hold in run i1b, +6.4 ps, is in shift at FF on a spine path of
the register bridge (``u_reg_bridge.cross_wdata[13]`` to ``bus_wdata[13]``), which the
shift repair pads only under its margin. Its worst functional hold is +18.3 ps at FF.
Run i1a's hold cells are those of run i1b less the 301 that the budget stage added.

The worst margin of each place and mode in run i1b:

=========  ==========  ==========  ==========  ==========
Place      func FF     func SS     shift FF    shift SS
=========  ==========  ==========  ==========  ==========
u_pipe_w2  +1.0 ps     +8.2 ps     +10.0 ps    +8.2 ps
u_pipe_w1  +1.0 ps     +7.5 ps     +1.0 ps     +7.5 ps
u_pipe_e1  +3.9 ps     +9.9 ps     +3.4 ps     +9.9 ps
u_pipe_e2  +3.0 ps     +9.2 ps     +12.0 ps    +9.1 ps
=========  ==========  ==========  ==========  ==========

What failed or went unchecked
-----------------------------

- The top's IR check gave each partition its own run's power only once a partition run
  had judged the same GDS (drc and lvs). The partition runs of this record were
  ``--only ir`` and then ``--only power,ir`` (45.627 mW, partition VDD 0.230%), so the
  top's runs took the partitions at 0 W, with no message in the ir check itself; only
  ``--only levels`` said so (``no run of its own has judged this GDS``). The drops with
  the partitions' power are therefore known only from the trial of record g4 on the same
  floorplan change, not from this build.
- ``make ir-total`` passed (VDD 0.239%, VSS 0.240%, VDDPLL 0.610%), but it read the top
  run with the partitions at 0 W and is no evidence for the sum.
- No whole sign-off of either level was made on this build, and the top's DRC, LVS and
  faults checks were not run, so ``make drc-windows`` had no run to read.
- The budget stage pads a pin by a whole cell, about 10 ps at FF, for shortfalls of 0.01
  to 3.6 ps. Most of the padded pins are packet inputs whose margin follows the clock
  offset between the spine and the partition rather than their own wires.
- The top's sign-off hold fell from +16.2 to +6.4 ps (a spine path in shift) with the new
  placement. It passes, and was not looked into further.
