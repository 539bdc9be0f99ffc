Releases 1.0 and 1.1 rebuilt
============================

The main line carries the 1.2 GHz grade, so releases 1.0 and 1.1 are rebuilt from their own commit.
``make releases`` reads release 1.1's commit from the README's Releases table, checks it out in a
work tree in ``build/release-1.1/repo`` with an empty build folder of its own, and runs that commit's
own steps there, one after the other::

    make signoff          # release 1.0 to GDS, the ECO of release 1.1, four sign-off runs, own checks
    make handoff          # the hand-off views of both releases
    make check-handoff    # both hand-offs, loaded alone and compared with sign-off

It then compares the verdict and every figure of that commit's ``runs/signoff.csv`` with the
``report.json`` of each of the four sign-off runs. Release 1.0's tile and top and release 1.1's ECO
are all made by release 1.1's ``make signoff``, so the one commit rebuilds both releases.

The run
-------

Commit e8d3e88 of the main line was cloned into a new folder and given an empty build folder, and
``make releases`` ran there in the background. It rebuilt commit e879525 with that commit's own
settings and thread count (8).

.. list-table::
   :header-rows: 1

   * - step
     - started (UTC)
     - time
     - exit
   * - ``make signoff``
     - 2026-12-25 17:03:06
     - 51.5 min (3,089 s)
     - 0
   * - ``make handoff``
     - 17:54:35
     - 31 s
     - 0
   * - ``make check-handoff``
     - 17:55:06
     - 3.6 min (217 s)
     - 0
   * - comparison with the record
     - 17:58:43
     - 1 s
     - 0

The three steps and the comparison took 55.6 minutes (3,338 s), and ``make releases`` ended with::

    releases: PASS releases 1.0 and 1.1 rebuilt from commit e879525

Verdicts
--------

::

    SIGNOFF PASS rast_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS haro_rast: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS rast_tile_eco: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS haro_rast_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    check_handoff: PASS build/handoff, every view read and every figure within 3 ps of sign-off
    check_handoff: PASS build/handoff/release-1.1, every view read and every figure within 3 ps of sign-off
    release_compare: PASS 4 configurations passed at the release bars, and 62 recorded figures lie within their bars

All four sign-off runs applied the release bars (``--release``). The project's own checks in ``make
signoff`` passed on release 1.0's tile and top and on release 1.1's top: the Vt mix, the scan shift
through all 4 tile chains and all 17 top chains, flat timing in both modes at SS and FF, the slew at
every clock-tree pin in both modes at SS, TT and FF (worst 34.6 ps in the tile and 65.4 ps at the
top, against 75 ps), and the four-state run. In ``make check-handoff`` the farthest of the 36
figures was 0.69 ps from its sign-off run.

Comparison with the record
--------------------------

A time must lie within 2% of the period (20 ps at 1.0 GHz). The two exception counts must be
equal, and every other figure must lie within 2% of its recorded value. Every one of the 62 figures
came out equal to its record at the record's precision. You can run the comparison again on the
kept work tree with ``make release-compare``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - figures equal to the record
     - setup / hold slack (ps)
     - power (mW)
     - synthesized cells
   * - rast_tile
     - PASS
     - 15 of 15
     - +27.4 / +8.4
     - 9.54
     - 18,321
   * - haro_rast
     - PASS
     - 16 of 16
     - +37.8 / +14.3
     - 113.89
     - 5,666
   * - rast_tile_eco
     - PASS
     - 15 of 15
     - +27.4 / +8.4
     - 9.53
     - 18,321
   * - haro_rast_eco
     - PASS
     - 16 of 16
     - +37.8 / +14.3
     - 113.80
     - 5,655

Beyond the record, each run's whole list of figures (89 to 102 of them) was set beside that of
release 1.1's own release run, and only the simulation's wall time differed. The final DEFs of the
tile and of both tops, the tile's LEF and release 1.1's top LEF are the same byte for byte as that
run's. The three GDS files differ only in the date fields of their headers. The 16 flat-timing
reports are equal too. These comparisons were made by hand after the run and are not part of
``make releases``.

The work tree is kept in place. Release 1.1's top LEF is
``build/release-1.1/repo/build/haro_rast_eco/abstract/haro_rast.lef``, and its hand-off views are in
``build/release-1.1/repo/build/handoff/release-1.1``.

What was not run
----------------

- The work tree has no locked limits beside it, so ``lock`` had nothing to compare in any of the four
  runs. The locked files of the main line are now those of the 1.2 GHz grade. This is why
  ``rast_tile`` and ``haro_rast`` count one check fewer than in release 1.1's own run (27 and 29
  against 28 and 30).
- Only the three steps above ran in the work tree. The commit's CI, its bad-input tests, ``make
  recovery``, ``make drc-places`` and the second DRC draw were not run again.
- Release 1.1's run record was committed after the release commit, so the work tree does not hold
  it. The comparison reads only the record of figures, ``runs/signoff.csv`` of commit e879525.
- ``make test-release-compare`` shows the comparison pass a good report and fail on a slack off its
  bar, a failed verdict, a missing figure, a missing report and a record line cut short.
