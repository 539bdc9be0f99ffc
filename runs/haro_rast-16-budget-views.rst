Budgets in the top's layout copies of the tile's views
======================================================

The derivation of run record Tile budgets, the 55 ps input edge and the top on the new views moved
the tile's budgets to what one trial top needed. The tile, closed again against them, gave the top
new views, and the next top's parts lay outside the new budgets in four groups. Each change of the
tile moved the top's layout, and the loop did not settle. This record covers the five runs that
ended it, rows rast_tile-13 and -14 and haro_rast-33 to -36 of ``runs/runs.csv``. Their changes are
in commits fd201ee, 34a2ff2, 30a92ab and d7b9436.

Budgets that moved the tile
---------------------------

The budgets derived from haro_rast-30's split (commit fbd0323) gave the tile 190 ps more room on the
result data and 205 ps more on ``pix_*``, and took 55 ps from ``res_ready``. The tile closed against
them at +3.6 ps setup and +4.0 ps hold in sign-off's timing (+26.6 and +6.7 ps before, row
rast_tile-13), because its Vt recovery spent the room it was given: the result data's part grew from
258.0 to 297.2 ps. The top on that tile's views (haro_rast-33) stopped at global route, -31.7 ps
into a collector capture register through an enable gate that clearing the channels had sent to the
west end of the horizontal channel, and with that fixed (haro_rast-34) its parts lay over the new
budgets in four groups::

    flat_timing: FAIL func SS: setup broadcast: the top's part to tile[6].u_tile/pix_active takes 508.5 ps against the tile's budget 405 ps, whole path +112.5 ps
    flat_timing: FAIL func SS: setup reset: the top's part to tile[7].u_tile/rst_n takes 466.6 ps against the tile's budget 415 ps, whole path +215.7 ps
    flat_timing: FAIL func SS: setup results: the top's part to tile[1].u_tile/res_data[8] takes 526.3 ps against the tile's budget 340 ps, whole path +65.0 ps
    flat_timing: FAIL func SS: setup scan_out: the top's part to tile[4].u_tile/scan_out[1] takes 379.3 ps against the tile's budget 255 ps, whole path +202.5 ps

The top's part of the result data had been 313.2 ps on haro_rast-30 and was 526.3 ps here, 200 ps
apart on the same flow. The top's own timing sees every path across a tile pin whole, with the
tile's real part, so its repair had no reason to keep any split. The same top also read 104.0 ps on
the clock-tree pin ``clkbuf_0__04292_/A`` at SS in the project's slew check, where a capture gate's
tree had been split to a copy 90 um from the gate.

Fixes
-----

- The top's layout copies of the tile's views carry the budgets (commit fd201ee). An input's setup
  constraint is raised to at least the period less the uncertainty, the budget and the tile's mean
  register latency, and an output's clock-to-output delay to at least that latency plus what the
  budget leaves the tile; at the fast corner the hold side answers the minima from the early mean.
  The top then closes each group within its budget. Sign-off and the hand-off read the views
  themselves.
- A budget that still holds both parts at the window's worse edge is kept (commit 34a2ff2), since
  every change closes the tile again. The tile's budgets go back to release 2.1's (commit 30a92ab).
- The tile's data inputs keep the slow edge for setup and take the top's BUFx4 for hold (commit
  30a92ab): with the slow edge for hold too, the tile's hold part came out under its budget in the
  array in three groups (``pix_*`` -4.0 against -2 ps and ``scan_in`` -2.4 against 3 ps at FF,
  ``rec_*`` -13.2 against -12 ps at SS, row haro_rast-35).
- Clearing the channels sends a cell towards what it connects to, and below the channel stage's
  fence where the channel holds it; a clock-tree split whose copy's input would pass the slew aim is
  taken back (commit d7b9436).

Result
------

With the tile of release 2.1's budgets and the budgets in the layout copies (row haro_rast-36), sign-off's
timing passed at both levels, the clock alignment and the flat check passed in both modes at both
corners, and the derivation kept every budget::

    clock_alignment: PASS SS: every tile's registers' mean lies within 10 ps of the top's registers' mean
    clock_alignment: PASS FF: every tile's registers' mean lies within 10 ps of the top's registers' mean
    FLAT func SS setup_wns_ps 22.7 setup_tns_ps 0.0 hold_wns_ps 22.3
    FLAT func FF setup_wns_ps 164.3 setup_tns_ps 0.0 hold_wns_ps 7.5
    tile_budgets: PASS every one of 18 derived budgets leaves the tile its setup part

.. list-table::
   :header-rows: 1

   * - figure
     - haro_rast-34
     - haro_rast-36
   * - sign-off setup / hold, top (ps)
     - +30.3 / +3.7
     - +39.2 / +13.3
   * - sign-off setup / hold, tile (ps)
     - +3.6 / +4.0
     - +6.1 / +2.9
   * - tile clock offsets, SS (ps)
     - -6.9 to +5.6
     - -2.9 to +10.0
   * - tile clock offsets, FF (ps)
     - -5.9 to +7.9
     - -7.0 to +4.9
   * - flat setup at SS / hold at FF (ps)
     - +6.5 / +4.6
     - +22.7 / +7.5
   * - groups with the top's part over budget
     - 4 (setup)
     - 0
   * - worst clock-tree pin at SS, own check (ps)
     - 104.0
     - 65.3

The final DEF of haro_rast-36 and that of the top built in the working build folder from the same
commit are equal by sha256 (``fc500a6e...``). Tile 1 lies at +10.0 ps at SS, on the alignment
window's edge. Not run on these tops: the sign-off checks beyond the timing group, which the record
and release runs made.

Tile clocks trimmed on extracted wires
--------------------------------------

The stitch's change to keep the tiles' scan inputs on the RTL's nets (run record Scan chains
stitched beside the tile pins) moved the top's layout, and the same clock tree stage put every tile
6 to 13 ps after the top's mean at SS (row haro_rast-37): the estimate at placement drifts from what
sign-off's parasitics give by a different amount on every layout. Four more runs (rows haro_rast-38
to -41) made the tile clocks independent of that drift:

- Feeds and delay buffers are BUFx4f or stronger. Behind BUFx2 and BUFx3 delays, tiles 2 and 3 lay
  10 to 12 ps earlier at FF than at SS, against 2 to 3 ps behind strong buffers.
- A relay halfway from the feed to the tile lets a far tap reach a tile: tile 1's feeds alone read
  63 to 98 ps on their wires, and the tile stayed 9 ps late.
- After detailed routing, each tile's buffer and its feed or relay take the size that brings the
  tile nearest its aim on the router's extraction, and the changed cells are routed again. On row
  haro_rast-40 that estimate lay 18.6 ps (17.2 to 20.8 ps) above the offsets that the flat alignment
  measured with sign-off's parasitics, so the aim is the latest register 21 ps after the top's mean.

On row haro_rast-41 the trim moved six tiles by 1.7 to 7.8 ps, routed 17 cells and 25 nets again
with no router fault, and left tile 6 5.0 ps early and tile 1 4.3 ps, where no size went further::

    clock_alignment: PASS SS: every tile's registers' mean lies within 10 ps of the top's registers' mean
    clock_alignment: PASS FF: every tile's registers' mean lies within 10 ps of the top's registers' mean

.. list-table::
   :header-rows: 1

   * - tile
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - haro_rast-37, SS (ps)
     - +12.6
     - +11.8
     - +6.8
     - +6.3
     - +9.9
     - +7.4
     - +6.8
     - +6.2
   * - haro_rast-41, SS (ps)
     - +2.2
     - -2.8
     - +2.4
     - +0.7
     - +4.6
     - +2.3
     - -2.7
     - +4.6
   * - haro_rast-41, FF (ps)
     - -2.9
     - -9.3
     - -7.6
     - -7.2
     - -1.3
     - -1.9
     - -6.5
     - -4.2

The trim aims at SS alone, so the fast corner lies 3 to 8 ps earlier: tile 1 stands 0.7 ps inside
the window at FF. The trim's aim is a calibration of this tile's views against sign-off's
parasitics, to be measured again when the tile changes.
