Both levels of release 2.1 brought together
===========================================

Release 2.1 joins five changes that were made apart on release 2.0's layouts: the spare cells of
both levels, the tile's pin margins, the tile's budgets from the array, the flat check that counts
the top's budgets from the top's own registers, and the top's taps of the tiles' clock pins (run
records "Spare cells of release 2.1", "Top, pin access without router faults", "Flat timing against
each level's sign-off" and "Top clock tree against the tiles' registers"). Together they gave new layouts
of both levels, and the flat check, the clock-tree slew check and the floorplan check found five
faults that none of the separate runs had shown. This record follows the runs from the first joined
layout to the one that was signed off. Each run rebuilt the tile where its inputs changed and the top
from synthesis, and was judged with sign-off's parasitics of both levels (``signoff run ... --only
parasitics``), the flat check and the clock-tree slew check.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 36 12 12 30

   * - run
     - change
     - flat setup SS, hold FF (ps)
     - top clock-tree slew, SS (ps)
     - what failed
   * - haro_rast-15
     - the five changes joined
     - +18.9, +10.1
     - 69.0
     - tile's part over budget at tile 5's ``rec_data[24]`` (159.3 ps of 143) and ``scan_in[0]``
       (225.3 of 218)
   * - haro_rast-16
     - a 60 ps edge at the tiles' data inputs
     - +28.5, +8.4
     - 68.8
     - none, but the reset's part outside reached 460.5 ps against its budget of 345
   * - haro_rast-17
     - the reset's budget widened to 485 ps
     - +26.3, +8.2
     - 71.5
     - tile's part over budget at tile 4's ``scan_in[2]`` (221.1 of 218)
   * - haro_rast-18
     - reset and scan-in budgets from this array, clock buffers without loads removed
     - +27.9, +6.6
     - 69.7
     - the tile at 59.6% at floorplan, over 58 +/- 1.5% (seen in CI's floorplan check)
   * - haro_rast-19
     - the tile's spare grid of 2 by 5
     - +23.5, +7.1
     - 71.7
     - tile's part over budget at tile 6's ``rec_data[46]`` (146.5 of 143)
   * - haro_rast-20
     - a 45 ps edge at the tiles' data inputs
     - +26.0, +9.1
     - 96.4
     - the clock-tree slew check, at a capture gate of the collector
   * - haro_rast-21
     - a moved capture gate hung on its nearest leaf
     - +27.2, +9.1
     - 83.2
     - the clock-tree slew check, at ``clkbuf_leaf_78_core_clk/A``
   * - haro_rast-22
     - slow nets with the strongest driver split in two
     - +23.2, +9.1
     - 74.3
     - none, but one pin 4.3 ps over the 70 ps aim
   * - haro_rast-23
     - each load of a split net on the nearer driver
     - +23.5, +9.1
     - 61.8
     - none in these checks; the first whole sign-off failed its electrical check at four tile pins
   * - haro_rast-24
     - the layout stages repair the tiles' inputs to 36 ps, a fifth under the views' 45 ps
     - +11.7, +9.1
     - 104.4
     - the clock-tree slew check, and sign-off's electrical check still
   * - haro_rast-25
     - the views keep the tile's own limits, and the layout stages read a copy with 45 ps
     - +23.5, +9.1
     - 61.8
     - none

The first whole sign-off of run haro_rast-23 failed its electrical check at the top on four tile
pins, whose edge the views limited to 45 ps: sign-off's extraction read 51.6 ps at tile 5's
``rec_data[29]``, where the router's extraction read 43.7 ps. Asking the layout stages for a fifth
less (run haro_rast-24) and a slew margin of 20% on every net at placement (a run in a scratch
folder, with 26 pins up to 296.7 ps over the data limit) both upset the top's placement and were
taken back. The edge is the top's layout target, not a limit of the tile's cells, so the views that
sign-off and the hand-off read keep the tile's own limits, and the top's layout stages read a copy
of the views with the 45 ps edge (run haro_rast-25). The flat check judges what the edge costs inside
the tiles against the tiles' budgets.

A first try at the capture gate, moving its leaf buffer halfway back, moved the long wire to the
buffer's input (124.8 ps) and missed setup by 39.5 ps at global route, and was taken back. Routing the
tree's nets over 60 um on M6 and M7 alone changed nothing in the layout and was taken back too.

Causes and fixes
----------------

The broadcast wires of the joined top ended in edges of up to 161.6 ps at the tiles' pins, where the
tiles alone see the edge of the BUFx4 that their constraints give each input. Tile 5's input buffer
on ``rec_data[24]`` took 78.0 ps at that edge against 43.5 ps in tile 7 at 20.6 ps. The tile's
constraints now ask for an edge of at most 45 ps at every data input. The tile's abstract step writes
that limit into a copy of its timing views for the top's layout stages, since the view gives the
160 ps of the tile's first cell, and the top's repair meets it as it meets any pin's limit. A first limit of 60 ps still left a 48 ps
edge at the end of a 50 um wire, 3.5 ps over the budget of tile 6's ``rec_data[46]``.

The buffers that bring the reset and the scan inputs to the tiles within that edge lengthened their
paths outside the tiles, the reset's from 324.6 to 472.2 ps. Both budgets were therefore taken from
this array by the rule of the others (the floorplan and power plan, section Timing budgets): the
reset at 495 ps and at least 5 ps, the scan inputs at 575 ps and at least 5 ps.

With the budgets of release 2.1 the tile's netlist grew by 18.5 um2, and its 360 spare cells brought
it to 59.6% at floorplan. The spare grid was opened from 3 by 6 to 2 by 5 clusters (200 cells), which
gives 59.2%.

Three faults of the top's clock tree came from placement rather than from the tree builder.
Legalization after the first clearing of the channels left a capture gate of the collector between
the tile rows, the tree builder put its leaf beside it, and the next clearing moved the gate 107 um
along the channel to its end. The gate is now hung on the nearest leaf of the ungated tree when its
leaf lies over 40 um away. The tree builder also gave a BUFx16f loads on both sides of a tile, and a
net whose driver is already the strongest is now split: a copy of the driver stands at the centre of
the loads farther from it and takes every load nearer to it than to the driver, and a driver left
without loads goes. Two tile taps could share an old driver, which the removal of unloaded buffers
tried to remove twice, and a second round of taps could leave a buffer with no load; both are now
handled.

Figures
-------

The last run's layouts are the ones signed off (runs rast_tile-10 and haro_rast-25, the release run
``runs/release-2.1.rst``). The tile's flow read +24.5 ps of setup at the slow corner and +1.6 ps of
hold at the fast corner after its final stage, with its own timer, which counts joined inputs as
slowing a gate. The top's flow read +41.9 ps and +13.5 ps.

What was not run
----------------

The runs in the table had sign-off's parasitics, the flat check and the clock-tree slew check only.
The whole sign-off ran on the last one. The budgets of the other groups were not derived again from
this array, and the part outside the tiles of some groups now lies over its budget, which the flat
check shows but does not judge (the floorplan and power plan, section Timing budgets).
