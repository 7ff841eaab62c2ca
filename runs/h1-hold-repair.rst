Hold repair at its cause
========================

Run t3b left 2,822 hold cells in the partition and 6,190 at the top, 17,478 in the block
with the four copies. ``make hold-report`` (``scripts/hold_cells.tcl``) sorts them by the
load at the end of each chain of hold cells and by what starts it:

======================================  ===========  ===========  ===========  ===========
Chains of hold cells                    partition    partition    top          top
                                        t3b          t4           t3b          t4
======================================  ===========  ===========  ===========  ===========
ending at a scan input                  817          4            34           325
ending at a partition's packet input    --           --           1,883        0
ending at an SRAM pin or other logic    982          828          615          278
starting at an input port               687          673          2,393        51
hold cells                              2,822        2,626        6,190        1,456
area of the hold cells                  228.4 um2    183.6 um2    516.8 um2    115.8 um2
======================================  ===========  ===========  ===========  ===========

Four causes were found and treated.

Scan links between clock leaves. The chains were stitched by placement before the tree,
so neighbouring flops often sat on different leaf buffers, and every link whose capture
leaf was later than its launch leaf took a hold cell. The chains are now stitched again
after the tree (``flow/oam_pipe/restitch.tcl``): the flops are walked leaf group by leaf
group, and where a chain passes to the next group a ``DLLx1`` lockup latch on the
launching leaf holds the data for half a period. The partition has 220 lockup latches in
its 8 chains and the spine 63 in its 4. Partition links ending on a scan input fell from
817 chains to 4. At the top, 325 spine links of one leaf still take a cell. Their clock
path runs about 380 ps from the ``scan_clk`` port through the clock mux, and the repair
counts that path's early and late difference, with derates set,
without common-path credit, which sign-off gives back (a checked link had +16.8 ps
without its cell at FF in shift).

Minimum input delays of 0 ps. The partition assumed every input could change at its mean
clock arrival, while the top needed buffers of its own to meet the partition model's hold
at the packet pins in shift, where the spine's reference register is taken early and
without common-path credit. The partition's minimum input delays now follow the fastest
arrival that flat timing shows for each port group, with 4 ps or more in hand (the
specification's table), and the partition repairs hold in both modes on its extracted
wires (``flow/oam_pipe/repair_routed.tcl``). The top's hold cells at the partitions'
packet pins fell from 1,883 chains to none. Each level's repair moves the other's
arrivals, so the minimums were taken twice; flat timing checks them on every run.

Buffers as delay. Hold repair used ``BUFx2`` cells, since the kit's ``HB`` delay cells
were barred with the other narrow-pin cells. The partition's repairs and the top's tree
stage now use ``HB*_ASAP7_75t_R``, about half the area for the same delay. The top's
shift repair on routed wires keeps buffers: with delay cells there, paths of the bridge
that are short in shift and long in the functional mode lost 110 ps of setup.

Margins. The partition repaired hold with 10 ps in hand at the tree and 20 ps on global
routes, to cover extraction. With the extracted repair stage, the margins are 0, 3 and
5 ps.

==============================================  ==============  ==============
Figure (sign-off runs)                          t3b             t4
==============================================  ==============  ==============
partition cells, cell area                      39,610, 6,317   39,101, 6,265
partition power                                 64.0 mW         63.4 mW
partition worst hold, func SS / FF              +28.3 / +8.9    +24.9 / +9.0
partition worst hold, shift SS / FF             +28.3 / +8.9    +24.9 / +9.0
top cells, cell area                            16,986, 1,832   12,198, 1,440
top power                                       266.6 mW        262.2 mW
top worst hold, func SS / FF                    +48.1 / +16.0   +51.8 / +21.5
top worst hold, shift SS / FF                   +40.2 / +16.0   +40.3 / +14.7
flat worst hold, func FF / shift FF             +16.9 / +2.3    +9.1 / +1.1
==============================================  ==============  ==============

Not treated: the spine's same-leaf links at the top, above. The partition's inputs still
hold 673 chains, because the top's ports keep the specification's 0 ps and the shift
analysis takes up to 40 ps from them.
