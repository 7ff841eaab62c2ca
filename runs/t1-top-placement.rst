Top, first placements
=====================

The top's own logic synthesizes to 4,575 cells, 1,508 of them registers, against the
15,000 that the plan estimated for the spine. The difference is the plan's estimate: the
time-of-day counter, the bridge, the time delivery and the bus fan-out hold what the
specification asks of them, and no logic was added to reach a size. The partition
synthesizes to 31,845 cells against 25,000 (record p1).

The top was placed with the partition's placement-time abstract, four partitions in one
row (R0, R0, MY, MY), the PLL at the spine centre with its 10 um halo and a routing
blockage from M1 to M7 over it, and the spine's own 5,764 cells. The time-of-day logic and
the register bridge were held north and south of the PLL by placement regions, as the plan
draws them.

==========  ============  ==========  ============  ==========
Mode        Setup WNS     Setup TNS   Hold WNS      Die um
==========  ============  ==========  ============  ==========
func        -553.6 ps     -47,829 ps  -462 ps       490.5 x 260.2
shift       -33.7 ps                  -5,003 ps
==========  ============  ==========  ============  ==========

The paths showed four causes:

- The time-of-day adjust and increment paths started at registers that the bridge's region
  placed south of the PLL and ended at the counter north of it, around the macro and its
  halo (``tod_adjust`` to ``step_ns``, -967 ps on the restructured counter).
- The scan ports were timed in func against half a core period across 200 um to the outer
  partitions (-333 to -528 ps), although scan_en and scan_in are constant in that mode.
- The timer inferred clock-gating checks on the gates of the two clock muxes (-462 ps hold
  in func, -5,003 ps in shift), because both clock inputs of each mux were live.
- The first stage of the lock synchronizer had no constraint, since a maximum delay from
  the PLL's lock pin starts no path without an arc to it.

Fixes in the next run: the regions were removed, so the counter and its write registers
sit together; scan_en and scan_in are held by case analysis in func, with their reason;
the idle clock of each mux is held low by case analysis (scan_clk in func, reg_clk in
shift), so each mux output follows one clock; the PLL's Liberty gives lock an arc from
ref_clk, and the lock is bounded as an asynchronous input; repair of slew and setup was
added at the top. The partition grew to 114.9 um (record p1).

==========  ============  ==========  ============  ==========
Mode        Setup WNS     Setup TNS   Hold WNS      Die um
==========  ============  ==========  ============  ==========
func        +64.3 ps      0           -6.0 ps       549.6 x 260.3
shift       +3,104 ps     0           -6.0 ps
==========  ============  ==========  ============  ==========

Hold is with ideal clocks, at the register port inputs, before any hold repair. Without
the regions most of the spine logic is placed south of the PLL, so the plan's split of
the spine (time north, bridge south) is not kept. Bringing it back needs a register stage
between the bridge's core half and the counter's write registers, which is an RTL change
left open. Channels are 9.9 um, the spine 70.0 um and the bands 15.1 um. No cell lies in
the PLL halo. The VDDPLL rail, fed from two bump points above the PLL through M8 and M9,
drops 2.67 mV (0.42%) at 4 mW, an estimate that rests on the macro's stated power.
