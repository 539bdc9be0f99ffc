Haro-RAST integration notes
===========================

Haro-RAST is delivered as one hard macro, ``haro_rast``, which holds eight placed copies of the
hardened pixel tile ``rast_tile`` and six SRAM macros. You place the macro as a whole, feed it two
clocks, two resets and one supply pair, and connect its three interfaces and its scan ports: the
splat input on the west edge, the results on the east edge, and the APB registers and scan ports on
the south edge. Its ports and their behaviour are in the interface description, and its size, pin
edges and layers in the floorplan and power plan (sections Top and Power).

Release 1.1
-----------

Release 1.1 changes one register: ``CTRL.ENABLE`` is 0 after an APB reset, where release 1.0 sets it
to 1. The block takes no bin until software writes 1 to ``ENABLE``, so bring it up in this order:
release both resets, set up the frame writer, then write ``ENABLE``. The latency from that write to
``splat_in_ready``, and what each reset alone does to ``ENABLE``, are in the interface description
(sections Splat input, Requests that meet and Release 1.0 differs). Software that writes ``ENABLE``
after every reset runs on both releases.

The change was made as a functional ECO on release 1.0's routed top (``make eco``), so the top of
release 1.1 is release 1.0's layout with six cells added and three removed beside the APB pins on the
south edge, and 19 nets routed again. No other cell moved or changed size, and the ports, pins,
outline, clock tree and supply grid are release 1.0's. The tile did not change.

.. image:: images/haro_rast_eco.png
   :width: 480
   :alt: The south-west corner of release 1.1's top, with the ECO's six cells in a black box

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - in release 1.1
   * - ``rast_tile`` views
     - release 1.0's, unchanged
   * - ``haro_rast.gds``, ``haro_rast.v``, ``haro_rast_*.spef``
     - new, from the ECO's layout and its sign-off run
   * - ``haro_rast.lef``
     - the same pins and outline; obstructions differ only where wires were routed again
   * - ``haro_rast_*.lib``
     - written again from the ECO's layout; every arc's values equal release 1.0's, and only the first
       breakpoint of some table templates moved (0.2556 to 0.2542)
   * - ``haro_rast_func.sdc``, ``haro_rast_shift.sdc``
     - resolved again on the ECO's layout

``make handoff`` writes release 1.1's top in ``build/handoff/release-1.1/haro_rast``, beside release
1.0's folders, and ``build/handoff/release-1.1/rast_tile`` links release 1.0's tile folder.

Views
-----

``make handoff`` gathers the views of both levels in ``build/handoff``, one folder for each level
(``rast_tile`` and ``haro_rast``), with a README that names the commit and the sign-off runs they come
from. The folder holds everything you need to place and time either level, apart from the kit's own
files.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - file
     - use
     - made by
   * - ``NAME.gds``
     - layout, for the chip's GDS merge, DRC and LVS
     - the level's final layout (``make BLOCK=NAME gds``)
   * - ``NAME.lef``
     - abstract, for floorplanning and routing over and to the macro
     - the abstract step on the final layout, with the slow view (``make tile-views``, ``make top-views``)
   * - ``NAME_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing of the macro as a block, one file for each corner
     - the abstract step, one session for each corner
   * - ``NAME.v``
     - netlist of the final layout, for gate-level simulation, equivalence and flat timing
     - the level's final stage (``make BLOCK=NAME final``)
   * - ``NAME_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the final layout at each corner, for timing with the netlist
     - the extraction of the level's sign-off run
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - constraints of each mode, with every value resolved
     - ``scripts/handoff_sdc.tcl`` on the final layout, with the sign-off run's parasitics

The top's GDS holds the tiles' layouts but not the SRAMs', for which the kit has abstract views only.
Each Liberty view is written in a session of its own corner, so no view carries another corner's
delays, and without the SDC's driving cells, which the parent counts with its own drivers. The
tile's LEF leaves the band of M6 over its middle third open for the top's buses. The kit has one set
of RC rules, so the three SPEF files of a level hold the same parasitics.

The hand-off does not copy the kit's files. You take them from the ASAP7 platform of the flow
scripts (``$FLOW_HOME/platforms/asap7``, with ``FLOW_HOME`` at ``/opt/orfs/flow`` by default).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - view
     - file in the platform
   * - SRAM ``fakeram_256x128``, LEF
     - ``lef/fakeram_256x128.lef``
   * - SRAM ``fakeram_256x128``, Liberty (typical only)
     - ``lib/NLDM/fakeram_256x128.lib``
   * - standard cells, Liberty at each corner
     - ``lib/NLDM/asap7sc7p5t_GROUP_VT_CORNER_nldm_*.lib*`` (RVT, LVT and SLVT)
   * - standard cells, LEF and GDS
     - ``lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef``, ``gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds``
   * - technology LEF
     - ``lef/asap7_tech_1x_201209.lef``

The SRAM's Liberty gives typical figures only, and the same file serves every corner. The top's
constraints derate its cells by 10% early and late instead of the 5% of every other cell, so every
figure of a path through an SRAM is an estimate.

Constraints
~~~~~~~~~~~

The project's own constraints (``constraints/NAME/``) count each port budget from the mean arrival
of its clock at the registers, which they ask from a procedure of the sign-off installation, and the
tile's read a second file by a path in the checkout. The hand-off files need neither. Their port
delays are plain numbers, and each counts from its clock's arrival at one named register clock pin,
the reference pin. The sign-off installation's procedure chose it on the final layout, with the
sign-off parasitics, as the register nearest the mean arrival at all three corners at once. The
head of each file gives the mean arrival and the reference pin's arrival at each corner, and the
script and commit that wrote it. Times are in ps and capacitances in fF. The files also carry the
levels' electrical limits: a data transition of 160 ps, a clock-path transition of 75 ps and a fanout
of 32, at every corner (the floorplan and power plan, section Electrical limits).

A reference pin lies inside the level, so it serves when you time the level from its netlist and
SPEF. When you use a Liberty view instead, read the budgets of the next section and count them from
the mean arrival given there. The sign-off run picks the nearest register at each corner apart, so
its port paths can differ from the hand-off's by the gap between the two pins, which was at most 1 ps
in the check below.

Timing the views
~~~~~~~~~~~~~~~~

To time a level in OpenSTA or another timer of the same commands, read the kit's standard-cell
Liberty of one corner, the SRAM's Liberty and, for the top, the tile's Liberty of that corner. Then
link ``NAME.v``, read ``NAME_MODE.sdc`` and read ``NAME_CORNER.spef``. The kit's fill, decap and tap
cells have no Liberty and stay black boxes, which is harmless since they have no signal pins.

The kit's clock gates need one change for the shift mode. Their Liberty conditions a falling arc from
``CLK`` to ``GCLK`` on ``(ENA) + (!ENA * SE)``. With ``scan_en`` held at 1 that condition is always
true, and OpenSTA then drops the gate's unconditioned arc, which carries the rising edge, so every
gated register loses its clock. Delete that ``when`` line from the ``combinational_fall`` groups of
the ``ICG`` cells in a copy of the kit's ``SEQ`` Liberty files. The sign-off run's timer reads the
kit's files with the same change, and ``scripts/check_handoff.tcl`` makes such a copy.

``make check-handoff`` rebuilds the hand-off, then times each level from the hand-off folder and the
kit alone, in a clean OpenSTA session for each mode and corner. It fails on a view that is missing or
cannot be read, on a constraints file that reads another file or names a pin that does not exist, on
a loaded net without parasitics, on a Liberty or LEF view that lacks one of the netlist's ports, and
where a setup or hold WNS lies more than 3 ps from the sign-off run's figure. ``make test-check-handoff``
shows it failing on four damaged copies of the hand-off (``tests/cases/handoff_*.tcl``): a SPEF
removed, the tile's slow Liberty cut short, the project's own constraints in place of the resolved
ones, and an input budget widened by 50 ps.

The check in the release run of release 1.0 (commit 0f6fea8) compared the hand-off with both levels'
sign-off runs of the same release run. Every figure is in ps, and no figure lies more than 0.7 ps
from sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 16 16

   * - level and mode
     - corner
     - setup WNS
     - sign-off
     - hold WNS
     - sign-off
   * - tile, functional
     - SS
     - 27.27
     - 27.41
     - 21.96
     - 21.95
   * -
     - TT
     - 154.46
     - 154.66
     - 13.07
     - 13.07
   * -
     - FF
     - 220.05
     - 220.74
     - 8.07
     - 8.39
   * - tile, scan shift
     - SS
     - 9027.27
     - 9027.41
     - 21.96
     - 21.95
   * -
     - TT
     - 9154.46
     - 9154.66
     - 13.07
     - 13.07
   * -
     - FF
     - 9220.05
     - 9220.74
     - 8.07
     - 8.39
   * - top, functional
     - SS
     - 37.78
     - 37.78
     - 47.44
     - 47.44
   * -
     - TT
     - 219.43
     - 219.93
     - 26.50
     - 26.50
   * -
     - FF
     - 292.76
     - 293.12
     - 14.32
     - 14.32
   * - top, scan shift
     - SS
     - 546.77
     - 546.77
     - 47.44
     - 47.44
   * -
     - TT
     - 688.66
     - 688.66
     - 26.50
     - 26.50
   * -
     - FF
     - 765.87
     - 765.87
     - 14.32
     - 14.32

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
budgets only keep the paths timed. Every port of the tile has a budget of 550 ps in both modes,
counted from the tile's own mean arrival, which leaves 450 ps of each cycle to the top.

The insertion delay that you balance against is the mean arrival of each clock at the level's own
registers, macros and clock gates left out. The top's SRAMs and tiles are clocked from the same tree
and are balanced against these registers. The hand-off script measured these arrivals, with the
reference pins that the hand-off constraints name, on the layouts of the release run with the
parasitics of its sign-off runs. The sign-off runs measured the same means to within 0.2 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 34 17 17 16

   * - clock
     - arrival
     - slow corner
     - typical corner
     - fast corner
   * - top ``core_clk``
     - mean at the top's registers
     - 320.1 ps
     - 243.0 ps
     - 199.9 ps
   * -
     - at ``u_res_collect.write_data_q[36]$_DFF_P_/CLK``
     - 320.1 ps
     - 243.6 ps
     - 200.6 ps
   * - top ``apb_clk``
     - mean at the top's registers
     - 83.1 ps
     - 61.1 ps
     - 49.3 ps
   * -
     - at ``u_apb_regs.count_bit[0].u_sync.stage1$_DFF_P_/CLK``
     - 83.0 ps
     - 61.1 ps
     - 49.3 ps
   * - tile ``core_clk``
     - mean at the tile's registers
     - 153.4 ps
     - 113.3 ps
     - 91.5 ps
   * -
     - at ``u_composite.g_pixel[3].stored_normal[1][22]$_DFF_P_/CLK``
     - 153.5 ps
     - 113.5 ps
     - 91.6 ps

In the release run the port registers of ``apb_clk`` were clocked within 1.5 ps of its mean arrival
at every corner, those of the top's ``core_clk`` within 9.0 ps, and the tile's within 3.5 ps.

Resets
------

``core_rst_n`` and ``apb_rst_n`` enter on the south edge. Both are asynchronous and active low, and
each passes a three-stage synchronizer in its own domain, so you need not time either against a
clock. The path from each reset pin to its first synchronizer stage is bounded to one ``core_clk``
period and has no hold check. The minimum length of each reset, and what each does at the ports
while it is asserted and after it ends, are in the interface description (section Resets). Both
clocks must run while either reset is asserted. Before you reset the core or stop ``core_clk``,
clear ``CTRL.ENABLE`` and wait for ``STATUS.STOPPED`` (the interface description, section Registers).
In release 1.1 an APB reset clears ``ENABLE``, so software writes it to 1 after every APB reset.

Power
-----

Each level has one supply pair, ``VDD`` and ``VSS``, and its supply pins are its top straps.

.. list-table::
   :header-rows: 1
   :widths: 14 12 54 20

   * - level
     - layer
     - supply pins
     - width and pitch
   * - top
     - M9
     - 68 straps of each rail, north to south over the whole die height, VDD and VSS alternating
       1.0 um apart, the first VSS strap centred at x = 2.08 um and the first VDD strap at 4.68 um
     - 1.6 um, 5.2 um for each rail
   * - tile
     - M6
     - 14 straps of each rail, east to west across the tile, VDD and VSS 0.096 um apart, seven
       below and seven above the band over the middle third, which has none
     - 0.288 um, 5.4 um for each rail

The top joins each tile's M6 straps to M8 through thin M7 stripes and carries its current on M8 and
M9. The floorplan and power plan gives every layer of both grids (section Power).

The top's drop analysis assumes bumps on a 50 um pitch for each rail, with a 16 um square pad.
Each pad feeds the grid at points 4 um apart along every M9 strap of its rail under the pad. The VSS
pattern is offset by half a pitch from the VDD pattern in both directions, and only pads that lie
wholly on the die count, which gives 28 bumps of each rail. Your bumps should match this pattern,
since the top's share of the drop holds only for this feed. ``make power-sources`` writes the feed
points from the top's grid, and they stand under ``[power]`` in ``signoff/haro_rast.toml``.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - rail
     - pad centres, x (um)
     - pad centres, y (um)
   * - VDD
     - 14.97 + 50 i, for i from 0 to 6
     - 56.84 + 50 j, for j from 0 to 3
   * - VSS
     - 39.97 + 50 i, for i from 0 to 6
     - 31.84 + 50 j, for j from 0 to 3

With this feed the release run read a static drop of 1.32% on VDD and 1.00% on VSS at the top, and
0.80% on VDD and 0.79% on VSS in the tile. The drops of the two levels add, and the
specification's 3% per rail is shared out as 1% for the tile and 2% for the top (the floorplan and
power plan, section Drop budget and bumps).

The release run measured 113.9 mW for the whole macro at the typical corner, with the activity of
the testbench's sustained workload (``+test=workload``, 33,738 ns, functional mode, no glitch power).
It counts each tile at the 9.54 mW of the tile's own run, each SRAM at the 2.83 mW of its
typical-only view, and then adds the 2.5 mW per SRAM that the sign-off limits give for the drop
analysis, so each SRAM is counted twice. Counted once, the macro draws 98.9 mW on this workload: 76.3
mW in the tiles, 17.0 mW in the SRAMs and 5.6 mW in the top's own cells, of which 1.3 mW is its clock
tree. Take 98.9 mW as the estimate, since the SRAMs' figures rest on a stand-in view. The breakdown is
in ``runs/power-breakdown.rst``. The drop analysis sees the higher figure, so its result is on the
safe side.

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
   * - tile, after Vt recovery, release run
     - 86.6%
     - 11.1%
     - 2.4%
     - 21,497
   * - top's own cells, after Vt recovery, release run
     - 98.5%
     - 1.3%
     - 0.1% (18 cells)
     - 14,917

``make vt-shares BLOCK=NAME VT_STAGE=STAGE`` counts them on a stage's database.

Rebuilding the views
--------------------

Every view is rebuilt by ``make`` from the checkout and the installed tools. A layout and its sign-off
run must come first, since the hand-off takes its parasitics from the sign-off run and refuses a run
that timed another layout or other tile views.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - command
     - what it rebuilds
   * - ``make BLOCK=rast_tile final gds``
     - the tile's layout, DEF, netlist and GDS
   * - ``make tile-views``
     - the tile's LEF and its Liberty views at the three corners
   * - ``make BLOCK=haro_rast final gds``
     - the top's layout, DEF, netlist and GDS, with the tile's views
   * - ``make top-views``
     - the top's LEF and its Liberty views at the three corners
   * - ``make signoff``
     - both levels, then the sign-off run of each level in ``build/signoff/NAME`` with its
       parasitics at each corner, then the project's own checks
   * - ``make eco``
     - release 1.0's layouts, then release 1.1's top in ``build/haro_rast_eco``: the patched copy, the
       changed RTL's netlist, the ECO on release 1.0's final top, its DEF, netlist and GDS
   * - ``make handoff``
     - the resolved constraints in ``build/handoff-sdc``, then the hand-off folder, then release 1.1's top
       views and folder (``build/handoff/release-1.1``)
   * - ``make check-handoff``
     - the hand-off, then its check against the sign-off runs
   * - ``make test-check-handoff``
     - the hand-off, then the check on each damaged copy, which must fail

``make handoff`` takes each level's parasitics from ``build/signoff/NAME``. To take them from a
sign-off run kept under another name, give its folder as ``HANDOFF_TILE_SIGNOFF=DIR`` or
``HANDOFF_TOP_SIGNOFF=DIR``. The check reads its figures from the same folders.

What has been run
-----------------

Release 1.1 was built and judged from a clean checkout of commit e879525 with an empty build folder
(``runs/release-1.1.rst``). Release 1.0's tile and top, the tile under the release 1.1 testbench and
release 1.1's top all passed the sign-off command at the release bars, the project's own checks passed
on both tops, and both hand-off folders were written and checked, every figure within 0.7 ps of
sign-off's. The paragraph below describes release 1.0's own release run.

Both levels passed the sign-off command at the release bars in the release run of release 1.0,
from a clean checkout of commit 0f6fea8 with an empty build folder (``runs/release-1.0.rst``), on the
layouts of runs rast_tile-6 and haro_rast-6. The same run timed the top and the tiles flat, and
wrote and checked the hand-off views above. The runs before them are recorded under their names in
``runs/``. The top's SRAM figures rest on a typical-only model and are estimates.

The check reads the GDS only to see that it is there, and compares only the pin names of the LEF
and Liberty views with the netlist's ports.
