Release 2.2
===========

Release 2.2 is release 2.1 with ``ID.REVISION`` and ``ERROR.ACCESS_ERROR``, made as a metal-only
change on release 2.1's spare cells (``runs/eco-2.2.rst``). Its release commit is 96ce11c. The run
below was made on a clean clone with an empty build folder, in two parts, because release 2.2's
recorded figures did not yet exist when it started.

How it was run
--------------

A clone of commit e0559fb, with an empty build folder, ran ``make signoff`` from 06:14:58 UTC on
2026-12-26. It rebuilt release 2.1's tile and top to GDS, ran the ECO, signed off
``rast_tile_1200`` and ``haro_rast_1200`` at the release bars and ran every own check of release
2.1's two levels, all passing, and was stopped at 06:54:51 UTC, 39.9 minutes in, as its release 2.2
sign-off began. That sign-off would have failed its ``record`` check alone, since
``runs/signoff.csv`` had no row for ``haro_rast_eco`` yet. In the same clone, meanwhile,
``signoff run signoff/haro_rast_eco.toml --record`` had judged the ECO's top with every check and
written those rows (SIGNOFF PASS, 29 passed), which commit 53836b1 took into ``runs/signoff.csv``.

The clone was then brought forward to commit 96ce11c, which adds those rows and keeps the route
stage's routing layers in the ECO's database for the floorplan check. ``make eco`` redid the ECO's
layout stages in 16 s; the fit's cells were unchanged, and the final DEF equalled the one before by
sha256. ``make -k signoff-eco signoff-own-eco`` then signed off release 2.2's top at the release bars
and ran its own checks, from 06:56:34 UTC, in 17.5 minutes (1,051 s), with exit 0. ``make handoff`` and ``make check-handoff``
ran for release 2.1's levels, and ``make handoff-eco`` and ``make check-handoff-eco`` for release
2.2's top.

The final DEFs of release 2.1's tile and top equal those of release 2.1's own release run by sha256
(``6d86336c...`` and ``9972ab7d...``), so ``make signoff`` on this commit rebuilds release 2.1's
databases. The final DEF of release 2.2's top (``a424386c...``) equals that of the working build on
which ``runs/eco-2.2.rst`` was written. Two fits of the same plan wrote the same cells.

Verdicts
--------

::

    SIGNOFF PASS rast_tile_1200: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS haro_rast_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS haro_rast_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The first two came from the first part, the third from the second. Release 2.1's own checks passed
in the first part, every one with the same figure as in release 2.1's release run: the Vt mix of both
levels, the scan shift (tile 4 chains of 934 flops, top 16 chains of 2,031 or 2,032 and the APB chain
of 79), the floorplan and channel checks, flat timing in both modes at SS and FF, the clock-tree slew
at every corner and mode (tile 53.1 ps, top 61.8 ps), the four-state run, the short-list rate (928
per mille), and the pins against release 1.1's with the check's twelve bad cases.

Both tops applied the release bars (``--release``). The clone had no locked files beside it, so
``lock`` had nothing to compare there; in the working checkout ``signoff lock`` passed.

Own checks of release 2.2's top
-------------------------------

Every own check of release 2.2's top passed in the second part::

    vt_mix: PASS haro_rast
    scan_shift: haro_rast PASS, 17 chains of 2031, 2031, 2031, 2032, 2031, 2031, 2031, 2032, 2031, 2031, 2031, 2032, 2031, 2031, 2031, 2032, 80 flops, in 2.8 s
    Floorplan check passed
    flat_timing: PASS func SS
    flat_timing: PASS func FF
    flat_timing: PASS shift SS
    flat_timing: PASS shift FF
    clock_slew: haro_rast func SS: 3312 pins, worst 61.8 ps at sram_clock_buffer_4/A, limit 75 ps, 0 over: PASS
    xcheck: PASS
    rate-short: PASS (log in build/rate/rtl/rate15.log)
    eco_mutants: PASS, 15 of 15 mutants caught
    compare_pins: PASS outline and 513 pins match the reference: names, directions, layers, shapes and order
    test-check-pins: PASS build/haro_rast_eco/abstract/haro_rast.lef passed, and each of 12 bad cases failed for its own reason

The clock-slew line stands for the six of each mode and corner (worst 61.8 ps at SS, 56.6 ps at TT,
55.5 ps at FF; the tree has one more pin than release 2.1's, the new flop's). The scan and floorplan
checks read the ECO's list of used spares, and the scan check's table gives the APB chain 80 flops,
inverting. The four-state run, the short-list rate and the mutants ran on the patched RTL in the
patched copy. Flat timing of both levels gives +23.5 ps of setup at SS and +9.1 ps of hold at FF in
the functional mode, and +365.5 ps and +9.1 ps in the shift mode, as in release 2.1.

Sign-off figures
----------------

Release 2.2's top against release 2.1's, both from this run's sign-off reports:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (``haro_rast_1200``)
     - release 2.2 (``haro_rast_eco``)
   * - setup WNS, func, SS
     - +24.5 ps
     - +24.5 ps
   * - worst hold, FF
     - +11.0 ps
     - +11.0 ps
   * - setup WNS, shift, SS
     - +365.4 ps
     - +365.4 ps
   * - port-register skew
     - 25.7 ps
     - 25.7 ps
   * - worst data slew, SS
     - 146.2 ps (``rebuffer283/A``)
     - 156.0 ps (``spare_apb_0_0_aoi21_0/A1``)
   * - static IR drop, worst rail
     - 1.65%
     - 1.65%
   * - power at TT, workload activity
     - 140.45 mW
     - 140.45 mW
   * - mutants, all / control
     - 29 (+1 equivalent) / 19 (+3 equivalent)
     - 29 (+1 equivalent) / 19 (+3 equivalent)
   * - synthesized cells of the top's own
     - 6,530
     - 6,455
   * - frozen: cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - frozen: nets rerouted
     -
     - 33
   * - frozen: base layers, ports, pins, pin order, outline, M6 to M9 and V5 to V8
     -
     - 0 changes each

The power differs in its fifth digit. Sign-off's mutant draw on the patched RTL falls on no line of
release 2.2, and the project's fifteen mutants of those lines were all caught.

Timing of the change
--------------------

``make eco-paths`` timed every changed net through its worst path, in the clone after the run, with
the release run's parasitics. The worst setup slack through a changed net is +4,341.5 ps at SS
(``apb_prdata[9]`` and ``[13]``, whose budget is the APB's 5 ns) and +4,682.1 ps at FF; the worst
hold slack through one is +50.8 ps at SS and +16.8 ps at FF, the same in both modes. Hold into the 21
flops of the new flop's clock leaf ``clknet_leaf_0_apb_clk`` is at worst +16.0 ps at FF
(``u_apb_regs.select_status_q``), against +18.1 ps into its 20 flops in release 2.1 (+40.9 against
+44.4 ps at SS), so the new flop's load takes about 2 ps from them. The flat hold margin of +9.1 ps,
from ``apb_paddr[2]`` into the APB block, is not on that leaf's worst path and stays as it was.

Hand-off
--------

``make handoff`` and ``make check-handoff`` ran in the clone for release 2.1's two levels (2.9
minutes, every figure within 3 ps of sign-off), and ``make handoff-eco`` and ``make
check-handoff-eco`` for release 2.2 (3.3 minutes)::

    check_handoff: PASS build/handoff, every view read and every figure within 3 ps of sign-off
    check_handoff: PASS build/handoff/release-2.2, every view read and every figure within 3 ps of sign-off

``build/handoff/release-2.2`` holds release 2.2's top (GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF and SDC of each mode) beside release 2.1's tile. Both levels' views were timed alone in a clean
timer session, and the farthest figure lay 1.69 ps from sign-off.

Excerpts
--------

``make report-excerpts`` in the clone wrote ``signoff/reports``. Its header names the clone's last
commit, 96ce11c, for all three runs; the runs of ``rast_tile_1200`` and ``haro_rast_1200`` were made at
e0559fb, whose sources differ from 96ce11c's only in ``runs/signoff.csv`` and the ECO's join script,
which neither run reads.

What was not run
----------------

- ``make releases`` was not run again on this commit. Its run on commit 2accd47 passed, and the later
  commits change neither ``releases.mk`` nor its scripts (``runs/release-rebuild.rst``).
- CI's ``.ci/run`` passed on a clean clone of commit aafd0a3, which holds this record's figures,
  with an empty HOME, in 627 s, release 2.2's function checks, four-state run, short-list rate and
  mutants included.
- Glitch power, a drop analysis with the tiles' grids inside the top's, and DRC or LVS inside the
  SRAMs, as for release 2.1.
