Partition, first clock tree and route
========================  ================  ================
Figure                    After tree        Routed, filled
========================  ================  ================
cells (no fill, no taps)  38,081            39,534
utilization               49.2%             49.7%
setup WNS, SS / FF        +30.8 / +186 ps   +26.1 / +204 ps
hold WNS, SS / FF         +25.1 / +10.0 ps  +32.1 / +10.2 ps
shift setup WNS, SS       +4,574 ps         +4,569 ps
insertion delay, SS / FF  231 / 141 ps      215 / 132 ps
flop skew, SS / FF        24 / 21 ps        20 / 18 ps
global-route overflow                       0
router violations                           0
wire length                                 386,628 um
========================  ================  ================

A sign-off run of placement, equiv, grid, macros, lvs, electrical, parasitics, slack,
routing, drc and clocks passed all eleven: setup +23.3 ps, hold +12.3 ps, skew 21 ps, port
register skew 11 ps against 46 ps, clock slew 27 ps. DRC found only markers of the rules
that stock blocks break (sampled on 58 of 288 windows). Lock, bench, rtl, power, ir, sdc and
the remaining checks were not run on this database.

Open: the 3,245 hold buffers (8% of the cells) serve mostly inputs held at 0 ps from the
mean arrival and scan links between leaves, and ordering the chains by leaf would cut them.
The reset input is not registered at the partition boundary. Hold at FF is about 10 ps,
against the 4 to 6 ps that flat timing at the top is known to lose. The SRAMs are empty
cells in the GDS, because the kit ships no fakeram layout here. Antennas were not judged,
since the kit has no antenna rules.

The run was repeated after the realigner's output word got its reset (record b1), which
the first synthesis had missed because the file changed while the synthesis read it. The
content stamp of that stage was removed by hand to force the rerun.

=================================  ================
Figure                             Routed, filled
=================================  ================
cells (no fill, no taps)           39,610
utilization                        49.8%
setup WNS, SS / FF                 +39.1 / +212 ps
hold WNS, SS / FF                  +24.7 / +8.1 ps
insertion delay, SS / FF           208 / 129 ps
flop skew, SS / FF                 15.9 / 14.0 ps
wire length                        393,905 um
=================================  ================
