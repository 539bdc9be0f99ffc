Tile budgets, the 55 ps input edge and the top on the new views
===============================================================

With the tile clocks aligned, the channel stage fenced and the scan chains stitched beside the tile
pins, the trial top (row haro_rast-30 of ``runs/runs.csv``) gave the split of every tile port group
from which the tile's budgets are derived again. Three steps followed: the derivation on that top,
the tile closed at the edge that the top brings to its data inputs, and the top laid out on that
tile's views. They are rows haro_rast-31, rast_tile-12 and haro_rast-32 of ``runs/runs.csv``. The
first two changes are in commit 5b91081.

Budgets from the trial top
--------------------------

``make tile-budgets`` reads the flat split of the functional mode, setup at SS and hold at FF. It
first moves each top's part to the edge of the 10 ps tile clock window that is worse for it, from
the tile's offset measured by the clock alignment, and then takes the margins of the floorplan and
power plan, section Tile ports. A setup budget leaves the tile at most 803 ps less the budget, and a
hold budget asks the tile for at least 8 ps less the budget. The derivation fails where a budget
leaves the tile less than its own part.

On the trial top every setup group fitted, and two hold groups did not::

    tile_budgets: FAIL hold rec_*: the derived budget 0 ps asks the tile for at least 8 ps, and its part in tile[3].u_tile/rec_data[55] takes -3.0 ps; add hold delay to the top's part from tile[0].u_tile/rec_tag (24.0 ps at the window's edge)
    tile_budgets: FAIL hold res_bank res_slot res_data: the derived budget -40 ps asks the tile for at least 48 ps, and its part in tile[7].u_tile/res_data[73] takes 44.2 ps; add hold delay to the top's part from tile[7].u_tile/res_data[83] (-28.8 ps at the window's edge)

.. list-table::
   :header-rows: 1

   * - group, hold at FF
     - top's part (ps)
     - at the window's edge (ps)
     - present minimum (ps)
     - derived minimum (ps)
     - asks the tile for (ps)
     - tile's part (ps)
   * - broadcast (``rec_*``)
     - 30.1
     - 24.0
     - 20
     - 0
     - at least 8
     - -3.0
   * - result data (``res_bank``, ``res_slot``, ``res_data``)
     - -19.5
     - -28.8
     - -25
     - -40
     - at least 48
     - 44.2

The room is taken on the top's side. The fast copy of the tile's view that the top's layout stages
read now asks for 20 ps more hold on ``rec_*`` and 15 ps more on ``res_bank``, ``res_slot`` and
``res_data``, so that the top's hold repair lengthens those paths. Sign-off and the hand-off read
the view itself, without the shift. The tile's abstract step reports it::

    Abstract: 1152 table rows of rec_* given 20 ps more hold in build/rast_tile/abstract/rast_tile_ff_layout.lib
    Abstract: 2280 table rows of res_bank res_slot res_data given 15 ps more hold in build/rast_tile/abstract/rast_tile_ff_layout.lib

The tile at a 55 ps input edge
------------------------------

The top's layout aims at 45 ps at every tile data input on the router's estimate, and sign-off's
extraction read up to 18% more in release 2.2. The tile's interface constraints now set a 55 ps
transition on the data inputs (``rec_*``, ``pix_*``, ``rst_n``, ``res_ready`` and ``scan_in``) in place
of a driving cell, and the tile is closed at that edge. Its views carry 55 ps as each data input's
limit, so that the top's sign-off judges every tile pin with its own extraction, while the top's
layout copies keep the 45 ps aim::

    Abstract: 85 input pins limited to 55 ps of transition in build/rast_tile/abstract/rast_tile_ss.lib
    Abstract: 85 input pins limited to 45 ps of transition in build/rast_tile/abstract/rast_tile_ss_layout.lib

The tile closed at the slower edge with a little less setup to spare. At the end of the recovery
stage's move to RVT its setup was 22.4 ps, where release 2.1's tile had 25.0 ps::

    Recovery to RVT: candidates 10001 to 10372, 230 swapped, 230 kept; 4409 moved in all, 24522.3 nW saved; setup 22.4 ps, hold 7.3 ps

Sign-off's sdc check of the tile first failed on every data input::

    fail driver/func: pix_active, pix_quad[0], pix_quad[1] and 82 more: no set_driving_cell for both edges, min and max

The tile's sign-off configuration named a BUFx4 driver for every port, so sign-off looked for a
driving cell on the 85 inputs that the constraints now time with an input transition. The
configuration now names the driver on ``core_clk`` and ``scan_en`` alone.

.. list-table::
   :header-rows: 1

   * - tile figure
     - release 2.1's tile, rebuilt
     - 55 ps at the data inputs
   * - setup and hold at the end of the move to RVT (flow)
     - 25.0, 7.1 ps
     - 22.4, 7.3 ps
   * - setup at SS and hold at FF after the final stage (flow)
     - 24.5, 1.6 ps
     - 23.6, 7.1 ps
   * - RVT share of cells after recovery
     - 73.0%
     - 71.3%
   * - setup WNS at SS (sign-off)
     - +27.1 ps
     - +26.6 ps
   * - worst hold at FF (sign-off)
     - +7.9 ps
     - +6.7 ps
   * - sign-off's sdc check
     - pass
     - fail, no driving cell on 85 inputs

The top on the new tile views
-----------------------------

The top laid out on these views met sign-off's timing, with no tile input over the views' 55 ps at
any corner (worst 30.0 ps at FF, tile 6's ``rec_data[57]``), but its electrical check failed at SS on
the channel stage's scan enable::

    FAIL  electrical   17 of 19 items passed, 39 s
            fail slew/func/SS: 8 pins over; worst u_channel_stage.pix_quad_out[2]$_DFF_P_/SE 0.2031 ns (at most 0.16), u_channel_stage.pix_quad_out[17]$_DFF_P_/SE 0.2031 ns (at most 0.16)

The buffer that drove those SE pins stood in the south strip, 76 um from them. Only members of the
fence's group can stand in the fence, and the rest of the channel keeps placement out, so nothing
held the buffer near its loads. A scan enable buffer whose loads are all SE pins of the stage now
joins the stage's group wherever it stands.

The clock alignment failed again, at tile 5::

    clock_alignment: FAIL SS: the registers of tile[5].u_tile lie +13.1 ps from the top's on average (top's mean 387.1 ps), beyond 10 ps; its clock pin is driven by tile_clock_buffer_5 (BUFx12f_ASAP7_75t_L)
    clock_alignment: FAIL FF: the registers of tile[5].u_tile lie +10.4 ps from the top's on average (top's mean 242.6 ps), beyond 10 ps; its clock pin is driven by tile_clock_buffer_5 (BUFx12f_ASAP7_75t_L)

Tiles 0, 1 and 5 had stayed 5 to 12 ps late already at placement, because the taps were ranked by
their own arrival, without the delay of the feed or delay buffer behind them. The ranking now
counts about 25 ps for a feed and 20 ps for a delay buffer.

.. list-table::
   :header-rows: 1

   * - top figure
     - trial top, release 2.1's tile views
     - on the 55 ps tile's views
   * - setup WNS at SS (sign-off)
     - +27.7 ps
     - +29.0 ps
   * - worst hold at FF (sign-off)
     - +15.0 ps
     - +15.4 ps
   * - electrical check
     - pass
     - fail, 8 SE pins at 203.1 ps
   * - tile offsets at SS
     - -0.7 to +5.4 ps
     - -2.0 to +13.1 ps
   * - tile offsets at FF
     - -4.8 to +5.7 ps
     - -7.8 to +10.4 ps

What failed and what was not checked
------------------------------------

- The top on the new views fails sign-off's electrical check and the clock alignment at tile 5.
  Neither of its two fixes had been through a routed top when this record was written.
- The flat check and the derivation were not run on the top built with the shifted fast view, so
  whether 20 and 15 ps of hold room bring both hold groups within their derived minimum is open.
- The sign-off timing run of the 55 ps tile in the table above still reported the same sdc failure
  on 85 inputs, so the change to the configuration has not yet been seen to clear it.
- Sign-off ran its timing group alone on the tile and on the top. The trial top's sign-off figures
  in the last table come from the run's notes, since its log was overwritten by the next run.

Derived budgets
---------------

The budgets derived from the release layouts are given in the floorplan document, section Tile ports.
