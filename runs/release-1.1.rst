Release 1.1
===========

Release 1.1 is commit e879525. It is release 1.0 with ``CTRL.ENABLE`` out of an APB reset at 0, made
as a functional ECO on release 1.0's routed top (run record "Top, release 1.1: ENABLE out of reset at
0"). The commit was cloned into a new folder, given an empty build folder, and built and judged with
three commands, one after the other::

    make signoff          # release 1.0 to GDS, the ECO, sign-off of all four runs, own checks on both tops
    make handoff          # the hand-off views of both releases
    make check-handoff    # both hand-offs, loaded alone and compared with sign-off

``make signoff`` ran from 14:24:24 to 15:16:05 UTC, 51.7 minutes, and exited with 0. It rebuilt the
tile and release 1.0's top from the RTL, copied the repository with ``eco/release-1.1.patch``
applied, synthesized the changed RTL and ran the ECO on release 1.0's final top, all within the first
12 minutes. The four sign-off runs took the rest, with the own checks between them. ``make handoff``
then took 35 seconds and ``make check-handoff`` 4.3 minutes, both exiting with 0. Release 1.0's
layouts equal those of its own release run, and every recorded figure of the four runs lay within the
bar of ``runs/signoff.csv``. The rows of the release 1.1 runs had been written by ``--record`` runs
of both configurations from the working tree of commit 45940e2, on the same layouts.

Verdicts
--------

::

    SIGNOFF PASS rast_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS haro_rast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rast_tile_eco: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS haro_rast_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

All four applied the release bars (``--release``). ``rast_tile`` and ``haro_rast`` judge release
1.0 from the checkout. ``rast_tile_eco`` and ``haro_rast_eco`` ran in the patched copy
(``build/eco/repo``): the first judges release 1.0's tile layout under the release 1.1 testbench, and
the second the changed top, whose levels check read the first's verdict. The copy has no locked
limits beside it, so ``lock`` had nothing to compare there. The checkout's own runs compared the
locked files, which the patch does not touch. The excerpts of the four logs are in
``signoff/reports``.

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - rast_tile (both testbenches)
     - haro_rast, release 1.0
     - haro_rast, release 1.1
   * - setup WNS, func, SS / TT / FF
     - +27.4 / +154.7 / +220.7 ps
     - +37.8 / +219.9 / +293.1 ps
     - +37.8 / +219.9 / +293.1 ps
   * - worst hold, func, SS / TT / FF
     - +22.0 / +13.1 / +8.4 ps
     - +47.4 / +26.5 / +14.3 ps
     - +47.4 / +26.5 / +14.3 ps
   * - setup WNS, shift, SS / TT / FF
     - +9.027 / +9.155 / +9.221 ns
     - +0.547 / +0.689 / +0.766 ns
     - +0.547 / +0.689 / +0.766 ns
   * - setup TNS, every mode and corner
     - 0
     - 0
     - 0
   * - port-register skew, worst corner (at most 50 ps)
     - 3.5 ps
     - 9.0 ps
     - 9.0 ps
   * - register clock-pin slew at TT (at most 60 ps)
     - 25.0 ps
     - 41.7 ps
     - 41.7 ps
   * - static IR drop, worst rail
     - 0.80%
     - 1.32%
     - 1.32%
   * - power at TT, workload
     - 9.54 mW (9.53 mW under the release 1.1 testbench)
     - 113.9 mW
     - 113.8 mW
   * - line / branch coverage
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%
   * - mutants caught, all / control
     - 29 of 30 / 14 of 20 under both testbenches
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - frozen: cells added / removed / resized / moved, nets routed again
     -
     -
     - 6 / 3 / 0 / 0, 19 (budgets 24 added, 0 moved, 20 nets)
   * - synthesized cells
     - 18,321
     - 5,666
     - 5,655
   * - DRC windows judged
     - 36 of 66
     - 173 of 864
     - 173 of 864

The top's mutant counts leave out one general and three control mutants that sign-off proved
equivalent. The three survivors of release 1.1's top are those of release 1.0: ``BIN_COUNT`` bit 12's
synchronizer stuck at 0, which only the long ``+test=count`` run reaches and a release leaves out, and
two in the tiles that the top's ports cannot reach at eight tiles (``tests/README.rst``, section Known
limits). The tile's control mutants meet their bar with no margin under both testbenches.

Own checks
----------

Every check of the project's own in ``make signoff`` passed, on release 1.0's tile and top and on
release 1.1's top:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1's top
   * - Vt mix (SLVT / RVT)
     - tile 2.4% / 86.6% of 21,497 cells; top 0.1% / 98.5% of 14,917
     - 0.1% / 98.5% of 14,920
   * - scan shift
     - tile 4 chains of 934; top 15 chains of 1,983, one of 1,984, the APB chain of 79
     - the same 17 chains
   * - flat timing, func SS / func FF / shift SS / shift FF
     - setup +25.3 / +289.7 / +546.9 / +765.8 ps, hold +22.0 / +8.4 / +22.0 / +8.4 ps
     - the same
   * - clock-tree slew, SS / TT / FF, both modes (at most 75 ps)
     - tile 34.6 / 28.1 / 25.2 ps; top 65.4 / 61.9 / 61.8 ps over 2,276 pins
     - 65.4 / 61.9 / 61.8 ps over 2,276 pins
   * - four-state run
     - no control output unknown after reset
     - the same, with the release 1.1 testbench in the patched copy

``make eco-table``, the last step, wrote the before-and-after table of the two tops that stands in
the ECO's run record.

Hand-off
--------

``make handoff`` wrote release 1.0's views of both levels in ``build/handoff`` and release 1.1's top
in ``build/handoff/release-1.1``, beside a link to release 1.0's tile folder. ``make check-handoff``
loaded each folder alone in a clean timer session, and every setup and hold WNS came within the
bound of 3 ps of its sign-off run, the farthest 0.69 ps apart::

    check_handoff: PASS build/handoff, every view read and every figure within 3 ps of sign-off
    check_handoff: PASS build/handoff/release-1.1, every view read and every figure within 3 ps of sign-off

Release 1.1's top views differ from release 1.0's as the integration notes of commit e879525 give (section Release 1.1).

After the release
-----------------

In the same folder, the bad-input tests of the two new scripts passed (``make test-eco-cones
test-drc-places``), and ``make drc-places`` found each of the top's six pin column contacts held by a
judged window of both tops' sign-off DRC (windows 78, 117 and 47 of the seed-1 draw, on release 1.0's
GDS and on release 1.1's), with no marker at any of them (``runs/drc-places.rst``).

CI
--

``.ci/run``, which runs ``make ci`` and now adds the function checks of release 1.1's configuration in
the patched copy, passed from a clean clone of commit 598067c with an empty ``HOME`` in 587 seconds.
The later commits change only the documents and the step that writes the sign-off excerpts.
