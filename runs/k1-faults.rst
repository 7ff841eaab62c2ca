Own checks as planted faults
============================

Each own check had a bad input under ``tests/cases/`` and a make target that expected its
failure, but the sign-off runs did not show it. Every own check of a level is now a
``[[fault]]`` of that level's configuration (``signoff/oam_pipe.faults.toml``,
``signoff/oam_stamper.faults.toml``): the bad input is planted where the check reads its
real input in the command's copy of the project, and the check's make target must fail
with its own message. The cheap hazards of the design review are planted as RTL patches
(``tests/faults/``, each first line saying it is a deliberate test bug).

=========================================  ==============  ====================================
Fault                                      Level           Caught by
=========================================  ==============  ====================================
dense partition placement                  oam_pipe        ``check-utilization``
scan flop cut from its chain               both            ``scan-shift``
histogram forwarding left out (DR-3)       oam_pipe        ``+test=histogram``
histogram never forwards                   oam_pipe        ``+test=histogram``
``HIST_CLEAR`` zeroes the table (DR-2)     oam_pipe        ``+test=histogram``
update taken on a busy SRAM (DR-7)         oam_pipe        ``+test=histogram``
SRAM model ORs the write (DR-6)            oam_pipe        ``+test=histogram``
channel too wide                           oam_stamper     ``check-channels``
cell and wire in the PLL halo              oam_stamper     ``check-halo``
partition copy off the grid                oam_stamper     ``check-targets``
east partition placed R0                   oam_stamper     ``check-targets``
partition cells all SLVT                   oam_stamper     ``check-slvt``
PLL enable reset value unknown             oam_stamper     ``reset-xcheck``
partition SPEF of one net                  oam_stamper     ``flat-timing``
top model missing a port                   oam_stamper     ``top-views-check``
bridge waits for a stopped core (R2-2)     oam_stamper     ``+test=pll``
=========================================  ==============  ====================================

``--only faults`` passed 7 of 7 at the partition and 10 of 10 at the top before run t4,
which runs them as part of each whole sign-off. The floorplan check's new part found the
mirrored partitions 0.024 um off the top's sites, which the floorplan then corrected.

Not planted: the IR sum, whose inputs lie inside the sign-off runs' folders, which a
copy of the project leaves out; ``make ir-bad-input`` still holds it to its bad case.
