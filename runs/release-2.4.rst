Release 2.4
===========

Release 2.4 is commit 100666b, the power release of the 1.2 GHz grade: release 2.3's function,
outlines, ports, pins, port budgets and power grid, with the SRAM clocks gated, the record broadcast
held between records, contribution gating and operand isolation in the tile, the clock gates at
their registers, power sizing after Vt recovery at both levels, and the tile channels' supply joined
to the tiles' straps. The commit was cloned into a new folder beside the locked limits, which now
hold the power goals of both levels, given an empty build folder, and built and judged with three
commands, one after the other, in one uninterrupted run::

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
     - 19:20:10
     - 3,064 s (51.1 minutes)
     - 0
   * - ``make handoff``
     - 20:11:14
     - 18 s
     - 0
   * - ``make check-handoff``
     - 20:11:32
     - 174 s
     - 0

Other work shared the machine during the run: ``make recovery`` in the working checkout, a test of
the landing checks (``.ci/run``) in a clean clone of its own, and the end of the rebuild of release
2.3 by ``make releases``. ``make signoff`` rebuilt the tile and the top from the RTL, and the final
DEF of each level equals, by sha256 (``b1001f1c...`` and ``9248e03c...``), the one in the working
build. The ``--record`` run of ``runs/signoff.csv`` was made in that build before the last change of
the top's tile clock trim (commit a7869c9), so its top figures are those of the layout before that
change; every recorded figure of both release-run sign-offs lay within the bar of that record
(``record`` passed, 16 and 18 items), with the top's setup at +41.5 ps against the recorded +42.2 ps.

Verdicts
--------

::

    SIGNOFF PASS rast_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS haro_rast_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both applied the release bars (``--release``). The locked limits lay beside the clone, and ``lock``
passed at both levels (3 of 3 items each). ``goals`` passed 2 of 2 at the tile (die area, power) and
3 of 3 at the top (die area, sustained rate, power). The excerpts of both logs are in
``signoff/reports``; ``make report-excerpts`` leaves out the lock line.

::

    figures: ... power_mw=10.175 period_ns=0.833 setup_slack_ns=0.00594 hold_slack_ns=0.003916 ...
    figures: ... power_mw=109.59 period_ns=0.833 setup_slack_ns=0.041533 hold_slack_ns=0.013485 ...

Own checks
----------

Every own check passed, each with its bad cases failing for their own reasons::

    Floorplan check passed                        (tile: placed 61.9%, M6 band free from 35.28 to 70.56 um)
    pass channels: at most 10.0 um wide, with only repeaters, clock buffers, the channel stage and row cells
    flat_timing: PASS func SS                     (FLAT func SS setup_wns_ps 28.5 setup_tns_ps 0.0 hold_wns_ps 23.6)
    flat_timing: PASS func FF                     (FLAT func FF setup_wns_ps 168.3 setup_tns_ps 0.0 hold_wns_ps 7.6)
    flat_timing: PASS shift SS                    (FLAT shift SS setup_wns_ps 361.1)
    flat_timing: PASS shift FF
    clock_alignment: PASS SS: every tile's registers' mean lies within 10 ps of the top's registers' mean 347.3 ps
    clock_alignment: PASS FF: every tile's registers' mean lies within 10 ps of the top's registers' mean 221.1 ps
    xcheck: PASS
    rate-short: PASS (log in build/rate/rtl/rate15.log)                 (928 per mille, 8,267 cycles)
    compare_pins: PASS outline and 513 pins match the reference: names, directions, layers, shapes and order
    test-check-pins: PASS build/haro_rast/abstract/haro_rast.lef passed, and each of 12 bad cases failed for its own reason
    register_mutants: PASS, 15 of 15 mutants caught
    Case eco_fit_large: failed as expected
    gating-check: PASS in 142 s
    test-gating-check: PASS in 60 s, the checks failed on every bad case
    vt_mix: PASS rast_tile
    scan_shift: rast_tile PASS, 4 chains of 934, 935, 934, 935 flops, in 1.5 s
    vt_mix: PASS haro_rast
    scan_shift: haro_rast PASS, 17 chains of 2032, 2032, 2032, 2033, 2032, 2032, 2033, 2032, 2032, 2033, 2032, 2032, 2033, 2032, 2032, 2033, 80 flops, in 3.3 s
    CLOCK_SLEW rast_tile func SS pins 4163 worst_ps 47.8 limit_ps 75 over 0
    CLOCK_SLEW haro_rast func SS pins 3329 worst_ps 59.7 limit_ps 75 over 0

The two clock-slew lines stand for the twelve of each level, mode and corner (tile 47.8, 38.6 and
35.2 ps at SS, TT and FF, the top 59.7, 54.5 and 53.3 ps, the same in both modes). The flat check
judged every tile port group at both levels: the broadcast group, the nearest, has its top's part at
620.1 of 660 ps and its whole path at +104.2 ps at SS. Each unit of the top has a spare cluster within
31.8 um (result output at most). The power tables of both levels were written by ``make
power-table`` and are in ``runs/power-2.4.rst``.

Hand-off
--------

``make handoff`` wrote the hand-off views of both levels to ``build/handoff``, and ``make
check-handoff`` loaded them alone in a clean timer session and compared setup and hold in both modes
at SS, TT and FF with the sign-off runs: every figure lay within 1.15 ps of sign-off's (the check's
bar is 3 ps)::

    check_handoff: PASS build/handoff, every view read and every figure within 3 ps of sign-off

Release 2.4 against release 2.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off, release runs)
     - tile, 2.3
     - tile, 2.4
     - top, 2.3
     - top, 2.4
   * - power at TT on the workload
     - 11.88 mW
     - 10.18 mW
     - 139.7 mW
     - 109.6 mW
   * - setup WNS at SS
     - +6.1 ps
     - +5.9 ps
     - +37.3 ps
     - +41.5 ps
   * - worst hold
     - +2.9 ps (TT)
     - +3.9 ps (SS)
     - +14.8 ps (FF)
     - +13.5 ps (FF)
   * - flat setup at SS / hold at FF
     -
     -
     - +22.7 / +7.5 ps
     - +28.5 / +7.6 ps
   * - worst static drop
     - 0.64%
     - 0.60%
     - 1.78% (VDD)
     - 1.17% (VSS; VDD 0.83%)
   * - tiles against the top's registers, SS / FF
     -
     -
     - -2.8 to +4.6 / -9.3 to -1.3 ps
     - +1.6 to +7.3 / -9.1 to -0.8 ps
   * - mutants caught, all / control
     - 29 / 20
     - 29 / 19
     - 29 / 19
     - 29 / 19

No margin fell more than 2 ps below release 2.3's: the tile's setup by 0.2 ps, the top's hold by
1.3 ps. The top's worst drop is now VSS in the channel stage's channel (1.17%, the drop map
``doc/images/haro_rast_drop_2.4.png``), under the aim of 1.6%.

Later commits
-------------

Commit b3251bf shares three copies of the sizing stages' procedures (a cell's next drive, and the
buffer cell that splits setup and hold). Both levels rebuilt from synthesis at that commit in the
working build gave final DEFs equal by sha256 to those of this release run (``b1001f1c...`` and
``9248e03c...``), so the release stands for it. The landing checks (``.ci/run`` in a clean clone
with an empty HOME) passed on commit 6c092db in 758 s.

What was not run
----------------

A whole ``make releases`` with release 2.3's verdict record committed, and glitch power. Tile 0's
mean clock arrival lies 9.1 ps before the top's at FF, 0.9 ps inside the window, because the trim
after routing aims at SS.
