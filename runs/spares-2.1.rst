Spare cells of release 2.1
==========================

Release 2.1 lays out both levels once more with spare cells in their base layers, so that a later
functional fix can be made in metal alone. The placement stage of each level now places clusters of
twenty RVT cells after its first global placement, fixed, with every input tied low to the
cluster's own tie cells and every output open (the floorplan and power plan, section Spare cells).
This record covers runs rast_tile-spares and haro_rast-spares, the first layouts of both levels with
spares, made by the flow of commit e4a0e05 from the synthesis of release 2.0's RTL. The top was
synthesized again against the respun tile's timing views, as every change of the tile makes it.

What was placed
---------------

The tile holds 18 clusters on a grid of 3 columns and 6 rows over its core, 360 cells. The top holds
14 clusters, 280 cells, in its six logic regions, which the script found from the SRAM columns and
the tile array::

    Spare region list: x 21.80 to 32.29, y 72.64 to 233.60 um
    Spare region feeder: x 57.01 to 63.39, y 72.64 to 233.60 um
    Spare region apb: x 5.08 to 63.39, y 5.08 to 64.64 um
    Spare region collector: x 310.94 to 319.14, y 72.64 to 233.60 um
    Spare region result: x 310.94 to 349.86, y 5.08 to 64.64 um
    Spare region output: x 343.86 to 349.86, y 72.64 to 233.60 um
    Spares: 14 clusters, 280 cells

Each cluster took a patch of about 2 x 2 um of rows next to its grid point. ``make spares`` listed
360 free spares in the tile and 280 at the top, by kind as in the integration notes (section Spare
cells).

Figures before and after
------------------------

Before is release 2.0 (runs rast_tile-8 and haro_rast-13, commit aceb82e), after is runs
rast_tile-spares and haro_rast-spares. Setup and hold at route are the routing stage's report, at
the slow corner for setup and the fast corner for hold. Sign-off's figures are from the runs
``--only structure,equiv,rtl,placement,routing,constrained,clocks,electrical,slack`` on each level.
Cells are logic cells, taps, fill and decaps left out, and at the top the top's own cells alone.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - tile before
     - tile after
     - top before
     - top after
   * - logic cells, spares included
     - 21,637
     - 22,269 (360 spares)
     - 17,681
     - 18,692 (280 spares)
   * - cell area, sign-off (um2)
     - 3,309.4
     - 3,387.2
     - 2,569.0
     - 2,631.0
   * - utilization at the floorplan, spares counted
     - 58.4%
     - 59.2%
     -
     -
   * - utilization after placement (floorplan check)
     - 61.9%
     - 62.6%
     -
     -
   * - utilization after routing, sign-off
     - 63.5%
     - 65.0%
     - 67.3%
     - 67.4%
   * - setup at route, SS (ps)
     - 25.3
     - 22.7
     - 30.1
     - 40.0
   * - hold at route, FF (ps)
     - 6.1
     - 7.8
     - 11.2
     - 9.8
   * - setup WNS, sign-off, SS (ps)
     - 28.0
     - 28.4
     - 18.1
     - 21.7
   * - worst hold, sign-off, FF (ps)
     - 5.7
     - 7.7
     - 9.2
     - 11.9
   * - Vt mix: SLVT / RVT share
     - 10.1% / 71.2%
     - 7.9% / 72.6%
     - 0.7% / 96.9%
     - 0.9% / 95.9%
   * - worst clock-tree pin slew, SS, own check (ps)
     - 44.9
     - 58.4
     - 73.0
     - 108.0

The spares take 42.8 um2 in the tile, 0.8 points of its core. The rest of the rise in cell area,
and the changed slacks, come from placing, clock tree building and routing again around them. The
top's netlist changed more than its spares, because its synthesis read the respun tile's views.

Checks run
----------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - check
     - tile
     - top
   * - sign-off structure, equiv, rtl, placement, constrained, clocks, electrical, slack
     - pass
     - pass
   * - sign-off routing
     - pass
     - fail, 16 end-of-line faults
   * - sign-off gatesim
     - pass, 24 of 24 runs
     - pass, 24 of 24 runs
   * - sign-off grid, DRC and LVS
     - pass (DRC on 36 of 66 windows)
     - pass (DRC on 173 of 864 windows)
   * - floorplan check (utilization, band, pins, scan flops, chains, layers)
     - pass
     -
   * - channel check (widths and contents)
     -
     - pass
   * - Vt mix
     - pass
     - pass
   * - scan shift through every chain of the final netlist
     - pass, 4 chains of 934
     - pass, 17 chains
   * - clock-tree slew, every mode and corner
     - pass, 58.4 ps
     - fail, 108.0 ps
   * - flow's constraint check and its two bad cases
     - pass, both cases fail
     -
   * - floorplan and scan checks' bad cases
     - all fail as expected
     -
   * - equivalence of the placed, stitched netlist with the RTL (CI flow)
     - pass
     -
   * - band of M6 in the tile's LEF
     - pass
     -
   * - flat timing of both levels, both modes, SS and FF
     -
     - pass, setup +6.6 ps at SS, hold +7.7 ps at FF
   * - top pins against release 1.1
     -
     - pass, 513 pins

Sign-off's constrained check passed on the tile with its 36 tied spare flops and at the top with its
28, and no listed allowance was needed for any check. The equivalence and RTL checks passed with the
spare flops present. The channel check read the same widths (9.29 um three times and 9.98 um) and
the same kinds of cells in the channels as release 2.0, namely inverters, buffers, the channel
stage's 116 flops and taps. The count of repeaters there rose from
1,289 to 1,634 with the new netlist, and no spare stands in a channel.

What failed
-----------

Two checks fail at the top. Neither lies at a spare, and both come with the respun tile.

Sign-off's routing check found 16 end-of-line keep-out faults on M4, two at ``rec_data[58]`` of each
tile::

    Lef58EolKeepOut/M4: inst:tile[0].u_tile and net15810 at 67.484 55.776 um

The respun tile's abstract now carries an M4 obstruction 17 nm long that abuts the east end of the
pin ``rec_data[58]`` (0.084 to 0.101 um, y 39.840 to 39.864 um). It is the tile's own wire on the
pin, which the abstract step keeps because it lies outside the pin's shape. The top's wire that ends
on the pin then breaks the keep-out against it. Release 2.0's abstract had one obstruction over the
column there and no such piece. The nearest spare in the tile stands 8.6 um from its west edge.

The project's clock-tree slew check reads 108.0 ps at SS at the clock pin of the collector's capture
gate for tile 1, against 75 ps. When the clock tree stage began, that gate stood in the channel
between the tile rows, and clearing the channel moved it 88 um east to the collector channel, far
from the leaf buffer that the tree then gave it over the array. A trial of the top's placement and clock tree stages without
the spares, against the same respun tile views, moved the same gate the same way and read 129.3 ps
after the tree, against 118.8 ps with the spares. Sign-off's clocks check, which reads the
registers' clock pins, passed at 40.7 ps.

Both faults stay open on this layout. They are faults of the tile's abstract at its pins and of the
top's clock tree around the collector's gates, and are left to the work on those. The tile's worst
clock-tree pin also rose, from 44.9 to 58.4 ps at the root's net to one leaf buffer, within the limit.

Flat timing and the clock-tree slew check read the parasitics of these sign-off runs. Release 2.0's
flat timing read +3.6 ps of setup and +1.2 ps of hold. Sign-off's DRC ran the kit's deck on the
windows of its default draw, 36 of the tile's 66 and 173 of the top's 864, which need not hold every
cluster. Antenna is not applicable on this kit. Not run: sign-off's power and drop checks at either level, the hand-off
views and a full ``make signoff``.
