Haro-RAST integration notes
===========================

Haro-RAST is delivered as one hard macro, ``haro_rast``, which holds eight placed copies of the
hardened pixel tile ``rast_tile`` and six SRAM macros. You place the macro as a whole, feed it two
clocks, two resets and one supply pair, and connect its three interfaces and its scan ports: the
splat input on the west edge, the results on the east edge, and the APB registers and scan ports on
the south edge. Its ports and their behaviour are in the interface description, and its size, pin
edges and layers in the floorplan and power plan (sections Top and Power).

Views
-----

``make`` writes every view under ``build/``, which is not part of the checkout. ``make handoff``
writes them all and gathers the GDS, LEF, Liberty, netlist, SPEF and SDC of each level in
``build/handoff/NAME``.

.. list-table::
   :header-rows: 1
   :widths: 12 32 32 24

   * - view
     - tile
     - top
     - written by
   * - GDS
     - ``build/rast_tile/final.gds``
     - ``build/haro_rast/final.gds``
     - ``make BLOCK=NAME gds``
   * - DEF
     - ``build/rast_tile/final.def``
     - ``build/haro_rast/final.def``
     - ``make BLOCK=NAME final``
   * - netlist
     - ``build/rast_tile/final.v``
     - ``build/haro_rast/final.v``
     - ``make BLOCK=NAME final``
   * - SPEF
     - ``build/rast_tile/final.spef``
     - ``build/haro_rast/final.spef``
     - ``make BLOCK=NAME final``
   * - LEF
     - ``build/rast_tile/abstract/rast_tile.lef``
     - ``build/haro_rast/abstract/haro_rast.lef``
     - ``make tile-views``, ``make top-views``
   * - Liberty
     - ``build/rast_tile/abstract/rast_tile_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``build/haro_rast/abstract/haro_rast_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``make tile-views``, ``make top-views``
   * - SDC
     - ``constraints/rast_tile/func.sdc``, ``shift.sdc``
     - ``constraints/haro_rast/func.sdc``, ``shift.sdc``
     - in the checkout

The top's GDS holds the tiles' layouts but not the SRAMs', for which the kit has abstract views
only. Each Liberty view is written in a session of its own corner, so no view carries another corner's delays, and without the SDC's driving cells, which
the top counts with its own drivers. The tile's LEF leaves the band of M6 over its middle third open
for the top's buses.

Every SDC file of both levels reads the sign-off installation's ``sdc.tcl`` for the procedure
``at_mean_arrival``. You need that file, or a procedure of the same name and result, to read them.

Clocks and port budgets
-----------------------

``core_clk`` and ``apb_clk`` are asynchronous to each other, and their frequencies in each mode, the
uncertainty and the on-chip variation are in the specification (section Clocks). Every budget below
is counted from the mean arrival of its clock at the macro's own registers, as if your register at
the other end were clocked at that moment. Your clock tree must therefore balance your registers
against the macro's insertion delay. Each input is timed as driven by a BUFx4_ASAP7_75t_R and each
output with a load of 5 fF. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 21 21

   * - ports
     - edge
     - clock
     - functional, delay outside
     - scan shift, delay outside
   * - ``splat_in_valid``, ``_first``, ``_last``, ``_data``, in
     - west
     - ``core_clk``
     - 450 ps
     - 2 ns
   * - ``splat_in_ready``, out
     - west
     - ``core_clk``
     - 450 ps
     - 2 ns
   * - ``result_ready``, in
     - east
     - ``core_clk``
     - 400 ps
     - 2 ns
   * - ``result_valid``, ``_last``, ``_data``, out
     - east
     - ``core_clk``
     - 400 ps
     - 2 ns
   * - ``apb_p*``, in and out
     - south
     - ``apb_clk``
     - 5 ns
     - 5 ns
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - ``core_clk``
     - 250 ps
     - 2 ns
   * - ``scan_in[16]``, ``scan_out[16]``
     - south
     - ``apb_clk``
     - 250 ps
     - 2 ns

An input delay is the part of the cycle that your logic may use before the pin, and an output delay
the part that your logic needs after it. In functional mode the scan ports are held, and their
budgets only keep the paths timed.

The sign-off run of the top measured these mean arrivals at the top's registers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - clock
     - slow corner
     - typical corner
     - fast corner
   * - ``core_clk``
     - 316 ps
     - 240 ps
     - 197 ps
   * - ``apb_clk``
     - 73 ps
     - 54 ps
     - 43 ps

The port registers of ``apb_clk`` are clocked within 2 ps of its mean arrival, and those of
``core_clk`` within the port skew that the floorplan and power plan gives (section Clocks).

Resets
------

``core_rst_n`` and ``apb_rst_n`` enter on the south edge. Both are asynchronous and active low, and
each passes a three-stage synchronizer in its own domain, so you need not time either against a
clock. The path from each reset pin to its first synchronizer stage is bounded to one ``core_clk``
period and has no hold check. The minimum length of each reset, and what each does at the ports
while it is asserted and after it ends, are in the interface description (section Resets). Both
clocks must run while either reset is asserted. Before you reset the core or stop ``core_clk``,
clear ``CTRL.ENABLE`` and wait for ``STATUS.STOPPED`` (the interface description, section Registers).

Power
-----

The macro has one supply pair, ``VDD`` and ``VSS``. Its pins are the M9 straps, which run north to
south across the whole die. The drop analysis assumes the bump pattern and feed points given in the
floorplan and power plan (section Power). Your bumps should match that pattern, since the top's
share of the drop holds only for that feed.

The sign-off run of the top measured 109.5 mW for the whole macro at the typical corner, with the
activity of the testbench's sustained workload. It counts each tile at the 9.00 mW that the sign-off
run of the tile measured, and each SRAM from its typical-only view and the power that the
specification gives it (section Memories), so the figure is an estimate. The drop on each rail is in
the floorplan and power plan (section Drop budget and bumps).

Scan
----

The macro has 17 scan chains between ``scan_in[16:0]`` and ``scan_out[16:0]`` on the south edge.
Chains 0 to 15 are on ``core_clk`` and each passes through two of the tiles' chains. Chain 16 holds
the APB domain on ``apb_clk``. In shift mode you hold ``scan_en`` at 1 and run both clocks as the
specification gives (section Test), and in functional mode you tie ``scan_en`` to 0.

Every scan flop of the kit has only an inverted output, so a chain of odd length delivers its input
inverted at its output (the interface description, section Scan). Each tile chain has an even
length (the floorplan and power plan, section Scan chains) and delivers its input as sent. The
polarity of each top chain follows from its length, which ``make scan-check BLOCK=haro_rast`` prints
with the polarity for every chain of the final netlist.

Threshold voltages
------------------

At every level, SLVT cells may be at most 32% of the cells and RVT cells must be at least 35%, to meet
the standby leakage budget. Synthesis maps to RVT and LVT only, and timing repair alone may add SLVT.
The flow's count leaves out taps, fill and decaps, and the top's count leaves out the tiles and SRAMs,
which are macros. Both rows are from the layouts that were signed off.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - level
     - RVT
     - LVT
     - SLVT
     - cells
   * - tile, after Vt recovery, run rast_tile-5
     - 84.7%
     - 14.8%
     - 0.5%
     - 19,557
   * - top's own cells, on the layout of the sign-off run of the top
     - 98.7%
     - 1.3%
     - 0.0% (6 cells)
     - 14,461

``make vt-shares BLOCK=NAME VT_STAGE=STAGE`` counts them on a stage's database.

What has been run
-----------------

Both levels passed the sign-off command: the tile in the sign-off run of the tile, on the layout of run
rast_tile-5, and the top in the sign-off run of the top, on the layout of run haro_rast-5. Run
haro_rast-5 also times the top and the tiles flat. The runs before them are recorded under their names
in ``runs/``. The top's SRAM figures rest on a typical-only model and are estimates.
