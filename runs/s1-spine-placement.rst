Spine placement and layout pictures
===================================

The plan placed the time-of-day counter north of the PLL and the register bridge and bus
fan-out south of it, in placement regions, and needed a register stage between the
bridge's time registers and the counter. The regions were removed to close timing in
run t1b, and the README's picture of the placed top showed no spine cells.

``make pictures`` now draws the spine's cells coloured by unit from the routed DEF
(``flow/oam_stamper/spine_picture.tcl``, ``doc/images/oam_stamper_spine.png``) and counts
them north and south of the PLL's centre. Registers keep their unit's name; logic is given
to the unit whose registers it feeds, else to the one that drives it. On the top of run t3:

======================  ===========  ===========  ==========  ==========
Registers               spine north  spine south  north band  south band
======================  ===========  ===========  ==========  ==========
``u_tod_counter``       0            302          0           0
``u_time_fanout``       247          13           112         0
``u_reg_bridge``        0            353          0           143
``u_bus_fanout``        0            201          0           119
======================  ===========  ===========  ==========  ==========

The placement follows the data flow without regions. The register port enters on the
south edge, and the bridge sits there with the bus fan-out between it and the bus pins at
the south end of the partitions' spine-facing edges. The counter's only writers are the
bridge's time registers, and it sits beside them, so no register stage is needed between
them. The count goes north to the time pins at the north end of the partitions' edges
through the time fan-out, whose first stage already stands north of the PLL (50 of 62
registers), and whose per-pipe copies stand at the inner partitions' time pins and in the
north band for the outer ones. The count crosses the PLL once, between two fan-out
registers, in the strips beside the halo. The worst spine path at SS is inside the
counter (``fraction[0]`` to ``nanoseconds[29]``), not on the way north. The regions were
therefore not restored, and the specification's floorplan section says why, with the
picture.

The README's picture is now the assembled top from its GDS
(``flow/oam_stamper/layout_picture.py``), with the SRAM columns, the cells of both levels,
the PLL and its halo, the channels and the bands. The specification shows the routed
partition with its cells by unit and its pins (``flow/oam_pipe/layout_picture.tcl``).

Not checked: the attribution of renamed logic to units is drawn from netlist cones, a
reading aid and not a property of the netlist; 277 cells reached from two units are drawn
as shared.
