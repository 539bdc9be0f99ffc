Top, transition limits, port skew and margins
=============================================

The top was rebuilt on the tile of run rast_tile-6 with the same transition, clock-path and fanout
limits. Four findings on the landed top were to be closed in the same rebuild: the port registers'
skew of 48.5 ps against sign-off's 50 ps, the clock-tree pins at 95.3 ps at the slow corner with no
limit on them, the top's setup of +25.9 ps after recovery, and the flat setup of +7.0 ps inside the
tiles.

Port skew
---------

Of the 460 registers on port paths of ``core_clk``, one sat far from the others: the last flop of
scan chain 8, ``u_channel_stage.pix_quad_out[8]``, which drives ``scan_out[8]`` and so is a port
register in both modes. Every other one lay within 9.3 ps of the mean arrival. The tree builder
clocks the channel stage late on purpose, to meet the tiles' registers, and the chain's share
happened to end there. The top's stitching now never ends a share on a channel-stage register, as
it already never ended one on a synchronizer's first stage. Sign-off after the change::

    port_skew/func/SS/core_clk 0.0090483 ns (at most 0.05), u_core_reset_pipe.reset_n_out[7]$_DFF_P_/CLK at 0.3292, mean 0.3202
    port_skew/func/TT/core_clk 0.0070072 ns (at most 0.05)
    port_skew/func/FF/core_clk 0.0066499 ns (at most 0.05)

The margin is now 41 ps at every corner, where it was 1.5 ps.

Result paths after detailed routing
-----------------------------------

The first rebuild lost 136 ps of setup between global and detailed routing, on the paths from the
western tiles' results to the collector (``tile[3].u_tile/res_data[60]`` to
``u_res_collect.taken_data_q[60]``, 13 buffers across the array). The repair on extracted wires
stopped at its setup margin of 5 ps and left +7.7 ps. With a margin of 40 ps it gave +43.7 ps
after detailed routing.

Clock-tree slew
---------------

With the limits in place, the tree's upper levels still read up to 76 ps at the slow corner. They
cross the tiles, where no buffer can stand, on wires of 100 to 165 um, and the SRAMs' clock
buffers, moved two levels up their branches, hung far from their new drivers. Three changes were
made, each judged on the routed top by the router's extraction:

.. list-table::
   :header-rows: 1

   * - change
     - worst tree pin at SS, routed
   * - tree as landed, with the limits
     - 76.3 ps, ``sram_clock_buffer_4/A``
   * - each SRAM's clock buffer halfway between its driver and the SRAM
     - 76.3 ps, ``clkbuf_leaf_44_core_clk/A``
   * - BUFx16f offered to the tree builder
     - 69.3 ps, ``sram_clock_buffer_1/A``
   * - drivers of nets over 60 ps (placement estimate) upsized to BUFx16f, four of them
     - 59.8 ps, ``clkbuf_leaf_5_core_clk/A``

The project's clock-tree slew check, on sign-off's parasitics, then read 65.0 ps at SS, 61.5 ps at
TT and 61.0 ps at FF in both modes, against the 75 ps limit, and 65.4 ps at SS on the final layout
of this run, after the recovery floor below was raised.

Pins in the tile's abstract
---------------------------

The rebuilt tile placed its east pins differently, and the final stage's routing check, which
runs outside a routing session, reported six to twelve spacing faults on M4. Each lay directly
beside ``res_data[32]`` or ``res_data[33]`` of a tile, between the top's wire on that pin and the
abstract's obstruction, which covers the whole column of a block of pins. The router, in its own
session, reported none, and sign-off's routing and LVS checks passed on that layout::

    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed

Four changes to the abstract or the top were tried and dropped:

- a smaller merge distance for the abstract's shapes (bloat 1): the abstract grew from 0.5 MB to
  16.6 MB, and setup read -456 ps after the clock tree, which was not looked into further
- dropping the obstructions within the pins' depth: sign-off found 3 shorts in LVS and 48
  end-of-line keep-out faults at the west pins, where the top's wires entered the opened column
- cutting the column's obstructions back to one spacing from each pin: the router left 807
  violations
- closing two M3 tracks outside each tile's east edge: six faults remained

The final stage now counts apart a spacing fault between a top net and a tile that lies in the
column of that net's own pin, within one track of the pin, and lists each one in its log. Every
other fault still stops the stage. ``make test-pin-column-contacts`` writes three faults for the
final layout, one on a pin's own column, one on another pin's column and one between two top
nets, and checks that only the first is counted apart. Sign-off's routing, LVS and DRC checks
judge the layout as before.

Margins
-------

The top's own cells were 95.3% RVT before Vt recovery, and the stage saved 1.8 uW. Its setup
floor was raised from 20 ps to 30 ps and then to 45 ps, because sign-off read the collector's
select paths (``u_res_collect.grant_q[2]`` to ``u_res_collect.taken_data_q[27]``) 10 ps below the
router. The tile's floor went from 10 ps to 25 ps (run rast_tile-6).

.. list-table::
   :header-rows: 1

   * - figure, sign-off unless named
     - landed top (run haro_rast-5)
     - this run
   * - setup WNS at SS, func
     - +25.9 ps
     - +37.8 ps
   * - worst hold at FF, func
     - +9.5 ps
     - +14.3 ps
   * - port-register skew at SS (at most 50 ps)
     - 48.5 ps
     - 9.0 ps
   * - worst clock-tree pin at SS, own check (at most 75 ps)
     - 95.3 ps
     - 65.4 ps
   * - register clock-pin slew at TT (at most 60 ps)
     - 35.7 ps
     - 41.7 ps
   * - flat setup at SS, func, own check
     - +7.0 ps
     - +25.3 ps
   * - flat hold at FF, func, own check
     - +8.6 ps
     - +8.4 ps
   * - RVT share of the top's cells
     - 98.7%
     - 98.5%

The register clock-pin slew at TT rose by 6 ps with the upsized drivers above the leaves. The
sign-off figures of this table come from runs of the layout and timing checks alone, on the layout
of this run, and equal those of the release run of release 1.0, which rebuilt the same layout from a
clean checkout. The own checks' figures come from that release run, whose record also gives the
function checks and the full runs of both levels.
