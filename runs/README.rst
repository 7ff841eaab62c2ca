Runs
====

One row a run that decided something. Setup and hold are in the functional mode at SS
with 5% derates and the specification's uncertainty, with ideal clocks up to placement and
propagated clocks with extracted parasitics after routing. The shift mode had over 3 ns of
setup slack in every run. Overflow is that of the global router, DRC the router's count.
Each record gives the paths, the cause and the fix.

=====  =============================  ====================  =========  ==========  =============  ========  =====================  ======================  ======
Run    Level                          Stage reached         Setup WNS  Setup TNS   Hold WNS       Overflow  DRC                    Area                    Record
=====  =============================  ====================  =========  ==========  =============  ========  =====================  ======================  ======
p1a    oam_pipe, 100 x 230 um         placement             +17.5 ps   0           +20.5 ps                                        6,070 um2 cells, 55.9%  p1
p1b    oam_pipe, 114.9 x 230 um       placement             -11.5 ps   -21.0 ps    +19.9 ps                                        6,059 um2 cells, 48.4%  p1
p2a    oam_pipe, 114.9 x 230 um       routed, GDS, views    +26.1 ps   0           +10.2 ps (FF)  0         0                      39,534 cells, 49.7%     p2
p2b    oam_pipe, 114.9 x 230 um       routed, GDS, views    +39.1 ps   0           +8.1 ps (FF)   0         0                      39,610 cells, 49.8%     p2
p3     oam_pipe, 114.9 x 230 um       whole sign-off, PASS  +45.8 ps   0           +8.9 ps        0         0                      6,317 um2 cells, 49.8%  p3
t1a    oam_stamper, 490.5 x 260.2 um  placement             -553.6 ps  -47,829 ps  -462 ps                                         5,764 spine cells       t1
t1b    oam_stamper, 549.6 x 260.3 um  placement             +64.3 ps   0           -6.0 ps                                         5,904 spine cells       t1
t2a    oam_stamper, 549.6 x 260.3 um  routed, GDS           -26.7 ps   -161 ps     +17.7 ps (FF)  0         62                     195,720 um of wire      t2
t2b    oam_stamper, 549.6 x 260.3 um  routed, GDS           +25.5 ps   0           +13.7 ps       0         0 (2,192 at sign-off)  198,820 um of wire      t2
t3a    oam_stamper, 549.6 x 260.3 um  whole sign-off        +46.0 ps   0           +16.0 ps       0         0                      196,615 um of wire      t3
t3b    both levels                    make signoff, PASS    +46.0 ps   0           +16.0 ps       0         0                      1,831 um2 spine cells   t3
t3c    oam_stamper, spine aim +17 ps  whole sign-off        +37.8 ps   0           +10.7 ps       0         0                      2,012 um2 spine cells   t3
t4     both levels, reset stage       make signoff          +31.6 ps   0           +14.7 ps (FF)  0         0                      6,265 um2 partition     h1, r3
v1.0   both levels, release 1.0       make signoff, PASS    +23.6 ps   0           +17.8 ps (FF)  0         0                      6,238 um2 partition     f2, v1
e1a    oam_pipe_eco1, first form      ECO cones routed      -341.8 ps  -1,269 ps   +10.7 ps (FF)  0         0                      128 cells copied        e1
e1b    oam_pipe_eco1, final form      whole sign-off, PASS  +60.9 ps   0           +10.4 ps (FF)  0         0                      200 added, 64 removed   e1
e1c    oam_stamper_eco1               whole sign-off        +23.6 ps   0           +17.8 ps (FF)  0         0                      top unchanged           e1
v1.1   four levels, release 1.1       2 of 4 levels PASS    +23.6 ps   0           +17.8 ps (FF)  0         0                      6,252 um2 partition     e1
v1.1b  four levels, release 1.1       3 PASS, 1 OPEN        +23.6 ps   0           +17.8 ps (FF)  0         0                      6,252 um2 partition     v11
v1.1c  four levels, release 1.1       4 PASS, ECO releases  +23.6 ps   0           +17.8 ps (FF)  0         0                      6,252 um2 partition     v11
g1     both ECO levels, release 1.1   sign-off power only                                                                          66.5 mW partition       g1
g2a    oam_pipe, 54 clock gates       clock tree            +11.3 ps   0           +8.5 ps (FF)                                    38,593 cells, 49.6%     g2
g2b    oam_pipe, gate copies          sign-off timing PASS  +17.5 ps   0           +12.1 ps (FF)  0         0                      6,520 um2 cells, 50.2%  g2
g2c    oam_pipe, sized gates          sign-off timing PASS  +25.9 ps   0           +10.3 ps (FF)  0         0                      6,427 um2 cells, 49.8%  g2
g2d    oam_pipe, SRAMs ahead          sign-off timing PASS  +27.8 ps   0           +9.6 ps (FF)   0         0                      6,342 um2 cells, 49.5%  g2
g3a    oam_stamper, gated, first      routed                +15.0 ps   0           +5.3 ps (FF)   12        0                      3,233 hold cells        g3
g3b    oam_stamper, gated, hold fix   routed, 3 checks      +24.2 ps   0           +2.1 ps (FF)   12        0                      1,233 hold cells        g3
g4a    both levels, gated, routed     flat timing, FAIL     +23.2 ps   0           -1.2 ps (FF)   1         0                      top, routed partition   g4
g4b    both levels, shift margin 8    flat and sign-off     +42.1 ps   0           +16.2 ps (FF)  1         0                      915 top hold cells      g4
g4c    oam_stamper, no edge row       IR PASS, flat FAIL    +24.1 ps   0           +4.4 ps (FF)   2         0                      VSS 1.19% in top grid   g4
v1.2a  both levels, release 1.2       partition rtl FAIL    +27.8 ps   0           +4.4 ps (FF)   1         0                      6,220 um2 partition     v12
v1.2b  both levels, release 1.2       pipe PASS, top FAIL   +27.8 ps   0           +4.4 ps (FF)   1         0                      191.4 mW top, window    v12
i1a    oam_stamper, no edge row       flat timing, FAIL     +24.1 ps   0           +4.4 ps (FF)   2         0                      908 top hold cells      i1
i1b    oam_stamper, input budgets     IR and timing PASS    +46.2 ps   0           +6.4 ps (FF)   2         0                      1,209 top hold cells    i1
i1c    oam_stamper, v1.2b layout      IR at 0 W, FAIL                                                                              VSS 2.243%, own cells   i1
c1a    oam_pipe, mended RTL           whole sign-off, PASS  +45.4 ps   0           +10.1 ps (FF)  0         0                      31,083 synth cells      c1
c1b    oam_stamper, mended RTL        27 checks, PASS       +29.4 ps   0           +12.9 ps (FF)  1         0                      4,168 synth cells       c1
c1c    oam_stamper, W2 walk test      5 checks, PASS                                                                               no mutant survivor      c1
v1.2c  both levels, release 1.2       make signoff, PASS    +36.8 ps   0           +15.8 ps (FF)  0         0                      191.6 mW top, window    v12
=====  =============================  ====================  =========  ==========  =============  ========  =====================  ======================  ======

Records: ``p1-first-placement.rst``, ``p2-first-route.rst``, ``t1-top-placement.rst``,
``b1-first-bench.rst``, ``m1-mutants.rst``, ``p3-partition-signoff.rst``,
``t2-top-route.rst``, ``t3-top-signoff.rst``, ``f1-rtl-freeze.rst``, ``r2-pll.rst``,
``o1-clock-offset.rst``, ``h1-hold-repair.rst``, ``r3-reset-stage.rst``,
``s1-spine-placement.rst``, ``m2-mutants.rst``, ``k1-faults.rst``,
``f2-forwarded-slot-read.rst``, ``m3-access-lane-proof.rst``, ``v1-release.rst``,
``e1-eco1.rst``, ``m4-eco1-survivors.rst``, ``v11-release.rst``,
``g1-power-baseline.rst``, ``g2-partition-gates.rst``, ``g3-top-gates.rst``,
``k2-gated-checks.rst``, ``m5-gating-mutants.rst``, ``g4-gating.rst``,
``v12-release.rst``, ``i1-edge-ir.rst``, ``c1-configuration-once.rst``. Sign-off figures
are in ``signoff.csv``, written by the sign-off command with ``--record``. ``reports/``
holds the output of the release runs of the sign-off command at both levels, the line of
own steps of ``make signoff`` and ``make pll-report``'s report, copied from run v1.0, and
``reports/v1.1b/`` the output of the four record runs, the release runs of the ECO levels
and the own steps of run v1.1b, and ``reports/v1.1c/`` those of run v1.1c with its
release runs and the release top's re-run. ``reports/g1/`` holds the power runs of record g1
and the tables that its scripts wrote from them. ``reports/v1.2/`` holds the console output of run
v1.2b's sign-off runs and own steps, ``reports/g4/`` the power tables of record g4, and
``reports/v1.2c/`` the console output of run v1.2c's record runs, the partition's release
run and the own steps.
