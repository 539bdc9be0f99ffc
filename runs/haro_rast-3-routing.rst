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

With the last change the routing stage took 37 s. The figures of that run, at the router's
extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - clock tree repair (estimates)
     - 68.3 ps
     - 31.5 ps
     - 291.9 ps
     - 10.2 ps
   * - global route repair (estimates)
     - 122.3 ps
     - 35.2 ps
     - 316.1 ps
     - 10.9 ps
   * - detailed route, extracted
     - 88.6 ps
     - 43.3 ps
     - 315.2 ps
     - 16.6 ps
   * - after Vt recovery and fill, extracted
     - 14.1 ps
     - 49.1 ps
     - 288.6 ps
     - 16.6 ps

TNS was 0 at every stage. The die is 354.94 x 238.68 um, and the cells, tiles and SRAMs fill 67% of
the core. Flat timing and sign-off of this layout are in run haro_rast-4.
