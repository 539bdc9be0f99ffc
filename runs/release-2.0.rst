Release 2.0
===========

Release 2.0 is commit aceb82e, the 1.2 GHz grade of Haro-RAST with release 1.1's function, in
release 1.1's footprint. The commit was cloned into a new folder, given an empty build folder, and
built and judged with three commands, one after the other::

    make signoff          # both levels to GDS, sign-off at the release bars, every own check
    make handoff          # the hand-off views of both levels
    make check-handoff    # the views loaded alone and compared with sign-off

``make signoff`` ran from 18:49:20 to 19:16:40 UTC, 27.3 minutes, and exited with 0. It rebuilt the
tile and the top from the RTL, and the final DEF of each level equalled, by sha256, the one in the
working build on which the ``--record`` runs of ``runs/signoff.csv`` had been made. Every recorded
figure of both runs lay within the bar of that record (``record`` passed).

Verdicts
--------

::

    SIGNOFF PASS rast_tile_1200: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS haro_rast_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both applied the release bars (``--release``). The clone had no locked files beside it, so ``lock``
had nothing to compare there; in the working checkout ``signoff lock`` passed on the same commit
(27 locked files equal, no pending row off the locked list). The excerpts of both logs are in
``signoff/reports``.

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - rast_tile_1200
     - haro_rast_1200
   * - setup WNS, func, SS / TT / FF
     - +28.0 / +126.1 / +177.4 ps
     - +18.1 / +135.1 / +177.6 ps
   * - worst hold, func, SS / TT / FF
     - +19.4 / +12.0 / +5.7 ps
     - +29.3 / +15.7 / +9.2 ps
   * - setup WNS, shift, SS / FF
     - +9.195 / +9.344 ns
     - +0.330 / +0.587 ns
   * - setup TNS, every mode and corner
     - 0
     - 0
   * - port-register skew, worst corner (at most 41.65 ps)
     - 3.9 ps
     - 18.8 ps
   * - register clock-pin slew at TT (at most 60 ps)
     - 26.0 ps
     - 36.4 ps
   * - static IR drop, worst rail (tile 1.2%, top 1.8%)
     - 0.67%
     - 1.53%
   * - power at TT, workload
     - 11.56 mW
     - 137.05 mW (each SRAM counted twice; 119.05 mW counted once)
   * - line / branch coverage
     - 100% / 100%
     - 100% / 100%
   * - mutants caught, all / control
     - 29 of 30 / 14 of 20
     - 28 of 30 (+1 equivalent) / 19 of 20 (+3 equivalent)
   * - synthesized cells
     - 19,059
     - 6,463
   * - die area (outline goal)
     - 5,601.1 um2 (5,602)
     - 84,718 um2 (84,720)
   * - DRC windows judged
     - 36 of 66
     - 173 of 864

The survivors are listed in ``tb/pending`` with the tests that would catch them: in the tile one
general and six control mutants (the control bar met exactly), and at the top the long count's
synchronizer bit, which only ``+test=count`` reaches and a release leaves out, and two in the tiles.

Own checks
----------

Every check of the project's own in ``make signoff`` passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - Vt mix (SLVT at most 32%, RVT at least 35%)
     - tile 10.1% / 71.2% of 21,637 cells; top 0.7% / 96.9% of 17,681
   * - scan shift through every chain of the final netlists
     - tile 4 chains of 934; top 12 chains of 2,031, four of 2,032 and the APB chain of 79
   * - flat timing, func SS / func FF / shift SS / shift FF
     - setup +3.6 / +174.8 / +330.2 / +586.5 ps, hold +19.4 / +1.2 / +19.4 / +1.2 ps
   * - clock-tree slew, SS / TT / FF, both modes (at most 75 ps)
     - tile 44.9 / 38.2 / 37.2 ps over 4,137 pins; top 73.0 / 69.2 / 70.0 ps over 3,319 pins
   * - four-state run at 0.833 ns
     - no control output unknown after reset
   * - floorplan checks
     - tile 58.4% at floorplan, 61.9% placed, band, pins, layers, chains; top channels 9.29 and
       9.98 um with only repeaters, clock buffers, the channel stage and row cells
   * - short-list rate, 16 bins of 15 records
     - 928 per mille (floor 912)
   * - top pins against release 1.1
     - outline and 513 pins equal in name, direction, layer, shape and order

The flat margins are thin. The worst setup path runs from the top's reset pipeline to
``splat_in_ready`` and the next inside tile 0's u and v (+5.0 ps); the worst hold path at FF runs
from the ``splat_in_data[145]`` port into the splat input's register.

Hand-off
--------

``make handoff`` then took 13 seconds and wrote the views of both levels in ``build/handoff``: GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and an SDC of each mode. ``make
check-handoff`` took 2.8 minutes, loaded the folder alone in a clean timer session, and every setup
and hold WNS came within the bound of 3 ps of its sign-off run, the farthest 1.77 ps apart::

    check_handoff: PASS build/handoff, every view read and every figure within 3 ps of sign-off

CI
--

``.ci/run`` passed from a clean clone of commit aceb82e with an empty ``HOME`` in 583 seconds. The
later commits change only the documents, the run records, the report excerpts and ``tb/pending``.

Not run
-------

A second DRC draw of the top ran in the working build with ``--seed 2`` on the same layout and
passed. ``make drc-places`` read both draws at the eight places where the router counts a spacing
fault apart, one at ``rec_data[55]`` of each tile: only tile 6's place lay in a judged window, in
both draws, with no judged marker near it; the other seven were judged by no window. Glitch power,
a drop analysis with the tiles' grids inside the top's, and DRC or LVS inside the SRAMs were not
run.
