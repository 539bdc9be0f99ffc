Tile, first routed layout
=========================

The tile was taken from placement through the clock tree, routing and fill for the first
time, and the whole sign-off configuration was run on it. The tree was built from the
west-edge clock pin with LVT BUFx8, BUFx12f and a BUFx16f root, a skew bound of 20 ps and a
slew aim of 45 ps, with clock wires taken on M5. Setup and hold were repaired after the tree
with the port budgets counted from the mean clock arrival, and hold was padded by 6 ps.

Global routing had no overflow (M4 the fullest at 21%), and the router finished with no
violation in under 3 s. No signal wire entered the M6 band. The layout met timing at every
corner. Sign-off failed on the layout in one item only::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 4 ports meet logic with no buffer or pad between: rec_valid, scan_out[0], scan_out[1], scan_out[2]

The bench, coverage, mutants, gate simulation, power and IR checks failed or could not run,
because every bench run stopped on the top's reset (splat_in_ready high five cycles after
core_rst_n rose); that RTL was still being finished. The placement stage leaves some ports
on a register or gate, so the next run buffers every port at the start of the clock-tree
stage.

.. list-table::
   :header-rows: 1

   * - figure
     - router, extracted
     - sign-off
   * - setup, slow corner
     - 43.4 ps
     - 50.8 ps
   * - hold, fast corner
     - 8.6 ps
     - 8.5 ps
   * - clock latency, slow corner
     - 137 to 175 ps
     - 154 ps mean
   * - register clock-pin slew
     - 50.6 ps worst, slow corner
     - 31.0 ps, typical corner
   * - cell area
     - 3226 um2 (61%)
     - 3193 um2
