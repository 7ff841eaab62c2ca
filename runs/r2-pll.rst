PLL keep-out, supply and interface report, run r2
=================================================

The PLL report (``scripts/pll_report.py``, ``make pll-report``) was run on the last whole
sign-off run of the top in ``build/signoff/oam_stamper`` (verdict PASS). The top's
``build/top/final.def`` had been rebuilt since that run, and the report refused it because
its hash differs from the one the run recorded. It was therefore run on the run's own copy
of its layout:

::

    make pll-report PLL_REPORT_DEF=build/signoff/oam_stamper/layout/final.def

The keep-out figures are measured on the routed DEF. ``make check-halo`` reads the placed
DEF by default, where no signal net is routed yet, so its log says
``check halo wiring: no routed signal net, wiring over the macro not judged``. The report
judges every routed signal net and lets a net into the outline only on its own PLL pin:

::

    nearest cell         PHY_EDGE_ROW_398_3_297324_1_Left_1992 (TAPCELL_ASAP7_75t_R), 10.040 um from the outline
    cells in the halo    0
    wiring below M8      0 of 22044 routed signal nets cross the outline
    own pin wiring       8 nets enter the outline only on the PLL's own pins
    static drop          3.82 mV at (273.5480, 130.2200) um, 0.607% of 0.630 V, limit 2% (12.6 mV)
    path resistance      0.599 ohm from the bumps to the pins (limit 1.98 ohm at 6.35 mA)
    targets: 19 of 19 met

==============================================  ===============================  ==========================
Figure                                          Own checks before                PLL report
==============================================  ===============================  ==========================
cells within 10 um of the PLL                   0 (``check-halo``, placed DEF)   0, nearest at 10.04 um
signal wires below M8 over the PLL              not judged (``check-halo``)      0 of 22,044 routed nets
``VDDPLL`` feed currents                        not reported                     3.27 and 3.13 mA
``VDDPLL`` static drop                          0.607% (``ir-total``)            3.82 mV, 0.607%
path resistance, bumps to pins                  not reported                     0.60 ohm
``enable`` and ``cfg`` slack, SS and FF         not reported                     +3,171.0 and +3,563.5 ps
``lock`` slack to its synchronizer, SS and FF   not reported                     +742.8 and +835.1 ps
==============================================  ===============================  ==========================

The supply figures rest on the specification's 4 mW for the PLL and are estimates. The
IR analysis loads it with 4.03 mW, the 4 mW plus 25.8 uW of leakage and switching of the
SS view (``power/instances.tsv``). The feed shares are derived from the per-resistor
currents of the analysis: the resistors that leave each feed box carry 3.265 and
3.125 mA, which add up to 6.390 mA against the 6.397 mA of the log's rounded load. The
slacks rest on the views' pin capacitances and 100 ps ``lock`` arc, and are estimates too.

Not checked:

- hold on ``enable`` and ``cfg``, for which the views have no check,
- the ``lock`` path into the core reset synchronizers on its own, because the timing
  report keeps each endpoint's worst path and that one starts at ``core_rst_n``,
- the PLL's jitter and its real current profile, which are the clocking team's.

The two ``VDDPLL`` feed points stand 9 um either side of the ``VSS`` bump site over the
PLL, so the chip must bring ``VDDPLL`` to them through its redistribution. The IR
analysis takes every feed point as an ideal supply.

``make pll-report-bad-input`` shows the report failing on its bad inputs. A run folder
without its ``ir`` files stops it on exactly that item and leaves no report:

::

    error: IR log of VDDPLL: tests/cases/pll_run_no_ir/ir/VDDPLL.log not found
    pll report: missing or unusable items: 1, no report written

A buffer placed 2.7 um from the PLL and an M3 wire across it are both found, and the
keep-out is reported missed.

These figures are from the databases of run t3 and are to be refreshed from the final
sign-off run.
