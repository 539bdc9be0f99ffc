Tile, IR drop in the M6 band
============================

Sign-off read 1.45% of static drop on each rail against the tile's share of 1%, at the
middle of the M6 band, where the grid has no M6 strap (record 2). The band is a third of the
tile's height, so its cells draw their current along the M5 straps for up to 17.6 um to the
nearest M6 strap. Those straps are 0.12 um wide on a 5.4 um pitch.

In a copy of the tree, outside the repository, the M5 straps were laid on a 2.7 um pitch with
their width unchanged, and the tile was rebuilt and judged by sign-off's power and IR checks::

    PASS  ir           2 of 2 items passed
       drop/VDD 0.79071 % (at most 1), 5.53 mV at _26617_ (8.586, 55.89)
       drop/VSS 0.77429 % (at most 1), 5.42 mV at clkbuf_leaf_21_core_clk (8.532, 56.16)

The router still finished without violations, and timing moved little. The power grid
script was not changed by this run.

.. list-table::
   :header-rows: 1

   * - figure
     - M5 pitch 5.4 um
     - M5 pitch 2.7 um
   * - drop on VDD
     - 1.45%
     - 0.79%
   * - drop on VSS
     - 1.45%
     - 0.77%
   * - tile power, workload at the typical corner
     - 9.22 mW
     - 9.13 mW
   * - setup, slow corner (router, extracted)
     - 35.9 ps
     - 35.4 ps
   * - hold, fast corner (router, extracted)
     - 6.1 ps
     - 8.9 ps
