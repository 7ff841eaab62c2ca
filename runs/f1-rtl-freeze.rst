RTL freeze
==========

The RTL is frozen at commit ``9084d2d`` (the core reset release held for eight cycles),
the last change under ``rtl/``. Both levels have since been taken through every stage to
GDS, the sign-off command has run whole at each level, and flat timing and the other own
scripts have run on the final databases (records p3 and t3). A later change to ``rtl/``
needs a reason from a report, a review or a failing test, and is recorded here.

Placed areas and the outline
----------------------------

The outline of each level follows from the placed areas of the routed partition and the
spine. The figures are the sign-off placement check's on the final databases.

==============================  ===================  ===========================================
Figure                          Value                Source
==============================  ===================  ===========================================
partition standard cells        6,316.9 um2          ``oam_pipe`` sign-off, 39,610 placed cells
partition SRAMs                 6,368.0 um2          4 ``fakeram_256x128``, 2 ``fakeram7_256x34``
partition core                  112.75 x 227.88 um   25,693.9 um2, 49.8% utilization
partition outline               114.91 x 230.04 um   26,434.4 um2, core and a 1.08 um ring
spine standard cells            1,831.5 um2          ``oam_stamper`` sign-off, top cells only
top outline                     549.56 x 260.28 um   143,039 um2
==============================  ===================  ===========================================

At 50% utilization the partition needs (6,316.9 + 6,368.0) / 0.5 = 25,370 um2 of core,
which the 112.75 x 227.88 um core holds with 1.3% to spare. Its height is set by the two
SRAM columns of 210 um and the rows above and below them, so the width carries the area.
The top's width is four partitions, two channels of 9.9 um and a spine of 70 um that
holds the PLL with its 10 um halo and the bus beside it. Its height is the partition's
and two bands of 15.12 um for the time and register wiring and the packet pins' buffers.
The spine cells fill about 5% of the top's free area, so the top's outline is set by
the partitions, the channels and the PLL, not by the spine logic.

The outline is entered as a goal of each sign-off configuration (``die_area_um2``), so
that a later run that grows it fails.
