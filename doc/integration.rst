Haro-RAST integration notes
===========================

Haro-RAST is delivered as one hard macro, ``haro_rast``, which holds eight placed copies of the
hardened pixel tile ``rast_tile`` and six SRAM macros. From release 3.0 a compact part of the same
macro, with four SRAMs in a narrower outline, is delivered beside it (section Release 3.0). You place the macro as a whole, feed it two
clocks, two resets and one supply pair, and connect its three interfaces and its scan ports: the
splat input on the west edge, the results on the east edge, and the APB registers and scan ports on
the south edge. Its ports and their behaviour are in the interface description, and its size, pin
edges and layers in the floorplan and power plan (sections Top and Power).

Release 3.0: the compact part
-----------------------------

Release 3.0 builds two parts from one commit. The standard part, the macro ``haro_rast`` described
below, is release 2.4's, unchanged: its final layouts equal release 2.4's by the sha256 of their DEF.
The compact part, Haro-RAST C, is a second macro for a narrower slot, with the same function, clock,
tile, ports, pin order, edges and port budgets. Its list buffers are one ``fakeram7_256x256`` per bin
in place of two ``fakeram_256x128``, so it holds four SRAMs, and its outline is 330.588 x 238.68 um
(the floorplan and power plan, section Compact part). Both macros carry the cell name ``haro_rast``
and ``ID.REVISION`` 0x23, so software and the chip's netlist cannot tell them apart; the chip's own ID
tells software which part it has.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - standard part (``haro_rast``)
     - compact part (``haro_rast_c``)
   * - outline
     - 354.942 x 238.68 um, 84,718 um2
     - 330.588 x 238.68 um, 78,905 um2
   * - cell, ports, pin order, edges, layers, port budgets
     - ``haro_rast``, release 2.2's
     - the same
   * - pin places
     - release 1.1's table (``flow/haro_rast/pins_release_1.1.tcl``)
     - its own table (``flow/haro_rast_c/pins.tcl``): the south pins 10.368 um further west with
       the array, the APB pins at x 52.0 to 56.9 um, the east pins 24.354 um further west with the
       east edge, and each bus pin between its SRAMs' pins
   * - SRAM macros
     - six ``fakeram_256x128``
     - two ``fakeram7_256x256`` (list buffers) and two ``fakeram_256x128`` (result buffers)
   * - tiles
     - eight ``rast_tile``, release 2.4's
     - the same eight, in the same array and channels
   * - supply bumps (section Power)
     - 28 a rail
     - 24 a rail
   * - scan chains (section Scan)
     - ``flow/haro_rast/scan_chains.txt``
     - ``flow/haro_rast_c/scan_chains.txt``: the same lengths and polarities, stitched by place on
       its own floorplan
   * - mean ``core_clk`` insertion at the top's registers, SS and FF
     - 347.3 ps and 221.1 ps
     - 349.9 ps and 220.1 ps
   * - power at TT on the workload, as sign-off counts it
     - 109.6 mW (locked goal at most 120 mW)
     - 108.4 mW (locked goal at most 112 mW); 109.59 mW with the list macros' view figures doubled
   * - hand-off
     - ``build/handoff/haro_rast``
     - ``build/handoff/haro_rast_c``, files ``haro_rast_c.*``

The two parts' views carry the same cell and ports, so a view of one part links silently in place of
the other's. Each part needs its own views, parasitics, constraints and test program. The chain
tables give both parts 16 core chains of 2,032 or 2,033 flops and an APB chain of 80, but the order
of the flops in each chain follows each part's own layout, so a test program generated for one part
fails on the other. Take each part's files from its own hand-off folder, and check them by the sha256
of the table below, which ``make handoff-sums`` wrote from the hand-off of release 3.0's release run.
A GDS file carries the time that it was written, so a rebuild gives its GDS files other sums; the
compact part's netlist and slow view in the working build equal the release run's by sha256.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - part
     - file
     - sha256
   * - rast_tile
     - ``rast_tile.gds``
     - ``4190c7d838a3cf49ace5c343ccc351ae4e277c279b2bea2770a6905196889a95``
   * - rast_tile
     - ``rast_tile.lef``
     - ``51f5c737e5c9219d3124f28cf23b35e64f8ba10be1424c2279862d484550da0e``
   * - rast_tile
     - ``rast_tile_ss.lib``
     - ``8d70302c198adb76ccd44f2489dfe5498abb2c0dd8d94710b2d1fa88fb80c3ec``
   * - rast_tile
     - ``rast_tile_tt.lib``
     - ``70c38ca1578e27b9ca09356c099d6d279bbcd8b73b9e98a009cf83bafe11fb44``
   * - rast_tile
     - ``rast_tile_ff.lib``
     - ``f9a916f2dd63c4b874973d35fe376da0e8a3d0d2331502211f19eff159f7f2aa``
   * - rast_tile
     - ``rast_tile.v``
     - ``0cf635f62e69481b1568d0e6344793e5c70e525f241eb631c2d2e023516a2fed``
   * - rast_tile
     - ``rast_tile_ss.spef``
     - ``a98c4f6169a7b8443929831ab65b2d14e62cd706ced8dda9c16c0259abd3977f``
   * - rast_tile
     - ``rast_tile_tt.spef``
     - ``a98c4f6169a7b8443929831ab65b2d14e62cd706ced8dda9c16c0259abd3977f``
   * - rast_tile
     - ``rast_tile_ff.spef``
     - ``a98c4f6169a7b8443929831ab65b2d14e62cd706ced8dda9c16c0259abd3977f``
   * - rast_tile
     - ``rast_tile_func.sdc``
     - ``3222462e5e0dd5c96bfa96199fb5cfcaa3c18c48369a6d6837b2243ba3b1c7ed``
   * - rast_tile
     - ``rast_tile_shift.sdc``
     - ``cd58f4b789648a9a7411d4ac304326313641d311c3eb0d44843271d759e6edcb``
   * - haro_rast
     - ``haro_rast.gds``
     - ``8bf006c8a72a6c2f7c81ceb9d153e03ab789465563c31a70c2a477e1f587e4ec``
   * - haro_rast
     - ``haro_rast.lef``
     - ``4b96cf8f2647dcffcc397c4a75387802e1baa21b7614873415ff1b7d6fba48c2``
   * - haro_rast
     - ``haro_rast_ss.lib``
     - ``56d70922dc6bd29ce5a5b1c013e2e2aaf2793b2db2249b765aeaf6fe6edf8e07``
   * - haro_rast
     - ``haro_rast_tt.lib``
     - ``b5743e2a5b27b94d717188504e5c404fa0230f0fd5120cb6b298eed0d2c812c4``
   * - haro_rast
     - ``haro_rast_ff.lib``
     - ``917ee9bba6a2e626f105c691a3152cbd5c29a0f586adaaed971790a7fb9d71cb``
   * - haro_rast
     - ``haro_rast.v``
     - ``ed2235aa5ef7f877c11edf4d3ebf87d89a56d31a4a95608b3cc8b4eb008271e5``
   * - haro_rast
     - ``haro_rast_ss.spef``
     - ``05002999fd51e43a94b1d386d112f0d1d949702eaf4d869d1838a14c8deb5545``
   * - haro_rast
     - ``haro_rast_tt.spef``
     - ``05002999fd51e43a94b1d386d112f0d1d949702eaf4d869d1838a14c8deb5545``
   * - haro_rast
     - ``haro_rast_ff.spef``
     - ``05002999fd51e43a94b1d386d112f0d1d949702eaf4d869d1838a14c8deb5545``
   * - haro_rast
     - ``haro_rast_func.sdc``
     - ``9e51f8fd2c591008405943a222ca67a70e0ea6bb94bfa58577adbca673023d9a``
   * - haro_rast
     - ``haro_rast_shift.sdc``
     - ``e79be9b1c275f8b7c653b78e586b4cfa5686621a9e323dc358777a17979f8f60``
   * - haro_rast_c
     - ``haro_rast_c.gds``
     - ``3cb3f5570176c406bbea2f9214a100bfe51de10d484a4b1ba8b1a4edfe976883``
   * - haro_rast_c
     - ``haro_rast_c.lef``
     - ``63e14cd029da84fe80075e6870d9095904a3aaff075e7277bcde336800f79e86``
   * - haro_rast_c
     - ``haro_rast_c_ss.lib``
     - ``d7761264877716af1039415993e2f2a5762b524218bd873e8ffd5cfd40ac428a``
   * - haro_rast_c
     - ``haro_rast_c_tt.lib``
     - ``72bb493ba4a6fce491f05cce0d2671d62c6b1e41bef9771225f8a484dc2685ce``
   * - haro_rast_c
     - ``haro_rast_c_ff.lib``
     - ``24fed9d9bde403d3d455698c0790b6dee5eac7389c38535d1f02ce1cd9ec3eef``
   * - haro_rast_c
     - ``haro_rast_c.v``
     - ``d196a11efd332b22e317f7a65fba71e8cb070c826d861c09a72ac139aa9d0bfa``
   * - haro_rast_c
     - ``haro_rast_c_ss.spef``
     - ``da9326a82e9dd3f5f798910832db58943ffd02a1272b13ecb8a9a438e1cbec39``
   * - haro_rast_c
     - ``haro_rast_c_tt.spef``
     - ``da9326a82e9dd3f5f798910832db58943ffd02a1272b13ecb8a9a438e1cbec39``
   * - haro_rast_c
     - ``haro_rast_c_ff.spef``
     - ``da9326a82e9dd3f5f798910832db58943ffd02a1272b13ecb8a9a438e1cbec39``
   * - haro_rast_c
     - ``haro_rast_c_func.sdc``
     - ``6c9435af11e43482a399b732154e1a8f80bdca593989c747d80e5fef265c4eec``
   * - haro_rast_c
     - ``haro_rast_c_shift.sdc``
     - ``8a580166088d9eaa09e6ccaea807fa0a9841015216ca8fff420fc0c1ae456eb4``

The compact part's SRAMs are derated as the standard part's, by one pattern over both masters
(section Views). Its power counts the list macros by their view, which gives the 256x256 macro the
256x128 macro's energy per access and leakage; with those figures doubled, as a real 256-bit access
would cost, the compact part draws 109.589 mW, against release 2.4's 109.592 mW (section Power).

Release 2.4
-----------

Release 2.4 brings down the macro's power on the sustained workload at the same clock. Its outline,
ports, pins, pin order, port budgets, supply pins, electrical limits and function are release
2.3's, every result leaves in the same value and cycle, and ``ID.REVISION`` still reads 0x23, since
no register or port changes. The RTL of both levels changes where the power is spent, and both levels are laid
out again, so the chip takes release 2.4 as a new layout of the macro, with new base layers at both
levels, not as a metal-only change. What changed for you is below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 2.3
     - release 2.4
   * - ``ID.REVISION``, registers, ports, function
     - 0x23
     - the same
   * - outline, pins, pin order, port budgets, supply pins
     - release 2.2's
     - the same
   * - base layers, cells
     - laid out again, tile and top
     - laid out again, tile and top
   * - SRAM clocks
     - every cycle
     - gated in each SRAM's wrapper by its chip enable, with ``scan_en`` as test enable
   * - record broadcast across the array
     - loaded in every cycle
     - held between records
   * - tile's data registers
     - loaded for every pair
     - held for a pair that contributes nothing
   * - scan chains (section Scan)
     - 17, release 2.3's stitch
     - 17, stitched again
   * - mean ``core_clk`` insertion at the top's registers, SS and FF
     - 336.6 ps and 211.6 ps
     - 347.3 ps and 221.1 ps
   * - power at TT on the workload, as sign-off counts it (section Power)
     - 139.7 mW
     - 109.6 mW (locked goal at most 120 mW); the tile 10.18 mW against 11.0 mW
   * - hand-off
     - ``make handoff`` at commit b8b1840
     - ``make handoff``, in ``build/handoff``

Both releases' insertion delays are the top's registers' mean in their release runs, as the clock
alignment measures it. The tiles' registers lie +1.6 to +7.3 ps from that mean at SS and -9.1 to
-0.8 ps at FF in release 2.4. The gates and the contribution gating are inside the macro, and none of them
is seen at a port. The specification describes them (sections Contribution gating, Memories and
Clock gates). In shift mode every clock gate is open, the SRAMs' included, since each has its test
enable on ``scan_en``.

Software cannot tell release 2.4 from release 2.3, since both read ``REVISION`` 0x23 and behave
alike at every port. The two differ in their layouts. The scan chains were stitched again on the new
layouts and the clock insertion delays moved, so release 2.4 needs its own test program, generated
from its chain table (section Scan), and its own views. A test program or views of release 2.3 fail
on a 2.4 part. The hand-off files below tell the releases apart, and the README of the hand-off
folder names the commit and the sign-off runs that they come from.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - what differs from release 2.3
   * - ``haro_rast.gds``, ``rast_tile.gds``
     - the new base layers of both levels
   * - ``haro_rast.lef``, ``rast_tile.lef``
     - the abstracts of the new layouts, with the same outlines and pins
   * - ``NAME_ss.lib``, ``_tt.lib``, ``_ff.lib`` of both levels
     - the timing views of the new layouts, among them the clock insertion of each level
   * - ``haro_rast.v``, ``rast_tile.v``
     - the netlists, with the clock gates and the new scan chains
   * - ``flow/haro_rast/scan_chains.txt`` in the checkout
     - the chain table of the final top, written by ``make scan-table``

The parasitics and resolved constraints of each level change with its layout as well, and each
constraints file names its own reference pin (section Constraints). Time release 2.4 only with
release 2.4's views and parasitics, and check them with ``make check-handoff``.

The tile's insertion delay moved with its new tree, so the top's tree aligns each tile's registers
with its own again, within 10 ps at SS and FF (section Known limitations). The drop analysis still
counts 3.0 mW for each SRAM at one access per cycle, so the drop figures stay on the safe side of
the gated SRAMs.

Release 2.3
-----------

Release 2.3 lays out the base layers of both levels again, so that what each level assumes of the
other holds in the views that sign-off and you read, and is judged by a check. Its outline, ports,
pins, pin order, power grid, port budgets, limits and function are release 2.2's. The top's LEF
keeps release 1.1's outline and 513 pins (``make check-pins``), and release 2.2's register fields
are now in the RTL itself, with ``REVISION`` reading 0x23. Because the base layers are new, the chip
takes release 2.3 as a new layout of the macro, not as a metal-only change. What changed for you is
below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 2.2
     - release 2.3
   * - ``ID.REVISION``
     - 0x22
     - 0x23
   * - ``ERROR.ACCESS_ERROR``
     - made in metal on spare cells
     - in the RTL, with the same behaviour
   * - base layers, cells
     - release 2.1's
     - laid out again, tile and top
   * - transition limit of each tile data input in the tile's views
     - the limit of the tile's first cell, about 160 ps
     - 55 ps, at every corner
   * - scan chains (section Scan)
     - 17, the APB chain 80 flops and inverting
     - 17, the APB chain 80 flops and not inverting
   * - spare cells (section Spare cells)
     - 1,880, the top's 280 in 14 clusters
     - 1,969, the top's 369 in 18 clusters and a group of 8 in the channel stage's channel
   * - each tile's clock offset from the top's registers (section Known limitations)
     - -9.1 to +32.1 ps at SS
     - -2.8 to +4.6 ps at SS and -9.3 to -1.3 ps at FF, checked against 10 ps
   * - hand-off
     - ``make handoff-eco`` at commit 96ce11c (section Earlier releases)
     - ``make handoff``, in ``build/handoff``

A driver tells release 2.3 from release 2.2 by ``REVISION`` (the interface description, section
Registers). The scan chains were stitched again, so generate a new test program from release 2.3's
chain table (section Scan). A program written for release 2.2 fails on the APB chain, whose output
is no longer inverted.

The tile's timing views now carry 55 ps as the transition limit of every data input (``rec_*``,
``pix_*``, ``rst_n``, ``res_ready`` and ``scan_in``), at every corner, and the tile is timed and
closed with each of them at 55 ps or slower (the floorplan and power plan, section Tile ports). The
top's sign-off judges every tile pin against that limit with its own extraction, and so does your
timer when you time the top from its netlist with the tile's views. The 45 ps of releases 2.1 and
2.2 stays the aim of the top's layout stages on the router's estimate.

Every unit of the top's own logic now has a spare cluster within 40 um of its centre, which ``make
spares`` checks. Release 2.2's change ran 61 um from the APB block to its cluster. The table gives
each unit's nearest cluster on release 2.3's final top (``make spares`` in its release run), with the
distance from the unit's centre in x plus y.

.. list-table::
   :header-rows: 1
   :widths: 24 12 22 20 22

   * - unit
     - cells
     - nearest cluster
     - distance (um)
     - cells within 40 um of a spare
   * - list buffers
     - 493
     - ``list_0_1``
     - 11.3
     - 100.0%
   * - splat input
     - 337
     - ``list_0_1``
     - 12.3
     - 99.4%
   * - bin scheduler
     - 207
     - ``scheduler_0_0``
     - 35.9
     - 99.0%
   * - feeder
     - 387
     - ``list_0_0``
     - 15.9
     - 100.0%
   * - channel stage
     - 116
     - ``stage_0_0``
     - 9.2
     - 82.8%
   * - result collector
     - 1,411
     - ``collector_0_0``
     - 5.7
     - 99.9%
   * - result output
     - 442
     - ``output_0_0``
     - 30.6
     - 99.3%
   * - APB block
     - 81
     - ``apb_0_0``
     - 21.7
     - 100.0%

The channel stage's cells lie along its 80 um fence, so 82.8% of them are within 40 um of a spare;
its group of eight sits at the fence's middle.

A unit's cells are its registers and the gates that keep its name, and a list buffer counts by the
cells that drive its SRAMs. Where release 2.3 stands on each of release 2.2's known limitations is in
section Known limitations.

Release 2.2
-----------

Release 2.2 adds a revision field and an access-error bit to the registers, made in metal alone on
release 2.1's spare cells, so that the chip can take it as a metal-only change of the macro. Its GDS
has release 2.1's base layers, with the same cells at the same places, and release 2.1's outline,
ports, pins, power grid and tile. Only metal and via shapes on M1 to M5 near the APB block changed.
What changed for you is below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 2.1
     - release 2.2
   * - ``ID`` bits 15:8
     - read 0
     - ``REVISION``, reads 0x22
   * - ``ERROR`` bit 1
     - reads 0 and ignores writes
     - ``ACCESS_ERROR``, set by an access that completes with ``apb_pslverr`` high and cleared by a
       write of 1
   * - ``apb_pwdata[1]``
     - not connected inside the macro
     - read by the write that clears ``ACCESS_ERROR``
   * - APB scan chain (section Scan)
     - release 2.1's
     - one flop longer, still inverting
   * - base layers, cells, outline, ports, pins, power grid, tile
     - release 2.1's
     - the same
   * - metal and via shapes
     - release 2.1's
     - changed on M1 to M5 near the APB block, the same on M6 to M9
   * - hand-off
     - ``make handoff``, in ``build/handoff``
     - ``make handoff-eco`` at commit 96ce11c, the 2.2 top beside release 2.1's tile (section Earlier
       releases)

The interface description gives both fields (section Registers) and what software written for
release 2.1 must allow for (section Release 2.1 differs). A driver tells release 2.2 from earlier
releases by a ``REVISION`` other than 0. The new bit is clocked by the ungated ``apb_clk``, so an
erroring access or a clear made while the core is held in reset acts as at any other time.
``apb_pwdata[1]`` now drives a spare buffer, so its pin carries that buffer's load.

The ECO stage of release 2.2's commit (its ``make eco``) made the change on release 2.1's routed
top. It put the new register on a spare flop of the cluster ``apb_0_0`` beside the APB block and the
change's gates on the same cluster's spares (section Spare cells). It routed only the changed nets,
on M2 to M5, with every other net held in place. Sign-off's frozen check compares the 2.2 top with
release 2.1's and holds unchanged its base layers, ports, pins, pin order and outline, and every
shape on M6 to M9 and V5 to V8. Its goals allow no cell added, removed, moved or resized.

Release 2.1
-----------

Release 2.1 lays out the base layers of both levels once more, so that a later functional fix can be
made in metal alone, and hands off a layout in which the router reports no fault. Its function,
clocks, ports, registers and limits are release 2.0's, and it drops into release 2.0's place: the same
outline of 354.942 x 238.680 um and the same 513 pins at the same places, layers and order (``make
check-pins`` passed on the top's LEF of the release run). What changed for you is below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 2.0
     - release 2.1
   * - function, ports, registers, outline, pins
     - release 1.1's, at 1.2 GHz
     - the same
   * - spare cells (section Spare cells)
     - none
     - 1,880, in clusters of 20 over the tiles and the top's own logic
   * - router faults in the handed-off layout
     - 8, at ``rec_data[55]`` of every tile, counted apart
     - none
   * - port budgets outside the macro and their reference
     - 450, 400 ps and 5 ns, from the top's registers
     - the same
   * - mean ``core_clk`` insertion at SS
     - 339.8 ps
     - 353.0 ps
   * - power at TT, each SRAM counted once
     - 119.0 mW
     - 122.5 mW
   * - static drop at the top, VDD
     - 1.53% (share 1.8%)
     - 1.65% (share 1.8%)
   * - static drop in the tile, VDD
     - 0.67% (share 1.2%)
     - 0.61% (share 1.2%)
   * - flat timing across both levels, setup at SS and hold at FF
     - +3.6 ps and +1.2 ps
     - +23.5 ps and +9.1 ps

The tiles' timing views changed with their layout, and the top's Liberty view with its own. The
macro's budgets still count from the top's own registers, and the flat check now counts them so too.
The tiles' own budgets were derived from the array (the floorplan and power plan, section Timing
budgets), which changes nothing at the macro's ports. The release 2.1 figures come from the
``--record`` sign-off runs on the layouts of runs rast_tile-10 and haro_rast-25, which the release run
of release 2.1 rebuilt from a clean checkout with the same figures (``runs/release-2.1.rst``). The power
counts each SRAM once, as in section Power.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade of the macro. It has release 1.1's function and drops into release
1.1's place in the chip's floorplan: the outline of 354.942 x 238.680 um, the same 513 pins at the
same places, on the same layers and in the same order, and the same supply pins and straps. ``make
check-pins`` compares the grade's top LEF with a table of release 1.1's, and it passed on the LEF of
both signed-off tops of the grade (the floorplan and power plan, section Pins of the 1.2 GHz grade).
``core_clk`` runs at 1.2 GHz (0.833 ns), and with it the timing, power and drop figures change.

The ports and registers are release 1.1's. ``CTRL.ENABLE`` is 0 after an APB reset, and the block
takes no bin until software writes 1 to ``ENABLE``, so bring it up in this order: release both resets,
set up the frame writer, then write ``ENABLE``. The latency from that write to ``splat_in_ready``, and
what each reset alone does to ``ENABLE``, are in the interface description (sections Splat input,
Requests that meet and Release 1.0 differs). Software that writes ``ENABLE`` after every reset runs on
every release. The collector registers each tile's result once more on its way to the output, so a
result beat can leave one cycle later than in release 1.1 for the same input. The interface leaves
that latency open (section Results).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 1.1
     - release 2.0
   * - ``core_clk``, functional
     - 1.0 GHz (1.000 ns)
     - 1.2 GHz (0.833 ns)
   * - ``core_clk`` in scan shift, ``apb_clk``
     - 100 MHz
     - 100 MHz
   * - outline, pins, supply pins
     - 354.942 x 238.680 um, 513 pins
     - the same, at the same places, layers and order
   * - ports and registers
     - ``CTRL.ENABLE`` resets to 0
     - the same
   * - port budgets outside the macro
     - splat input 450 ps, results 400 ps, APB 5 ns
     - the same
   * - mean ``core_clk`` insertion at SS
     - 320.1 ps
     - 339.8 ps
   * - power at TT, each SRAM counted once
     - 98.8 mW
     - 119.0 mW
   * - static drop at the top, VDD / VSS
     - 1.32% / 1.00% (share 2%)
     - 1.53% / 1.18% (share 1.8%)
   * - static drop in the tile, VDD / VSS
     - 0.80% / 0.79% (share 1%)
     - 0.67% / 0.65% (share 1.2%)
   * - pairs per second, 64-record bins
     - 7.9 G (988 per mille)
     - 9.48 G (988 per mille)
   * - pairs per second, 15-record bins
     - 7.4 G (929 per mille)
     - about 8.9 G (928 per mille)

The render target of the 1.2 GHz grade (two panels of 1,800 x 1,800 pixels at 90 Hz, 15 list entries
per pixel) needs 8.75 G pairs/s, which is 912 per mille of eight tiles at 1.2 GHz (the
specification, section Throughput and latency). The rates are counted in cycles by the testbench's
workload run on 16 bins of 64 records and by the short-list rate run on 16 bins of 15 records, both at
0.833 ns.

The release 2.0 figures come from the ``--record`` sign-off runs of the grade, ``rast_tile_1200`` on
the tile of the second run in ``runs/rast_tile-7-grade-placement.rst`` and ``haro_rast_1200`` on the
top of ``runs/haro_rast-7-grade-closure.rst`` rebuilt at commit f87951f, both SIGNOFF PASS (figures
recorded at commits 3220bc2 and aceb82e). The release run of release 2.0, a ``make signoff`` from
a clean checkout of commit aceb82e, rebuilt the same layouts and gave the same figures
(``runs/release-2.0.rst``). The release 1.1 figures come from its release run (commit e879525),
and the clock insertion from release 1.0's, whose clock tree release 1.1 keeps. Its power is that
run's 113.8 mW less the 15.0 mW that the sign-off command adds for the SRAMs at 1.0 GHz (section
Power).

Views
-----

``make handoff`` gathers the views of both levels in ``build/handoff``, one folder for each level
(``rast_tile`` and ``haro_rast``), with a README that names the commit and the sign-off runs they come
from. The folder holds everything you need to place and time either level, apart from the kit's own
files. Every view of release 2.0 is written from the grade's layouts.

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
     - timing of the macro as a block at 0.833 ns, one file for each corner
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
of RC rules, so the three SPEF files of a level hold the same parasitics. The tile keeps release
1.1's outline and supply pins, but its signal pins were placed again for the grade, so a tile view of
an earlier release does not fit the grade's top.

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
   * - SRAM ``fakeram7_256x256`` of the compact part, LEF
     - ``lef/fakeram7_256x256.lef``
   * - SRAM ``fakeram7_256x256`` of the compact part, Liberty (typical only)
     - ``lib/NLDM/fakeram7_256x256.lib``
   * - standard cells, Liberty at each corner
     - ``lib/NLDM/asap7sc7p5t_GROUP_VT_CORNER_nldm_*.lib*`` (RVT, LVT and SLVT)
   * - standard cells, LEF and GDS
     - ``lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef``, ``gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds``
   * - technology LEF
     - ``lef/asap7_tech_1x_201209.lef``

Each SRAM's Liberty gives typical figures only, and the same file serves every corner. The tops'
constraints derate every SRAM master (``*/fakeram*``) by 10% early and late instead of the 5% of
every other cell, so every figure of a path through an SRAM is an estimate.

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
its port paths can differ from the hand-off's by the gap between the two pins. On the grade's layouts
each reference pin lies within 0.5 ps of its mean arrival (section Clocks and port budgets).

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

In the release run of release 2.0 (commit aceb82e, ``runs/release-2.0.rst``) ``make
check-handoff`` passed, with every setup and hold WNS within 1.77 ps of sign-off's. The table gives
the sign-off figures that it compares with, which the release run and the ``--record`` runs gave
alike. Every figure is in ps.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - level and mode
     - corner
     - setup WNS
     - hold WNS
   * - tile, functional
     - SS
     - 28.0
     - 19.4
   * -
     - TT
     - 126.1
     - 12.0
   * -
     - FF
     - 177.4
     - 5.7
   * - tile, scan shift
     - SS
     - 9195.0
     - 19.4
   * -
     - TT
     - 9293.1
     - 12.0
   * -
     - FF
     - 9344.4
     - 5.7
   * - top, functional
     - SS
     - 18.1
     - 29.3
   * -
     - TT
     - 135.1
     - 15.7
   * -
     - FF
     - 177.6
     - 9.2
   * - top, scan shift
     - SS
     - 330.1
     - 29.3
   * -
     - TT
     - 496.9
     - 15.7
   * -
     - FF
     - 586.6
     - 9.2

Clocks and port budgets
-----------------------

``core_clk`` and ``apb_clk`` are asynchronous to each other, and their frequencies in each mode, the
uncertainty and the on-chip variation are in the specification (section Clocks). Every budget below
is counted from the mean arrival of its clock at the macro's own registers, as if your register at
the other end were clocked at that moment. Your clock tree must therefore balance your registers
against the macro's insertion delay.

The macro's own registers are the top's, outside the tiles. The tiles are hardened blocks with their
own budgets, and their registers count for neither the mean nor the reference pin. In release 2.0
they are clocked up to 26 ps ahead of the top's mean at the slow corner (the floorplan and power
plan, section Margins for later changes), so a mean over both levels would lie some 10 ps earlier.
The offsets of releases 2.1 and 2.2, and where release 2.3 holds them, are in section Known
limitations. The top's sign-off, the hand-off's constraints and timing views, and the project's flat
timing check all count the macro's budgets from the top's registers alone. Each input is timed as
driven by a BUFx4_ASAP7_75t_R and each output with a load of 5 fF. Every minimum delay is 0. The
budgets are release 1.1's, since the neighbours' clock-to-output and wire delays do not scale with
the macro's clock, so the part of the cycle left inside the macro is shorter at 0.833 ns.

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
budgets only keep the paths timed. Each group of the tile's ports has a budget of its own, the same
in both modes and counted from the mean arrival at the tile's own registers. It is derived from what
the top takes outside the tile in the array, with a margin, and a minimum above 0 on an input spares
the tile hold buffers there (the floorplan and power plan, section Tile ports). In release 2.0 every
port of the tile had 458 ps outside and a minimum of 0. Release 2.3 derives the budgets again from
its own array, with each tile's clock at the worse edge of the 10 ps window (``make tile-budgets``).

The insertion delay that you balance against is the mean arrival of each clock at the level's own
registers, macros and clock gates left out. The top's SRAMs and tiles are clocked from the same tree
and are balanced against these registers. The figures below were measured by the hand-off's
constraints script (``scripts/handoff_sdc.tcl``, which ``make handoff`` runs), run alone on the final
layouts of the ``--record`` runs with their parasitics, for the tile at commit 99b9fde and for the top
at commit 19023d0. Neither the script nor the constraints changed between the two. The sign-off runs
measured the same means to within 0.1 ps.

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
     - 339.8 ps
     - 262.1 ps
     - 218.1 ps
   * -
     - at ``u_channel_stage.grp_done_out[1]$_DFF_P_/CLK``
     - 339.3 ps
     - 261.9 ps
     - 218.3 ps
   * - top ``apb_clk``
     - mean at the top's registers
     - 68.7 ps
     - 50.6 ps
     - 40.9 ps
   * -
     - at ``u_apb_regs.status_bit[3].u_sync.stage1$_DFF_P_/CLK``
     - 68.8 ps
     - 50.7 ps
     - 40.9 ps
   * - tile ``core_clk``
     - mean at the tile's registers
     - 138.1 ps
     - 102.2 ps
     - 82.9 ps
   * -
     - at ``u_delay.line4_normal[12]$_DFF_P_/CLK``
     - 138.1 ps
     - 102.2 ps
     - 82.9 ps

Release 2.4's mean ``core_clk`` arrival at the top's registers is given in section Release 2.4,
beside release 2.3's.

In the sign-off runs the port registers of ``apb_clk`` were clocked within 1.1 ps of its mean arrival
at every corner, those of the top's ``core_clk`` within 18.8 ps, and the tile's within 3.9 ps. Sign-off
bounds the ``core_clk`` figures to 41.65 ps, 5% of the period, in the functional mode.

Resets
------

``core_rst_n`` and ``apb_rst_n`` enter on the south edge. Both are asynchronous and active low, and
each passes a three-stage synchronizer in its own domain, so you need not time either against a
clock. The path from each reset pin to its first synchronizer stage is bounded to one ``core_clk``
period (0.833 ns) and has no hold check. The minimum length of each reset, and what each does at the
ports while it is asserted and after it ends, are in the interface description (section Resets). Both
clocks must run while either reset is asserted. Before you reset the core or stop ``core_clk``,
clear ``CTRL.ENABLE`` and wait for ``STATUS.STOPPED`` (the interface description, section Registers).
An APB reset clears ``ENABLE``, so software writes it to 1 after every APB reset.

Power
-----

Each level has one supply pair, ``VDD`` and ``VSS``, and its supply pins are its top straps. Both are
release 1.1's.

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
wholly on the die count, which gives 28 bumps of each rail on the standard part's die and 24 on the
compact part's. Your bumps should match this pattern, since the top's share of the drop holds only
for this feed. ``make BLOCK=haro_rast power-sources`` and ``make BLOCK=haro_rast_c power-sources``
write each part's feed points from its own grid, under ``[power]`` in its own configuration
(``signoff/haro_rast_1200.toml`` and ``signoff/haro_rast_c_1200.toml``).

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
   * - VDD, compact part
     - 52.79 + 50 i, for i from 0 to 5
     - 56.84 + 50 j, for j from 0 to 3
   * - VSS, compact part
     - 27.79 + 50 i, for i from 0 to 5
     - 31.84 + 50 j, for j from 0 to 3

On the compact die no VDD pad stands over the list column and no VSS pad over the result column.
With its feed the compact part reads 1.53% on VSS, in the collector channel beside the result column, and 0.90% on VDD in release 3.0's release run, under the top's 1.8%
and the aim of 1.6% (run record Compact floorplan).

The drops of the two levels add, and the specification's 3% per rail is shared out as 1.2% for the
tile and 1.8% for the top at 1.2 GHz (the floorplan and power plan, section Drop budget and bumps).
With this feed the top's ``--record`` run of release 2.1 read a static drop of 1.65% on VDD and 1.42%
on VSS at the top, and the tile's run 0.61% on VDD and 0.60% on VSS in the tile. Added, the worst rail
comes to 2.26%. The top's figures are estimates, because the SRAMs have a typical view only.

The top's ``--record`` run of release 2.1 measured 140.5 mW for the whole macro at the typical corner,
with the activity of the testbench's sustained workload (``+test=workload`` at 0.834 ns, functional
mode, no glitch power). It counts each tile at the 11.91 mW of the tile's own run, which takes its
activity from the workload run of the tile's own testbench, each SRAM at the 3.36 mW of its
typical-only view, and then adds the 3.0 mW per SRAM that the sign-off limits give for the drop
analysis, so each SRAM is counted twice. Counted once, the macro draws 122.5 mW: 95.3 mW in the
tiles, 20.2 mW in the SRAMs and 7.0 mW in the top's own cells, of which 1.87 mW is its clock tree.
Take 122.5 mW as the estimate, since the SRAMs' figures rest on a stand-in view. The tile's
workload uses every grid slot, so the tiles' share is on the high side. The drop analysis sees the
higher figure, so its result is on the safe side. Release 2.0's breakdown, with the tiles at the top's
workload (119.0 mW), is in ``runs/power-breakdown.rst``.

Release 2.4's power is recorded in the run record Release 2.4, power before and after
(``runs/power-2.4.rst``), for both levels, by unit and by kind (clock tree, registers, logic, SRAM,
tiles and leakage). Its before column is release 2.3's release run, and its after column release
2.4's, each made by ``make power-table`` from sign-off's instance table of the run. The power is
sign-off's, at the typical corner in the functional mode, with the final layout's parasitics and the
activity of the locked workload. Glitch power is left out by sign-off's power check, because the
activity comes from a simulation without cell delays, so every figure is without glitches. Release
2.3 measured 11.88 mW for the tile and 139.7 mW for the top, and release 2.4's locked goals are
11.0 mW and 120 mW. The top's figure still counts each SRAM twice, by its view, now only in the
cycles in which its gate is open, and by the 3.0 mW of the limits, so subtract 18.0 mW to count each
SRAM once. On the first top with the gated SRAMs the six SRAMs' view figures fell from 20.19 to
3.36 mW (run haro_rast-42).

Scan
----

The macro has 17 scan chains between ``scan_in[16:0]`` and ``scan_out[16:0]`` on the south edge.
Chains 0 to 15 are on ``core_clk`` and each passes through two of the tiles' chains. Chain 16 holds
the APB domain on ``apb_clk``. In shift mode you hold ``scan_en`` at 1 and run both clocks as the
specification gives (section Test), and in functional mode you tie ``scan_en`` to 0.

Every scan flop of the kit has only an inverted output, so a chain of odd length delivers its input
inverted at its output (the interface description, section Scan). The chain tables
``flow/rast_tile/scan_chains.txt`` and ``flow/haro_rast/scan_chains.txt``, which ``make scan-table``
writes from the final netlists, give each chain's length and polarity for the release at hand, and
the tables below give them for the last releases. The compact part's table,
``flow/haro_rast_c/scan_chains.txt``, gives the same lengths and polarities as the standard part's in
release 2.4 and 3.0 (16 core chains of 2,032 or 2,033 flops, the five of 2,033 inverting, and the APB chain
of 80), but its chains are stitched by place on its own floorplan, so their flops come in another
order. Up to release 2.3 each tile chain held 934 flops
and delivered its input as sent.

Release 2.2 made a spare scan flop of the APB block the ``ACCESS_ERROR`` register and joined it to
the APB chain, with a spare inverter after the new flop's output, so that chain held 80 flops and
still inverted. Release 2.3 has the register in the RTL as an ordinary scan flop, and stitches every
chain again, with four flops of each core chain beside its tile's scan pins (the floorplan and power
plan, section Scan chains). Its APB chain holds 80 flops with no inverter after the new flop, and
does not invert, so a test program written for release 2.2 fails on it. Generate a new program from
release 2.3's chain table.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - chains
     - flops in release 2.2
     - output in release 2.2
     - flops in release 2.3
     - output in release 2.3
   * - 3, 7, 11, 15
     - 2,032
     - as sent
     - 2,032
     - as sent
   * - 0 to 2, 4 to 6, 8 to 10, 12 to 14
     - 2,031
     - inverted
     - 2,031
     - inverted
   * - 16 (APB)
     - 80
     - inverted
     - 80
     - as sent

Release 2.2's chains are release 2.1's table with the APB chain one flop longer. Release 2.3's come
from the stitch of its final top, which gives each core chain 163 or 164 of the top's flops, starting
beside the last scan output of the chain's nearest tile, and the APB chain 80; each tile's scan inputs
stay on the nets that the RTL gives them, since sign-off's equivalence check compares every macro
input with the synthesized netlist (run record Scan chains stitched beside the tile pins).

Release 2.4 stitches every chain again on its new layouts, in the same way, with the top's flops
shared out among the core chains anew. Its chains are those of its own chain table, below, and a
test program of release 2.3 is not to be used on it.

In release 2.4 the tile holds 3,738 scan flops, two more than before for the composite's sum select
(the specification, section Contribution gating). Its chains 0 and 2 hold 934 flops and deliver
their input as sent, and its chains 1 and 3 hold 935 and invert it. The top's own flops are shared
out as before, 163 or 164 to each core chain.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - chains of the top
     - flops in release 2.3
     - output in release 2.3
     - flops in release 2.4
     - output in release 2.4
   * - 3, 6, 9, 12, 15
     - 2,031 (3 and 15: 2,032)
     - inverted (3 and 15: as sent)
     - 2,033
     - inverted
   * - 0 to 2, 4, 5, 7, 8, 10, 11, 13, 14
     - 2,031 (7, 11: 2,032)
     - inverted (7, 11: as sent)
     - 2,032
     - as sent
   * - 16 (APB)
     - 80
     - as sent
     - 80
     - as sent

``make scan-table`` writes the table of the final top's netlist to
``flow/haro_rast/scan_chains.txt``, with each chain's length and polarity traced through the tile's
netlist, and writes nothing while a chain is broken. ``make scan-final-haro_rast`` shifts a pattern
through every chain of the final netlists, prints the length and polarity of each, and fails where a
chain differs from that table.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later functional fix can be made by
changing metal alone. They stand in clusters of twenty RVT cells, with every input tied low to the
cluster's own tie cells and every output open, and no spare flop is on a scan chain. Their names
begin with ``spare_``. Release 2.3 gives every unit of the top's own logic a cluster in or beside its
region, 18 clusters in all, and the channel stage a group of its own in its channel: two each of
INVx1, INVx4, BUFx2 and BUFx4 at the middle of the stage's fence, tied to one TIELOx1 in the south
strip below the array, since the channels take only repeaters. The mix, the places and the reasons
are in the floorplan and power plan (section Spare cells). Each tile copy holds the tile's spares at
its own place in the array, so the macro holds 8 x 200 + 369 = 1,969 spare cells in all, where
release 2.2 held 1,880.

.. list-table::
   :header-rows: 1
   :widths: 20 26 18 18 18

   * - kind
     - cell
     - each tile
     - top's own
     - whole macro
   * - ``inv``
     - INVx1
     - 20
     - 38
     - 198
   * - ``inv_x4``
     - INVx4
     - 10
     - 20
     - 100
   * - ``buf``
     - BUFx2
     - 10
     - 20
     - 100
   * - ``buf_x4``
     - BUFx4
     - 10
     - 20
     - 100
   * - ``nand2``
     - NAND2x1
     - 20
     - 36
     - 196
   * - ``nor2``
     - NOR2x1
     - 20
     - 36
     - 196
   * - ``aoi21``
     - AOI21x1
     - 10
     - 18
     - 98
   * - ``oai21``
     - OAI21x1
     - 10
     - 18
     - 98
   * - ``aoi22``
     - AOI22x1
     - 10
     - 18
     - 98
   * - ``oai22``
     - OAI22x1
     - 10
     - 18
     - 98
   * - ``xor2``
     - XOR2x2
     - 10
     - 18
     - 98
   * - ``mux``
     - AO22x1
     - 10
     - 18
     - 98
   * - ``flop``
     - SDFHx1
     - 20
     - 36
     - 196
   * - ``tie_lo``
     - TIELOx1
     - 20
     - 37
     - 197
   * - ``tie_hi``
     - TIEHIx1
     - 10
     - 18
     - 98
   * - all
     -
     - 200
     - 369
     - 1,969

The counts follow from the clusters and the stage's group, and ``make spares`` gave them on release
2.3's final layouts. The top's spares are 1.85% of its 19,978 placed cells, and the tile's 0.91% of
its 21,995. ``make spares``
writes one list for each level, ``build/spares/rast_tile.csv`` and ``build/spares/haro_rast.csv``,
with each spare's instance, kind, cell, lower-left corner in um, orientation, state and cluster, and
for the top a list of its units with each unit's nearest cluster (section Release 2.3). A spare is
``free`` while its inputs are on its cluster's ties and its outputs drive nothing, and ``used`` once a
fix has changed either. The tile's places are in the tile's own coordinates. Add the origin of a tile
instance in the top's layout to find that copy's spares.

The spares add no port, pin or timing arc, since nothing reads their outputs, and they draw only
leakage. The layouts around them were placed and routed again, so the tile's timing views were
written again. The spare flops' clock pins are tied low, so they load no clock tree. A fix that uses
a spare flop must bring a clock leaf to it, and its hold and the tree's skew must then be checked
again.

Release 2.2's change used spares of one cluster of release 2.1's top, ``apb_0_0`` beside the APB
block, and none of the tiles'. Release 2.3 is laid out again, and every one of its spares is free. A
later metal-only fix writes each spare that it uses, with its new function and place, to
``build/haro_rast_eco/spares_used.csv``, and the project's scan and floorplan checks excuse exactly
those on the changed top.

Threshold voltages
------------------

At every level, SLVT cells may be at most 32% of the cells and RVT cells must be at least 35%, to meet
the standby leakage budget. At the grade the tile is synthesized in RVT, LVT and SLVT, and Vt
recovery moves cells back to RVT on the routed layout. The flow's count leaves out taps, fill and
decaps, and the top's count leaves out the tiles and SRAMs, which are macros. Both rows are from the
layouts of the ``--record`` runs, counted by the project's Vt mix check that ``make signoff`` runs.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - level
     - RVT
     - LVT
     - SLVT
     - cells
   * - tile, after Vt recovery
     - 71.2%
     - 18.7%
     - 10.1%
     - 21,637
   * - top's own cells, after Vt recovery
     - 96.9%
     - 2.3%
     - 0.7% (131 cells)
     - 17,681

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
     - the tile's LEF and its Liberty views at the three corners, each with the 55 ps limit of the
       data inputs, and at the slow and fast corners the top's layout copies with 45 ps and the clock
       figures (``rast_tile_ss.clock``, ``rast_tile_ff.clock``) that the top's clock tree reads
   * - ``make BLOCK=haro_rast final gds``
     - the top's layout, DEF, netlist and GDS, with the tile's views
   * - ``make top-views``
     - the top's LEF and its Liberty views at the three corners
   * - ``make BLOCK=haro_rast_c final gds``, ``make top-views-haro_rast_c``
     - the compact part's layout, DEF, netlist and GDS, and its LEF and Liberty views
       (``haro_rast_c.lef``, ``haro_rast_c_ss.lib`` and so on, with the cell ``haro_rast``)
   * - ``make signoff``
     - all three levels with their views, then the sign-off runs ``rast_tile_1200``,
       ``haro_rast_1200`` and ``haro_rast_c_1200`` in ``build/signoff/NAME`` with their parasitics at
       each corner, then the project's own checks of every level
   * - ``make eco ECO_PATCH=eco/NAME.patch``
     - a later metal-only change on the final top: both levels' layouts, then the changed top's
       layout, DEF, netlist and GDS in ``build/haro_rast_eco``; it stops at once without a patch
   * - ``make handoff``
     - the resolved constraints in ``build/handoff-sdc``, then the hand-off folder with a folder for
       the tile and each part (``HANDOFF_TOPS=haro_rast`` leaves the compact part out)
   * - ``make check-handoff``
     - the hand-off, then its check against the sign-off runs
   * - ``make handoff-sums``
     - the sha256 of every hand-off view of each part, in ``build/handoff/sha256.rst``
   * - ``make test-check-handoff``
     - the hand-off, then the check on each damaged copy, which must fail
   * - ``make releases``
     - releases 1.0 to 2.4 with their hand-off views, from their own commits (section Earlier
       releases)

``make handoff`` takes each level's parasitics from ``build/signoff/rast_tile_1200`` and
``build/signoff/haro_rast_1200``. To take them from a sign-off run kept under another name, give its
folder as ``HANDOFF_TILE_SIGNOFF=DIR`` or ``HANDOFF_TOP_SIGNOFF=DIR``. The check reads its figures
from the same folders.

Earlier releases
----------------

``make releases`` rebuilds the earlier releases from their own commits, which it reads from the
README's Releases table. Releases 1.0 and 1.1 come from commit e879525, release 2.0 from commit
aceb82e, releases 2.1 and 2.2 from commit 96ce11c, release 2.3 from commit b8b1840 and release 2.4
from commit 100666b. Each commit is checked out in a work tree of its own, under
``build/release-1.1``, ``build/release-2.0``, ``build/release-2.2``, ``build/release-2.3`` and
``build/release-2.4``, and the rebuilds run one after the other, each judged by its own commit's
limits. Release 2.4 has no verdict record yet: its first rebuild writes one (``make
release-verdicts-record-2.4``), and until then its comparison fails for want of it. In each work tree the commit's own ``make signoff``, ``make
handoff`` and ``make check-handoff`` run, and in commit 96ce11c's also ``make handoff-eco`` and
``make check-handoff-eco``. Every figure is then compared with that commit's record, and every
verdict line of the steps' logs with the release's verdict record (run record Releases rebuilt from
their commits).

.. list-table::
   :header-rows: 1

   * - release
     - hand-off views after ``make releases``
   * - 1.0
     - ``build/release-1.1/repo/build/handoff``
   * - 1.1
     - ``build/release-1.1/repo/build/handoff/release-1.1``
   * - 2.0
     - ``build/release-2.0/repo/build/handoff``
   * - 2.1
     - ``build/release-2.2/repo/build/handoff``
   * - 2.2
     - ``build/release-2.2/repo/build/handoff/release-2.2``
   * - 2.3
     - ``build/release-2.3/repo/build/handoff``
   * - 2.4
     - ``build/release-2.4/repo/build/handoff``

Release 1.1's top is release 1.0's layout with a functional ECO beside the APB pins, and its tile is
release 1.0's. Release 2.0 is the 1.2 GHz grade in release 1.1's outline and pins. Release 2.2's top
is release 2.1's with a metal-only ECO, and its tile is release 2.1's. Release 2.3 lays out both
levels again with release 2.2's function and ``REVISION`` 0x23, which release 2.4 keeps.

Known limitations
-----------------

Three findings of the review of release 2.1 can only be fixed by a change of the base layers, which
the metal-only release 2.2 left as they were. The figures of release 2.2 below come from its release
run (``make flat-eco-func-SS`` and ``make eco-alignment`` at commit 96ce11c, with release 2.2's
sign-off parasitics), and equal those of release 2.1's layouts. Release 2.3 is the base-layer change,
and each of them is now judged by a check that fails ``make signoff``: the top's electrical check
reads the views' edge limit, the flat check judges the top's part of every tile port group, and the
clock alignment fails a tile beyond 10 ps. Each subsection ends with where release 2.3 stands on its
final layouts (runs haro_rast-41 and rast_tile-14, signed off in release 2.3's release run).

Input edge at the tiles
~~~~~~~~~~~~~~~~~~~~~~~

The tile's interface constraints ask the top for an edge of at most 45 ps at every data input. The
45 ps is a target of the top's layout stages, which repair against the router's estimate of the
edge. The views that sign-off and you read are the tile's own and do not carry it, and sign-off's
extraction reads these edges higher than the router does. The table gives the worst edge at each
group of tile data inputs over the eight tiles, at SS with sign-off's parasitics. Four pins lie over
45 ps, all of them ``rec_*`` pins of tile 5.

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 14 16 16

   * - inputs
     - worst edge at the pin (ps)
     - pin
     - edge at the first cell (ps)
     - tile's part (ps)
     - tile's budget (ps)
   * - ``rec_*``
     - 51.6
     - tile 5, ``rec_data[29]``
     - 51.7
     - 98.6
     - 143
   * - ``pix_*``
     - 40.9
     - tile 5, ``pix_quad[3]``
     - 40.9
     - 141.3
     - 193
   * - ``rst_n``
     - 32.1
     - tile 7
     - 32.1
     - 129.9
     - 308
   * - ``res_ready``
     - 34.9
     - tile 2
     - 34.9
     - 285.8
     - 318
   * - ``scan_in``
     - 42.0
     - tile 4, ``scan_in[2]``
     - 43.0
     - 180.7
     - 228

The flat check reads the edge at the first cell behind each tile pin and times the tile's part of
that pin's setup path with it. At each of these edges the tile's part lies within its budget. In
release 2.2 the comment in the tile's interface constraints still gave the 45 ps as release 2.1 had
it, because the tile was frozen.

Closed in release 2.3. The tile is timed and closed with every data input at 55 ps or slower, and its
views carry 55 ps as each data input's limit at every corner, which the top's sign-off judges at
every tile pin with its own extraction (section Release 2.3). On release 2.3's final top the worst
edge at a tile data input is 42.3 ps at SS, at tile 5's ``rec_data[28]`` (flat timing, func, SS): the
``pix_*`` inputs reach 33.6 ps, ``rst_n`` 27.9 ps, ``res_ready`` 34.3 ps and ``scan_in`` 37.2 ps,
and no pin lies over 45 ps.

Top's part of the tile port groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets of each group of tile ports assume a part of the path outside the tile, in the top (the
floorplan and power plan, section Tile ports). The top's part of three groups lies over it at SS
setup, and that of the result data at SS hold. Every whole path keeps a positive margin, so the
macro's own timing is met. The flat check reports the top's part of every group beside the tile's
part and the whole path's margin, and judges the tile's part.

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 14 20 16

   * - group
     - check
     - top's part (ps)
     - tile's budget for it (ps)
     - pin
     - whole path's margin (ps)
   * - ``scan_in``
     - setup
     - 630.2
     - 575
     - tile 3, ``scan_in[0]``
     - +23.5
   * - ``scan_out``
     - setup
     - 458.3
     - 435
     - tile 3, ``scan_out[3]``
     - +114.3
   * - ``grp_*``
     - setup
     - 271.3
     - 250
     - tile 7, ``grp_done[1]``
     - +339.0
   * - ``res_bank``, ``res_slot``, ``res_data``
     - hold
     - -31.0
     - -25
     - tile 2, ``res_data[76]``
     - +98.1

The scan inputs' worst whole path runs into tile 5's ``scan_in[2]``, where the top's part is 612.4
ps. A hold budget is a minimum, so the result data's top's part lies 6.0 ps under it.

Closed in release 2.3. The flat check judges the top's part of every group against the tile's budget
in the functional mode, at setup at SS and hold at FF, so ``make signoff`` fails on any group over.
The tile's budgets were derived again from release 2.3's own array, and every budget of release 2.1
held there, so none moved (the floorplan and power plan, section Tile ports). The top's layout reads
copies of the tile's views that carry the budgets, so that its stages close each group within its
share. On the final top every group lies within the tile's budget; the table gives the top's part of
each group at SS setup and at FF hold (flat timing, func, SS and FF).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - group
     - setup at SS: top's part (ps)
     - budget (ps)
     - hold at FF: top's part (ps)
     - budget, a minimum (ps)
   * - broadcast (``rec_*``, ``pix_*``)
     - 614.4
     - 660
     - 43.3
     - 20
   * - reset
     - 449.2
     - 495
     - 71.5
     - 5
   * - ``res_ready``
     - 453.8
     - 485
     - 56.9
     - 30
   * - ``grp_*``
     - 163.3
     - 250
     - 25.4
     - -15
   * - ``res_bank``, ``res_slot``, ``res_data``
     - 437.4
     - 550
     - 39.3
     - -25
   * - ``scan_in``
     - 538.7
     - 575
     - 30.0
     - 5
   * - ``scan_out``
     - 306.8
     - 435
     - 61.8
     - -5

The broadcast group has the least room, 45.6 ps at SS setup; its whole path keeps +87.0 ps.

Tile clock offsets
~~~~~~~~~~~~~~~~~~

The top's tree taps each tile's clock pin so that the tile's latest register, by its timing view,
lands 9 ps after the mean arrival at the top's registers (the design review, row R21-4). The table
gives each tile's offset, the late arrival at the tile's registers less the mean late arrival at the
top's registers, derates included. That mean is 378.7 ps at SS and 240.3 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - tile
     - mean, SS (ps)
     - latest, SS (ps)
     - mean, FF (ps)
     - latest, FF (ps)
   * - 0
     - +6.7
     - +12.4
     - +1.4
     - +7.9
   * - 1
     - +0.5
     - +6.2
     - -2.8
     - +3.7
   * - 2
     - -9.1
     - -3.5
     - -9.2
     - -2.7
   * - 3
     - +0.5
     - +6.2
     - -1.1
     - +5.4
   * - 4
     - +6.1
     - +11.7
     - +7.0
     - +13.4
   * - 5
     - +32.1
     - +37.7
     - +29.0
     - +35.4
   * - 6
     - +1.2
     - +6.9
     - +2.6
     - +9.1
   * - 7
     - +17.2
     - +22.8
     - +14.2
     - +20.7

Tiles 5 and 7 miss the aim. At SS their latest registers land 28.7 and 13.8 ps after it, and tile
2's lands 12.5 ps ahead of it. Tile 5's tap shares a net that a split of the tree moved. The offsets
lie inside the macro and change none of its port budgets, which count from the top's own registers
(section Clocks and port budgets), and the flat check times every path between the levels with
them. Only a base-layer change can move the taps.

Closed in release 2.3. Release 2.3 taps each tile's clock buffer from the core tree again, feeds far
tiles through a relay halfway, and trims each tile's buffer and feed on the extracted wires after
routing (the floorplan and power plan, section Tile clocks). On the final top the mean arrival at
each tile's registers lies, against the mean at the top's registers (336.6 ps at SS and 211.6 ps at
FF), as below (``make clock-alignment-SS`` and ``-FF``). The clock alignment fails ``make signoff``
where a tile lies beyond 10 ps at SS or FF.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - tile
     - mean, SS (ps)
     - latest, SS (ps)
     - mean, FF (ps)
     - latest, FF (ps)
   * - 0
     - +2.2
     - +9.8
     - -2.9
     - +3.5
   * - 1
     - -2.8
     - +4.7
     - -9.3
     - -2.9
   * - 2
     - +2.4
     - +9.9
     - -7.6
     - -1.1
   * - 3
     - +0.7
     - +8.3
     - -7.2
     - -0.8
   * - 4
     - +4.6
     - +12.2
     - -1.3
     - +5.1
   * - 5
     - +2.3
     - +9.8
     - -1.9
     - +4.5
   * - 6
     - -2.7
     - +4.9
     - -6.5
     - -0.1
   * - 7
     - +4.6
     - +12.1
     - -4.2
     - +2.2

The trim aims at SS alone, and at FF every tile lies 3 to 8 ps earlier than at SS: tile 1 stands
0.7 ps inside the window. A later change of the tile or of the clock tree has little room at FF.

What has been run
-----------------

The release 2.0 figures in these notes come from the release run of commit aceb82e
(``runs/release-2.0.rst``): ``make signoff`` from a clean checkout with an empty build folder gave
SIGNOFF PASS at the release bars at ``rast_tile_1200`` and ``haro_rast_1200`` and passed every check
of the project's own, and ``make handoff`` and ``make check-handoff`` followed and passed. The final
layouts of that run equal, by the sha256 of their DEF, those of the ``--record`` runs of
``runs/signoff.csv`` (figures at commits 3220bc2 and aceb82e). The runs before them are recorded
under their names in ``runs/``.

The project's own checks gave the following on the release layouts: the Vt mix, the scan shift
through all 4 chains of the tile and all 17 of the top, the floorplan and channel checks, the
four-state run, the short-list rate (928 per mille), ``make check-pins``, flat timing of both levels
in both modes at SS and FF (+3.6 ps of setup at SS and +1.2 ps of hold at FF in the functional
mode), and the slew at every clock-tree pin (worst 44.9 ps in the tile and 73.0 ps at the top, at SS,
against 75 ps). An earlier top, before a clock gate was upsized, failed the clock-tree slew check
with 76.8 ps (run haro_rast-7). The top's SRAM figures rest on a typical-only model and are
estimates.

The release 2.3 figures in these notes come from its release run (``runs/release-2.3.rst``):
``make signoff`` from a clean clone with an empty build folder gave SIGNOFF PASS at the release bars
at ``rast_tile_1200`` and ``haro_rast_1200`` and passed every check of the project's own, and ``make
handoff`` and ``make check-handoff`` followed. Its final layouts are those of runs rast_tile-14 and
haro_rast-41 (``runs/runs.csv``); figures of earlier layouts are named with the run record that gives
them.

The release 2.4 figures in these notes come from the run records named with them, whose layouts
came before the release's last changes. Its final figures come from release 2.4's release run.

The release 3.0 figures in these notes come from its release run (``runs/release-3.0.rst``): ``make
signoff`` from a clean clone beside the locked limits, with an empty build folder, built the tile and
both tops and gave SIGNOFF PASS at the release bars at ``rast_tile_1200``, ``haro_rast_1200`` and
``haro_rast_c_1200``, and every check of the project's own passed at both tops; ``make handoff``,
``make check-handoff`` and ``make handoff-sums`` followed. The tile's and the standard top's final
DEFs equal release 2.4's by sha256, so every figure of the standard part in these notes still holds.
The compact part's figures of earlier layouts are named with the run records that give them.
