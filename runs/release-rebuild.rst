Releases rebuilt from their commits
===================================

The main line moves on after each release, so every earlier release is rebuilt from its own commit.
``make releases`` reads each release commit from the README's Releases table, checks it out in a
work tree of its own with an empty build folder, and runs that commit's own steps there, one after
the other::

    make signoff          # both levels to GDS, sign-off at the release bars, own checks
    make handoff          # the hand-off views
    make check-handoff    # the views loaded alone and compared with sign-off

It then compares the verdict and every figure of that commit's ``runs/signoff.csv`` with the
``report.json`` of each of its sign-off runs, and every verdict line of the three steps' logs with
the release's verdict record (section Verdict records). The release commits are rebuilt one after
the other, never side by side, because each sign-off takes up to 8 cores.

.. list-table::
   :header-rows: 1

   * - release commit
     - releases
     - work tree
     - sign-off runs compared
   * - e879525 (row 1.1)
     - 1.0 and 1.1
     - ``build/release-1.1/repo``
     - ``rast_tile``, ``haro_rast``, ``rast_tile_eco``, ``haro_rast_eco``
   * - aceb82e (row 2.0)
     - 2.0
     - ``build/release-2.0/repo``
     - ``rast_tile_1200``, ``haro_rast_1200``
   * - 96ce11c (row 2.2)
     - 2.1 and 2.2
     - ``build/release-2.2/repo``
     - ``rast_tile_1200``, ``haro_rast_1200``, ``haro_rast_eco``
   * - b8b1840 (row 2.3)
     - 2.3
     - ``build/release-2.3/repo``
     - ``rast_tile_1200``, ``haro_rast_1200``

Release 1.0's tile and top and release 1.1's ECO are all made by commit e879525's ``make signoff``,
so that one commit rebuilds both releases, and commit 96ce11c rebuilds releases 2.1 and 2.2 in the
same way. A step of any commit waits until 12 GB of memory is available, because the machine is
shared. Each commit is judged by its own limits: a work tree has no lock folder beside it, so
``lock`` is N/A and each configuration includes its own commit's ``signoff/*.limits.toml`` (the
README, section Releases).

The comparison holds a time to 2% of the period (20 ps at 1.0 GHz, 16.66 ps at 0.833 ns) and the two
exception counts to equality, and every other figure to 2% of its recorded value. It also counts
the figures equal to the record at the record's own precision, which is a stronger result than the
bars ask for.

Run of commit 7de0552, all four release commits
-----------------------------------------------

Commit 7de0552, the first with release 2.3 in ``make releases``, was cloned into a new folder with an
empty build folder, and ``make releases`` ran there from 15:13:34 UTC on 2026-12-26, beside other
layout work on the same machine. It finished after 13,138 s (3.65 hours) and exited with 2::

    releases: PASS releases 1.0 and 1.1 rebuilt from commit e879525
    releases: PASS release 2.0 rebuilt from commit aceb82e
    releases: PASS releases 2.1 and 2.2 rebuilt from commit 96ce11c
    releases: FAIL release 2.3 from commit b8b1840, failed: comparison

Every step of every commit exited with 0:

.. list-table::
   :header-rows: 1

   * - commit
     - steps and their times (s)
     - figures equal to the record
     - verdict lines equal to the record
   * - e879525 (releases 1.0 and 1.1)
     - signoff 3,709, handoff 46, check-handoff 247
     - 62 of 62
     - 273 of 273
   * - aceb82e (release 2.0)
     - signoff 2,396, handoff 14, check-handoff 184
     - 31 of 31
     - 164 of 164
   * - 96ce11c (releases 2.1 and 2.2)
     - signoff 3,353, handoff 15, check-handoff 198, handoff-eco 19, check-handoff-eco 193
     - 46 of 46
     - 323 of 323, against release 2.2's committed record
   * - b8b1840 (release 2.3)
     - signoff 2,572, handoff 18, check-handoff 169
     - 30 of 30, with ``haro_rast_eco``'s 16 rows left out
     - no record yet

Release 2.3's comparison of verdict lines failed on the missing record alone
(``release_verdicts: FAIL file the record runs/release-2.3-verdicts.txt is missing``), as expected.
``make release-verdicts-record-2.3`` then wrote ``runs/release-2.3-verdicts.txt`` from this run's
logs (261 verdict lines of ``make signoff``, none of ``make handoff``, 25 of ``make
check-handoff``), and ``make release-compare-2.3`` read it back against them, 286 of 286 lines equal
apart from wall times. Set against the logs of release 2.3's release run, the record fails on the two
lines of ``lock`` alone, which that run, with the locked limits beside it, passed::

    release_verdicts: FAIL changed step signoff: signoff rast_tile_1200 lock: recorded N/A, rebuilt PASS (line 6130 'PASS  lock         2 of 2 items passed, 0 s')
    release_verdicts: FAIL changed step signoff: signoff haro_rast_1200 lock: recorded N/A, rebuilt PASS (line 6184 'PASS  lock         2 of 2 items passed, 0 s')

Release 2.3 was judged by its own commit's limits: ``lock`` is N/A at ``rast_tile_1200`` and
``haro_rast_1200``, since a work tree has no locked limits beside it, and ``goals`` passed 1 of 1
items at the tile and 2 of 2 at the top, where the main line's limits would add release 2.4's power
goals, which release 2.3 misses. A whole run of ``make releases`` with release 2.3's record committed
has not been made.

Release 2.3 before its first rebuild
------------------------------------

Its comparisons were tried on release 2.3's release run, a clean clone of commit b8b1840 beside the
locked limits of that time (``runs/release-2.3.rst``):

- The comparison of figures, with ``haro_rast_eco`` left out, passed on that run's two sign-off
  runs, with 30 of 30 figures equal to the record at its precision. Commit b8b1840 keeps
  ``haro_rast_eco``'s 16 rows exactly as commit 96ce11c recorded them.
- The comparison of verdict lines first stopped on two case lines of the spare checks (``Case
  spares_none: the top as built, expecting PASS``), which describe the case before the verdict they
  expect. The comparison now reads such lines, and reads all 286 verdict lines of the three logs
  (261 of ``make signoff``, none of ``make handoff``, 25 of ``make check-handoff``).
- A record written from these logs reads back against them, 286 of 286 lines equal. Set against the
  same ``make signoff`` log with its lock lines as a work tree prints them, it fails::

    release_verdicts: FAIL changed step signoff: signoff rast_tile_1200 lock: recorded PASS, rebuilt N/A (line 6130 'N/A   lock         there is no ../shared/lock, so nothing was compared')
    release_verdicts: FAIL changed step signoff: signoff haro_rast_1200 lock: recorded PASS, rebuilt N/A (line 6184 'N/A   lock         there is no ../shared/lock, so nothing was compared')

  The other 282 lines are equal to the record apart from wall times; the two SIGNOFF lines keep their
  verdict and differ in their count of checks. This is why release 2.3's record is written from its
  first rebuild, as release 2.2's was, rather than from its release run. That trial record was not
  committed.

Run of commit 23b882d
---------------------

Commit 23b882d, the first to rebuild releases 2.1 and 2.2 in ``make releases``, was cloned into a
new folder with an empty build folder, and ``make releases`` ran there from 10:01:48 UTC on
2026-12-26. It finished after 9,754 s (162.6 minutes) and exited with 2, because release 2.2's
verdict record did not yet exist; every step of the three rebuilds exited with 0 and every
comparison of figures passed::

    releases: PASS releases 1.0 and 1.1 rebuilt from commit e879525
    releases: PASS release 2.0 rebuilt from commit aceb82e
    releases: FAIL releases 2.1 and 2.2 from commit 96ce11c, failed: comparison
    release_verdicts: FAIL file the record runs/release-2.2-verdicts.txt is missing

.. list-table::
   :header-rows: 1

   * - commit
     - step
     - started (UTC)
     - time
     - exit
   * - e879525
     - signoff, handoff, check-handoff
     - 10:01:48
     - 3,175 s, 36 s, 210 s
     - 0, 0, 0
   * - aceb82e
     - signoff, handoff, check-handoff
     - 10:58:50
     - 2,068 s, 20 s, 208 s
     - 0, 0, 0
   * - 96ce11c
     - signoff, handoff, check-handoff, handoff-eco, check-handoff-eco
     - 11:37:08
     - 3,634 s, 15 s, 173 s, 18 s, 192 s
     - 0, 0, 0, 0, 0

Every figure came out equal to its record at the record's precision: 62 of 62 for commit e879525,
31 of 31 for aceb82e and 46 of 46 for 96ce11c (``haro_rast_1200``, ``haro_rast_eco`` and
``rast_tile_1200``, each with verdict PASS at the release bars). Every verdict line of releases 1.1
and 2.0 came again equal to its record apart from wall times (273 of 273 and 164 of 164).

Release 2.2's verdict record, ``runs/release-2.2-verdicts.txt``, was then written from this run's
kept logs by ``make release-verdicts-record-2.2`` (273 lines of step signoff, 25 of check-handoff and
25 of check-handoff-eco), and ``make release-compare-2.2`` in the same work tree then passed::

    release_verdicts: PASS every verdict of the 323 recorded lines came again in steps signoff, handoff, check-handoff, handoff-eco, check-handoff-eco, and 323 lines are equal to the record apart from wall times

That comparison sets the record beside the logs it was written from, so it shows only that the
record reads back. The rebuild of release 2.2 was therefore run again against the committed record:
commit 83226c9, which holds it, was cloned into a new folder with an empty build folder, and ``make
releases RELEASES=2.2`` ran there from 13:35:09 UTC on 2026-12-26, while release 2.3's release run
and ``make recovery`` shared the machine. It finished after 3,790 s and exited with 0. Commit
96ce11c's ``make signoff`` took 3,405 s, ``make handoff`` 17 s, ``make check-handoff`` 154 s,
``make handoff-eco`` 12 s and ``make check-handoff-eco`` 200 s, all with exit 0; all 46 figures came
out equal to the record at its precision, and every verdict line equal to the record written from
the first run::

    release_verdicts: PASS every verdict of the 323 recorded lines came again in steps signoff, handoff, check-handoff, handoff-eco, check-handoff-eco, and 323 lines are equal to the record apart from wall times
    releases: PASS releases 2.1 and 2.2 rebuilt from commit 96ce11c

The run of commit 7de0552 above then rebuilt all four release commits in one run, with release 2.2's
record committed (section Run of commit 7de0552, all four release commits).

Run of commit 2accd47
---------------------

Commit 2accd47, the first with the comparison of every verdict line, was cloned into a new folder
with an empty build folder, and ``make releases`` ran there from 02:50:25 UTC on 2026-12-26. It
finished after 4,675 s (77.9 minutes) and exited with 0::

    releases: PASS releases 1.0 and 1.1 rebuilt from commit e879525
    releases: PASS release 2.0 rebuilt from commit aceb82e

Commit e879525's ``make signoff`` took 2,730 s, ``make handoff`` 31 s and ``make check-handoff``
210 s; commit aceb82e's took 1,524 s, 11 s and 166 s, all with exit 0. Every figure came out equal
to its record at the record's precision (62 of 62 and 31 of 31), and every verdict line equal to its
release's verdict record apart from wall times (273 of 273 and 164 of 164)::

    release_verdicts: PASS every verdict of the 273 recorded lines came again in steps signoff, handoff, check-handoff, and 273 lines are equal to the record apart from wall times
    release_verdicts: PASS every verdict of the 164 recorded lines came again in steps signoff, handoff, check-handoff, and 164 lines are equal to the record apart from wall times

The later commits of release 2.2 change neither ``releases.mk`` nor the comparisons' scripts, so the
run was not repeated on them.

Run of commit 396e58a
---------------------

Commit 396e58a, the first to rebuild release 2.0 in ``make releases``, was cloned into a new folder
and given an empty build folder, and ``make releases`` ran there in the background from 2026-12-25
20:48:05 UTC. Both release commits ran with their own settings and thread count (8). Other flows
shared the machine during the run, and the load average lay between 10 and 24 whenever it was read.
This is why commit e879525's ``make signoff`` took 6 minutes longer than in the earlier run below.

.. list-table::
   :header-rows: 1

   * - commit
     - step
     - started (UTC)
     - time
     - exit
   * - e879525
     - ``make signoff``
     - 20:48:05
     - 57.9 min (3,475 s)
     - 0
   * - e879525
     - ``make handoff``
     - 21:46:00
     - 31 s
     - 0
   * - e879525
     - ``make check-handoff``
     - 21:46:31
     - 3.7 min (221 s)
     - 0
   * - e879525
     - comparison with the record
     - 21:50:12
     - under 1 s
     - 0
   * - aceb82e
     - ``make signoff``
     - 21:50:13
     - 24.9 min (1,496 s)
     - 0
   * - aceb82e
     - ``make handoff``
     - 22:15:09
     - 12 s
     - 0
   * - aceb82e
     - ``make check-handoff``
     - 22:15:21
     - 2.6 min (157 s)
     - 0
   * - aceb82e
     - comparison with the record
     - 22:17:58
     - under 1 s
     - 0

No step had to wait for memory. Every step started with 40 GB or more available. The whole run took
89.9 minutes (5,393 s), and ``make releases`` ended with::

    releases: PASS releases 1.0 and 1.1 rebuilt from commit e879525
    releases: PASS release 2.0 rebuilt from commit aceb82e

Verdicts
--------

These are the lines of the steps' logs that give a verdict, in the order they came. The clock-tree
slew lines are summed up in the table below them.

Commit e879525::

    SIGNOFF PASS rast_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS haro_rast: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    xcheck: PASS
    vt_mix: PASS rast_tile
    scan_shift: rast_tile PASS, 4 chains of 934, 934, 934, 934 flops, in 1.4 s
    vt_mix: PASS haro_rast
    scan_shift: haro_rast PASS, 17 chains of 1983 (15 chains), 1984, 79 flops, in 2.6 s
    flat_timing: PASS func SS, func FF, shift SS, shift FF
    SIGNOFF PASS rast_tile_eco: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS haro_rast_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    vt_mix: PASS haro_rast
    scan_shift: haro_rast PASS, 17 chains of 1983 (15 chains), 1984, 79 flops, in 2.6 s
    xcheck: PASS
    flat_timing: PASS func SS, func FF, shift SS, shift FF
    check_handoff: PASS build/handoff, every view read and every figure within 3 ps of sign-off
    check_handoff: PASS build/handoff/release-1.1, every view read and every figure within 3 ps of sign-off
    release_compare: PASS 4 configurations passed at the release bars, and 62 recorded figures lie within their bars

Commit aceb82e::

    SIGNOFF PASS rast_tile_1200: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS haro_rast_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    xcheck: PASS
    compare_pins: PASS outline and 513 pins match the reference: names, directions, layers, shapes and order
    vt_mix: PASS rast_tile
    scan_shift: rast_tile PASS, 4 chains of 934, 934, 934, 934 flops, in 1.2 s
    vt_mix: PASS haro_rast
    scan_shift: haro_rast PASS, 17 chains of 2031 (12 chains), 2032 (4 chains), 79 flops, in 2.7 s
    flat_timing: PASS func SS, func FF, shift SS, shift FF
    check_handoff: PASS build/handoff, every view read and every figure within 3 ps of sign-off
    release_compare: PASS 2 configurations passed at the release bars, and 31 recorded figures lie within their bars

The chain lists and the four flat timing lines are shortened here. Every sign-off run applied the
release bars (``--release``). Three own checks of commit aceb82e print their verdict in a form that
the verdict filter of ``make releases`` at commit 396e58a did not pick up, so they were read in its
log: the tile's floorplan check passed every item (placed at 61.9%, band, 193 pins, scan flops,
chains, layers), the top's channels passed (at most 10.0 um, with only repeaters, clock buffers, the
channel stage and row cells), and the short-list rate was 928 per mille against its floor of 912. The
per-figure lines of ``make check-handoff`` were missed in the same way. The comparison of verdict
lines that replaced the filter reads all of them.

.. list-table::
   :header-rows: 1

   * - own check
     - e879525, release 1.0 and release 1.1's top
     - aceb82e, release 2.0
   * - flat timing, setup at SS / hold at FF
     - +25.3 / +8.4 ps
     - +3.6 / +1.2 ps
   * - clock-tree slew, worst at SS, both modes (at most 75 ps)
     - tile 34.6 ps over 4,315 pins, top 65.4 ps over 2,276
     - tile 44.9 ps over 4,137 pins, top 73.0 ps over 3,319
   * - ``make check-handoff``, farthest figure from sign-off (bound 3 ps)
     - 0.69 ps of 36
     - 1.77 ps of 24

Comparison with the records
---------------------------

Every figure of both records came out equal to its record at the record's precision, 62 of 62 for
commit e879525 and 31 of 31 for commit aceb82e. You can run the comparisons again on the kept work
trees with ``make release-compare``.

.. list-table::
   :header-rows: 1

   * - commit
     - configuration
     - verdict
     - figures equal to the record
     - setup / hold slack (ps)
     - power (mW)
     - synthesized cells
   * - e879525
     - rast_tile
     - PASS
     - 15 of 15
     - +27.4 / +8.4
     - 9.54
     - 18,321
   * - e879525
     - haro_rast
     - PASS
     - 16 of 16
     - +37.8 / +14.3
     - 113.89
     - 5,666
   * - e879525
     - rast_tile_eco
     - PASS
     - 15 of 15
     - +27.4 / +8.4
     - 9.53
     - 18,321
   * - e879525
     - haro_rast_eco
     - PASS
     - 16 of 16
     - +37.8 / +14.3
     - 113.80
     - 5,655
   * - aceb82e
     - rast_tile_1200
     - PASS
     - 15 of 15
     - +28.0 / +5.7
     - 11.56
     - 19,059
   * - aceb82e
     - haro_rast_1200
     - PASS
     - 16 of 16
     - +18.1 / +9.2
     - 137.05
     - 6,463

Verdict records
---------------

After this run, ``make releases`` gained a comparison of verdict lines
(``scripts/release_verdicts.py``). It reads every verdict line of each step's log by its shape: the
sign-off command's table of checks and its SIGNOFF line, each own check's lines (the floorplan items,
the channels, the short-list rate and its bench, the scan chains, the hand-off figures among them)
and make's errors. A line with a verdict word in any other shape fails the comparison. Each check's
verdicts must then equal those of the release's record, ``runs/release-1.1-verdicts.txt`` or
``runs/release-2.0-verdicts.txt``, whatever their order, and the comparison counts the lines that are
equal to the record apart from wall times.

``make release-verdicts-record-1.1`` and ``-2.0`` wrote both records from the logs of this run. The
work trees' sign-off runs have no locked files beside them, so the records come from the rebuilds
rather than from the releases' own runs. ``make release-compare`` on the kept trees and logs then
passed both comparisons of each commit:

.. list-table::
   :header-rows: 1

   * - commit
     - verdict lines of ``make signoff``
     - of ``make handoff``
     - of ``make check-handoff``
     - equal to the record
   * - e879525
     - 235
     - 0
     - 38
     - 273 of 273
   * - aceb82e
     - 139
     - 0
     - 25
     - 164 of 164

The same comparison was also run by hand on the ``make signoff`` logs of the releases' own runs,
against the sign-off part of each record. Release 2.0's log (run record Release 2.0) gave all 139
verdict lines equal to the record. Release 1.1's log failed on ``lock`` alone, which passed there
with the locked files beside the checkout and is N/A in the work tree, in both ``rast_tile`` and
``haro_rast``.

The following comparisons were made by hand after the run and are not part of ``make releases``.
Release 2.0's two sign-off runs report 89 and 97 figures in all, and set beside those of release
2.0's own release run (run record Release 2.0) only the simulation's wall time differed. The final DEFs of
both levels are the same byte for byte as that run's, and the two GDS files are the same once the
date fields of their library and cell headers are set aside. The final DEFs of release 1.1's
commit (tile, top and ECO top) equal those of that commit's own build.

The work trees are kept in place. Release 1.1's top LEF, which ``make pins-reference`` reads, is in
``build/release-1.1/repo/build/haro_rast_eco/abstract/haro_rast.lef``, and release 2.0's hand-off
views are in ``build/release-2.0/repo/build/handoff``.

What was not run
----------------

- The work trees have no locked limits beside them, so ``lock`` had nothing to compare in any of the
  six sign-off runs. This is why ``rast_tile`` and ``haro_rast`` count one check fewer than in
  release 1.1's own run. Release 2.0's own release run had no locked files beside it either, and
  counted the same 27 and 29 checks.
- Only the three steps above ran in the work trees. The commits' CI, their bad-input tests, ``make
  recovery``, ``make drc-places`` and the second DRC draw were not run again.
- The comparison of figures reads only the record of figures, ``runs/signoff.csv`` of each commit.
  The run records of releases 1.1 and 2.0 were committed after their release commits, so the work
  trees do not hold them.
- The verdict filter of ``make releases`` in this run missed the lines of the floorplan checks, of
  the short-list rate and of the hand-off figures, which were read by hand as said above. Their
  failure would still have failed the commit's ``make signoff`` and with it ``make releases``. The
  comparison of verdict lines that replaced the filter has not yet run inside a whole ``make
  releases``, only on this run's kept logs.
- The 2% bar on a time is wider than the top's setup slack of release 2.0 (16.66 ps against
  +18.1 ps). The comparison still needs a PASS at the release bars, so a rebuild that met timing with
  less slack would pass the bar. The count of figures equal to the record shows such a drift.
- ``make test-release-compare`` shows the comparison pass a good report of each period and fail on a
  slack off its bar at 1.0 GHz and at 0.833 ns, a failed verdict, a missing figure, a run without the
  release bars, a missing report, reports of the wrong release's names and a record line cut short.
  It also shows the comparison of verdict lines fail on a changed verdict, a missing line, a new make
  error, a verdict in an unknown shape and a missing log.
  ``make test-release-commit`` shows the Releases table fail where it gives no row or two rows of a
  release.

Earlier run of releases 1.0 and 1.1
-----------------------------------

Before release 2.0 was added, commit e8d3e88 of the main line ran ``make releases`` from a clean clone
with an empty build folder, and rebuilt commit e879525 alone. ``make signoff`` took 51.5 minutes
(3,089 s), ``make handoff`` 31 s and ``make check-handoff`` 3.6 minutes (217 s), all with exit 0,
and the comparison passed with all 62 figures equal to the record. That run gave the same verdicts
and recorded figures as the run above. Each run's whole list of figures (89 to 102 of them) was also
set beside that of release 1.1's own release run, and only the simulation's wall time differed. The
final DEFs of the tile and of both tops, the tile's LEF and release 1.1's top LEF were the same byte
for byte as that run's, and the three GDS files differed only in the date fields of their headers.
