Release 3.0
===========

Release 3.0 is commit 409affa. It adds the compact part, Haro-RAST C (``haro_rast_c``), with its list
buffers on one ``fakeram7_256x256`` per bin in a die of 330.588 x 238.68 um, beside the standard part,
whose tile and top are release 2.4's. The commit was cloned into a new folder beside the locked
limits, which now hold the compact part's limits too, given an empty build folder, and built and
judged with four commands, one after the other, in one uninterrupted run::

    make signoff          # all three levels to GDS, sign-off at the release bars, every own check
    make handoff          # the hand-off views of the tile and both parts
    make check-handoff    # the views loaded alone and compared with sign-off
    make handoff-sums     # the sha256 of every view

.. list-table::
   :header-rows: 1

   * - step
     - started (UTC)
     - time
     - exit
   * - ``make signoff``
     - 2026-12-26 23:44:36
     - 5,038 s (84.0 minutes)
     - 0
   * - ``make handoff``
     - 2026-12-27 01:08:34
     - 23 s
     - 0
   * - ``make check-handoff``
     - 2026-12-27 01:08:57
     - 272 s
     - 0
   * - ``make handoff-sums``
     - 2026-12-27 01:13:29
     - 1 s
     - 0

Other work shared the machine during the run: ``make recovery-haro_rast_c`` in the working checkout
(``runs/recovery-3.0.rst``). ``make signoff`` rebuilt all three levels from the RTL, and their final
DEFs equal by sha256 those of the working build: the tile's and the standard top's equal release
2.4's (``b1001f1c...`` and ``9248e03c...``), and the compact top's is ``f81b50c5...``. The
``--record`` run of ``runs/signoff.csv`` was made in the working build on these same layouts (commit
f51276e), so every recorded figure of all three levels comes from the released layouts; the standard
top's row, made in release 2.4 before its last tile clock change, now reads its final +41.5 ps.

Verdicts
--------

::

    SIGNOFF PASS rast_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS haro_rast_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS haro_rast_c_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All three applied the release bars (``--release``). The locked limits lay beside the clone, and
``lock`` passed at every level (3 of 3 items each). ``goals`` passed 2 of 2 at the tile (die area,
power) and 3 of 3 at each top (die area, sustained rate, power), and ``record`` passed 16, 18 and 18
items. The excerpts of the three logs are in ``signoff/reports``; ``make report-excerpts`` leaves out
the lock line.

::

    figures: ... power_mw=10.175 period_ns=0.833 setup_slack_ns=0.00594 hold_slack_ns=0.003916 ...
    figures: ... die_area_um2=84718 ... power_mw=109.59 period_ns=0.833 setup_slack_ns=0.041533 hold_slack_ns=0.013485 ...
    figures: ... die_area_um2=78905 ... power_mw=108.44 period_ns=0.833 setup_slack_ns=0.016758 hold_slack_ns=0.01532 ...

Own checks
----------

Every own check passed at both tops and the tile, each with its bad cases failing for their own
reasons. The compact part's lines::

    pass channels: at most 10.0 um wide, with only repeaters, clock buffers, the channel stage and row cells
    Floorplan check passed
    spares: every unit of haro_rast_c has a spare cluster within 40 um of its centre
    POWER haro_rast_c_1200 signoff_mw 108.445 view_doubled_mw 109.589
    compare_pins_compact: PASS outline is the floorplan's die, and 513 pins keep release 2.4's names, directions, layers, edges and order along each edge
    test-check-pins-compact: PASS build/haro_rast_c/abstract/haro_rast_c.lef passed, and each of 16 bad cases failed for its own reason
    rate-short: PASS (log in build/rate/rtl_haro_rast_c/rate15.log)        (928 per mille)
    xcheck: PASS                                                           (the compact part's RTL)
    sram-model: PASS
    test-sram-model: PASS, every bad model failed for its own reason
    vt_mix: PASS haro_rast_c                                               (SLVT 2.1%, RVT 95.6%)
    scan_shift: haro_rast_c PASS, 17 chains of 2032, 2032, 2032, 2033, ..., 2033, 80 flops, in 4.0 s
    FLAT func SS setup_wns_ps 16.7 setup_tns_ps 0.0 hold_wns_ps 23.6
    FLAT func FF setup_wns_ps 169.9 setup_tns_ps 0.0 hold_wns_ps 7.6
    FLAT shift SS setup_wns_ps 455.0 setup_tns_ps 0.0 hold_wns_ps 23.6
    FLAT shift FF setup_wns_ps 648.7 setup_tns_ps 0.0 hold_wns_ps 7.6
    clock_alignment: PASS SS: every tile's registers' mean lies within 10 ps of the top's registers' mean 349.9 ps
    clock_alignment: PASS FF: every tile's registers' mean lies within 10 ps of the top's registers' mean 220.1 ps
    CLOCK_SLEW haro_rast_c func SS pins 3247 worst_ps 62.3 limit_ps 75 over 0
    SRAM_TIMING FF srams 4 inputs 808 worst_hold_ps +21.3 short 0 worst_enable_setup_ps +403.4
    SRAM_TIMING SS srams 4 inputs 808 worst_hold_ps +97.2 short 0 worst_enable_setup_ps +49.0

The standard part's and the tile's own checks gave release 2.4's figures: flat timing +28.5 ps of
setup at SS and +7.6 ps of hold at FF, the tiles' registers within 10 ps of the top's at both
corners (means 347.3 and 221.1 ps), clock-tree slew 47.8 ps in the tile and 59.7 ps at the top, 828
SRAM inputs with +21.9 ps of hold at FF and +69.3 ps of gate-enable setup at SS, the pins equal to
release 1.1's, every spare unit within 31.8 um, the fifteen register mutants caught and the gating
checks passed.

The compact part's tiles lie -3.2 to +4.1 ps from the top's registers at SS and -3.1 to +6.8 ps at
FF, each tile's two offsets having their mid-point at -0.7 to +3.8 ps. The clock-tree slew lines stand
for the six of each mode and corner (62.3, 58.4 and 57.1 ps at SS, TT and FF, the same in both
modes). Its SRAM clock pins stand ahead of the registers' mean and no SRAM input is short of hold at
FF; its gate-enable setup at SS, +49.0 ps, is on result buffer 0, whose enable is a multiplexer and
gates on registers, as in the standard part. Its hold buffers number 3,103 against the standard
part's 3,854 (sign-off's power tables).

Power
-----

``make power-table-haro_rast_c`` wrote the compact top's power by unit and kind from sign-off's
instance table. Sign-off counts 108.445 mW against the locked goal of 112 mW. With the two list
macros' view power and leakage doubled (+0.886 mW internal power and +0.258 mW leakage), since the
256x256 macro's view charges the 256x128 macro's figures, the compact part draws 109.589 mW, which
meets the aim of at most release 2.4's 109.592 mW by 0.003 mW.

.. list-table::
   :header-rows: 1

   * - kind (mW)
     - standard top, sign-off
     - compact top, sign-off
   * - clock tree
     - 2.097
     - 2.043
   * - registers
     - 1.527
     - 1.535
   * - logic
     - 3.199
     - 3.189
   * - SRAM
     - 20.582
     - 19.745
   * - tiles
     - 81.401
     - 81.401
   * - leakage
     - 0.787
     - 0.531
   * - total
     - 109.592
     - 108.445

The SRAM figure holds each SRAM's view power and the locked figure per SRAM of the drop analysis,
3.0 mW for a 256x128 macro and 6.0 mW for a 256x256 one, so each SRAM counts twice there, in both
parts alike. Glitch power is left out, as before.

Drop
----

Sign-off's ir check of the compact top read 1.53% on VSS at ``clkbuf_8_3__f_core_clk`` (299.2,
59.9 um), in the collector channel beside the result column, which has no VSS pad over it, and 0.90%
on VDD at ``tile_clock_buffer_4`` (178.8, 52.7 um), against the top's limit of 1.8% and the aim of
1.6%.

.. image:: ../doc/images/haro_rast_c_drop.png
   :width: 640
   :alt: Static drop of VDD and VSS of the compact top in release 3.0's release run

Hand-off
--------

``make handoff`` wrote the hand-off views of the tile and both parts to ``build/handoff``, and ``make
check-handoff`` loaded each alone in a clean timer session and compared setup and hold in both modes
at SS, TT and FF with the sign-off runs: all 36 figures lay within 1.15 ps of sign-off's (the check's
bar is 3 ps)::

    check_handoff: haro_rast_c func FF hold WNS 15.32 ps, sign-off 15.32 ps, 0.00 ps apart: same
    check_handoff: PASS build/handoff, every view read and every figure within 3 ps of sign-off

``make handoff-sums`` wrote the sha256 of every view of each part, which the integration notes list
(section Release 3.0: the compact part).

After the release run
---------------------

The floorplan procedures that both tops share were then moved into one file of their own (commit
c071643), in place of two copies. Both tops were built again from the floorplan in the working
build: the standard top's floorplan database came out equal byte for byte, so no later stage ran
again, and the compact top's final DEF equals the release run's by sha256 (``f81b50c5...``), so the
release stands for that commit.

Not run
-------

A rebuild of release 2.4 by ``make releases``, which would write its verdict record, and ``make
recovery`` of the tile and the standard top, whose layouts and figures are release 2.4's.
