Top, first placement in fences
==============================

The top was synthesized with the tile's LEF and slow timing view, floorplanned, given its grid
and placed for the first time in the project's tree. The floorplan fenced the splat input,
scheduler and feeder to the west region, the APB block to its south part, and the collector and
output to the east region, as inclusive regions. Placement met setup with 74.5 ps to spare at the
slow corner, but the cell count had grown from 5,582 after synthesis to 19,186, and SLVT held 11.6%
of the cells.

The placer keeps every cell that is not in a region's group out of that region. The repair buffers
that placement adds join no group, so all of them went to the only rows between the regions that no
channel blockage covers, the 14 um strip south of the array::

    box 67,1-307,16: 11229 cells 1138.1 um2 of 3592.5 (32%)
    CORE rebuffer 5657
    CORE load_slew 1246

A first clock tree on that placement put the buffers for the splat input's gated registers just
outside the west fence, 80 to 130 um from the registers they drive. Its registers' latency spread
from 188 to 403 ps, with 129.7 ps of slew at a register.

The fences now only guide the first global placement. Placement releases them before the scan
stitch and the timing-driven pass, so repair and clock buffers stand beside the cells they serve.
The channel stage keeps its fence, and the buffers that serve only the stage join its group before
each legalization. A second fault showed once the fences were gone: the collector's 16 bin
registers of the result word went west to the scheduler, and one clock gate then spanned 260 um.
Released after the first pass, the fences keep them east: that gate's registers now lie within
x 311 to 342 um.

.. list-table::
   :header-rows: 1

   * - figure
     - fenced
     - fences released after the first pass
   * - cells after placement
     - 19,186
     - 11,912
   * - cells in the strip south of the array
     - 11,229
     - 909
   * - setup, slow corner, placement
     - 74.5 ps
     - 136.5 ps
   * - SLVT share after placement
     - 11.6%
     - 0.7%

The second column is from the placement of run haro_rast-3, after the density change recorded there.
