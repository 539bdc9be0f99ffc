Top, first routes
=================

Global routing of the top never overflowed, and its fullest layer was M6 at 11.5%. The bands of M6
over the tiles were at most 38% used. The router's detailed pass still failed four times before
the top routed clean. Each fault and its fix:

.. list-table::
   :header-rows: 1

   * - run
     - violations left
     - cause
     - fix
   * - 1
     - 38,054 (16,620 M7 shorts)
     - pdngen joined each tile's M6 strap to the M8 strap above it along their whole overlap, which
       laid an M7 bar across the tile at every strap, 3.6 um apart, so no vertical M7 wire could cross
       a tile
     - the M6 and M8 straps over the tiles meet only where thin M7 stripes cross both, every 5.12 um
       along a strap and of either rail in turn, taking one M7 track in sixteen
   * - 2
     - 27,684 (12,862 M7 shorts)
     - the result nets, and the nets behind their repeaters, kept the M6 to M7 range that placement
       gave them, so the 400 results of the northern tiles ran down to the collector on M7 alone, in
       a column 4 um wide beside the array::

           398 at ( 307.51 57.78 ) - ( 311.47 68.39 ): more nets than tracks
     - the routing stage frees every signal net of its layer range, so those runs also take M3 and
       M5. A lower placement density alone (0.35 for 0.6) had left 33,233 violations; it was kept,
       since it also gave placement 50 ps more setup
   * - 3
     - 163 (140 M9 spacing)
     - the M9 straps stood 0.9 um apart where the kit wants 1 um between wide straps, and the lowest
       pin of each upper SRAM, 48 nm above its edge, could not be reached with the lower SRAM
       abutting
     - M9 straps 1.0 um apart on a 5.2 um pitch, and the SRAMs of a column stacked 0.96 um apart,
       with a placement blockage in the gap
   * - 4
     - 8 M3 shorts, after 30 minutes of the routing stage
     - the tile's abstract leaves the first M3 track inside its west edge open beside its pins, and
       the router led two nets onto it at each end of the pin block, in every tile
     - an M3 obstruction over that track at the top, so every west pin is reached on M4
   * - 5
     - 0
     -
     -

With the last change the routing stage took 37 s. Sign-off then found two more faults, whose fixes
are in run haro_rast-5. The figures below are from the layout with those fixes, at the router's
estimates or extraction; the routing stage took 34 s.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - clock tree repair (estimates)
     - 48.9 ps
     - 33.2 ps
     - 304.3 ps
     - 10.1 ps
   * - global route repair (estimates)
     - 138.4 ps
     - 21.2 ps
     - 299.8 ps
     - 10.4 ps
   * - detailed route, extracted
     - 150.5 ps
     - 39.4 ps
     - 310.7 ps
     - 14.1 ps
   * - after Vt recovery and fill, extracted
     - 28.4 ps
     - 39.5 ps
     - 275.3 ps
     - 14.2 ps

TNS was 0 at every stage. Global routing used 6.9% of all tracks, M6 10.8%, with no overflow, and
the bands of M6 over the tiles are 10% to 47% used on the routed layout, the busiest over the
first tile of the broadcast. The die is 354.94 x 238.68 um, and the cells, tiles and SRAMs fill 67%
of the core.
