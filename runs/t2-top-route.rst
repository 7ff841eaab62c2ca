Top, first clock tree and route
===============================

The top was taken through its clock tree, routing, fill and the assembled GDS, with the
routed partition's views. The clock mux was moved to just north of the PLL halo. A trunk
runs up the spine to the north band and branches above each channel to a tap 7 um above
each partition's ``clk`` pin. The spine registers and ``core_clk_out`` take branches of
the same depth, delayed to meet each partition's pin arrival plus its insertion delay
(187 ps at SS and 117 ps at FF, from the partition's Liberty). The register clock gets a
delay line of 18 buffers so that it meets the core tree in shift, where hold had failed
by up to 466 ps without it.

======================================================  ==================  ================
Clock figure (final database)                           SS                  FF
======================================================  ==================  ================
spine mean latency                                      457.1 ps            279.4 ps
partition pin plus insertion delay                      426 to 430 ps       267 to 271 ps
spine against partition registers (budget 30 ps)        +26.9 to +31.1 ps   +8.8 to +12.6 ps
``core_clk_out`` against the mean arrival (30 ps)       -1.6 ps             +13.7 ps
skew across both levels (limit 100 ps)                  66 ps               38 ps
======================================================  ==================  ================

==========  ================  ===============  ===============  ===============
Stage       func SS           func FF          shift SS         shift FF
==========  ================  ===============  ===============  ===============
clock tree  +38.9 / -4.0 ps   +287.6 / -13.4   +3,044 / -160.2  +3,936 / -144.6
final       -26.7 / +47.2 ps  +278.3 / +17.7   +3,267 / +9.9    +4,078 / +8.0
==========  ================  ===============  ===============  ===============

Setup and hold, with extracted parasitics, one corner a session. The sign-off command's
slack, clocks, electrical and routing checks on the final database gave:

- clocks passes.
- slack: func setup at SS misses by 10.2 ps at six endpoints, on ``u_reg_bridge.core_busy``
  to ``core_rdata[24]``, through seven hold buffers that the shift-mode hold repair put on a
  net both modes share. Before that repair func setup was +40.8 ps. Hold passes in both
  modes at SS, TT and FF.
- electrical: six ports under case analysis have no buffer (``reg_clk``, ``scan_clk`` and
  four ``scan_in``), because the port buffering skips them.
- routing: 62 markers, 56 of them M5 shorts and four M4 minimum-area markers at the
  partitions' north and south pins, and an M6 short and a V6 cut spacing on two
  ``out0_data`` nets. The partition's abstract merges the pins' surroundings into one
  large M5 obstruction, against which the router applies wide-metal spacing. An abstract
  written without bloat and with edge detail routed with no marker in a trial, and is
  the next fix. The same markers make the router undo each rerouting round of the last
  setup repair.

The spine offset at SS is up to 1.1 ps over its 30 ps budget. There are 5,539 hold
buffers, most on partition inputs in shift. The delay-line targets (38 ps and 90 ps) are
corrections measured on this layout. Flat timing across both levels, DRC, LVS and the
top's IR drop were not run. The PLL is an empty black box in the GDS, and the SRAMs are
empty cells, because the kit ships no fakeram layout.

Second route, with the new partition abstract
---------------------------------------------

The partition's abstract was written again without bloat and with edge detail, and the
top was routed anew. The router's own check found no marker, and the last setup repair
kept its rounds.

==========  ================  ===============  ===============  ===============
Stage       func SS           func FF          shift SS         shift FF
==========  ================  ===============  ===============  ===============
final       +10.6 / +48.8 ps  +267.7 / +14.6   +3,482 / +30.2   +4,221 / +2.1
==========  ================  ===============  ===============  ===============

The spine now sits 27.6 ps after the partition registers at SS (budget 30 ps) and the skew
across both levels is 59 ps at SS and 37 ps at FF in func. The sign-off command's slack,
clocks, electrical and routing checks on this database gave:

::

    PASS  slack        42 of 42 items passed, 127 s
    FAIL  electrical   12 of 13 items passed, 128 s
            fail port_buffers: 5 ports meet logic with no buffer or pad between: reg_clk, scan_in[10], scan_in[14], scan_in[15], scan_in[22]
    FAIL  routing      5 of 7 items passed, 352 s
            fail rules/Lef58EolKeepOut/M4: 144 ...
            fail rules/Lef58EolKeepOut/M5: 2048 ...
    PASS  clocks       10 of 10 items passed, 471 s

Setup slack is +25.5 ps and hold +13.7 ps at sign-off. The checker's end-of-line keep-out
rule on M4 and M5 now marks wires that end next to the partitions' pins, mostly at the
mirrored copies, which the router's own check did not report. The old abstract traded
these for 62 spacing markers and a setup miss. The next fix is pin shapes and keep-outs
in the abstract that both checks read alike, and buffers on the ports that case analysis
holds. The top is not signed off.
