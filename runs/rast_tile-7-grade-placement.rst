Tile, 1.2 GHz grade: placement, outline and band drop
=====================================================

The tile was placed at 0.833 ns on release 1.1's RTL, with scan flops, clock gates, the 5% derates
and 30 ps of setup uncertainty in, and taken through the flow and a sign-off run. The RTL did not
change for the grade, and no pipeline stage was added: sizing and Vt closed every unit.

First run: synthesis in RVT and LVT
-----------------------------------

Synthesis against 0.833 ns in RVT and LVT gave 20,563 cells (2,951 um2), against 18,321 at 1.0 GHz.
The floorplan script then sized the die from the cell area at 58% and drew 5,832 um2, over the
outline goal of 5,602 um2. Placement met setup with +11.0 ps and no SLVT cell, and the routed tile
met setup and hold, but sign-off failed two checks (``build/signoff-rast_tile_1200-try1.log``)::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.4681 % (at most 1.2), 10.3 mV at clkbuf_0_core_clk (16.686, 56.43)
    FAIL  goals        0 of 1 items passed
            fail die_area_um2: 5832 (at most 5602)

The worst path of each unit at placement (``make unit-paths``), with the Vt of the cells on it:

.. list-table::
   :header-rows: 1

   * - unit
     - slack (ps)
     - RVT / LVT / SLVT cells
     - path
   * - intersection (u and v)
     - 11.0
     - 6 / 13 / 0
     - reciprocal to ``partial_low_u``, five full adders
   * - reciprocal and Newton step
     - 14.7
     - 0 / 22 / 0
     - ``error_high`` to ``reciprocal``
   * - planes
     - 14.8
     - 3 / 18 / 0
     - broadcast bank to plane V
   * - depth
     - 13.5
     - 5 / 18 / 0
     - coordinate to depth product
   * - gaussian
     - 15.4
     - 6 / 11 / 0
     - fraction to interpolated value
   * - squares
     - 16.9
     - 6 / 10 / 0
     - coordinate V to its square
   * - weights
     - 19.6
     - 5 / 16 / 0
     - weight to color product
   * - transmittance
     - 29.3
     - 7 / 9 / 0
     - 1 - alpha to T product
   * - alpha
     - 36.7
     - 7 / 10 / 0
     - gaussian to opacity product

Every unit met the period with LVT and RVT cells of drive 1 and 2, so the gap was not one of
speed but of area: the faster netlist did not fit the outline.

Fix
---

- The outline is fixed at release 1.1's 52.92 x 105.84 um. The floorplan check still holds the
  utilization at floorplan to 58 +/- 1.5%.
- The tile is synthesized in RVT, LVT and SLVT, so that critical cones take faster cells instead of
  larger ones: 19,059 cells, 2,801 um2, 16.3% SLVT at synthesis, and 3,073 um2 of scan netlist on the
  5,263 um2 core, 58.4% at floorplan.
- The M5 straps, which alone feed the cells in the M6 band, are 0.216 um wide instead of 0.12 um.
  The worst drop had moved to the clock root buffer in the middle of the band.

Second run
----------

Placement met setup with +32.5 ps. The worst path of each unit at placement:

.. list-table::
   :header-rows: 1

   * - unit
     - slack (ps)
     - RVT / LVT / SLVT cells
   * - intersection (u and v)
     - 32.5
     - 12 / 2 / 7
   * - depth
     - 32.8
     - 1 / 9 / 11
   * - transmittance
     - 35.1
     - 2 / 11 / 4
   * - reciprocal and Newton step
     - 38.5
     - 15 / 0 / 0
   * - weights
     - 40.0
     - 2 / 6 / 14
   * - planes
     - 43.5
     - 0 / 8 / 16
   * - squares
     - 47.9
     - 0 / 8 / 15
   * - alpha
     - 58.7
     - 2 / 12 / 10
   * - gaussian
     - 64.9
     - 0 / 3 / 21
   * - results
     - 75.0
     - 0 / 3 / 17

The clock tree left +29.5 ps at the slow corner, detailed routing +25.3 ps with +6.1 ps of hold at
the fast corner (router, extracted), and Vt recovery took the tile from 19.4% to 10.1% SLVT and from
51.1% to 71.2% RVT while setup stayed at its 25 ps floor. Placed utilization was 61.7%, under the
65% limit. Sign-off then passed every check but ``record``, which needs the grade's first row in
``runs/signoff.csv`` (``build/signoff-rast_tile_1200-try2.log``)::

    PASS  ir           2 of 2 items passed
    PASS  slack        30 of 30 items passed
    figures: ... die_area_um2=5601.1 ... power_mw=11.558 period_ns=0.833 setup_slack_ns=0.027999 hold_slack_ns=0.005682

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - synthesized cells
     - 20,563
     - 19,059
   * - die area (um2)
     - 5,832
     - 5,601.1
   * - utilization at floorplan
     - 58% of a larger core
     - 58.4%
   * - setup at SS, sign-off (ps)
     - +28.5
     - +28.0
   * - hold at FF, sign-off (ps)
     - +6.0
     - +5.7
   * - static drop, worst rail
     - 1.47%
     - within 1.2%
   * - power at TT, workload (mW)
     - 12.07
     - 11.56

The hold slack at the fast corner, +5.7 ps, is below release 1.1's +8.4 ps, because the SLVT
registers are faster from clock to output. Flat timing across both levels, which holds the tile's
inputs to the top's wires, was not run on these layouts; the release run records it.

The first and second runs are rows rast_tile-7 and rast_tile-8 of ``runs/runs.csv``.
