Release 2.3
===========

Release 2.3 is commit b8b1840, the base-layer release of the 1.2 GHz grade: release 2.2's function
with ``ID.REVISION`` (0x23) and ``ERROR.ACCESS_ERROR`` in the RTL, and both levels laid out again in
release 2.2's outlines, ports, pins and power grid, so that the tile's input edge, its port budgets
and the tiles' clock alignment are carried in the views and judged by checks. The commit was cloned
into a new folder beside the locked limits, given an empty build folder, and built and judged with
three commands, one after the other, in one uninterrupted run::

    make signoff          # both levels to GDS, sign-off at the release bars, every own check
    make handoff          # the hand-off views of both levels
    make check-handoff    # the views loaded alone and compared with sign-off

.. list-table::
   :header-rows: 1

   * - step
     - started (UTC, 2026-12-26)
     - time
     - exit
   * - ``make signoff``
     - 13:32:53
     - 2,619 s (43.7 minutes)
     - 0
   * - ``make handoff``
     - 14:16:32
     - 17 s
     - 0
   * - ``make check-handoff``
     - 14:16:49
     - 174 s
     - 0

Other runs shared the machine for the whole time: ``make recovery`` in the working checkout and a
rebuild of release 2.2 by ``make releases`` in a clone of its own. ``make signoff`` rebuilt the tile
and the top from the RTL, and the final DEF of each level equals, by sha256 (``e08e8b24...`` and
``099568f2...``), the one in the working build on which the ``--record`` runs of
``runs/signoff.csv`` were made, which is the layout of runs rast_tile-14 and haro_rast-41. Every
recorded figure of both runs lay within the bar of that record (``record`` passed, 16 and 18 items).

Verdicts
--------

::

    SIGNOFF PASS rast_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS haro_rast_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both applied the release bars (``--release``). The locked limits lay beside the clone, and ``lock``
passed at both levels (2 of 2 items each). The excerpts of both logs are in ``signoff/reports``;
``make report-excerpts`` leaves out the lock line.

Own checks
----------

Every own check passed, each with its bad cases failing for their own reasons::

    Floorplan check passed                        (tile: placed 62.2%, M6 band free from 35.28 to 70.56 um, 4 chains of 934)
    pass channels: at most 10.0 um wide, with only repeaters, clock buffers, the channel stage and row cells
    Floorplan check passed                        (top: 17 chains, 32 tile chains passed, 333 spare gates and ties unused)
    flat_timing: PASS func SS
    flat_timing: PASS func FF
    flat_timing: PASS shift SS
    flat_timing: PASS shift FF
    clock_alignment: PASS SS: every tile's registers' mean lies within 10 ps of the top's registers' mean 336.6 ps
    clock_alignment: PASS FF: every tile's registers' mean lies within 10 ps of the top's registers' mean 211.6 ps
    xcheck: PASS
    rate-short: PASS (log in build/rate/rtl/rate15.log)
    compare_pins: PASS outline and 513 pins match the reference: names, directions, layers, shapes and order
    test-check-pins: PASS build/haro_rast/abstract/haro_rast.lef passed, and each of 12 bad cases failed for its own reason
    register_mutants: PASS, 15 of 15 mutants caught
    vt_mix: PASS rast_tile
    scan_shift: rast_tile PASS, 4 chains of 934, 934, 934, 934 flops, in 1.9 s
    vt_mix: PASS haro_rast
    scan_shift: haro_rast PASS, 17 chains of 2031, 2031, 2031, 2032, 2031, 2031, 2031, 2032, 2031, 2031, 2031, 2032, 2031, 2031, 2031, 2032, 80 flops, in 4.2 s
    CLOCK_SLEW rast_tile func SS pins 4193 worst_ps 59.4 limit_ps 75 over 0
    CLOCK_SLEW haro_rast func SS pins 3306 worst_ps 63.2 limit_ps 75 over 0

The two clock-slew lines stand for the twelve of each level, mode and corner (tile 59.4, 49.4 and
46.5 ps at SS, TT and FF; top 63.2, 56.4 and 54.7 ps, the same in both modes). The bad cases that
failed as expected: the flat check's ten (among them the top's part over a budget at setup and
under one at hold, the scan inputs' whole paths in shift, and the reference pin 70 ps after the
top's mean) and its reading of a SPEF dated before its netlist; the alignment's weak buffer at tile
1 (+73.2 ps) and missing SPEF; the pin check's twelve; the top's sign-off on 30 ps tile views
(``view_tight_limit``); the spare list's far unit and the stage's tie in its channel; the chain
table from two swapped chains; the register mutants' rewrite that changes nothing; the ECO's equal
netlists, dropped register and change too large for the nearby spares; and the scan and floorplan
checks' cases of used spares.

The spare list gave 200 spare cells in the tile (0.91% of 21,995 cells) and 369 at the top (1.85% of
19,978) in 19 clusters, the channel stage's group of eight among them, every unit of the top within 40 um of a cluster (worst, the bin scheduler at
35.9 um).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - rast_tile_1200
     - haro_rast_1200
   * - setup WNS, func, SS / TT / FF
     - +6.1 / +46.4 / +67.2 ps
     - +37.3 / +125.7 / +171.4 ps
   * - worst hold, func, SS / TT / FF
     - +5.2 / +2.9 / +3.8 ps
     - +45.6 / +27.3 / +14.8 ps
   * - setup WNS, shift, SS
     - +9.17 ns
     - +330.6 ps
   * - port-register skew
     - 4.9 ps
     - 10.9 ps
   * - clock-pin slew of registers
     - 24.8 ps
     - 29.2 ps
   * - static IR drop, worst rail
     - 0.64% (VSS)
     - 1.78% (VDD, at ``tile_clock_relay_7``)
   * - power at TT, workload activity
     - 11.88 mW
     - 139.69 mW
   * - mutants, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 (+1 equivalent) / 19 of 20 (+3 equivalent)
   * - synthesized cells
     - 18,962
     - 6,537 of the top's own
   * - die area
     - 5,601.1 um2
     - 84,717.6 um2

Flat timing of both levels gave +22.7 ps of setup at SS and +7.5 ps of hold at FF in the functional
mode, and +330.6 ps and +7.5 ps in the shift mode. Every tile port group's top part and tile part lay
within the tile's budget; the least room is the broadcast group's, 614.4 of 660 ps at SS setup. The
worst edge at a tile data input was 42.3 ps at SS (tile 5's ``rec_data[28]``), against the views'
55 ps.

Hand-off
--------

``make handoff`` wrote the views of both levels in ``build/handoff``, and ``make check-handoff``
loaded them alone in a clean timer session and compared setup and hold at every corner and mode with
the sign-off runs; the largest difference was 0.74 ps (the tile's hold at TT)::

    check_handoff: PASS build/handoff, every view read and every figure within 3 ps of sign-off

What was not run here
---------------------

- ``make releases`` did not run on this commit. Releases 1.0 to 2.2 were rebuilt by commit 23b882d,
  and releases 2.1 and 2.2 again by commit 83226c9 against release 2.2's committed verdict record,
  which passed (``runs/release-rebuild.rst``).
- ``make releases`` now rebuilds release 2.3 from this commit, judged by its own limits, but has not
  yet run on it. Its verdict record, ``runs/release-2.3-verdicts.txt``, will be written from that
  first rebuild and not from this run's logs: this run had the locked limits beside it and ``lock``
  passed, where a work tree has none and reports ``lock`` as N/A, so a record from these logs would
  fail every rebuild on those two lines (``runs/release-rebuild.rst``, section Release 2.3 before
  its first rebuild). Until a later rebuild is compared with it, that record will only have been
  read back against the logs it came from.
- ``make recovery`` ran in the working checkout on the same layouts (``runs/recovery-2.3.rst``), not
  in this clone.
- CI (``.ci/run`` with an empty HOME) ran on clean clones of commit c7b698d and of commit 1d70153,
  which holds this record, and passed in 702 s and 615 s.
