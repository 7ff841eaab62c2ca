Partition, first placement at 100 x 230 um
==========================================

The first synthesis of ``oam_pipe`` at a 128-byte parse window gave 31,556 cells, of
which 9,910 are registers. That is about 26% over the planned 25,000. The registers
dominate: eleven stages of a 512-bit beat with its control, the per-slice select copies
of the realigner and the histogram pipeline.

The parse window was synthesized at three sizes to see how far it moves the count.

======  ======  =========  =========  ==========
Window  Cells   Registers  Area um2   Estimate
======  ======  =========  =========  ==========
64      30,816  9,814      11,007     -101 ps
96      31,165  9,862      11,061     -116 ps
128     31,556  9,910      11,112     -113 ps
======  ======  =========  =========  ==========

The whole accepted range moves the partition by 2.4%, because the chained TLV walk costs
little per position. A 64-byte window would halve the reach of the trace option for 740
cells, so the window stays at the planned 128 bytes and the outline follows the placed
area, as the design review's DR-9 row foresees.

Placed in the first outline, with scan flops swapped and eight chains stitched:

==========  =======  =========  ===========  ============  ==============  =========
Stage       Cells    Cells um2  Utilization  func WNS      shift WNS       hold WNS
==========  =======  =========  ===========  ============  ==============  =========
floorplan   31,550   4,989      51.0%        -28.7 ps      +4,514 ps
placement   36,449   6,070      55.9%        +17.5 ps      +4,565 ps       +20.5 ps
==========  =======  =========  ===========  ============  ==============  =========

Timing is with ideal clocks at SS, 5% derates and the specification's uncertainty. The
utilization counts the six SRAMs (6,368 um2) and misses the specification's 50%. The
outline is widened to 115 um, which gives 26,450 um2 of core for about 12,900 um2 of
cells and SRAMs after placement, with room for the clock tree and hold buffers.

The tightest paths at placement were the reset input (half-period budget, fanning out
to every register), the transit-delay subtraction in the record builder, the histogram
counter loop from SRAM read data to write data, and the scan enable to the scan flops.
