Clock offset between the levels
===============================

The partition's port budgets (425 ps in, 510 ps out) allow 30 ps between the spine's
registers and the partition's. Run t3 reported the spine 36.5 ps after the partitions at
SS, and the README listed it as a known limit.

That figure came from the top's own timing, which cannot see the partitions' registers.
It took each partition's ``clk`` pin arrival plus the insertion delay of the partition's
timing model, the mean of its shortest and longest clock path, as their mean arrival.
Flat timing, with both netlists and their parasitics, takes each level's mean over its
own registers, as the budgets do, and measures the offset directly. On the databases of
run t3 it was:

=============  ===============  ===============  ===============  ===============
Mode, corner   ``u_pipe_w2``    ``u_pipe_w1``    ``u_pipe_e1``    ``u_pipe_e2``
=============  ===============  ===============  ===============  ===============
func, SS       +7.3 ps          +7.8 ps          +10.9 ps         +9.5 ps
func, FF       -4.1 ps          -3.6 ps          -1.5 ps          -2.9 ps
shift, SS      +8.1 ps          +8.6 ps          +11.7 ps         +10.3 ps
shift, FF      -6.4 ps          -6.0 ps          -3.9 ps          -5.2 ps
=============  ===============  ===============  ===============  ===============

So the top already held the offset that the budgets assume, by about 20 ps; the model's
insertion figure puts the partitions' registers about 27 ps earlier than they are. The
budgets stay at 30 ps, the top's tree keeps its aim, and no partition budget was changed
for the offset. Flat timing (``scripts/flat_timing.tcl``) now reports the offset of each
partition in both modes at SS and FF beside its 30 ps budget and fails beyond it
(``tests/cases/flat_partition_clock_early.func.sdc`` puts one partition 70 ps off and
fails). The specification's Clocking section says how the offset is measured. The figures
of the rebuilt block are in the README, from run t4.

Not checked: the offset at TT, and whether a later ECO of the top keeps the aim; flat
timing on the ECO's databases would show it.
