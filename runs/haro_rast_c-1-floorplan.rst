Compact floorplan
=================

This record covers the compact part's first layouts, rows haro_rast_c-1 and haro_rast_c-2 of
``runs/runs.csv``. Each was built from synthesis on release 2.4's tile (its final layout and views,
unchanged) with the compact floorplan of commit 679f92f, and judged at global route by the router's
congestion and at detailed route by the layout's timer. Run haro_rast_c-1 went on to the final stage
and a whole sign-off run; the two candidates of run haro_rast_c-2 stopped at detailed routing and
took sign-off's ir check alone.

Area by region
--------------

The tile array, its channels and the south strip are release 2.4's. The west and east regions shrink:
one list column of two 256x256 macros replaces two columns of 256x128 macros, and the result column
stands flush with the east edge in place of the output strip. Each region spans the die's height of
238.68 um.

.. list-table::
   :header-rows: 1

   * - region
     - release 2.4 (um, um2)
     - compact part (um, um2)
   * - west: list column(s), west logic channel, gap to the array
     - 67.392 wide, 16,085
     - 57.024 wide, 13,610
   * - tile array with its channels
     - 239.544 wide, 57,174
     - 239.544 wide, 57,174
   * - east: collector channel, result column, output strip
     - 48.006 wide, 11,458
     - 34.020 wide, 8,120
   * - die
     - 354.942 x 238.68, 84,718
     - 330.588 x 238.68, 78,905

The die lies 1,095 um2 under the locked goal of 80,000 um2 and 105 um2 over the aim of about
78,800 um2, a die about 330 um wide.

Channel width
-------------

The west channel was judged at three widths on the macro step of 1.728 um, each built to detailed
routing with everything else equal. The congestion figures come from ``scripts/congestion_map.py`` on
each layout's global route guides (``reports/global.guide``): the window is the west channel beside
the list column, from its face at x 34.33 um to the array, over the column's height, and a gcell's
use is the number of nets whose guides cover it against the tracks that cross it on its layers. The
guides cover whole gcells, so a use over 100% there is no overflow; the router reported none at any
width. The drop figures come from sign-off's ir check (``signoff run --only ir``) on each layout at
detailed routing, with each die's own feed points.

.. list-table::
   :header-rows: 1

   * - figure
     - 17.51 um (run -2)
     - 22.69 um (run -1)
     - 27.88 um (run -2)
   * - die, um2
     - 77,666
     - 78,905
     - 80,142 (over the goal)
   * - global route overflow
     - 0
     - 0
     - 0
   * - router's tightest area
     - 117%, collector channel
     - 116%, west channel at the list column's gap
     - 116%, collector channel
   * - west channel, vertical layers: mean use, gcells at 90% or more
     - 43%, 1,453 of 9,207
     - 37%, 1,399 of 12,177
     - 30%, 1,289 of 14,850
   * - nets leaving the list face (cut 0.67 um from it), M4 tracks used
     - 1,522, 1,178 of 3,519
     - 1,535, 1,221 of 3,519
     - 1,425, 1,132 of 3,519
   * - setup at SS after detailed routing (layout's timer)
     - -1.1 ps (TNS -2.2 ps)
     - +19.7 ps
     - +9.0 ps
   * - drop VDD / VSS, worst
     - 1.04% / 1.28%
     - 1.18% / 1.41%
     - 0.92% / 1.33%
   * - drop at the list SRAMs, VDD / VSS
     - 0.84% / 0.55%
     - 0.84% / 0.60%
     - 0.92% / 0.59%
   * - drop at the result SRAMs, VDD / VSS
     - 0.41% / 1.23%
     - 0.46% / 1.33%
     - 0.46% / 1.33%

The list face does not crowd the horizontal layers: about 1,530 nets leave it, 1,046 of them the
macros' pins, on a third of the M4 tracks beside it. The crowding is vertical, beside the face,
where the 256 write data bits run from their input registers to both macros' pins 85 um apart and
the 512 read data bits run to the feeder; at 17.51 um 16% of the channel's gcells are at 90% or more,
and the layout lost 21 ps of setup against 22.69 um. 27.88 um crowds least but lies over the area
goal. The width chosen is 22.69 um (``west_channel 22.0`` snapped to the macro step), the aimed
width of about 22 um: its window keeps 11% of gcells at 90% or more, the router finds no overflow and no
violation, and the die keeps 1,095 um2 of the goal.

.. image:: ../doc/images/haro_rast_c_congestion.png
   :width: 640
   :alt: Global route congestion of run haro_rast_c-1, horizontal and vertical layers

Drop
----

The compact die has six bump columns a rail, 24 bumps, against seven and 28 on the standard die, and
the feed points are written from each die into its own configuration (``make BLOCK=haro_rast_c
power-sources``: 380 points for VDD and 360 for VSS). The westmost VDD column stands at x 52.8 um and
the eastmost VSS column at x 277.8 um, so the list column has no VDD pad over it and the result column
no VSS pad. The drop analysis, with the locked 6.0 mW per list SRAM and 3.0 mW per result SRAM, gave
the figures of the table before the width was fixed. At every width the worst point of both rails is
the channel stage's channel or an edge column's SRAM, and both edge columns stay under the aim of
1.6%: the list column's VDD at 0.84 to 0.92%, the result column's VSS at 1.23 to 1.33%. The grid over
both columns is kept as release 2.4 builds it (M5 over the SRAMs joined to M8 at the tiles' strap
pitch and M9 every 5.2 um), since the analysis gave no reason to add to it. The final layout's drop is
in release 3.0's release run record.

.. image:: ../doc/images/haro_rast_c_drop_floorplan.png
   :width: 640
   :alt: Static drop of VDD and VSS of run haro_rast_c-1 at detailed routing

First whole sign-off run
------------------------

Run haro_rast_c-1 went to the final stage (setup +22.5 ps at SS and hold +14.5 ps at FF on the
layout's timer) and through a whole sign-off run. It passed 28 checks, with setup +23.9 ps, hold
+13.7 ps, drop 1.21% on VDD and 1.49% on VSS, DRC, LVS and mutants. Two failed for reasons outside
the layout: ``levels``, since the tile's GDS had been written again after its sign-off run, and
``record``, since ``runs/signoff.csv`` had no row for the configuration yet. The project's own checks
found three faults, which run haro_rast_c-3 and later fix (run record Compact top closure)::

    clock_alignment: FAIL SS: the registers of tile[1].u_tile lie +16.5 ps from the top's on average
    clock_alignment: FAIL FF: the registers of tile[0].u_tile lie -12.0 ps from the top's on average
    clock_slew: haro_rast_c func SS: worst 115.4 ps at tile_clock_buffer_5/A, limit 75 ps: FAIL
    spares: FAIL unit list (list buffers) has its nearest cluster list_0_0 at 43.6 um from its centre
    spares: FAIL unit collector (result collector) has its nearest cluster collector_0_0 at 49.8 um

Not run here: the flat timing and the chain table of this layout, whose tile clocks changed next.
