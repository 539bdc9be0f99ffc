Top, 1.2 GHz grade: result capture stage, global-route repair and pins
======================================================================

The top was placed and routed at 0.833 ns over the grade's tile views. Placement met setup at
the slow corner, but three runs stopped at the global-route gate of the routing stage, which lets
detailed routing start only within 20 ps of setup. Each was read path by path, and each fix below
answers one cause.

Broadcast bit pulled into the channel
-------------------------------------

The first run reached -55.5 ps after the global-route repair, on one endpoint::

    tile[2].u_tile/rec_data[35] (rast_tile)  1022.0 1077.5  -55.5 (VIOLATED)
     2   28.0  430.9  195.4  714.5 ^ _07342_/Y (INVx1_ASAP7_75t_R)

Detailed placement after the repair had moved a cell by 145.6 um. The channel stage's group takes
the buffers whose loads all lie in the group, chains included, and one repeater far out on the
broadcast net joined it and was legalized into the channel, leaving an INVx1 to drive the long wire.
Only cells within 5 um of the stage's fence now join it. The next run moved no cell more than 1.9 um.

The grant crossed the array twice
---------------------------------

With that fixed, the repair left -128.4 ps at the collector, and the repair that had reached
-29.8 ps was taken back whole as worse when timed in full. The worst path ran from the collector's
grant register in the east region to a multiplexer gate beside tile 0 and back::

    u_res_collect.grant_q[2]  (315.4, 77.8) um  ->  7 BUFx12f west  ->  _09939_ (AO332x1) beside tile 0
    ->  6 buffers east  ->  u_res_collect.taken_data_q[66]  (323.6, 95.3) um   slack -128.4 ps

The data path alone from tile 0, without the grant, read -10.4 ps. At 1.0 GHz the same shape met
with the period's extra 167 ps. Sizing and Vt could not shorten two crossings of 250 um in one
cycle, so the collector now registers each tile's result, clock-gated by its grant and valid, before
the multiplexer (``rtl/res_collect.sv``). The registers are free to stand between the tiles and the
collector, and each cycle crosses the array once. This adds one cycle to the result path, 771 flops
and 8 clock gates to the top, and no flop to the tile. The locked workload bench gives 33,152 cycles
and 988 per mille (33,151 before), and the short-list bench 928 per mille (929 before).

Repair taken back at global route
---------------------------------

With the capture stage, placement left -6.4 ps on the collector's multiplexer and +82.9 ps on the
broadcast into the tiles (``make unit-paths``), and global routing -82.1 ps on one broadcast bit into
tile 3. The repair's sizing step reached +35.5 ps, but it went on to rebuild logic, and the whole
repair was again taken back when timed in full::

    [INFO RSZ-9930] The repair is taken back (WNS -345.524, TNS -84811.9, area +29.1%): timed in full, it ended worse than it began.

The global-route repair now runs as two calls restricted to sizing, pin swaps and Vt swaps, and
then to buffering as well, with no logic rebuilt. It ended at +40.6 ps.

Router faults at a tile pin
---------------------------

Detailed routing then left eight M4 spacing faults that no round moved, one at ``rec_data[55]`` of
every tile, between the top's wire on that pin and the abstract's obstruction over the pin's own
column. This is the class that the final stage has counted apart since release 1.0 (run
haro_rast-6), where the router passed it and a check outside the routing session did not. The
routing stage now counts these apart in the same way and lists them; every other fault still stops
it. Sign-off's routing, DRC and LVS checks judge the layout.

Pins
----

The pin placer moved 46 of the handshake, APB, clock, reset and scan pins with the new netlist,
and ``make check-pins`` failed. These 127 pins are now placed exactly at release 1.1's places from a
table generated from the pin reference (``make pins-floorplan``), and the check passed on the
grade's top LEF: outline and 513 pins equal to release 1.1's.

Port skew at the scan outputs
-----------------------------

Sign-off of run 5 (``build/signoff-haro_rast_1200-try1.log``) failed only its clock check, apart
from three checks that could not read the tile's run, which was being recorded at the time::

    fail port_skew/func/SS/core_clk: 0.072035 ns (at most 0.04165), u_res_collect.capture_data_q[341]$_DFF_P_/CLK at 0.4526, mean 0.3806; 4 of 459 port registers over

The scan stitching had ended four chain shares on capture registers, which stand among the tiles
behind their own clock gates and so drive the scan output ports from a late clock. Like the channel
stage's registers, they no longer end a share. Run 6 then met setup with +38.6 ps and hold with
+14.0 ps on the router's figures.

Clock-tree slew behind a capture gate
-------------------------------------

Sign-off passed run 6 with setup +29.6 ps and hold +11.2 ps (``--record``), but the project's own
clock-tree slew check read 76.8 ps at SS, over the 75 ps clock-path limit, at the root buffer behind
tile 3's capture gate (an ICGx4 SLVT), which stood apart from its registers::

    clock_slew: haro_rast func SS: 3319 pins, worst 76.8 ps at clkbuf_0__04288_/A, limit 75 ps, 1 over: FAIL

The tree stage upsizes a tree buffer whose net reaches a pin over the 60 ps aim, and now does the
same for a clock gate (ICGx8DC of the gate's Vt). In run 7 the check read 73.0 ps at SS, and sign-off
passed again with setup +18.1 ps and hold +9.2 ps. The placement that followed the larger gate left
less setup at the collector, so the margin fell by 11.5 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route, after repair (ps)
     - detailed route, setup / hold (ps)
   * - 1
     - none
     - -55.5
     - not reached
   * - 2
     - channel stage joins only nearby cells
     - -128.4
     - not reached
   * - 3
     - result capture stage
     - -81.9
     - not reached
   * - 4
     - sizing, then buffering, at global route
     - +40.6
     - +42.6 / +13.3, 8 pin column faults
   * - 5
     - pin column faults counted apart, pins from release 1.1's table
     - +40.6
     - final +41.2 / +16.3
   * - 6
     - no scan share ends on a capture register
     - +40.2
     - final +38.6 / +14.0
   * - 7
     - slow clock gates upsized
     - +13.6
     - final +30.0 / +11.2

The slacks are the router's, at the slow corner for setup and the fast corner for hold. Runs 1 to 7
are rows haro_rast-7 to haro_rast-13 of ``runs/runs.csv``. The top of run 7 holds 17,681 cells,
96.9% RVT and 0.7% SLVT after Vt recovery, and is the top of release 2.0.
