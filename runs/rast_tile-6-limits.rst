Tile, transition and fanout limits
==================================

The tile's constraints gained a data transition limit of 160 ps, a clock-path limit of 75 ps and a
fanout limit of 32 (floorplan document, section Electrical limits), and the tile was rebuilt from
synthesis with them. Synthesis read the limits too, and gave 18,321 cells in place of 18,101. The tree
builder takes the fanout limit as its largest leaf, so no clock net has more than 32 sinks, where
the landed tree had leaves of up to 47.

The first rebuild met timing at every stage, and the recovery stage took setup down to its floor of
10 ps. The recovery floor was then raised to 25 ps, because flat timing at the top had read the tile's
own paths 8 ps below the tile alone (+7.0 ps flat against +14.8 ps). That cost one point of RVT::

    Slack after final at slow: setup 9.8 ps, TNS 0.0 ps, hold 28.5 ps       (floor 10 ps)
    Vt shares at final: RVT 87.6% (18829), LVT 10.3% (2207), SLVT 2.2% (463) of 21499 cells
    Slack after final at slow: setup 24.7 ps, TNS 0.0 ps, hold 22.2 ps      (floor 25 ps)
    Vt shares at final: RVT 86.6% (18610), LVT 11.1% (2394), SLVT 2.3% (495) of 21499 cells

Sign-off's electrical check then failed on the scan enable's tree::

    FAIL  electrical   17 of 19 items passed
        fail slew/func/SS: 27 pins over; worst rebuffer140/A 0.1703 ns (at most 0.16)

All 27 pins were SE pins of flops and the buffers that feed them. Case analysis holds ``scan_en``
in both modes, so the router's timer gives its nets a slew of 0 and no repair saw them. With the
case analysis lifted, the same timer read 174 ps on the routed tile and 171 ps on the placement
estimates. The tree stage now lifts the hold on ``scan_en``, repairs slew with a margin of 10%,
and reads the constraints again. A first try repaired nothing, because the parasitics had not been
estimated again after the case analysis changed; with that added, three nets were buffered. Vt
recovery now also leaves the cells on held nets in their flavour, since it cannot see their slew.
The worst SE pin on the routed tile then read 134.5 ps.

Sign-off of the rebuilt tile, every check but coverage and mutants (those depend on the testbench
alone and were run apart)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    figures: synth_cells=18321 cell_area_um2=3293.3 power_mw=9.5399 setup_slack_ns=0.027412 hold_slack_ns=0.008391

The project's clock-tree slew check read 34.6 ps at the slow corner, 28.1 ps at the typical and
25.2 ps at the fast, at ``clkbuf_2_1_0_core_clk/A``, against the 75 ps limit, where the landed tile
read 60.3 ps at the slow corner.

.. list-table::
   :header-rows: 1

   * - figure
     - landed tile (run rast_tile-5)
     - this run
   * - setup WNS at SS, sign-off
     - +14.8 ps
     - +27.4 ps
   * - worst hold at FF, sign-off
     - +4.2 ps
     - +8.4 ps
   * - worst clock-tree pin at SS, own check
     - 60.3 ps
     - 34.6 ps
   * - pins over 160 ps at SS, sign-off with the new limits
     - 537
     - 0
   * - pins over fanout 32, sign-off with the new limits
     - 118
     - 0
   * - RVT share
     - 84.7%
     - 86.6%
   * - cells at synthesis
     - 18,101
     - 18,321
   * - power at TT, workload
     - 9.0 mW
     - 9.5 mW

The power rises by 0.5 mW with the buffers that the slew and fanout limits add. Coverage and
mutants are not judged by this run. The top was rebuilt on these views in run haro_rast-6.
