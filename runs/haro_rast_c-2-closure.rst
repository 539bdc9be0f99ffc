Compact top closure
===================

This record covers rows haro_rast_c-3 to haro_rast_c-6 of ``runs/runs.csv``, which took the compact
top from its first layout (run record Compact floorplan) to the layout of release 3.0. Each was built
from the floorplan on in a copy of the work tree, with release 2.4's tile, and judged by the project's
clock alignment check on sign-off's parasitics (``signoff run --only parasitics``), at SS and FF.
Run haro_rast_c-6 also took sign-off's slack, electrical and clocks checks and the spare list.

Tile clocks
-----------

The top trims each tile's clock buffer, and its feed where it has one, on extracted wires after
routing, aiming the flow's estimate of the tile's latest register at 25 ps after the top's mean late
arrival (release 2.4's aim, flow/haro_rast/route.tcl). On the first compact top that left tiles 1, 3
and 5 beyond +10 ps at SS and tile 0 beyond -10 ps at FF, and the clock-tree slew check found
115.4 ps at ``tile_clock_buffer_5/A``. Two causes showed in the trim's log and the offsets:

- The trim had given tiles 0 and 5 a BUFx2 feed. A BUFx2 slows its tile more at SS than at FF: tile 0
  read +2.0 ps at SS and -12.0 ps at FF, tile 5 +10.9 and -5.0 ps, where the other tiles' two corners
  lay 1.5 to 10.8 ps apart. The weak feed also drove tile 5's buffer at 115.4 ps.
- Tiles 1 and 3 took a delay buffer ahead of their own, sized on estimated wires. Once routed they
  stood 11.9 and 7.7 ps after their aim, and nothing trimmed them again.

Run haro_rast_c-3 bars BUFx2 from the feeds of the compact part and trims in two rounds, the second
on the routed wires of the first (commit 5d812f5). The delay buffers then came back within 1.8 ps of
their aim, every tile lay within 10 ps at both corners, and the worst clock-tree pin read 63.8 ps at
SS.

The design review (row R30-5) asks that each tile be aimed at the middle of its own SS and FF offsets. The flow times
both corners in one session, so it can estimate only the slow one, and its estimate lay 13 to 23 ps
from the offset of the tile's registers' mean that sign-off's parasitics give, differently for each
tile. The compact part's settings therefore give each tile an aim of its own, calibrated on the last
layout: the last aim less 1.22 times the mid-point of the tile's SS and FF offsets, since a tile's FF
offset moves about 0.63 times as far as its SS offset (the ratio of the top's mean arrivals, 229 to
363 ps). The aims hold only for the layout before the trim that they were taken on, since that layout
sets how far the estimate lies from sign-off's figure. Run haro_rast_c-5 changed it, with the
collector's spare group below, and the aims of run -4 left tile 0 at +16.3 ps at SS; the aims were
then taken again on run -5.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tiles at SS (ps)
     - tiles at FF (ps)
     - mid-points (ps)
   * - haro_rast_c-1
     - release 2.4's trim, aim 25 ps
     - +2.0 to +16.5, three over 10
     - -12.0 to +6.2, one under -10
     - -5.0 to +11.4
   * - haro_rast_c-3
     - two rounds, no BUFx2 feed
     - +2.2 to +7.9
     - -9.3 to +2.9
     - -3.6 to +3.6
   * - haro_rast_c-4
     - aims of their own, taken on run -3
     - -2.4 to +8.3
     - -5.8 to -1.5
     - -2.9 to +2.9
   * - haro_rast_c-5
     - the collector's spare group, with the aims of run -4
     - +2.6 to +16.3, one over 10
     - -3.5 to +8.2
     - +0.3 to +12.3
   * - haro_rast_c-6
     - aims taken again on run -5
     - -3.2 to +4.1
     - -3.1 to +6.8
     - -0.7 to +3.8

Spares
------

The spare list found two units of the first compact top more than 40 um from their nearest cluster.
The list buffers' centre, at (39.3, 157.0) um, lay 43.6 um from the one cluster of the list region,
which covered the upper half of the west channel alone. The collector's centre lay among the tiles,
at (258.2, 95.1) um, 49.8 um from the nearest cluster of the collector channel: its capture registers
stand beside the tiles they capture, over the whole array, where release 2.4's placement had put most
of them near the collector channel (centre at 300.8 um). No region outside the array lies within
40 um of that centre.

Run haro_rast_c-5 puts one spare region over the whole west channel beside the list column, with
three clusters 54 um apart, and gives the collector a group of eight repeaters, the stage group's
mix, in the tile channel nearest its cells (commit 899bb14). The group stands in a window cut from
that channel's blockage and fenced for it, at the centre's height within its tile row, placed once
timing-driven placement has put the collector's cells in their places, since the first placement holds
the collector in its fence; its tie stands in the south strip below. In run haro_rast_c-6 every unit
has a cluster within 40 um::

    spares: unit list      list buffers       534 cells, centre (38.7, 154.8) um, nearest cluster list_0_1 at 7.6 um
    spares: unit collector result collector  1441 cells, centre (258.8, 94.9) um, nearest cluster channel_collector_0_0 at 32.2 um
    spares: every unit of haro_rast_c has a spare cluster within 40 um of its centre

The channel check allows the group, since channels may hold repeaters.

Port-register skew
------------------

Sign-off's port-register skew of core_clk is the farthest distance of a port register's clock arrival
from the mean over all core_clk registers. On the first compact top the worst was
``u_splat_in.write_data[2]``, 36.7 ps late at SS (read from that run's timing table; limit 41.65 ps).
Its 16 registers form one part of the splat input's data gate, spread over about 31 by 56 um, which
took two buffer levels below the gate, and the step that moves a gate over 40 um from its leaf to the
nearest leaf then hung the gate on a leaf one level deeper. On run haro_rast_c-6 the worst port
register is ``u_res_collect.writes_q[4]``, 12.5 ps from the mean (337.0 against 324.5 ps), and the
data gate's parts lie within it.

The same step explains release 2.4's rise from 10.9 to 27.0 ps on the standard part, which stays
as it was built: there the data gate was cut into eight parts, six with no buffer below the gate, and
the move hung ``u_icg_clone_2`` from a leaf 40.1 um away on a leaf one level higher, whose arrival was
12.5 ps earlier; its 32 registers (``write_data[1]`` and ``[153]`` to ``[196]`` with gaps) arrive
26 to 27 ps before the mean. In release 2.3 the data gate was one gate with three buffer levels below
it, and its registers lay +6.9 to +10.9 ps from the mean. Both figures come from a layout session that
read each release's final database with sign-off's parasitics and constraints and matched sign-off's
arrivals within 0.12 ps.

Timing of the final layout
--------------------------

Run haro_rast_c-6 reads in sign-off::

    slack setup/func/SS 0.016758 ns (at least 0), u_res_collect.capture_valid_q[1]$_SDFF_PP0_/QN to u_res_collect.taken_data_q[45]$_DFF_P_/D
    slack hold/func/FF 0.01532 ns (at least 0), u_channel_stage.rec_start_out$_DFF_P_/QN to u_channel_stage.rec_data_out[19]$_DFF_P_/SI
    clocks port_skew/func/SS/core_clk 0.01245 ns (at most 0.04165), u_res_collect.writes_q[4]$_SDFFE_PP0P_/CLK at 0.337, mean 0.3245

The setup margin of +16.8 ps and the hold margin of +15.3 ps meet the compact part's aims of +15 and
+5 ps. Setup fell from +23.9 ps on run -1 as the collector's placement changed with its spare group;
the worst path runs from tile 1's capture valid bit to the collector's taken data.
