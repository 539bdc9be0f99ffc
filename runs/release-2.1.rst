Release 2.1
===========

Release 2.1 is commit 5664465, the 1.2 GHz grade of Haro-RAST with release 2.0's function, clock,
outline, ports and pins, and new base layers: spare cells at both levels, a tile pin access on which
the top routes with no fault, the tile's budgets from the array, and the margins of section Margins
for later changes of the floorplan and power plan. The commit was cloned into a new folder, given an
empty build folder, and built and judged with three commands, one after the other::

    make signoff          # both levels to GDS, sign-off at the release bars, every own check
    make handoff          # the hand-off views of both levels
    make check-handoff    # the views loaded alone and compared with sign-off

``make signoff`` ran from 00:39:36 UTC to 01:07:07 UTC on 2026-12-26, 27.5 minutes (1,651 s), and
exited with 0. Other runs shared the machine for most of that time (``make recovery`` and a CI run
in clean clones of their own). It rebuilt the tile and the top from the RTL, and the final DEF of each
level equalled, by sha256, the one in the working build on which the ``--record`` runs of
``runs/signoff.csv`` had been made. Every recorded figure of both runs lay within the bar of that
record (``record`` passed, 16 and 18 items).

Verdicts
--------

::

    SIGNOFF PASS rast_tile_1200: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS haro_rast_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both applied the release bars (``--release``). The clone had no locked files beside it, so ``lock``
had nothing to compare there; in the working checkout ``signoff lock`` passed on the same commit
(2 locked files equal). The excerpts of both logs are in ``signoff/reports``.

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - rast_tile_1200
     - haro_rast_1200
   * - setup WNS, func, SS / TT / FF
     - +27.1 / +66.6 / +83.0 ps
     - +24.5 / +118.1 / +164.7 ps
   * - worst hold, func, SS / TT / FF
     - +13.6 / +10.9 / +7.9 ps
     - +36.0 / +22.0 / +11.0 ps
   * - setup WNS, shift, SS / FF
     - +9.194 / +9.250 ns
     - +0.365 / +0.596 ns
   * - setup TNS, every mode and corner
     - 0
     - 0
   * - port-register skew, worst corner (at most 41.65 ps)
     - 2.8 ps
     - 25.7 ps
   * - register clock-pin slew at TT (at most 60 ps)
     - 26.3 ps
     - 42.3 ps
   * - static IR drop, VDD / VSS (tile 1.2%, top 1.8%)
     - 0.61% / 0.60%
     - 1.65% / 1.42%
   * - power at TT, workload
     - 11.91 mW, on the tile's own workload
     - 140.5 mW (each SRAM counted twice; 122.5 mW counted once)
   * - line / branch coverage
     - 100% / 100%
     - 100% / 100%
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 (+1 equivalent) / 19 of 20 (+3 equivalent)
   * - synthesized cells
     - 19,266
     - 6,530
   * - placed cells, spares included
     - 22,318
     - 18,963
   * - die area (outline goal)
     - 5,601.1 um2 (5,602)
     - 84,718 um2 (84,720)
   * - router violations, DRC windows judged
     - 0, 36 of 66
     - 0, 173 of 864

The tile is scored by its own testbench at its ports, which caught every control mutant drawn in it.
The survivors are listed in ``tb/pending`` with the tests that were added for them: the tile's
general mutant 25, and two mutants in the tiles drawn at the top (27 and 108).

Own checks
----------

Every check of the project's own in ``make signoff`` passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - Vt mix (SLVT at most 32%, RVT at least 35%), spares counted
     - tile 8.3% / 73.0% of 22,318 cells; top 0.2% / 93.0% of 18,963
   * - scan shift through every chain of the final netlists
     - tile 4 chains of 934; top 12 chains of 2,031, four of 2,032 and the APB chain of 79
   * - flat timing, func SS / func FF / shift SS / shift FF
     - setup +23.5 / +164.7 / +365.5 / +595.5 ps, hold +24.4 / +9.1 / +24.4 / +9.1 ps; the
       tile's part of every port group within its budget
   * - clock-tree slew, SS / TT / FF, both modes (at most 75 ps)
     - tile 53.1 / 46.0 / 44.7 ps over 4,153 pins; top 61.8 / 56.6 / 55.5 ps over 3,311 pins
   * - four-state run at 0.833 ns
     - no control output unknown after reset
   * - floorplan checks
     - tile 59.2% at floorplan and 62.8% placed, spares counted, band, pins, layers, chains, spare
       ties; top channels 9.29 and 9.98 um with only repeaters, clock buffers, the channel stage and
       row cells
   * - tile abstract against crowded edge pins
     - no finding
   * - short-list rate, 16 bins of 15 records
     - 928 per mille, 8,267 cycles (floor 912)
   * - top pins against release 1.1
     - outline and 513 pins equal in name, direction, layer, shape and order

The flat setup margin at SS is set by the Gray count of ``BIN_COUNT`` into its first synchronizer
stage, a crossing bounded to one period, and by tile 5's ``scan_in[2]``, both at +23.5 ps. The hold
margin at FF is set by the ``apb_paddr[2]`` port into the APB block at +9.1 ps.

Hand-off
--------

``make handoff`` then took 13 seconds and wrote the views of both levels in ``build/handoff``. ``make
check-handoff`` took 2.9 minutes, loaded the folder alone in a clean timer session, and every setup
and hold WNS came within the bound of 3 ps of its sign-off run, the farthest 1.68 ps apart::

    check_handoff: PASS build/handoff, every view read and every figure within 3 ps of sign-off

The release commit's hand-off also copied the tile's two layout copies of its views
(``rast_tile_ss_layout.lib`` and ``rast_tile_ff_layout.lib``), which carry the top's 45 ps target
at the tile's inputs and are no view for integration. A later commit copies only the three corners'
views, and ``make handoff`` and ``make check-handoff`` passed again with it in the working build
(farthest figure 1.68 ps from sign-off).

CI
--

``.ci/run`` passed from a clean clone of commit ce57ab2 with an empty ``HOME`` in 611 seconds, with
the release run and ``make recovery`` sharing the machine, and again from a clean clone of commit
6e80d4c in 534 seconds. The commits after 5664465 change the documents, the run records, the layout
pictures, the report excerpts, the hand-off's file list and two bad-input cases (of the hand-off
check and of the Vt mix check), which ``make test-check-handoff`` and ``make test-vt-mix`` ran in the
working build: each bad case failed for its own reason.

Not run
-------

Glitch power, a drop analysis with the tiles' grids inside the top's, DRC or LVS inside the SRAMs,
and a metal-only fix with the spare cells were not run. DRC ran on the windows that sign-off's
default draw judges, and no second draw was made.
