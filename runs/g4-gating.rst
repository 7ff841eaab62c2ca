Clock gating of release 1.2
===========================

Release 1.2 gates the clocks of the registers and SRAMs that load only in some cycles.
Every figure of release 1.2 below comes from the databases of run v1.2b (record v12),
built by ``make signoff`` from a clean clone at commit ``66acf6a``. The development
build of the top that found the hold miss described below gave byte-identical final DEFs
of both levels, and the own reports quoted here were run on it. Release 1.1 figures are
those of run v1.1c (record v11) and, for power, of record g1 on the same databases.

Gates
-----

The gates are instantiated in the RTL, one wrapper ``clock_gate`` around the PDK's
``ICGx1_ASAP7_75t_R`` with ``scan_en`` on its test enable, and synthesis infers none of
its own. Inferred gating gives one gate to each enable that synthesis finds, and the
plan's gating differs from that in ways that change the function or the tests: a stage
gates on the valid entering or held (CG-1), the merge stage's enable includes the spill
beat, only groups with a synchronous reset take the reset into the enable (CG-5), and the
SRAM gates stand on the macros' chip enables. The wrapper keeps each of these decisions
in the RTL, where the bench, the mutation check and the equivalence proof see them.

The layout sizes each partition gate by its sinks (``ICGx1``, ``x2`` or ``x4`` in the low
threshold voltage) and places it at its sinks' centroid (record g2). The spine's gates
keep the x1 cell. The table counts the gates and flip-flops of the routed partition, from
``make doc/images/oam_pipe_gates.png``, and the spine's registers from record g3.

======================  =====  ================  ==============  ==============
Unit                    Gates  Gated flip-flops  Cells x1/x2/x4  Largest gate
======================  =====  ================  ==============  ==============
input stage             7      4,095             0 / 0 / 7       585 flip-flops
parser                  6      685               0 / 3 / 3       248
record builder          4      604               0 / 0 / 4       288
realigner               4      2,315             0 / 0 / 4       842
histogram, registers    10     679               4 / 1 / 5       128
histogram, SRAMs        6      6 SRAMs           6 / 0 / 0       1 SRAM
pipe registers          17     518               4 / 13 / 0      46
partition               54     8,896 of 9,941    14 / 17 / 23
spine, core clock       18     681 of 1,453      18 / 0 / 0      81
spine, register clock   1      50                1 / 0 / 0
======================  =====  ================  ==============  ==============

In each partition 89.5% of the flip-flops and all six SRAMs sit behind a gate. The 1,045
free flip-flops include the input stage's port registers, the valid bit of every stage
and the reset stage. In the shift mode the spine's 19 gates clock 731 of its 1,609
registers.
The picture shows each gate with its sinks:

.. image:: ../doc/images/oam_pipe_gates.png
   :width: 600
   :alt: routed partition with each clock gate drawn as a diamond joined to the centroid of its flip-flops, the SRAM gates beside their macros, and the free flip-flops in grey

Most gates stand within 4 um of their sinks' centroid. The realigner's merge gate drives
842 flip-flops at 11.2 um, and the table SRAMs' gates stand about 29 um from their
macros, since the flow feeds them from the free tree ahead of the flip-flops.

Power
-----

Power is that of the sign-off power check, in the line-rate window of ``workload``
(2017.42 to 2931.706 ns, 1000 cycles in which every pipe takes a beat in every cycle)
and over the whole run. The window figures are those of the record runs of v1.2b. The
whole-run figures come from ``make power-whole``, which runs the same check without the
window on the same databases. Groups come from ``scripts/power_groups.py``, whose totals
equal the report's.

Partition, in mW:

=========================  ===========  ===========  ===========  ===========
Group                      1.1 window   1.2 window   1.1 whole    1.2 whole
=========================  ===========  ===========  ===========  ===========
SRAMs                      41.427       23.773       41.263       24.229
flip-flops, input stage    8.872        8.923        8.772        2.135
flip-flops, realigner      4.121        3.931        2.816        0.445
flip-flops, other units    3.481        0.917        3.415        0.513
clock tree and gates       4.310        4.016        4.269        1.437
combinational              3.073        2.938        2.295        0.789
port and hold buffers      1.205        1.127        0.643        0.538
total                      66.489       45.627       63.472       30.085
=========================  ===========  ===========  ===========  ===========

Top, in mW:

=========================  ===========  ===========  ===========  ===========
Group                      1.1 window   1.2 window   1.1 whole    1.2 whole
=========================  ===========  ===========  ===========  ===========
four partitions            265.956      182.508      253.888      120.340
PLL                        4.026        4.026        4.026        4.026
spine flip-flops           1.576        0.856        1.537        0.859
spine clock tree, gates    1.102        0.859        1.092        0.854
port buffers               2.958        2.951        1.480        1.549
combinational and hold     0.152        0.200        0.175        0.213
total                      275.768      191.399      262.199      127.841
=========================  ===========  ===========  ===========  ===========

In the window the partition draws 45.627 mW, 68.6% of release 1.1's, against a goal of
75%, and the top 191.399 mW, 69.4%. The six SRAMs fall from 41.427 to 23.773 mW, since
their clock pins take no edge in a window without traced packets, and the other gated
units from 3.481 to 0.917 mW. The input stage (8.923 mW) and the realigner (3.931 mW)
take a beat in every cycle at line rate, so their gates stay open and save nothing
there. The clock tree with its gates falls only from 4.310 to 4.016 mW, because the
gates stand near their sinks and the tree above them still runs. At the top the spine's
gates save 0.7 mW of the bridge and fan-out registers, and the port buffers (2.951 mW)
are unchanged.

Whole-run power fell by more than half, because the SRAMs' clock pins (17.5 mW in
release 1.1) now take an edge only at an access, and the traced phase of ``workload``
is short. The whole-run figures are given beside the window figures, and the goals are
judged in the window (CG-4).

Clock tree
----------

Partition, from ``make pipe-back-timing`` on the routed partition (functional mode,
extracted wires):

=====================================  ==============  ==============
Figure                                 1.1 (v1.1c)     1.2 (v1.2b)
=====================================  ==============  ==============
clock gates                            0               54
insertion delay SS / FF                209.8 / 131.1   245.8 / 152.1
skew SS / FF                           21.4 / 18.8     20.4 / 19.2
gated less free mean, SS / FF          --              -2.9 / -2.4
SRAMs ahead of the flip-flops, SS      24.4            18.0
=====================================  ==============  ==============

Times are in ps. The tree builder balanced the gated and free branches to 3 ps (CG-2).
The cost is the insertion delay, 36 ps above release 1.1's at SS, because the largest
gates drive 576 to 842 flip-flops across the width of the pipe (record g2).

Through the hierarchy, from ``make flat-timing`` on both routed levels:

=====================================  ==============  ==============
Figure                                 1.1 (v1.1c)     1.2 (v1.2b)
=====================================  ==============  ==============
skew, func SS / FF                     66.1 / 42.0     60.3 / 40.2
skew, shift SS / FF                    55.4 / 60.4     78.8 / 55.1
spine less partition mean, func SS     +7.0            -0.6 to +4.7
spine less partition mean, func FF     -1.9            -5.3 to -1.0
spine less partition mean, shift SS    +2.8            +0.7 to +6.0
spine less partition mean, shift FF    -5.7            -8.0 to -3.7
``core_clk_out`` phase d, SS / FF      +16.7 / +24.1   +20.3 / +25.0
=====================================  ==============  ==============

The release 1.1 offsets are those of ``u_pipe_w2``. The limits are 100 ps of skew, an
offset of at most 30 ps and a ``core_clk_out`` phase within 30 ps. The top's own report,
which takes each partition's registers from its timing view, places the spine's
registers 29.6 to 35.2 ps after the partitions' at SS. The flat figure is the one judged.
In the top's tree, the spine's gated registers arrive -1.4 to +9.8 ps from the free
registers of their own tree at SS.

Timing and hold cells
---------------------

=========================================  ==============  ==============
Figure                                     1.1 (v1.1c)     1.2 (v1.2b)
=========================================  ==============  ==============
partition setup, sign-off                  +61.0           +27.8
partition hold, sign-off                   +10.4           +4.4 (shift FF)
partition hold cells                       2,683           2,494
top setup, sign-off                        +23.6           +42.1
top hold, sign-off                         +17.8           +16.2 (FF)
top hold cells                             1,269           915
flat setup, func SS                        +7.2            +23.2
flat hold, func SS / FF                    +28.6 / +10.7   +27.4 / +9.9
flat hold, shift SS / FF                   +28.6 / +8.2    +13.8 / +3.6
registers without a timed check            0               0
=========================================  ==============  ==============

Times are in ps. Hold cells are counted by ``make hold-report``.

The first top on the routed gated partition missed flat hold in the shift mode at FF by
1.2 ps, at four packet inputs of the partitions::

    check hold/shift/FF: FAIL worst slack -1.2 ps, 4 violating endpoints,
      worst path in0_data[74] -> u_pipe_w2/u_input.port_data[74]$_DFF_P_

The top's shift repair had left these ends at 2 ps or more against the partition's
timing view, which holds the partition's clock tree and input paths as fixed arcs, so the
flat analysis read them at least 3.2 ps lower. The shift repair now keeps 8 ps in hand
(``flow/oam_stamper/repair_routed.tcl``), and the flat hold in shift at FF is +3.6 ps.
The functional repair keeps its 2 ps, since the functional flat hold at FF is +9.9 ps.
The top's hold cells came to 915, against 1,233 in run g3b, where the partition was
taken from its clock tree stage.

IR drop
-------

Static IR of run v1.2b, with the power of the line-rate window, against release 1.1's
with the power of the whole run (run v1.1c). The limits are 3% per rail, of which 1% in
the partition and 2% in the top's grid.

=========  ==========================  ==========================  ==============
Rail       1.1 top / partition / sum   1.2b top / partition / sum  1.2b sign-off
=========  ==========================  ==========================  ==============
VDD        1.606 / 0.233 / 1.839%      1.160 / 0.224 / 1.383%      pass
VSS        1.657 / 0.220 / 1.877%      2.565 / 0.230 / 1.425%      top fails
VDDPLL     0.610%                      0.610%                      pass
=========  ==========================  ==========================  ==============

The top's VSS drop of 2.565% (16.2 mV) lies on the die's bottom edge, at the port buffer
``output3680`` (75.087, 0), and over the 1,146 cells of the bottom row between x = 56.5
and 491.2 um. The next rail up drops 5.0 mV. The bottom row's VSS rail lies on the die
edge, half as wide as the other rails, with half their vias to M7 (99 stacks against
203), and the south port buffers on it switch in every cycle of the window. In release
1.1 the same rail carried the whole run's activity, and the worst VSS drop was 1.657% in
the grid over ``u_pipe_w2``. The sign-off IR check fails the top on its 2% budget. The
project's own ``make ir-total`` passed, because it holds each rail to 3% as a whole
(VSS 2.565% at the edge cell, 1.425% through a partition) and does not hold the top's
own share to 2%. That is a weakness of the own check.

A trial (run g4c) removes the rows on the die's bottom edge before the tap cells are
placed, so that the lowest VSS rail under cells is a full one. It adds these lines to
``flow/oam_stamper/floorplan.tcl`` ahead of ``tapcell``::

    set core_bottom [[$block getCoreArea] yMin]
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $core_bottom} {
        odb::dbRow_destroy $row
      }
    }

On the same partition, the top's sign-off IR check (``--only ir``) then passed::

    drop/VDD 1.1595 % (at most 2), 7.31 mV at u_pipe_e2 (491.832, 130.497)
    drop/VSS 1.1946 % (at most 2), 7.53 mV at u_pipe_w2 (57.456, 130.113)

It moved the top's placement, though, and the own flat timing then missed three of the
partitions' minimum input delays, which it checks against each partition's mean register
arrival, by 0.6 to 2.6 ps at FF::

    check port_min_u_pipe_w2/func/FF: FAIL worst margin -0.6 ps at packet_in in_data[287]
    check port_min_u_pipe_w1/func/FF: FAIL worst margin -1.2 ps at bus_in bus_req
    check port_min_u_pipe_w1/shift/FF: FAIL worst margin -2.6 ps at time time_ns[15]

Flat hold itself passed in both modes (+9.9 ps func, +4.4 ps shift at FF). The top's hold
repair sees each partition through its timing view, which holds only the registers' own
hold requirement, so it leaves these budgets to chance: in run v1.2b their margins were
+0.0 to +13 ps. The trial is not in the mainline. The top's repair needs the budgets as
constraints of its own before the edge rows can go.

What failed or went unchecked
-----------------------------

- The window carries no traced packet, so the SRAMs are idle in it and their saving in
  the window is only their clock pins. The input stage and the realigner load in every
  cycle at line rate and save nothing there.
- Power and IR rest on the abstract SRAM and PLL views, and glitch power is left out.
  The top counts every partition at the activity of one partition's run.
- The IR of release 1.1 was not taken in the window, so the comparison above is with
  its whole-run figures.
- The flat shift hold at FF is +3.6 ps, against +8.2 ps in release 1.1, and the
  partition's shift hold at its packet inputs stays near the repair's margin (record g2).
- The top fails the sign-off IR check in run v1.2b (VSS 2.565% in its grid, limit 2%).
  The trial above cures it but breaks the partitions' input budgets in the own flat
  timing, and was not run through a whole sign-off.
- The own IR sum does not hold the top's share to its 2%.
