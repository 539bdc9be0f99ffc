Release 1.0
===========

Release 1.0 is commit 0f6fea8. It was cloned into a new folder, given an empty build folder, and
built and judged with three commands, one after the other::

    make signoff          # both levels from the RTL to GDS, sign-off at the release bars, own checks
    make handoff          # the hand-off views of both levels
    make check-handoff    # the hand-off, loaded alone and compared with sign-off

The run started at 10:32:54 UTC and ended at 11:03:33 UTC, 30.7 minutes in all: 27.5 minutes for
``make signoff``, 20 seconds for ``make handoff`` and 2.8 minutes for ``make check-handoff``. All
three exited with 0. Layout took under 3 minutes of that, and the two sign-off runs the rest. Both
levels' layouts equal those of runs rast_tile-6 and haro_rast-6, and every recorded figure equalled
``runs/signoff.csv``, which a run of its own had written with ``--record`` on commit ad20d21.

Verdicts
--------

::

    SIGNOFF PASS rast_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS haro_rast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs applied the release bars (``--release``), so nothing was open and neither extra bench
counted. The goals passed: the tile's die area is 5,601.1 um2 (at most 5,602), the top's 84,718 um2
(at most 84,720), and the sustained rate 988 per mille (at least 970). The excerpts of both logs are
in ``signoff/reports``.

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - rast_tile
     - haro_rast
   * - setup WNS, func, SS / TT / FF
     - +27.4 / +154.7 / +220.7 ps
     - +37.8 / +219.9 / +293.1 ps
   * - worst hold, func, SS / TT / FF
     - +22.0 / +13.1 / +8.4 ps
     - +47.4 / +26.5 / +14.3 ps
   * - setup WNS, shift, SS / TT / FF
     - +9.027 / +9.155 / +9.221 ns
     - +0.547 / +0.689 / +0.766 ns
   * - worst hold, shift, SS / TT / FF
     - as func
     - as func
   * - setup TNS, every mode and corner
     - 0
     - 0
   * - port-register skew, SS / TT / FF (at most 50 ps)
     - 3.5 / 2.8 / 2.3 ps
     - 9.0 / 7.0 / 6.6 ps
   * - register clock-pin slew at TT (at most 60 ps)
     - 25.0 ps
     - 41.7 ps
   * - static IR drop, VDD / VSS
     - 0.80% / 0.79%
     - 1.32% / 1.00%
   * - power at TT, workload
     - 9.54 mW
     - 113.9 mW
   * - line / branch coverage
     - 100% / 100%
     - 100% / 100%
   * - mutants caught, all / control
     - 29 of 30 / 14 of 20
     - 28 of 30 / 19 of 20
   * - DRC windows judged
     - 36 of 66
     - 173 of 864

The tile's mutants meet the control bar of 14 with no margin. Its six control survivors, and the
top's, are reasoned in ``tests/README.rst`` (section Known limits). The top's counts leave out one
general and three control mutants that sign-off proved equivalent. Sign-off measures toggle
coverage only for emitted Verilog, and the RTL here is written by hand, so there is no toggle
figure. The top's power counts each SRAM twice; ``runs/power-breakdown.rst`` gives 98.9 mW with
each counted once.

Own checks
----------

Every check of the project's own in ``make signoff`` passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - Vt mix, tile
     - SLVT 2.4%, LVT 11.1%, RVT 86.6% of 21,497 cells
   * - Vt mix, top's own cells
     - SLVT 0.1%, LVT 1.3%, RVT 98.5% of 14,917 cells
   * - scan shift, tile
     - 4 chains of 934 flops, each bit through as sent
   * - scan shift, top
     - 15 chains of 1,983 flops, one of 1,984 and the APB chain of 79
   * - flat timing, func, SS
     - setup +25.3 ps, TNS 0, hold +22.0 ps
   * - flat timing, func, FF
     - setup +289.7 ps, TNS 0, hold +8.4 ps
   * - flat timing, shift, SS
     - setup +546.9 ps, TNS 0, hold +22.0 ps
   * - flat timing, shift, FF
     - setup +765.8 ps, TNS 0, hold +8.4 ps
   * - clock-tree slew, tile, SS / TT / FF, both modes (at most 75 ps)
     - 34.6 / 28.1 / 25.2 ps over 4,315 pins
   * - clock-tree slew, top, SS / TT / FF, both modes (at most 75 ps)
     - 65.4 / 61.9 / 61.8 ps over 2,276 pins
   * - four-state run
     - no control output unknown after reset

Hand-off
--------

``make handoff`` wrote, for each level, the GDS, the LEF, Liberty at SS, TT and FF, the final netlist,
sign-off's SPEF at SS, TT and FF, and a resolved SDC for each mode. ``make check-handoff`` loaded the
folder alone in a clean timer session, and every setup and hold WNS, at each level, mode and corner,
came within 0.7 ps of sign-off's (bound 3 ps)::

    check_handoff: PASS build/handoff, every view read and every figure within 3 ps of sign-off

The figures of the check are in the integration notes of commit 0f6fea8 (section Timing the views).

After the release
-----------------

In the same folder, ``make recovery`` then judged both levels before and after Vt recovery with
sign-off's timing checks (the README, section Vt recovery), and the tests of the project's checks ran
on the release's layouts: ``make test-recovery-table test-clock-slew test-pin-column-contacts
test-check-handoff``. The layout pictures in ``doc/images`` were drawn from the release's GDS.

Sign-off's DRC judges a sample of windows, which ``--seed`` draws. As a review, its DRC check alone
ran again on the release's GDS with ``--seed 2`` at both levels, on another draw of 173 of the top's
864 windows and 36 of the tile's 66, and passed at both::

    PASS  drc          3 of 3 items passed, 777 s      (haro_rast, --seed 2)
    PASS  drc          3 of 3 items passed, 195 s      (rast_tile, --seed 2)

The windows of the two draws may overlap, and how many of the die's windows the two draws
covered together was not counted.

Not run in this release: glitch power, DRC on the windows that neither draw took, a drop analysis
with the tiles' grids inside the top's, and DRC or LVS inside the SRAMs, which have no layout.
