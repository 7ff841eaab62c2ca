Top, whole sign-off run
=======================

The top of record t2 was run whole through the sign-off command for the first time. Apart
from the record check, which needs its figures written once, four checks failed. Each
was traced to its cause, fixed in the scripts, and the top was built again from its
floorplan (third route, t3a).

Routing. The 2,192 end-of-line keep-out markers on M4 and M5 sat at the partitions' pins.
The abstract's edge detail writes each pin's own metal and the wire behind it as an
obstruction, so the rule check saw a foreign shape at the line end of every wire that
reached a pin. The router does not count an obstruction under a pin, which is why its
own check was clean. Each obstruction rectangle that overlaps exactly one signal pin is
now part of that pin (1,332 rectangles). The first rebuilt top then passed routing, but
the deck found 116 V4 spacing markers at the north pins: the top router had dropped a via
onto a pin from the last M4 track inside the boundary, 24 nm from the partition's own via
at the pin's end, which the abstract did not show. The partition's vias within 1 um of its
edges (1,508 shapes on V2 to V5) are now cut obstructions of the abstract.

IR drop. VDD read 3.94% and VSS 3.96% against the top's share of 2%. Each bump fed a single
1.6 um M9 strap of its net, which sign-off's extraction gives 0.4 ohm a square. The M8 and
M9 straps are now 1.8 um wide at a 6 um pair pitch, so a bump lands on three straps of its
net (84 VDD and 81 VSS feed points in place of 45 and 44). That gave 2.12% and 3.57%. The
VSS figure came from the north edge rail, which had no via stack to M7 and fed the cells
along it over 50 um of rail: the rows now stop one row short of the edge. The VDD figure
came from the partitions' M6 pins between M7 straps 5.4 um apart: M7 pairs now repeat
every 2.7 um.

Crossings. The command listed 3,792 crossings without an entry: the reset synchronizers,
the register bridge's request, acknowledge and busy levels, its request and response
words, the PLL lock, a spine chain's last register at ``scan_out``, and the PLL clock at
the deselected mux input in shift. Each scheme is listed in ``signoff/oam_stamper.toml``
with its reason. The held words are checked as qualified by the bridge's synchronizers.

Electrical. Port buffering passes over inputs held by case analysis, so ``reg_clk`` and
four scan inputs had no buffer. Every input without a buffer of its own now gets one
after placement.

=========================  =======================  =======================
Check                      t2b                      t3a
=========================  =======================  =======================
routing                    2,192 markers            0
drc                        not run                  0 judged markers
ir, VDD / VSS / VDDPLL     3.94% / 3.96% / 0.27%    1.58% / 1.68% / 0.61%
crossings                  3,792 unlisted           all listed (10 items)
electrical                 5 ports unbuffered       pass
setup, func SS             +25.5 ps                 +46.0 ps
hold, func FF              +13.7 ps                 +16.0 ps
hold, shift FF             not run                  +16.0 ps
=========================  =======================  =======================

::

    PASS  slack        42 of 42 items passed, 333 s
    PASS  ir           3 of 3 items passed, 731 s
    PASS  routing      6 of 6 items passed, 1048 s
    PASS  mutants      2 of 2 items passed, 1341 s
    PASS  drc          3 of 3 items passed, 1740 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL oam_stamper (not signed off): 28 passed; failed: crossings, record

The crossings entry for the chain end named a bridge register and a clocking register,
and this layout ended the chain on the bridge alone. The entry now takes any spine
register.

Recorded run
------------

``make signoff SIGNOFF_RECORD=--record`` then ran on the same databases (t3b): the
sign-off command whole at ``oam_pipe`` and at ``oam_stamper``, writing their figures to
``runs/signoff.csv``, and every own script after them.

::

    SIGNOFF PASS oam_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oam_stamper: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check ir/VDD: PASS 1.813% of 0.630 V (limit 3%): top alone 1.580% at u_pipe_e2; through u_pipe_e2 1.580% + partition 0.233%
    check ir/VSS: PASS 1.922% of 0.630 V (limit 3%): top alone 1.675% at u_pipe_w2; through u_pipe_w2 1.675% + partition 0.247%
    check ir/VDDPLL: PASS 0.607% of 0.630 V (limit 2%): top alone 0.607% at u_pll
    SCAN SHIFT PASS: 36 chains, 3799 cycles
    RESET X PASS: released at 64.0 ns, ready at 116.0 ns, cleared at 500.0 ns
    14 passed, 0 failed

The top was built with 8 threads. Built again from its floorplan with 4, the default,
it gave a byte-identical final DEF and the same figures.

The whole lists are in ``runs/reports/oam_pipe_signoff.txt`` and
``runs/reports/oam_stamper_signoff.txt``. Top figures of the run:

==============================  ====================
Figure                          Value
==============================  ====================
setup slack (func SS)           +46.0 ps
hold slack (func and shift FF)  +16.0 ps
clock skew                      42.6 ps
port register skew              29.3 ps (shift FF)
clock slew (TT)                 25.3 ps
power at the workload           266.6 mW (260.2 mW in the partitions and PLL)
static IR drop, worst rail      1.68% (VSS)
router and judged DRC markers   0
spine cells, synthesized        4,569
wire length                     196,615 um
==============================  ====================

Flat timing
-----------

The project's flat timing links the partition netlist into each of its four places with
the parasitics of both levels, and times both modes at SS and FF (``make flat-timing``).

=========  =========  ========  =================  ====================
Session    Setup      Hold      Skew (limit 100)   core_clk_out d (30)
=========  =========  ========  =================  ====================
func SS    +27.1 ps   +41.3 ps  45.8 ps            +17.9 ps
func FF    +277.7 ps  +16.9 ps  31.0 ps            +23.0 ps
shift SS   +3,550 ps  +4.0 ps   50.1 ps
shift FF   +4,189 ps  +2.3 ps   37.1 ps
=========  =========  ========  =================  ====================

The flat setup figure at func SS is 19 ps below the top's own (+46.0 ps), on a crossing
path of the bridge that the top times against its port budget and the flat run through
the whole tree. The offset d of ``core_clk_out`` is 20 to 25 ps later flat than the top's
report gave, because the partitions' internal latency is some 25 ps longer than their
timing model's. It stays within 30 ps with 7 ps to spare at FF. The spine registers sit
36.5 ps after the partitions' registers at SS (t3a report), over the 30 ps that the
partition budgets allow for. Flat timing, in which the partitions' port paths are timed
through, passes.

Spine aim
---------

The spine is aimed late on purpose: at FF the partitions' inputs need their hold behind
the clk pins, and a later spine gives it without buffers. A trial build (t3c) aimed the
spine 21 ps earlier (the delay line's aim from +38 to +17 ps), with all else equal:

==============================  ==================  ==================
Figure                          t3b (aim +38 ps)    t3c (aim +17 ps)
==============================  ==================  ==================
spine offset, SS / FF           +36.5 / +13.1 ps    +17.9 / -1.5 ps
placed top cells                16,986              19,262
hold buffers at global route    332                 2,094
setup, func SS (sign-off)       +46.0 ps            +37.8 ps
hold, FF (sign-off)             +16.0 ps            +10.7 ps
flat skew, func SS              45.8 ps             42.4 ps
sign-off                        PASS                all checks pass but record
==============================  ==================  ==================

Flat timing passes with either aim (t3c: func SS +28.3/+34.1 ps, FF hold +11.1 ps, shift FF
hold +2.3 ps). Meeting the 30 ps offset would cost 2,276 cells and 8 ps of setup that no
path needs, so the design keeps the later aim, and the offset stays 6.5 ps over the
partition budgets' allowance at SS. The trial's record check failed only on the spine's
cell area, 10% over the recorded figure.

Not judged: the drc check samples 297 of 1,485 windows, the PLL is an empty black box in
the GDS, the SRAMs are empty cells, and power and IR rest on the SRAM and PLL estimates.
