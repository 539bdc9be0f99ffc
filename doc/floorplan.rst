Haro-RAST floorplan and power plan
==================================

Data flows west to east through Haro-RAST. Splat records enter on the west edge, wait in the list
buffers of the west region, and are broadcast east across a 4 x 2 array of pixel tiles. The tiles'
results return east to the collector and the result buffers of the east region, and leave on the
east edge. The record broadcast and the result returns cross the tiles on M6, which is horizontal in
this kit, in a band that every tile leaves free for them. This page gives the sizes and margins of
both levels as the layout scripts build them, and the figures measured in the runs recorded in
``runs/``. Ports are described in the interface description, and the clocks, memories and scan
chains in the specification.

This page describes the 1.2 GHz grade (release 2.0), whose ``core_clk`` period is 0.833 ns. The
grade drops into release 1.1's place in the SoC floorplan, so it keeps release 1.1's outlines, pins
and grids, and the sizes below are release 1.1's. What depends on the period is derived again at
0.833 ns: the drop budget, the electrical limits and the timing budgets.

The measured figures are those of the grade's final layouts, the tile of run rast_tile-8 and the
top of run haro_rast-13 at commit aceb82e, which the release run of release 2.0 (a ``make signoff``
of that commit from a clean checkout) rebuilds byte for byte. Sign-off's figures are quoted as the
release run's and were read from sign-off's reports on these layouts. The project's own checks (flat
timing, clock-tree slew, scan, floorplan, channels and pins) ran on the same layouts, and the flow's
figures come from the logs of the run named with them.

Release 2.3 lays both levels out again in the same outlines, with the same pins and grids. Its
changes are described in sections Array (the channel stage's fence), Tile clocks, Tile ports, Scan
chains and Spare cells. Their figures come from release 2.3's final layouts (runs rast_tile-14 and
haro_rast-41, which its release run rebuilt and signed off), or from earlier layouts named with the
run record that gives them; the other figures on this page are release 2.0's.

Release 2.4 lays both levels out again in the same outlines, with the same pins and port budgets,
to bring the power down. Its changes are described in sections Collector, Top grid (the joints of
the channels' supply), Clocks, Tile clocks, Clock gates and Power sizing. Their figures come from the
layouts of the run records Tile, clock gates at their registers and power sizing, and Top power: SRAM
clock gating, held broadcast and the relay's drop, each named with its run. Those layouts were built
before the last changes of the release, and the top's on release 2.3's tile.

Release 3.0 adds the compact part, a second top with the same tile and array in a narrower die.
Section Compact part gives its floorplan and power plan. Everything else on this page is the
standard part's.

Tile
----

.. figure:: images/rast_tile.png
   :width: 300px

   The routed tile of release 2.3 (run rast_tile-14), drawn from its GDS. M4 is blue, M5 green and
   M6 red. The middle third carries no M6, neither signal wires nor supply straps. You can redraw
   it with ``make pictures``.

Outline
~~~~~~~

The tile is an upright rectangle, twice as tall as it is wide, so that the band of M6 over its middle
third holds as many east-west tracks as its area allows. A tile lying on its side would offer half of
them. The outline was sized for release 1.0 from the area of the cells after the scan swap, at 58%
utilization. With the core one margin m inside the die, the die width W solves

.. code-block:: text

   (W - 2m) (2W - 2m) = A / u

for the cell area A and the utilization u, and is then rounded up to a whole number of 1.08 um steps
(20 sites across, and 8 rows up for the doubled height). The margin m is 1.08 um. At RTL freeze of
release 1.0 the cells took 3,016.5 um2 (run rast_tile-5), which gives 52.62 um before rounding and
52.92 um after it.

The grade must keep this outline. The top's channels are 9.29 and 9.98 um wide against the 10 um
that the array allows, so a larger tile would grow the top and move its pins. The grade's first run
still sized the die by the rule above, from a faster netlist in RVT and LVT, and drew 5,832 um2, over
the outline goal of 5,602 um2 (run rast_tile-7). The final netlist, synthesized in RVT, LVT and SLVT,
would round up to 54.0 um as well. The outline is therefore a fixed setting of the flow
(``flow/rast_tile/setup.tcl``), and the floorplan check in CI holds the cells to 58 +/- 1.5% of its
core before placement and to at most 65% after it.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - figure
     - value
     - source
   * - die
     - 52.92 x 105.84 um (5,601.1 um2)
     - release run of release 2.0, sign-off
   * - core
     - 50.76 x 103.68 um, 384 rows (5,262.8 um2)
     - release run of release 2.0, sign-off
   * - cell area after the scan swap
     - 3,073.3 um2
     - run rast_tile-8, floorplan
   * - utilization before placement
     - 58.4%
     - run rast_tile-8, floorplan
   * - utilization after placement
     - 61.9%
     - run rast_tile-8, floorplan check
   * - utilization after routing
     - 63.5% (3,309.4 um2 of cells)
     - release run of release 2.0, sign-off

The rise from 58.4% to 63.5% is the buffers and larger cells that timing-driven placement, the clock
tree, the slew and fanout limits, setup repair and hold repair add. Release 1.1's tile went from 57.5%
to 63.2% on the same outline.

Taps stand every 25 um, within the kit's reach of 30 um, and every row ends in a tap cell. Run
rast_tile-8 placed 386 taps and 768 end cells, and sign-off found no cell farther than 12.4 um from a
tap. Signals route on M2 to M6, and the clock on M4 to M6.

Band of M6 for the top
~~~~~~~~~~~~~~~~~~~~~~

The band spans the middle third of the tile's height, from 35.28 to 70.56 um. At the M6 pitch of
0.064 um its 35.28 um hold 551 horizontal tracks. While the tile is routed, an M6 obstruction over
the band keeps the tile's own wires out, and the routing stage stops if any signal wire lies on M6
there. Run rast_tile-8 left no net in the band. The grid generator cuts the tile's M6 straps at the
same obstruction, so the band carries no supply either. The abstract step removes the obstruction
before it writes the tile's LEF, and writes the LEF without blocking occupied layers whole, so the
band stays open to the top's router. ``make check-tile-band`` reads the LEF and fails on any M6
obstruction or pin shape in the band, and ``make test-check-tile-band`` shows it failing on a bloated
abstract (the design review, DR-10).

Pin margins
~~~~~~~~~~~

The tile's pins are M4 stubs 84 nm long at a 96 nm pitch on the west and east edges. Within the
core margin of 1.08 um at each of these edges, the tile keeps no M4 of its own but the pins, and it
reaches each pin by a via on the pin. While the tile is routed, an M4 blockage over the margin
leaves only the pins open, 28 nm clear of them, and the routing stage removes it when it is done.

The rule comes from the abstract, which merges shapes closer than 0.48 um into one obstruction.
A tile wire one track beside a pin then becomes the edge of a wide obstruction, which the top's
router holds 72 nm from its wire on the pin, and a short wire past a pin's end puts obstruction
corners into the pin's end-of-line keep-out. In release 2.0 the first gave a router fault at
``rec_data[55]`` of every tile (run record "Top, pin access without router faults"). You can
check a tile LEF with ``make check-tile-pins``, which fails on any M4 obstruction within the margin
that reaches past the pins' ends or has an edge off a pin's edge. The views step runs it on every
new LEF, and ``make test-check-tile-pins`` shows it failing on release 2.0's obstruction.

The top's buses to and from the tiles are routed on M6 and M7, so they run east-west in the bands and
turn north or south in the channels. The table counts the nets that must cross over each column of
one row, if each row's buses stay in that row's band and the shared broadcast crosses both rows.
Each tile returns 97 nets of results (``res_*`` with ``res_ready``) and takes 72 nets of broadcast
(``rec_*``), 7 of pixel assignment (``pix_*``) and returns 4 of group status (``grp_*``). The two
western columns take the broadcast from the feeder, and the two eastern ones from the channel stage
between the second and third columns, which also relays the eastern tiles' assignment and status.

.. list-table::
   :header-rows: 1
   :widths: 22 20 38 20

   * - over column
     - results
     - broadcast, assignment and status
     - nets
   * - 1 (west)
     - 0
     - 72 + 11 + 22
     - 105
   * - 2
     - 97
     - 72 + 22
     - 191
   * - 3
     - 194
     - 72 + 11
     - 277
   * - 4 (east)
     - 291
     - 0
     - 291

The busiest crossing, over the east column, needs 291 of the 551 tracks (53%). Each tile's reset and
the shared ``scan_en`` add a few nets more. The scan chains turn inside their own tile's channels. On
the grade's routed top, the nets that cross each tile's centre line on M6 in the band take 88 to 189
of the 552 tracks that the routing stage counts there (15.9% to 34.2%). The most cross tile 7 and
tile 6 in the east column, where the results of the other columns pass (run haro_rast-13).

Pins
~~~~

Every tile pin is on M4, which is horizontal and so reaches the west and east edges, and lies within
the band's height. A bus wire can then leave the band on M6 and drop onto its pin in the channel
without crossing the tile's own M6. The scan inputs and outputs are placed as ordered groups.

.. list-table::
   :header-rows: 1
   :widths: 12 66 22

   * - edge
     - ports
     - pins
   * - west
     - ``core_clk``, ``rst_n``, ``rec_*``, ``pix_*``, ``grp_*``, ``scan_en``, ``scan_in[3:0]``
     - 90
   * - east
     - ``res_*``, ``scan_out[3:0]``
     - 101

The north and south edges have no pins. The clock-tree stage puts a buffer on every switching port,
83 on inputs and 104 on outputs in run rast_tile-8, so no port meets a register or gate directly.

Top
---

The top is a core of rows around eight tile macros and six SRAM macros. Every macro stands on a grid
of 1.728 um across, the common step of the sites (0.054 um) and of the M5 and M7 tracks, and of
0.048 um upward, the M4 track step, so that the pins of the tiles and SRAMs lie on the top's tracks.
A macro is either flush with the core edge or at least 14 um from it and from the next macro, because
shorter row pieces beside a macro get no tap. The channels between tiles are narrower, and their
row pieces are tapped by their end cells. The two SRAMs of a column stand closer still, with no rows
between them (section West and east regions).

.. figure:: images/haro_rast.png
   :width: 600px

   The routed top of release 2.3 (run haro_rast-41), drawn from its GDS, with M4 blue, M5 green,
   M6 red and M7 purple. The eight tiles stand in
   the middle, with the top's buses crossing the middle third of each on M6. The six SRAMs show only
   the top's wires over them, because the kit gives them no layout. You can redraw it from the
   current layout with ``make pictures``.

Array
~~~~~

The eight tiles stand in four columns and two rows, all in R0. The column pitch is 62.208 um and the
row pitch 115.824 um, so the channels between tiles are 9.288 um wide between columns and 9.984 um
between rows, within the 10 um that the array allows. The channel check reads 9.29, 9.29, 9.29 and
9.98 um on the grade's placed top. The north row is flush with the core's north edge, and the south
row stands 14.86 um above the south edge, which leaves the south strip to the pins and the APB block.

The tiles that the feeder drives directly take the two western columns, and the tiles behind the
channel stage the two eastern ones. The floorplan script tells them apart by the register behind
each tile's ``rec_valid``. Within each half the lower tile numbers take the western column and the
even tile the south row, so tiles 0 and 1 stand in the first column and tiles 6 and 7 in the last.

The channels are soft placement blockages, and placement moves any cell out of them except
repeaters, clock buffers, taps and fill. The channel between the second and third columns is the
exception. It holds the broadcast's channel stage, fenced there with room for its clock branch (the
design review, DR-6), and its registers relay the broadcast to the two eastern columns. The top lays
an M5 obstruction over every tile, so that its own M5 straps and wires stay off the tile's M5. On the
grade's placed top the channels hold only inverters and buffers, the channel stage's 116 flops, and
tap cells.

Release 2.3 fences the channel stage over 80 um of its channel only, centred on the middle of the
tiles' broadcast pins, and the rest of that channel is a plain channel like the others. Each stage
register drives the same broadcast pin of two south and two north tiles, so it belongs halfway
between the rows. With the fence over the whole channel, placement drew the registers south towards
the feeder, and one broadcast bit into tile 5 took 650 ps over 25 repeaters (run record Channel stage
fenced between the tile rows). Only members of the fence's group may stand in the fence, and the
rest of the channel keeps placement out, so these cells join the group:

- the inverters and buffers behind the stage's registers (116 in that record), since the kit's scan
  flops have only QN and each register reaches the tiles through an inverter;
- buffers and inverters within 5 um of the fence whose every load is in the group;
- a scan enable buffer whose loads are all SE pins of the stage, wherever it stands, since one left
  outside stood 76 um away and drove those pins at 203 ps, over the data limit (run record Tile
  budgets, the 55 ps input edge and the top on the new views);
- the clock buffers of tiles 4 and 5, whose clock pins face the fence (section Tile clocks);
- the stage's spare group (section Spare cells).

West and east regions
~~~~~~~~~~~~~~~~~~~~~

The list buffers and the result buffers stand as three columns of two SRAMs, flush with the core's
north edge. Each list buffer is a column with its ``u_list_lo`` above its ``u_list_hi``. The two SRAMs
of a column stand 0.96 um apart, with a placement blockage in the gap, because the lowest pin of the
upper SRAM lies 48 nm above its edge and the router cannot reach it when the lower SRAM abuts. An SRAM
has its pins on one long edge, on M4, which faces west in R0. The regions are laid out from west to
east as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - item
     - from x (um)
     - to x (um)
     - placement and reason
   * - list buffer 0
     - 1.08
     - 17.80
     - MY, flush with the west edge, pins east into the logic channel
   * - logic channel
     - 17.80
     - 36.29
     - splat input, scheduler and feeder, between the pins of both buffers
   * - list buffer 1
     - 36.29
     - 53.01
     - R0, pins west into the logic channel
   * - gap to the array
     - 53.01
     - 67.39
     - 14.38 um of rows
   * - tile array
     - 67.39
     - 306.94
     - four columns
   * - collector channel
     - 306.94
     - 323.14
     - collector and output registers, at the result SRAMs' pins
   * - result buffers 0 and 1
     - 323.14
     - 339.86
     - R0, one column, buffer 0 above buffer 1, pins west to the collector
   * - output strip
     - 339.86
     - 353.86
     - 14.01 um of rows to the core's east edge

The west region is thus 66.31 um wide and the east region 46.93 um. Each SRAM column spans y 68.64 to
237.60 um. Below the list SRAMs, from the south edge to y 68.64 um, the west region holds the APB
block. The first placement pass fences the units to their regions: the splat input, scheduler,
feeder and list buffer logic to the west region, the APB block and its reset logic to the part
below the SRAMs, and the collector and output to the east region. Placement then releases these
fences, so that the repair and clock buffers can stand beside the cells they serve. Only the channel
stage stays fenced.

Collector
~~~~~~~~~

The collector registers each tile's result before its multiplexer, so that no path crosses the
array twice in one cycle. Without this capture stage the grant ran from the east region to a
multiplexer gate beside tile 0 and back within one cycle (run haro_rast-8). The stage holds 768
flops for the eight tiles' data, bank, slot and valid, each tile's behind a clock gate of its own.
It starts in the east region's fence with the rest of the collector, and once the fences are
released it stands wherever its paths pull it between the tiles' result pins and the multiplexer,
outside the channels. On the grade's final top 636 of these flops stand in the east region, 113 in
the south strip below the array and 19 west of the array (run haro_rast-13). Their clock gates stood
apart from their registers, which is why the top's tree upsizes slow clock gates (section Clocks) and
why no scan share ends on a capture register (section Scan chains). Release 2.4 puts each capture
gate at its registers and clones it where they spread (section Clock gates).

Die and pins
~~~~~~~~~~~~

The die is 354.94 x 238.68 um (84,718 um2), with the core 1.08 um inside it (352.78 x 236.52 um,
83,440 um2). The tiles and SRAMs take 53,235 um2 of it and the top's own logic 2,569 um2, and with
the 752 taps and 7,488 end cells the core is 67.3% full (sign-off, the release run of release 2.0).
Release 1.1's top held 2,059 um2 of its own logic, at 66.7%. The grade's top grew by the capture
stage and by its repair and hold buffers.

The pins stand where release 1.1 has them. The bus pins are placed by computation from the SRAMs'
pin heights, which the grade's floorplan shares with release 1.1's. The other 127 pins are placed
from a table of release 1.1's places, ``flow/haro_rast/pins_release_1.1.tcl``, which
``make pins-floorplan`` generates, because with the grade's netlist the pin placer had moved 46 of
them.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 44

   * - pins
     - edge
     - layer
     - placement
   * - ``splat_in_data[255:0]``
     - west
     - M6
     - at the heights of list buffer 0's write-data pins, bits 127:0 at the lo SRAM and 255:128 at the
       hi one, so each bit runs straight east over buffer 0 into the logic channel
   * - ``splat_in_valid``, ``_ready``, ``_first``, ``_last``
     - west
     - M6
     - release 1.1's places, within the height of the data pins
   * - ``result_data[127:0]``
     - east
     - M6
     - each midway between the two result SRAMs' read-data pins of its bit
   * - ``result_valid``, ``_ready``, ``_last``
     - east
     - M6
     - release 1.1's places, within the height of the data pins
   * - ``apb_*``
     - south
     - M5
     - release 1.1's places, below the west region
   * - ``core_clk``, ``core_rst_n``, ``scan_*``
     - south
     - M5
     - release 1.1's places, within 40 um of the array's centre

The buses use M6 because they cross the SRAMs, which block M1 to M4.

Pins of the 1.2 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade takes release 1.1's place in the SoC floorplan, so its top keeps release 1.1's die and
every pin at release 1.1's place, on its layer and in its order, with the same VDD and VSS straps on
M9. ``make check-pins`` reads the top's LEF (``build/haro_rast/abstract/haro_rast.lef``, which
``make top-views`` writes) and compares it with a table of release 1.1's top LEF,
``tests/cases/haro_rast_pins_release_1.1.txt``. The table has one row for each pin shape in the LEF's
order, with the pin's name, direction, use, layer and rectangle. The check fails on any difference in
the die's size or origin, in the pins' names, directions, layers, shapes or order, or in the supply
straps, and on a missing file or a line that it cannot read. It does not compare the obstructions,
which follow the top's own wiring. Release 1.0's top LEF passes the same check, because release 1.1's
ECO moved no pin. On the LEF of the grade's top (run haro_rast-13) the check passed, with the outline
and all 513 pins equal to release 1.1's.

``make pins-reference`` writes the table again from release 1.1's top LEF in the work tree that
``make releases`` builds, and names the release commit in the table's first line. It fails if that
LEF is missing. ``make pins-floorplan`` writes the floorplan's table of pin places from the same
reference. ``make test-check-pins`` first runs the check on the top's LEF that ``make top-views``
writes, which must pass, and then on each bad case below. Every case is a ``sed`` script in
``tests/cases`` that edits that LEF, and the check must fail on the case's reason and on no other.
Because the top's LEF holds release 1.1's outline and pins, the edits apply to it as they do to
release 1.1's own LEF, which ``PINS_CASE_LEF=FILE`` can name instead. ``make signoff`` runs
``make test-check-pins`` among its own checks, right after ``make check-pins``.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - case
     - edit of the top's LEF
     - fails on
   * - ``pins_moved``
     - ``splat_in_valid`` two M6 tracks north
     - place
   * - ``pins_layer``
     - ``result_valid`` on M4 instead of M6
     - layer
   * - ``pins_swapped``
     - ``result_data[0]`` and ``result_data[1]`` in each other's place
     - order
   * - ``pins_sequence``
     - ``apb_clk`` written after ``apb_paddr[0]``
     - sequence
   * - ``pins_missing``
     - ``result_last`` deleted
     - missing
   * - ``pins_extra``
     - a pin ``test_mode`` added on the east edge
     - extra
   * - ``pins_direction``
     - ``result_ready`` an output
     - direction
   * - ``pins_supply``
     - the easternmost VDD strap 1 um west
     - supply
   * - ``pins_die``
     - the die two rows taller
     - die
   * - ``pins_unparsed``
     - a rectangle of ``core_clk`` without its last value
     - unparsed
   * - ``pins_truncated``
     - the file cut off from ``result_last`` on
     - unparsed
   * - ``missing_file``
     - no LEF at all
     - file

Power
-----

Tile grid
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 16 22

   * - layer
     - shape
     - width (um)
     - pitch (um)
     - note
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
     -
   * - M5
     - vertical straps, VDD and VSS 0.072 um apart
     - 0.216
     - 2.7
     - half the M6 pitch
   * - M6
     - horizontal straps, 0.096 um apart
     - 0.288
     - 5.4
     - cut at the band, the tile's supply pins

The cells in the band draw their current along the M5 straps for up to 17.6 um to the nearest M6
strap, which is why M5 stands at half the M6 pitch. At a 5.4 um M5 pitch the tile read 1.45% of
static drop on each rail in the middle of the band (run rast_tile-2). Straps of 0.12 um at 2.7 um
held release 1.0 to 0.80%, but at 1.2 GHz the grade's first run read 1.47% on VDD at the clock root
buffer in the middle of the band, on its larger die (run rast_tile-7), over the tile's 1.2% share.
The M5 straps are therefore 0.216 um wide, the next step of the kit's width table over 0.12 um. The
release run of release 2.0 reads 0.67% on VDD and 0.65% on VSS, both worst points in the band near
(12, 55) um.

Top grid
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 44 14 12 16

   * - layer
     - shape
     - width (um)
     - pitch (um)
     - note
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
     -
   * - M5
     - vertical straps, VDD and VSS 0.072 um apart, off the tiles
     - 0.12
     - 5.4
     - join the SRAMs' M4 rails
   * - M8
     - horizontal straps over the rows, 1.1 um apart
     - 1.6
     - 5.4
     - the tile's strap pitch
   * - M8
     - over each tile, a strap on each tile M6 strap
     - 0.48
     - 5.4
     - keeps the tile's spacing
   * - M7
     - over each tile, vertical stripes that join each M6 strap to the M8 strap above it, of either
       rail in turn, 5.12 um apart
     - 0.16
     - 10.24
     - one M7 track in sixteen
   * - M8
     - over each tile, a strap in every gap between those, rails in turn, joined to M9 only
     - 1.6
     - 10.8
     - carries current across the tile
   * - M9
     - vertical straps across the die, 1.0 um apart
     - 1.6
     - 5.2
     - the top's supply pins
   * - M8
     - in each tile channel, joints from each strap piece to the tile straps of its rail on its
       row on either side, 0.05 um in from both straps' edges
     - 0.38 or less
     - 5.4
     - join the channels to the tiles' M8

The M5 straps climb to M8 through stacked vias with two rows of cuts, which keeps their landings on
M6 within the kit's width rule. Apart from those landings and the M7 stripes over the tiles, M6 and M7
carry no supply at the top, so they stay free for signals. The stripes join the tile's straps at
points rather than along their whole length, because vias along the whole overlap would lay an M7 bar
across the tile at every strap and close M7 to the vertical wires over the array (run haro_rast-3).
The power grid script checks that every M6 strap of every tile reaches M8, and stops otherwise.

The grid generator cuts the core grid's M8 at the tiles and trims each piece in a tile channel to
its last via, so on its own a channel's M8 reaches only the M9 straps over that channel. The VDD
strap on M9 over the channel stage's channel lies under no bump and meets the rest of the grid only
in the row channel and at the die's south edge, so the channel's northern half hung from that one
strap and read 2.15% of drop on VDD (run haro_rast-42). The power grid script therefore joins each
channel piece on M8 to the tile strap of its rail on either side, and the tile straps meet M9 every
5.2 um. A joint stands 0.05 um in from the edges of both straps it joins, because their edges lie
13 nm apart, under the kit's 40 nm minimum step on M8. The same layout with the joints reads 1.12%
on VDD (run haro_rast-44), and the top laid out again with them 1.05% on VDD and 1.14% on VSS
(run haro_rast-46), on release 2.3's tile.

Drop budget and bumps
~~~~~~~~~~~~~~~~~~~~~

The drops of the two levels add, so the 3% per rail is shared out between the tile and the top, from
the bumps to the pins of the tiles and SRAMs. Each level's sign-off configuration holds its share.
The static drop follows the mean current, which grows with the clock, since the leakage is a few uW
against milliwatts of switching. At 1.2 GHz the drops of release 1.0 and 1.1 were therefore expected
to grow by a factor of 1.2, and each SRAM draws 3.0 mW instead of 2.5 mW for one access per cycle
(2.5 pJ per access). The grade gives 1.2% to the tile and 1.8% to the top. The grade's tile, with its wider band straps,
reads less than the estimate, and its top about the estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - worst rail
     - share at 1.0 GHz
     - release 1.0 and 1.1
     - estimate at 1.2 GHz
     - release 2.0
     - share at 1.2 GHz
   * - tile
     - 1.0%
     - 0.80%
     - 0.96%
     - 0.67%
     - 1.2%
   * - top
     - 2.0%
     - 1.32%
     - 1.58%
     - 1.53%
     - 1.8%
   * - both levels added
     - 3.0%
     - 2.12%
     - 2.54%
     - 2.20%
     - 3.0%

The top's drop analysis feeds each rail at bumps on a 50 um pitch. The VSS pattern is offset half a
pitch from the VDD pattern in both directions, and the two patterns sit a quarter pitch either side
of the die's centre, so both reach the edges alike. Each bump has a 16 um pad and feeds the grid at
points 4 um apart along every M9 strap of its rail under the pad, not at one point and not along the
whole strap (the design review, DR-5). A bump counts only where its pad lies wholly on the die, which
gives 7 x 4 bumps per rail on the die above. ``scripts/power_sources.tcl`` writes these feed points
for the sign-off configuration.

The release run of release 2.0 reads a static drop of 1.53% on VDD and 1.18% on VSS at the top,
within its share of 1.8%. The worst VDD point lies at the south end of the channel stage's channel,
near (189, 15) um, as at 1.0 GHz. The worst VSS point lies in the west region's logic channel, at
one of the SRAMs' clock buffers, near (21, 211) um. Added to the tile's 0.67%, the worst rail
comes to 2.20%, within the 3%. Each level's drop is judged apart against its share, and no analysis
with the tiles' grids inside the top's was run. The top's figures are estimates, because the SRAMs
have a typical timing and power view only.

Electrical limits
-----------------

Both levels' constraints set the same three limits in both modes. They apply at every corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - limit
     - value
     - where it applies
   * - data transition
     - 160 ps
     - every pin outside the clock trees
   * - clock-path transition
     - 75 ps
     - every pin of the clock trees, clock gates and clock pins included
   * - fanout
     - 32
     - every net, the clock trees' leaves included

None of the three limits is derived from the period, so all three stay at 0.833 ns. The data limit
is half of the 320 ps at which the kit's Liberty tables end, which is also each cell pin's own limit.
Edges beyond that start to read the ends of the tables, where the timing is extrapolated. At
0.833 ns the limit is 19% of the period, against 16% at 1.0 GHz. Its cost falls on the register at
the end of a slow edge. At the slow corner, the design's scan flop (SDFHx1 RVT, 40 ps clock edge)
needs 56.6 ps of setup time after a rising 160 ps edge on its D pin and 26.6 ps after a 20 ps edge,
so a path that ends at the limit loses 30 ps, 3.6% of the period (3.0% at 1.0 GHz). The timer reads
this cost on every path from the edge that the path really has, so the limit hides no setup time,
and the paths that the grade had to speed up end on fast edges. In the grade's tile the five worst
paths end on edges of 11 to 26 ps at their D pins, and the slowest data edge anywhere is 120.5 ps in
the tile and 140.5 ps at the top, both at the slow corner (sign-off, the release run of release 2.0).
A tighter limit would add buffers on nets with slack to spare.

The clock-path limit follows from the registers' clock-pin limit. Sign-off holds the registers' clock
pins to 60 ps at the typical corner at any period. For the same load, the tree's LVT buffers give
1.45 to 1.5 times their typical transition at the slow corner (BUFx8 into 23 fF: 28.6 ps typical,
42.4 ps slow), so 60 ps at the typical corner stands for about 88 ps at the slow one. The limit is
set to 75 ps, about 15% inside that, and it holds every pin of the tree, not only the registers'
clock pins. The trees are built to meet it at the slow corner, where the transitions are longest.
Because no sign-off check reads the whole tree at every corner, ``make signoff`` runs the project's
own check (``scripts/clock_slew.tcl``) on each level, mode and corner, with sign-off's parasitics. A
75 ps clock edge is 9% of the 0.833 ns period. Release 2.0's trees reach 44.9 ps in the tile and
73.0 ps at the top, both at the slow corner.

The fanout limit bounds a net's pin load. Thirty-two flop D pins of about 0.52 fF, with 10 to 15 fF
of wire within a cluster, give 27 to 32 fF. At the slow corner, the BUFx4 that the port budgets
assume gives a 91 ps edge into 23 fF and a 172 ps edge into 46 fF, so about 125 ps into such a net,
within the data limit. The tree builder takes the same limit as the largest leaf, so no clock net has
more than 32 sinks.

Sign-off judges the data limits at each corner, since its configurations name them
(``max_slew_ns`` and ``max_fanout``).

Clocks
------

The tile's clock tree starts at its ``core_clk`` pin on the west edge. Its root is a BUFx16f and its
levels BUFx8 and BUFx12f, all LVT, so the insertion delay stays short. The tree is built with a skew
bound of 20 ps and a slew aim of 38 ps at the registers. The aim is below what the registers need,
because it also paces the upper levels. At an aim of 45 ps the clock gates on the root net reached
63.7 ps at the slow corner (run rast_tile-3). The fanout limit of 32 also bounds each leaf. In run
rast_tile-8 the tree has 173 buffers in four levels (one BUFx16f, 90 BUFx12f and 82 BUFx8) for 3,736
registers, and its pins stay at or under 44.9 ps at the slow corner, far inside the 75 ps
clock-path limit. Release 2.4 builds the levels below the root from BUFx4f, BUFx6f and BUFx8
(section Clock gates).

The top's tree is built the same way from the ``core_clk`` pin at the south edge below the array's
centre, with the tile's cells and settings. As the specification requires (section Clocks), it
balances the top's flops against the tiles' insertion delay, which the top reads from the tiles'
timing views, and the SRAM clock pins hang on the register tree, not on the early tree of the macros.
The tree builder balances each SRAM's clock pin with the registers on a leaf of its own. Each SRAM is
then moved two levels up its own branch, through a copy of its leaf buffer, so that it is clocked
ahead of the registers that write it by about the 50 ps of hold that its inputs need. That took the
hold buffers from 1,769 to 776 (run haro_rast-2). Each SRAM's buffer stands halfway between its
new driver and the SRAM. On the grade's final top the SRAMs' clock pins are reached 42 to 60 ps
before the mean of the top's registers at the slow corner (run haro_rast-13). Release 2.4 clocks
each SRAM through the clock gate of its wrapper, which takes that buffer's place (section Clock
gates).

The tree's upper levels cross the tiles, where no buffer can stand, on wires of 100 to 165 um, so
the top's tree may also use BUFx16f. After the SRAMs' buffers move, every tree buffer whose net
reaches a pin over 60 ps on the placement estimates at the slow corner becomes a BUFx16f, and every
clock gate whose gated net does becomes the ICGx8DC of its own Vt. The gates matter at the grade's
top because the collector's capture gates stand apart from their registers. Before the gates were
upsized, the root buffer behind tile 3's capture gate read 76.8 ps at the slow corner (run
haro_rast-12). In run haro_rast-13 the upsizing took five drivers, and the final tree holds 33
BUFx16f and seven ICGx8DC. Once the tree stands, its buffers are held in place, so that later
repairs cannot stretch its trunks. ``apb_clk`` reaches only the APB block, south of the list
buffers, and the APB side of its synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure, release run of release 2.0
     - tile
     - top
   * - clock skew at the registers, sign-off
     - 13.0 ps
     - 54.4 ps
   * - skew of the port registers, worst corner (at most 5% of the period, 41.65 ps), sign-off
     - 3.9 ps
     - 18.8 ps
   * - worst register clock-pin slew, typical corner (at most 60 ps), sign-off
     - 26.0 ps
     - 36.4 ps
   * - worst slew at any pin of the tree, slow corner (at most 75 ps), own check
     - 44.9 ps
     - 73.0 ps
   * - mean insertion delay at the registers, slow corner, sign-off
     - 138 ps
     - 340 ps

Release 1.1 read 9.9 and 45.1 ps of skew, 3.5 and 9.0 ps at the port registers and 34.6 and 65.4 ps
on the trees, at 1.0 GHz. The top's insertion delay at every corner, and for both clocks, is in the
integration notes (section Clocks and port budgets). In the grade's final top the tiles' clock pins
are reached after 198 to 223 ps at the slow corner (run haro_rast-13), and the tile adds its own
138 ps.

The top clocks its channel stage late to meet the tiles' registers, up to 38.8 ps after the mean
arrival at the top's registers at the slow corner (sign-off, the release run of release 2.0). The
last flop of a scan chain drives an output port and is held to the port skew, which sign-off allows
up to 5% of the period, 41.65 ps at 0.833 ns. No chain therefore ends on a channel-stage register,
nor on one of the collector's capture registers, which stand behind their own gates. Run
haro_rast-11 ended four chain shares on capture registers, and its port skew came to 72.0 ps.

Tile clocks
~~~~~~~~~~~

Release 2.3 clocks every tile's registers, on average, with the top's own registers. Each tile's
clock pin has a buffer of its own, and the clock tree stage chooses where in the core tree to tap
that buffer's input. The tile's timing view gives only the earliest and the latest register behind
its clock pin, so the tile's abstract also writes, at each corner, how far the view's latest register
lies above the mean of the tile's registers (``rast_tile_ss.clock`` and ``rast_tile_ff.clock`` beside
the views), and the stage aims each tile's latest register from that figure.

The taps are nets of the core tree behind buffers alone, never a gated net. For each tile the stage
tries the 32 taps within 220 um whose estimate comes nearest the aim, with every size of the tile's
buffer from BUFx4f to BUFx16f, with the buffer on the tap or behind a feed buffer beside the tap's
driver, and with or without a relay halfway from the feed to the tile. It keeps the choice that
brings the tile's latest register nearest the aim while the tap's other loads stay within 45 ps of
slew and the feed's and the relay's wires within 55 ps. A buffer stands directly on a tap only
within 20 um of the tap's driver. The feed carries the long wire to the tile, which would otherwise
slow the tap's other loads, and keeps one tile's choice from moving the other tiles on a shared upper
net by about 12 ps each time. The relay serves a far tap and a tile that every near tap brings in
early. Feeds and relays are BUFx4f or stronger, like the core tree's own buffers, so that a tile
keeps its place at both corners: behind BUFx2 and BUFx3 delays two tiles lay 10 to 12 ps earlier at
FF than at SS. Each choice loads its tap and moves its neighbours, so the tiles are tapped again in
rounds, the furthest from the aim first, until every tile lies within 2 ps of the aim after
legalization, for at most six rounds. A tile still off the aim then has its buffer moved along its
channel, up to 24 um either side of its pin. The buffers of tiles 4 and 5, whose clock pins face the
channel stage's fence, join the stage's group, which had legalized them 46 and 55 um from their pins,
and any feed or relay in that channel stands below the fence.

In release 2.3 a relay stood at the middle of the straight line from its feed to the tile's buffer,
and tile 7's, pushed off tile 5 into the channel stage's channel, stood at the top's worst point of
static drop, 1.78% on VDD. Release 2.4 places each relay halfway along its wire's path through the
channels, along the feed's row channel and then up the tile's column channel, or the other way
round, on the first of the two that is neither over a tile nor in the channel stage's channel
between the rows. The straight line's middle is kept only where both are crowded. The cause of
that drop lay in the channel's supply, which section Top grid describes.

The estimate at placement lay 3 to 14 ps from what sign-off's parasitics give, by a different amount
on every layout. After detailed routing, each tile's buffer and its feed or relay therefore take the
size that brings the tile nearest its aim on the router's extraction, and the changed cells are
legalized and routed again. That aim is the tile's latest register 25 ps after the top's mean late
arrival at SS. On release 2.4's first routed top this estimate lay 0 to 2.5 ps above the offsets of
the registers' means that the flat alignment measures with sign-off's parasitics, and the fast
corner read each tile 3.4 to 10.3 ps earlier than the slow one, so the aim puts the tiles a few ps
late at SS and the same amount early at FF (run record Both levels of release 2.4 brought together).
A tile whose best size for its own buffer is BUFx2 gets a BUFx4f ahead of a stronger buffer
instead, since a weak buffer at the tile's pin slows the slow corner more than the fast one: tile 6
read +3.5 ps at SS and -14.2 ps at FF so. The aim is a calibration against this tile's views, to be
measured again when the tile changes.

``make clock-alignment-SS`` and ``-FF`` read both levels' final netlists with sign-off's
parasitics and give each tile's offset, the late arrival at the tile's registers less the mean late
arrival at the top's registers, derates included. They fail where a tile lies more than 10 ps from
the top's mean, and name the tile, its offset and the cell that drives its clock pin. ``make
test-clock-alignment`` shows them failing on the top with tile 1's clock buffer swapped for the
kit's weakest hold buffer, and on a missing SPEF. In the release run (runs/release-2.3.rst) the
tiles lie from -2.8 to +4.6 ps of the top's mean at SS and from -9.3 to -1.3 ps at FF.

Clock gates
~~~~~~~~~~~

Release 2.4 builds both trees from the clock gates. Before the tree is built, every gate is put at
its registers, so that the tree runs to the gate and the gated net that switches only while the gate
is open stays short. Where a gate's registers spread far, the gate is cloned, each clone on the
gate's clock, enable and test enable and serving one part of the registers. The SRAMs' gates are
placed by the tree stage itself, later (below).

.. list-table::
   :header-rows: 1
   :widths: 12 26 30 32

   * - level
     - gates
     - place
     - clones
   * - tile
     - the RTL's, and those that synthesis infers for registers with a load enable
     - the centre of its registers, then legalized
     - parts over 120 um (half perimeter) with 16 registers or more, so none of today's gates
   * - top
     - the RTL's, the SRAMs' aside
     - the register nearest the centre of its registers at which the gate stands clear of every
       channel
     - parts over 40 um with 16 registers or more, and a part of fewer than 32 registers over
       120 um cut at the widest gap along its longer side; a clone joins its gate's group

A gate left where global placement put it stood up to 40 um from its registers in the tile, and cost
0.08 mW more clock power than one at its registers (run rast_tile-19). Clones cost power, because the
ungated tree has to reach each clone and its clock input switches on every edge, while the buffers
that a clone saves behind the gate switch only while it is open. In the tile, clones over 40 um took
the clock power from 1.48 to 2.17 mW (run rast_tile-15), over 80 um to 1.69 mW, and without clones it
was 1.51 mW, so the tile clones only over 120 um. Its widest gates, the composite's, cover 30 by 70 um.
The tree below the root was then built from BUFx4f, BUFx6f and BUFx8 instead of BUFx8 and BUFx12f,
which took the clock power to 1.38 mW and the worst clock-tree slew to 50.0 ps at SS, with the mean
arrival at the registers at 153.2 ps against release 2.3's 147.2 ps (run rast_tile-22). A looser
slew aim of 50 ps at the registers raised the clock power to 1.81 mW (run rast_tile-21).

At the top the collector's capture gates decide it. Each clocks the 95 capture registers of one tile,
which placement spreads between the tile and the collector, over up to 294 by 178 um. Standing at one
end, behind a tree of four and five buffers, the gates clocked capture registers up to 505.6 ps at SS
against the registers' mean of 319.6 ps, and the late clocks took 4,748 hold buffers (run
haro_rast-42). With every gate at its registers and cloned over 40 um, the top's 18 gates became 67,
the latest capture register lies at 380.1 ps, and the hold buffers fell to 3,652 (run haro_rast-46).
The clock tree's power rose from 1.58 to 2.16 mW, and the hold and repair buffers saved about as much,
so the top stayed at 123.0 mW. The mean arrival at the top's registers rose from 319.6 to 333.4 ps at
SS, since every gated register now lies behind a gate on a leaf, and the tiles were aligned to it
again. The top's gate is placed on a register rather than at the centre, because the centre can lie
over a tile or in a channel, and clearing the channels sent one gate to the channel's end, 83 um from
its registers. A part of fewer than 32 registers is cut only where it spans more than 120 um: the
first part of tile 1's capture gate held 23 registers at both ends of the north strip, 250 um apart,
and was launched 230 ps after the registers' mean (commit 5494e50). A clone joins its gate's group,
so that the channel stage's clones stay inside the stage's fence.

Each SRAM is clocked through the gate of its wrapper (the specification, section Memories), about
50 ps ahead of the registers' mean. The tree builder hangs each SRAM's gate on a leaf at the
registers' latency and gives the gated net a buffer of its own. The tree stage takes that buffer
out, walks up the branch from the gate's clock input over up to six buffers, and tries the gate on
the input net of each in four sizes, from ICGx1 to ICGx8DC. A size whose SRAM clock pin reads over
60 ps of slew at SS on placement estimates is passed over, and the level and size that bring the
pin nearest 50 ps ahead of the registers' mean are kept. The gate stands halfway between the buffer
that now drives it and the SRAM, as the copied buffer did before. On the first top with the gates
(run haro_rast-42, figures of ``scripts/sram_timing.tcl`` on its sign-off layout) the SRAM pins lie
38.2 to 64.0 ps ahead of the registers' mean at SS and 21.1 to 34.9 ps at FF, against 12.0 to 47.4
and 2.5 to 26.1 ps in release 2.3. None of the 828 register-driven SRAM inputs is short of hold at FF
(worst +23.8 ps). The worst gate enable keeps +96.0 ps of setup at SS, at result buffer 0, whose read
request is a few gates on registers, and the list buffers' +172.4 to +351.4 ps.

Timing budgets
--------------

At the slow corner a register-to-register path at 0.833 ns keeps about 833 - 30 (uncertainty) - 85
(scan flop clock-to-output, RVT) - 25 (setup) - 8 (variation on the unshared clock path) = 685 ps
for its logic, against about 850 ps at 1.0 GHz. The budgets below share out the same period where a
path crosses a level's edge. Every port budget counts from the mean clock arrival at the level's own
registers (the integration notes, section Clocks and port budgets).

The measured figures in this section were taken on the grade's final layouts with sign-off's
parasitics. The tile's own figures come from the tile alone under its own constraints, and the top's
from the top alone with the tiles' timing views, both as sign-off read them in the release run of
release 2.0. The figures across both levels come from the project's flat timing check of the top
with all eight tiles, which reads the top's constraints as the top's sign-off does, so that the top's
port budgets count from the top's own registers (the integration notes, section Clocks and port
budgets).

Tile ports
~~~~~~~~~~

The flat check splits every path through a tile pin at the pin. On an input the part outside the
tile runs from the top's launching register to the pin, and the part inside from the pin to the
tile's capturing register. On an output it is the other way. Both parts count from the mean clock
arrival at that tile's own registers, as the tile's budgets do. For setup the two parts and the
slack add up to the period less the 30 ps uncertainty, 803 ps. For hold the two parts less the
slack are the 8 ps uncertainty. The timer has no arrival on the pin itself, so the part outside
ends at the output of the top's last cell before the pin, and the wire into the tile counts inside.
The tile alone sees the same wire behind the driving cell that its constraints give each input
(below).

Release 2.3 derives the tile's budgets again from that split on its own array, with ``make
tile-budgets``. The target reads the flat check's split of the functional mode, setup at the slow
corner and hold at the fast corner, and each tile's clock offset that the clock alignment measured at
the same corners (section Tile clocks). Both parts count from the tile's own mean arrival, so a tile
clocked d ps earlier lengthens the top's part of its inputs by d and shortens that of its outputs by
d, at setup and at hold alike, and leaves the tile's part alone. Each top's part is therefore first
moved from its tile's measured offset to the edge of the 10 ps window that is worse for it, -10 ps
for an input at setup and an output at hold, and +10 ps for an output at setup and an input at hold.
A tree that passes the alignment check then keeps every group within the budgets, wherever in the
window it puts each tile.

A present budget stays where the top's longest part at the worse edge lies within it and the tile's
own part fits in the rest, and a minimum likewise. A budget that fails moves to the top's part at
the worse edge with a margin: each maximum to the longest part outside plus 20 ps, which leaves the
tile 803 ps less the maximum, and each minimum to the shortest part outside less 20 ps on inputs and
10 ps on outputs, after which the tile must keep its own hold part at least 8 ps less the minimum.
Values are rounded outwards to 5 ps. A budget that holds is kept because every change of the tile's
budgets closes the tile again, whose Vt recovery then spends whatever room it is given, and moves the
top's layout through the tile's views: on the earlier layouts of release 2.3 the top's part of one
group moved by up to 200 ps between two layouts of the same flow (run record Tile budgets, the
55 ps input edge and the top on the new views). The target prints the table and the constraint lines
in ``build/tilebudgets``. It fails where a maximum would leave the tile less than its own part at
setup, and names the top's path to shorten: such a group is mended in the top, by the place of the
launching or capturing register or by repeaters, rather than by a wider budget, which would take the
room from the tile. A minimum that asks the tile for more hold than its part keeps is noted, since
the tile adds that delay when it closes against it. ``make test-tile-budgets`` shows the target
failing on a split whose ``res_ready`` paths take 300 ps more in the top, and on missing clock
offsets.

The top closes each group within its budget because its layout copies of the tile's views carry
the budgets (run record Budgets in the top's layout copies of the tile's views). In each copy an
input's setup constraint is at least the period less the uncertainty, the budget and the tile's
mean register latency, as if the tile took all the room its budget leaves it, and an output's
clock-to-output delay likewise, so that the top's repair keeps its part of every pin within the
budget, less its own margins. At the fast corner the hold constraints and the early output delays
answer the minima, counted from the registers' early mean. Sign-off and the hand-off read the views
themselves.

On release 2.3's final layouts every budget of release 2.1 holds, so none moves. The table gives
the derivation of the release run (runs/release-2.3.rst), each part outside the worst of its group
at the window's worse edge, and each tile's part the worst of the tile's eight copies in the array.

.. list-table::
   :header-rows: 1
   :widths: 24 13 10 13 13 10 13

   * - ports
     - longest outside, SS, worse edge (ps)
     - maximum (ps)
     - tile's part at setup, room (ps)
     - shortest outside, FF, worse edge (ps)
     - minimum (ps)
     - tile's part at hold, at least (ps)
   * - ``rec_*``, in
     - 629.0
     - 660
     - 102.9 of 143
     - 30.4
     - 20
     - -1.1 of -12
   * - ``pix_*``, in
     - 414.2
     - 610
     - 138.2 of 193
     - 33.9
     - 10
     - 14.3 of -2
   * - ``rst_n``, in
     - 463.8
     - 495
     - 137.1 of 308
     - 60.2
     - 5
     - 24.3 of 3
   * - ``res_ready``, in
     - 461.0
     - 485
     - 254.4 of 318
     - 40.4
     - 30
     - 29.2 of -22
   * - ``scan_in``, in
     - 545.9
     - 575
     - 163.5 of 228
     - 18.7
     - 5
     - 16.0 of 3
   * - ``grp_*``, out
     - 168.7
     - 250
     - 208.8 of 553
     - 23.7
     - -15
     - 45.3 of 23
   * - ``res_valid``, out
     - 446.7
     - 550
     - 186.7 of 253
     - 70.8
     - 10
     - 46.7 of -2
   * - ``res_bank``, ``res_slot``, ``res_data``, out
     - 409.9
     - 530
     - 258.4 of 273
     - 36.8
     - -25
     - 46.4 of 33
   * - ``scan_out``, out
     - 312.2
     - 435
     - 214.9 of 368
     - 59.2
     - -5
     - 34.3 of 13

The result data at hold, whose top's part lay 31.0 ps under the output's minimum of -25 ps in
release 2.2, keeps +45.5 ps outside at the fast corner, the hold delay that the fast copy asks of
the top's result paths.

The tile's part of an input path also depends on the edge at its pin. In release 2.1's first joined
layout a broadcast wire brought 161.6 ps to tile 5's ``rec_data[24]``, and the tile's input buffer
took 78.0 ps there against 43.5 ps at 20.6 ps. The top's layout stages therefore aim at 45 ps at
every tile data input (``rec_*``, ``pix_*``, ``rst_n``, ``res_ready`` and ``scan_in``) on the
router's estimate, and read copies of the tile's timing views with that limit, so that their repair
meets it. Sign-off's extraction reads these edges up to 18% higher (51.6 ps against 43.7 ps at tile
5's ``rec_data[29]`` in release 2.2). A tighter aim of 36 ps, tried in release 2.1, took flat setup
from +23.5 to +11.7 ps and the top's clock tree to 104.4 ps of slew, and still left pins over (run
record Both levels of release 2.1 brought together). Release 2.3 therefore keeps the 45 ps aim and
closes the tile at 45 ps with the 18%, rounded up to 55 ps.

The tile's interface constraints drive every data input for setup from the kit's weakest inverter,
INVxp33, with a 140 ps edge at its input, which brings 55 to 67 ps to the pins at SS, so the tile is
timed and closed at setup with every data input at 55 ps or slower. For hold the same inputs keep
the top's BUFx4, whose sharp edge is the fastest that the array brings: with the slow edge for hold
too, the tile's hold part of three input groups came out up to 5.4 ps under its budget in the array.
The constraints also give the limit, ``set data_input_limit 55``, which the tile's abstract writes
into every timing view as each data input's transition limit. The top's sign-off then judges every
tile pin against 55 ps with its own extraction, while the top's layout copies of the views keep the
45 ps aim. ``make test-view-limit`` shows the top's electrical check failing at tile pins on views
whose limit is 30 ps. A set input transition of 55 ps in place of the driving cell, as release 2.3
was first planned, cannot be used: sign-off's constraint check asks for a driving cell on every
input, and in the timer a set input transition gives way to a driving cell (the design review,
R23-1).

The margins answer what can move each side later. A metal-only fix adds a spare cell and its wire
to a path, which can take 15 to 20 ps at the slow corner, and the tile alone and the array read the
tile's part a few ps apart. Both are covered by the 20 ps on every maximum. The tiles' clock offsets
take nothing from the margins, since every part is counted at the window's worse edge. A fix can
only lengthen a hold path, and a minimum moved by the rule keeps 20 ps on inputs and 10 ps on outputs
for the timers. Under the kept budgets the release run's top keeps at least 24.0 ps under every
maximum (``res_ready``) and 10.4 ps over every minimum (``rec_*`` and ``res_ready``) at the window's
worse edge.

Release 2.1 derived its budgets by the same margins without the window, from release 2.0's layouts,
where every port had 458 ps outside and a minimum of 0, and for the reset and the scan inputs from an
early array of release 2.1 (run haro_rast-17) whose top brought every data input within 60 ps. Its
maxima and minima were 660 and 20 ps on ``rec_*``, 610 and 10 on ``pix_*``, 495 and 5 on ``rst_n``,
485 and 30 on ``res_ready``, 575 and 5 on ``scan_in``, 250 and -15 on ``grp_*``, 550 and 10 on
``res_valid``, 530 and -25 on the result data, and 435 and -5 ps on ``scan_out``, and release 2.2
keeps them.

Release 2.1's budget for ``rec_*`` asked the tile for a short broadcast stage. Within the group,
the pins with the longest parts outside (``rec_data[10]``, 635.7 ps) are not those with the longest
parts inside (``rec_data[55]``, 191.6 ps, with two hold buffers), and the release 2.0 tile's 191.6 ps
was over release 2.1's 143 ps. The inputs' minimum above 0 removed those hold buffers. The results
are split the same way, because ``res_valid`` ends at the collector's capture gate, whose enable path
is the longest outside, while the data bits have the longest paths inside.

Release 2.1's tile closed against these budgets (run rast_tile-budgets, run record Flat timing
against each level's sign-off). The broadcast inputs went from 145 hold buffers within six levels of their
pins to one, and the tile as a whole from 442 to 338. Sign-off's timing read the tile at +28.1 ps
setup at the slow corner and +5.1 ps hold at the fast corner, against +28.0 and +5.7 ps in release
2.0. The table gives the flat check's split on release 2.0's top with this tile, at the slow corner
for setup and the fast corner for hold. Every tile's part is within its budget.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - ports
     - tile's part, setup (ps)
     - worst setup slack (ps)
     - tile's part, hold (ps)
     - worst hold slack (ps)
     - release 2.0 tile's part, setup and hold (ps)
   * - ``rec_*``, in
     - 127.8
     - +86.5
     - 0.1
     - +43.6
     - 191.6, 21.8
   * - ``pix_*``, in
     - 141.6
     - +102.4
     - 14.2
     - +43.6
     - 168.7, 23.2
   * - ``rst_n``, in
     - 106.8
     - +383.7
     - 9.1
     - +50.3
     - 148.7, 25.6
   * - ``res_ready``, in
     - 304.2
     - +61.7
     - 32.8
     - +85.3
     - 325.7, 33.0
   * - ``scan_in``, in
     - 199.6
     - +58.3
     - 31.3
     - +42.2
     - 186.3, 19.3
   * - ``grp_*``, out
     - 205.5
     - +370.5
     - 40.2
     - +37.0
     - 198.9, 41.5
   * - ``res_valid``, out
     - 217.2
     - +57.2
     - 50.4
     - +68.7
     - 224.1, 52.7
   * - ``res_bank``, ``res_slot``, ``res_data``, out
     - 263.9
     - +66.2
     - 46.2
     - +39.7
     - 274.0, 40.7
   * - ``scan_out``, out
     - 224.2
     - +163.5
     - 37.9
     - +57.9
     - 237.3, 40.6

The broadcast from the channel stage into tile 7, the top's worst path in release 2.0 at +17.4 ps
flat, then kept +86.5 ps. The release 2.0 tile was over release 2.1's budgets in four places
(``rec_*``, ``res_ready`` and the result data at setup, ``scan_in`` at hold), and the flat check
fails on it. In the shift mode the scan inputs of release 2.1 arrived about 2.3 ns after the tile's
mean, because the top's scan ports carry 2 ns outside. The tile's budgets are the same in both modes,
and the tile's part stays far inside the 10 ns period. Until release 2.2 the flat check reported the
top's part and judged only the tile's. From release 2.3 it judges the top's part against the tile's
budget in the functional mode too, at setup at the slow corner and hold at the fast corner, where the
budgets come from. In the shift mode it judges the tile's part and each group's whole path, and
reports the top's part, which the scan ports' 2 ns put far over the budget on any layout (the design
review, R23-3).

Top ports
~~~~~~~~~

The delays outside the macro are the neighbours' clock-to-output and wires, which do not scale with
its clock, so the top keeps the specification's 450 ps outside the west ports and 400 ps outside the
east ones. The west port registers keep 833 - 450 - 30 = 353 ps and the east ones 833 - 400 - 30 =
403 ps, setup included, where they had 520 and 570 ps at 1.0 GHz. Release 1.1's top, timed at
0.833 ns, missed both inputs. The grade's top meets all four.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - worst path
     - budget inside (ps)
     - release 2.0, used (ps)
     - release 2.0, slack (ps)
     - release 1.1 at 0.833 ns, slack (ps)
   * - ``splat_in_valid`` to ``u_splat_in.ready_q``
     - 353
     - 289
     - +64.0
     - -85.1
   * - ``u_core_reset_pipe`` to ``splat_in_ready``
     - 353
     - 302
     - +50.6
     - +59.5
   * - ``result_ready`` to ``u_res_out.queued_q``
     - 403
     - 327
     - +75.8
     - -45.2
   * - ``u_core_reset_pipe`` to ``result_valid``
     - 403
     - 307
     - +96.1
     - +59.4

The release 2.0 figures are sign-off's at the slow corner. ``result_ready`` also reaches the output
stage's clock gate, ``u_res_out.u_out_gate``, whose enable keeps +74.3 ps.

The flat check reads the path to ``splat_in_ready`` at +19.8 ps, 30.8 ps below sign-off, with the
same launch at 348.3 ps and the same budget reference, a register of ``u_splat_in`` at the top's mean
of 339.8 ps. The two timers count the budget from that register differently. Sign-off's timer takes
its late clock arrival, 363.6 ps, and credits no shared clock path. The router's timer, which the
flat check uses, takes its early arrival, 316.0 ps, and credits the 16.8 ps of the tree that the
launching register shares with it. The router's reading is the stricter one, and the flat check keeps
it, so this path limits flat setup on release 2.0's layouts.

SRAM reads and writes
~~~~~~~~~~~~~~~~~~~~~

An SRAM read takes 218 ps from the clock to the read data in the macro's typical view, and 240 ps
with the 10% derate that the constraints give a view without corners. After the 30 ps uncertainty and
about 25 ps of setup, about 538 ps of the period remain for the read data's wires and logic. On the
grade's top, the worst endpoint that an SRAM read decides (result buffer 0 to
``u_res_out.head_data_q[41]``) keeps +104.5 ps, and the slowest path into an SRAM's pins (to list
buffer 1's address) +153.0 ps. Both are estimates, because the SRAMs have a typical view only.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

Every crossing between ``core_clk`` and ``apb_clk``, and both resets from their pins, is bounded by a
maximum delay of one ``core_clk`` period (the specification, section Crossings), now 833 ps. The bound
is loose for these paths. On the grade's top the slowest crossing, from ``u_res_out.gray_q[11]`` to its
synchronizer in the APB block, arrives after 461 ps and keeps +330 ps, and the reset pins reach their
first synchronizer stage with +771 ps (``apb_rst_n``) and +775 ps (``core_rst_n``) to spare.

Margins for later changes
~~~~~~~~~~~~~~~~~~~~~~~~~

Every hold check in the design compares two rising edges of one clock, so hold does not depend on the
period. At the fast corner, sign-off keeps a hold margin of 5.7 ps in the tile (``scan_in[1]`` into
``u_transmit``) and 9.2 ps at the top (``splat_in_data[145]`` into ``u_splat_in``). The flows repair
hold to 6 ps in the tile and 10 ps at the top, as at 1.0 GHz, and sign-off reads the tile's worst hold
0.3 ps under the routing stage's figure. An SLVT scan flop reaches its output about 15 ps sooner than
an RVT one at the fast corner (SDFHx1, 40 ps clock edge, 1.4 fF: 31.2 and 46.0 ps), which is more
than either level's hold margin, so each register that a later change moves to SLVT has its hold
paths repaired again.

A later metal-only fix adds a spare cell and its wire to a path, so the flat margins aim at +15 ps of
setup at the slow corner in both modes and +5 ps of hold at the fast corner. The table gives the flat
check on release 2.0's top, before and after the check was corrected, and then with the tile closed
against the budgets of section Tile ports (run record Flat timing against each level's sign-off).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - flat figure
     - release 2.0
     - corrected check
     - re-budgeted tile
   * - setup at SS, functional mode
     - +3.6 ps
     - +17.4 ps
     - +19.8 ps
   * - setup at SS, shift mode
     - +330.2 ps
     - +330.2 ps
     - +330.2 ps
   * - hold at FF, both modes
     - +1.2 ps
     - +6.0 ps
     - +8.2 ps

Setup is limited by the path from the top's reset pipeline to ``splat_in_ready`` (section Top ports),
then by the collector's grant into its capture gate for tile 1 at +22.0 ps and by the tiles' own
paths from ``u_delay.tap_color[8]`` at +28.1 ps. Hold is limited by ``splat_in_data[145]`` into
``u_splat_in`` at +8.2 ps, which the top's sign-off reads at +9.2 ps, and then inside tile 2, from
``u_delay.line4_color[5]`` to ``held_depth[16][9]`` at +8.6 ps.

The flat check itself read two of the differences from each level's sign-off wrongly, and both are
corrected there. Read flat, the top's constraints counted
the top's port budgets from the mean clock arrival over the tiles' registers and the top's together,
330.2 ps at the slow corner, and took a register of tile 3 as the reference, which cost
``splat_in_ready`` 16.2 ps. At the fast corner it took a register of ``u_splat_in`` 8 ps ahead of the
top's mean, which cost ``splat_in_data[145]`` 7.0 ps of hold. The router's timer also counts two
inputs of a gate that switch together as slowing it, which sign-off's timer does not. That took
16.5 ps from tile 5's path from ``u_intersect.partial_low_v[8]`` to ``u_intersect.scaled_v[33]``,
mostly in two full adders (``_31591_`` and ``_31593_``, 7.7 and 8.0 ps), and 25.0 ps from tile 0's,
where a third (``_31590_``, 7.8 ps) counted it too, with the same netlist, parasitics and input
slews. Without it both read +30.0 ps, as the tile alone does. The flat check now reads the top's
constraints resolved on the top alone, and times each input of a gate alone. The third difference,
between the timers' readings of an output budget, stays (section Top ports).

The Vt recovery stages stop at setup floors of 25 ps in the tile and 45 ps at the top, on the routing
stage's own timing, or at what a path had where that was less. The tile's floor was set for the 8 ps
by which flat timing read the tile's paths below the tile alone at 1.0 GHz. On the grade's layouts
that difference came from the router's timer, and flat timing now reads the tile's paths as the
tile alone does, so the floor is a margin for later changes. The top's floor leaves room for the difference between the routing stage's
timing and sign-off's, which read the grade's final top at +30.0 and +18.1 ps. These are differences
between timers and views, not shares of the period, so the floors stay in picoseconds. They are 3.0%
and 5.4% of the 0.833 ns period.

One cause lies in the design. The top's tree places the tiles' registers ahead of its own. At the
slow corner the mean arrival at
each tile's registers lies 26.4, 20.4, 8.8, 20.9 and 14.2 ps before the top's mean in tiles 0, 1, 3,
5 and 7, and 1.9, 5.0 and 0.5 ps around it in tiles 2, 4 and 6. The tiles' timing view gives the tree
inside the tile to within 3 ps of what it is in the array. The offset is the tree's, whose branches
reach the tiles' clock roots between 188.3 and 212.7 ps, midway between early and late, a spread of
24 ps. Each tile that is early takes as much setup from the broadcast into it (14.2 ps in tile 7,
the top's worst path in release 2.0) and gives the results' hold their negative parts outside.

Release 2.1's tree gives each tile's clock pin a buffer of its own, tapped from the core tree so that
the tile's latest register lands 9 ps after the top's mean (run record Top clock tree against the
tiles' registers). On the signed-off layouts (run haro_rast-25, ``make clock-alignment-SS``) the mean
arrival at each tile's registers lies +6.7, +0.5, -9.1, +0.5, +6.1, +32.1, +1.2 and +17.2 ps from the
top's mean of 378.7 ps in tiles 0 to 7. Tile 5's tap shares a net that a split of the tree moved, and
lands late. The worst register path between the levels keeps +53.4 ps of setup (into tile 7) and
+95.1 ps of hold at the slow corner. The flat margins of that layout are +23.5 ps of setup at SS in the
functional mode, on the Gray count of ``BIN_COUNT`` into its first synchronizer stage and on tile 5's
``scan_in[2]``, +365.5 ps in the shift mode, and +9.1 ps of hold at FF in both modes, from the
``apb_paddr[2]`` port into the APB block. The worst clock-tree pin reads 61.8 ps at the top and 53.1
ps in the tile at the slow corner, under the 70 ps that a fix leaves itself against the 75 ps limit. Release
2.3 taps the tiles again and holds each within 10 ps of the top's mean (section Tile clocks).

Power sizing
------------

Release 2.4 adds a sizing stage at both levels, after the Vt recovery on the routed database (``make
size``, ``7_size.odb``). A cell with room takes the next smaller drive of the same function and Vt,
no wider than itself, with the kit's fractional drives left out. The nets of the resized cells are
legalized and routed again and extracted. The stage stops if setup or hold falls under its floor by
more than the tolerance, if the router leaves a violation, or if the Vt mix is missed.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - setting
     - tile
     - top
   * - setup and hold floors, the Vt recovery's (or a path's own, where less)
     - 25 and 6 ps
     - 45 and 10 ps
   * - data slew at the loads of a resized cell
     - at most 140 ps, 20 ps under the limit
     - at most 140 ps
   * - candidates
     - every cell with a smaller twin, largest input saving first, in up to three passes of at most
       500
     - one batch of the 600 cells with the largest input saving, where every pin of every net of the
       cell keeps 100 ps of setup, 30 ps of hold and at most 100 ps of slew
   * - kept at their size
     - clock cells, cells on held nets such as the scan enable, and spare cells
     - the same, and registers and the drivers of tile and SRAM pins
   * - tolerance under the floors
     - 1 ps
     - 3 ps
   * - also
     -
     - the scan enable's drivers are made stronger where its held tree reads over 135 ps

Each net routed again moves the coupling on its neighbours, also on paths that no resized cell
touches, so the top keeps the nets that it routes again few and away from tight paths. The top's
own cells draw little of its power, so little is lost by that. The scan enable is held in the
functional mode, and the timer reads no slew on its tree there: on one routed top a setup repair
buffer drove eight enables at 160.6 ps in sign-off, over the 160 ps limit (commit e72bd4f).

In the tile the stage resized 611 of 21,989 cells, saved 10.8 um2, and took the power from 11.711 to
11.676 mW (run rast_tile-22), on release 2.3's RTL. Only 1,565 cells had a smaller twin in the first
pass, since most cells are already at x1. Sign-off judges the margins after the stage at both levels.

Scan chains
-----------

Every flop is swapped for its scan twin right after synthesis, before the floorplan is laid out, and
the chains are stitched by location after a first global placement. The tile cuts its flops into four
horizontal stripes of equal count, and the chain whose input pin lies lowest takes the lowest
stripe. Each stripe is ordered as a snake of columns from west to east. Run rast_tile-8 stitched 4
chains of 934 flops.

At the top, chains 2t and 2t + 1 pass through tile t's chains 0 and 1 and its chains 2 and 3, and
chain 16 holds the APB domain alone, so no chain crosses between clocks. A core chain runs from its
input port straight to its tile's first scan input, from the tile's first scan output around the
tile to its second scan input, as the RTL joins them, and from the tile's last scan output through
the top's share of flops to the output port. The tiles' scan inputs keep the nets that the RTL gives
them, because sign-off's equivalence check compares every macro input with the synthesized netlist:
a trial of release 2.3 that put top flops ahead of each tile's scan inputs failed it on all 32 (run
record Scan chains stitched beside the tile pins). The ``core_clk`` flops are cut into 16 shares by
their position from west to east, and the chains are ranked by the position of the tile that they
leave, so the chain that leaves the westmost tile takes the westmost share. Each share runs as a
snake within its columns and starts at its flop nearest the tile's last scan output, so that the
output's part outside the tile stays short. A synchronizer's first stage, a channel-stage register or
a capture register never ends a chain (section Clocks). With two tile chains in each top chain, the
specification's limit of 2,500 flops (section Test) leaves at most 632 flops for the top's part of a
chain.

Until release 2.2 the port's wire and the wire around the tile were long, and the top's part of both
scan groups lay over the tile's budget. In release 2.3 the top's layout copies of the tile's views
carry the budgets (section Tile ports), so the top's repair keeps both groups within them. The shares
hold 163 or 164 flops, so twelve core chains hold 2,031 flops and four 2,032, and the APB chain holds
80 flops with the register of ``ERROR.ACCESS_ERROR`` and, with no inverter after it, does not invert
(the integration notes, section Scan).

``make scan-table`` writes the chain table of the final top, ``flow/haro_rast/scan_chains.txt``, with
the length and polarity of every chain traced through the tile's netlist, and writes nothing while a
chain is broken. ``make scan-final-haro_rast`` shifts a pattern through every chain of the final
netlists and fails where a chain differs from the table. ``make test-scan-table`` shows that no table
comes from a netlist with two chains' scan inputs swapped.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later functional fix can be made by
changing metal alone. The spares stand in small clusters of twenty RVT cells each, on a grid over the
tile's core and over the top's own logic regions. ``flow/lib/spares.tcl`` builds and places the
clusters, and each level's placement script calls it after the first global placement, before the
scan chains are stitched. The cells of a cluster are placed on free sites nearest the cluster's grid
point and fixed there, so that the second placement pass and the legalizer move the design's cells
around them. Their names begin with ``spare_``, followed by the cluster and the kind, for example
``spare_grid_1_4_nand2_0``.

Mix
~~~

The mix follows the cells that the final netlists of release 2.0 use most (runs rast_tile-8 and
haro_rast-13). The kit has no multiplexer cell, and synthesis builds the design's multiplexers from
AO22 and AO222 cells with an inverter on the select, so the cluster's multiplexer is an AO22x1 beside
its inverters. Every flop of the design is a rising-edge SDFH scan flop without reset, mostly the x1
size, so the spare flops are SDFHx1. The strong inverter and buffer drive a longer wire or a wider
fanout than the x1 gates can.

.. list-table::
   :header-rows: 1
   :widths: 18 20 14 24 24

   * - kind
     - cell
     - per cluster
     - cells of the kind in the tile's netlist
     - cells of the kind in the top's netlist
   * - ``inv``, ``inv_x4``
     - INVx1, INVx4
     - 2, 1
     - 5,111 (4,365 INVx1)
     - 1,628 (1,254 INVx1)
   * - ``buf``, ``buf_x4``
     - BUFx2, BUFx4
     - 1, 1
     - 1,557 (871 BUFx2)
     - 11,280 (4,613 BUFx2, 1,709 BUFx4)
   * - ``nand2``
     - NAND2x1
     - 2
     - 321
     - 100
   * - ``nor2``
     - NOR2x1
     - 2
     - 311
     - 49
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
     - 1, 1
     - 155, 124
     - 4, 23
   * - ``aoi22``, ``oai22``
     - AOI22x1, OAI22x1
     - 1, 1
     - 18, 23
     - 0, 112
   * - ``xor2``
     - XOR2x2
     - 1
     - 396 (264 XOR2x2)
     - 42
   * - ``mux``
     - AO22x1
     - 1
     - 88 AO22 and 455 AO222
     - 53 AO22
   * - ``flop``
     - SDFHx1
     - 2
     - 3,736 (3,531 SDFHx1)
     - 2,691 (2,316 SDFHx1)
   * - ``tie_lo``, ``tie_hi``
     - TIELOx1, TIEHIx1
     - 2, 1
     - 2 TIELOx1
     - 25 TIELOx1

The AND-OR cells that the netlists also use in numbers (AO32, OA332, AO21, OA222) are left out. An
AOI or OAI gate with an inverter makes their two- and three-input forms, and a wider one takes two
gates of a cluster.

Size
~~~~

Release 1.1's functional ECO, the one fix made to this design so far, rebuilt one register's next
state from seven leaves with six gates placed in one spot (the run record of the ECO of release 1.1).
A cluster holds a fix of that size with room for a second register and a strong driver, and a fix
takes its cells from the cluster nearest to the logic it changes. The grid is therefore set by the
distance to the nearest cluster, and the count follows from it.

In the tile the clusters stand on a grid of 2 columns and 5 rows over the core, 25.4 um apart across
and 20.7 um up, so that no cell is farther than about 16 um from a cluster. The 10 clusters hold 200
cells, 0.9% of the tile's logic cells, and take 23.8 um2, 0.5% of its core. The floorplan check counts
the spares with the cells planned at the floorplan, which gives 59.2% against the bound of 58 +/-
1.5%, and 62.6% after placement against 65% (run rast_tile-10). The first layouts had a grid of 3 by
6, 18 clusters and 360 cells (run rast_tile-spares). With the port budgets of release 2.1 the tile's
netlist grew by 18.5 um2, and that grid brought it to 59.6% at floorplan, over the bound, so the grid
was opened to the one above. The tile's nearest cluster is then still closer than the top's.

At the top the clusters stand on a grid of about 60 um in each of the top's own logic regions, which
the script finds from the SRAM columns and the tile array. Each region is taken 4 um inside its
edges, which keeps the clusters off the SRAMs' pins, the tiles' pins and the channels between tiles.
Release 2.2's change ran 61 um from the APB block to its cluster, and its worst data slew reached
156.0 ps of 160 ps. Release 2.3 therefore gives every unit of the top's own logic a cluster in or
beside its region. The south strip below the array holds two regions, the APB block's beside its
pins under the first tile column and one under the other three columns, and the blocks below the
list buffers and below the result buffers hold one each. The grid opened from 50 to 60 um, which
leaves no point of a strip-shaped region more than 30 um along the strip from its cluster. The top's
18 clusters hold 360 cells.

.. list-table::
   :header-rows: 1
   :widths: 22 38 14 26

   * - region
     - units
     - clusters
     - found between
   * - ``list``
     - splat input, list buffers and feeder
     - 3
     - the two list buffer columns
   * - ``feeder``
     - feeder
     - 3
     - list buffer 1 and the array
   * - ``scheduler``
     - bin scheduler
     - 1
     - the south strip and the list buffers, west of the array
   * - ``apb``
     - APB block
     - 1
     - the south edge and the array, from list buffer 1 to the first tile column's east edge
   * - ``south``
     - cells below the array
     - 3
     - the south edge and the array, under the other three tile columns
   * - ``collector``
     - collector
     - 3
     - the array and the result buffers
   * - ``result``
     - collector and result output
     - 1
     - the south strip and the result buffers, east of the array
   * - ``output``
     - result output
     - 3
     - the result buffers and the east edge
   * - ``stage``
     - channel stage
     - a group of 8
     - the middle of the channel stage's fence

The channel stage stands in its channel, where the channel check allows only buffers, inverters,
taps, fill, decaps and the stage itself, and no cluster may stand there (the design review, R23-5).
The stage therefore has a spare group of its own, two each of INVx1, INVx4, BUFx2 and BUFx4, at the
middle of its fence and in the fence's group, so that legalization keeps them there. Their eight
inputs are tied to one TIELOx1, which stands in the south strip 4 um below the array, under the
channel's open end, because no tie may stand in a channel. Placement stops if a spare of the group
stands outside the stage's channel or is of a kind that the channel does not allow, or if any other
spare, a tie included, stands in a channel. With the group the top holds 369 spare cells, 1.85% of
its 19,978 placed cells on the final top (run haro_rast-41).

Connections
~~~~~~~~~~~

Every input of a cluster, the flops' clock, data, scan input and scan enable included, is tied to
one of the cluster's two TIELOx1 cells in turn, so that neither drives more than 21 pins, within the
fanout limit of 32. The outputs stay open, and the TIEHIx1 is a spare constant 1. A fix cuts the tie
wire of the inputs that it needs. Every spare cell but the flops is dont_touch, and so are the tie
nets, so that no repair sizes, buffers or removes them. The flops are left free, because a dont_touch
flop stops the clock tree builder. With their inputs tied they lie on no timing path, so no repair
changes them. Every spare of both levels stood in the final layouts with its cell and place of the
placement stage.

The spare flops' clock pins are tied low rather than hung on a clock leaf, because sign-off accepts
them so. Its constrained check counted no register clock pin without a clock on the tile with its
tied spare flops, and its clock, slack, structure and equivalence checks passed on both levels with
them (the run record Spare cells of release 2.1). The flow's own check
at placement lists them as unclocked, and passes over exactly the clock pins of instances named
``spare_``. ``make test-check-constrained`` shows it failing on a spare flop renamed outside the
spares and on an output port without a delay. No listed allowance of sign-off was needed for the
spares.

The spare flops are on no scan chain. The chain stitch leaves every ``spare_`` instance out, the
floorplan check fails a spare whose inputs leave its cluster's ties or whose output drives a net, and
the chain trace of the scan shift check fails a chain that passes a spare flop or a spare inverter or
buffer. Each of these has a bad case among the checks' tests.

A metal-only fix that uses spares writes the list of them, with the header
``instance,cell,function,x_um,y_um`` and one spare a line, and both checks read it from the make
variable ``SPARES_USED``. A listed flop is then checked as a register of the design, on a scan clock,
on ``scan_en`` and on a chain, and a listed cell may leave its ties. Every spare that the list leaves
out is held as before, and a listed name that is not a spare of the layout, or that is listed with
another cell, fails. ``make test-scan-spares`` and ``make test-floorplan-spares`` join a spare flop
of the APB cluster to the APB chain of the final top, after ``error_q`` on its ``apb_clk`` leaf and
with a spare inverter after it, as release 2.2's ECO did. Both checks pass with the two
spares listed and fail with either of them left out. The floorplan check also runs at the top, where
it holds the macros, the scan flops, the spares, the chains through the tiles and the layers. The
top's outline, pins and channels have checks of their own.

``make spares`` lists every spare cell of both final layouts by kind and place, and marks a spare
that a fix has used (section Spare cells of the integration notes). For each unit of the top's own
logic it also gives the nearest cluster, that cluster's distance from the unit's centre in x plus y,
and the share of the unit's cells within 40 um of a spare, and it fails where a unit's nearest
cluster lies more than 40 um from its centre. The bound is two thirds of release 2.2's 61 um, and
the 60 um grid keeps every region within it. ``make test-spares`` shows the list failing on the top
with every spare within 60 um of the APB block removed, and the channel check failing on the
stage's tie moved into its channel.

On the first layouts with spares (runs rast_tile-spares and haro_rast-spares) the tile passed every
check that was run. The top failed sign-off's routing check at each tile's ``rec_data[58]`` pin and
the project's clock-tree slew check at one of the collector's capture gates, both away from any
spare and both with the respun tile. The run record gives the causes.

Compact part
------------

The compact part (the specification, section Compact part) is a second top, the block
``haro_rast_c``, with the same tile, array, channels, south strip, power grid and flow stages as the
standard top. The flow runs the standard top's scripts on the compact part's settings
(``flow/haro_rast_c/setup.tcl``), with a floorplan script of its own
(``flow/haro_rast_c/floorplan.tcl``). Only the west and east regions change. One column of two
256x256 list SRAMs replaces the two columns of 128-bit SRAMs, and the output strip is gone. This
section gives the sizes as the scripts build them. The timing, drop and power figures of the compact
layouts are in the run record Compact floorplan.

Outline and regions
~~~~~~~~~~~~~~~~~~~

The regions are laid out from west to east as follows. The height, the tile array and its channels
(9.29 and 9.98 um), the row pitch and the south strip are release 2.4's.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - item
     - from x (um)
     - to x (um)
     - placement and reason
   * - list buffers 0 and 1
     - 1.08
     - 34.33
     - one column, MY, flush with the core's west edge, pins east into the west channel
   * - west channel
     - 34.33
     - 57.02
     - 22.69 um of rows for the splat input, scheduler, feeder, list buffer logic, SRAM gates and
       hold buffers, beside one SRAM face
   * - tile array
     - 57.02
     - 296.57
     - four columns, as in release 2.4
   * - collector channel
     - 296.57
     - 312.77
     - 16.20 um for the collector, its capture stage and the output registers, at the result
       SRAMs' pins
   * - result buffers 0 and 1
     - 312.77
     - 329.49
     - one column, R0, flush with the core's east edge, pins west to the collector

Every x follows from the macro widths, three widths of the settings (a west channel of 22.0 um, tile
channels of 10 um and a collector channel of 16.0 um) and the 1.728 um macro step (section Top). The
list column ends at 1.08 + 33.25 = 34.33 um. The array starts on the first step at or past
34.33 + 22.0 = 56.33 um, which is 57.024 um, so the west channel is 22.69 um wide. With the column
pitch of 62.208 um the array ends at 57.024 + 3 x 62.208 + 52.92 = 296.568 um. The result column
starts on the first step past 296.568 + 16.0 um, at 312.768 um, and ends at 329.488 um. The core
must hold whole sites, so it ends on the first whole site past the column, 0.02 um further east at
329.508 um. The die is therefore 330.588 x 238.68 um (78,905 um2), with the core 1.08 um inside it.

The list SRAMs stand with buffer 0 above buffer 1 and the result SRAMs likewise, all flush with the
core's north edge, so each column spans y 68.64 to 237.60 um as in the standard part. Below the list
column, from the south edge to y 68.64 um and from the west edge to the array, a block of 55.94 x
67.56 um holds the APB block. The first placement pass fences the splat input, scheduler, feeder and
list buffer logic to the west region, the APB block and its reset logic to the block below the list
column, and the collector and the output to the east region. Placement then releases these fences,
as in the standard part, and on release 3.0's layout the APB block's cells gather in the south strip
below the first tile column, near its pins (their centre at 90.1, 8.0 um).

The locked area goal is at most 80,000 um2, which at a height of 238.68 um allows a die 335.18 um
wide. Everything but the west channel takes 1.08 + 33.25 + 239.544 + 16.20 + 16.72 + 0.02 + 1.08 =
307.89 um, which leaves at most 27.29 um for the west channel before the array is snapped to its
step. On the step, the array may start at 60.480 um, a channel of 26.15 um and a die of 79,730 um2,
but not at 62.208 um, where the channel is 27.88 um and the die 80,142 um2. The channel must also be
at least 14 um wide, because the list column is a macro and shorter row pieces beside it get no tap
(section Top). The first step past that is 48.384 um, a channel of 14.05 um. The width of 22.69 um
was chosen between these bounds from the congestion at the list column's pin face and from the drop
maps of the candidate floorplans (run record Compact floorplan).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - region
     - release 2.4, width and area
     - compact part, width and area
   * - west region, the die's west edge to the array
     - 67.392 um, 16,085 um2
     - 57.024 um, 13,610 um2
   * - tile array
     - 239.544 um, 57,174 um2
     - 239.544 um, 57,174 um2
   * - east region, the array to the die's east edge
     - 48.006 um, 11,458 um2
     - 34.020 um, 8,120 um2
   * - die
     - 354.942 um, 84,718 um2
     - 330.588 um, 78,905 um2

The west region gives up 2,475 um2. The east region gives up 3,338 um2, about the area of release
2.4's output strip.

List column
~~~~~~~~~~~

The two list SRAMs stand at x 1.08 um in MY, so that their pins face east into the west channel.
The 256x256 macro carries its 523 signal pins on M4 along one long edge, three M4 tracks (0.144 um)
apart, so the west channel faces 1,046 list pins on one side, where the standard part's logic
channel faced 538 on each of two. The macro's lowest signal pin lies 48 nm above its lower edge and
its clock pin 264 nm below its upper edge. The two macros therefore stand 0.96 um apart (20 M4
tracks), the lower one at y 68.64 um and the upper one at y 153.60 um, with a placement blockage over
the gap, so that no row stands there and the router can reach the upper macro's lowest pins. The
result column keeps the same gap.

Without the output strip the output registers stand in the collector channel, and ``result_data``
leaves them across the result SRAMs to the east edge on M6, as ``splat_in_data`` crosses the list
column on the west. The top's tree clocks each of the four SRAMs through its wrapper's gate about
50 ps ahead of the registers' mean (section Clock gates). The tree stage finds the SRAMs among the
masters that the part's settings list, so two list gates take the place of four.

Pins
~~~~

The compact part keeps release 2.4's pins in name, direction, layer, edge and order along each edge.
Their places follow the compact floorplan.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 44

   * - pins
     - edge
     - layer
     - placement
   * - ``splat_in_data[255:0]``
     - west
     - M6
     - midway between the two list SRAMs' ``wd_in`` pins of its bit (y 150.88 to 187.60 um), since
       the input register of bit i writes bit i of both SRAMs
   * - ``splat_in_valid``, ``_ready``, ``_first``, ``_last``
     - west
     - M6
     - release 2.4's places, just below the data pins
   * - ``result_data[127:0]``
     - east
     - M6
     - midway between the two result SRAMs' ``rd_out`` pins of its bit, as in release 2.4
   * - ``result_valid``, ``_ready``, ``_last``
     - east
     - M6
     - release 2.4's heights on the compact die's east edge
   * - ``apb_*``
     - south
     - M5
     - below the list column. The 31 pins below the standard part's first list column keep their
       places, and the other 52 move 10.368 um west with the array.
   * - ``core_clk``, ``core_rst_n``, ``scan_*``
     - south
     - M5
     - release 2.4's places, moved 10.368 um west with the array

The two buses are placed by computation from the SRAMs' pin heights, as in the standard part. The
other 127 pins are placed from the compact part's own table, ``flow/haro_rast_c/pins.tcl``, which
``make pins-compact`` writes with ``scripts/pins_compact.py`` from release 1.1's pin table, the
standard part's final layout and the compact floorplan. Each pin moves with the region that it
serves. A south pin east of the standard part's first list column (x 17.80 um) moves with the array
by the difference of the two arrays' west edges, 67.392 - 57.024 = 10.368 um, so that release 2.4's
APB pins at x 62.4 to 67.3 um, which would lie under the array's first column, come to x 52.0 to
56.9 um below the west channel. The clock, reset and scan pins keep their distance from the array's
centre. The west handshakes stay, and the east ones keep their distance from the east edge. The
script fails where a pin would leave the die or an edge's order would change.

``make check-pins-compact`` reads the compact top's LEF and compares the names, directions, layers,
edges and order along each edge with release 2.4's top, the 127 table pins with the table's places
and the 384 bus pins with the floorplan's places. It fails on a missing file or a line that it cannot
read, and ``make test-check-pins-compact`` shows it failing on 16 bad cases.

Power plan
~~~~~~~~~~

The compact top uses the standard top's grid unchanged (section Top grid). The SRAMs' grid takes
every master of the part's settings, so the 256x256 macros' M4 rails join the M5 straps as the
128-bit macros' do.

The bumps keep the project's rule (section Drop budget and bumps), applied to the compact die. Seven
columns of either rail need a die at least 341 um wide, so any width within the area goal gives six
columns per rail, and the compact die has 24 bumps per rail against the standard die's 28.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - standard part
     - compact part
   * - VDD pad columns, x of centres
     - 14.97 to 314.97 um, seven
     - 52.79 to 302.79 um, six
   * - VSS pad columns, x of centres
     - 39.97 to 339.97 um, seven
     - 27.79 to 277.79 um, six
   * - pad rows, y of centres
     - VDD 56.84 to 206.84 um and VSS 31.84 to 181.84 um, four each
     - the same
   * - bumps per rail
     - 28
     - 24
   * - feed points, VDD and VSS
     - 420 and 440
     - 380 and 360

In the standard part a VDD column stands over the west list column and a VSS column over the result
column. On the compact die the list column has only VSS pads over it, and the nearest VDD pad's edge
lies about 49 um from its north-west corner, beside two list SRAMs of 6.0 mW each. No pad of either
rail stands over the result column. With four bumps fewer a rail, each bump carries about 17% more
current (28 / 24). The drop of candidate floorplans was therefore analysed, with the locked 6.0 and
3.0 mW per SRAM, before the channel widths were fixed (run record Compact floorplan).

The feed points no longer stand in the settings that both tops include, since an included file can
add to a configuration but cannot override it. ``scripts/power_sources.tcl`` places each part's
points under its pads from that part's own grid and writes them into its own sign-off configuration
(``make BLOCK=haro_rast_c power-sources`` for the compact part, ``make BLOCK=haro_rast
power-sources`` for the standard one), replacing the section that it wrote before. The standard
part's points are release 2.4's.

Spare cells
~~~~~~~~~~~

The compact part's clusters stand on the standard part's 60 um grid, each region taken 4 um inside
its edges (section Spare cells). The regions follow the one SRAM column on each side of the array
(``compact_spare_regions`` in ``flow/haro_rast/spares.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 22 38 14 26

   * - region
     - units
     - clusters
     - found between
   * - ``list``
     - splat input, list buffers and feeder
     - 3
     - the list column and the array, over the column's height
   * - ``scheduler``
     - bin scheduler
     - 1
     - the south strip and the list column, west of the array
   * - ``apb``
     - APB block
     - 1
     - the south edge and the array, west of the array
   * - ``south``
     - cells below the array
     - 4
     - the south edge and the array
   * - ``collector``
     - collector and output registers
     - 3
     - the array and the result column
   * - ``result``
     - collector and result output
     - 1
     - the south edge and the result column, east of the array
   * - ``stage``
     - channel stage
     - a group of 8
     - the middle of the channel stage's fence
   * - ``channel_collector``
     - collector
     - a group of 8
     - the column channel nearest the collector's cells

The west channel is 161 um tall inside its margins and only 14.7 um wide, so the 60 um grid gives it
three clusters about 54 um apart. On the first compact top, whose west channel held two clusters,
the list buffers' centre lay 43.6 um from the nearest, beyond the spare list's 40 um.

The collector's capture registers stand beside the tiles, as in the standard part, and with the
output strip gone the centre of the collector's cells lies among the tiles. On the first compact top
it lay at (258.2, 95.1) um, 49.8 um from the nearest cluster of the collector channel. A channel
takes repeaters alone, so the collector gets a group like the channel stage's, two each of INVx1,
INVx4, BUFx2 and BUFx4, in the column channel nearest that centre, the stage's channel aside
(``top_unit_channel_spares``). Once timing-driven placement has placed the collector, the placement
stage cuts a 12 um window from that channel's blockage at the centre's height within its tile row,
fences the group in it, and stands the group's tie in the south strip 4 um below the array. At the
centre above, that is the channel between the third and fourth columns. The channel check counts
the window as a channel. The standard part names no unit for such a group, so its spares are
unchanged.

Tile clocks
~~~~~~~~~~~

The compact top trims its tiles' clocks after routing as the standard top does (section Tile
clocks), with three settings of its own that the routing stage reads:

- two rounds of trimming and routing again instead of one, since a delay buffer inserted in the
  first round is timed on estimated wires and, once routed, can leave its tile several ps off the
  aim;
- no BUFx2 as a tile's feed, because a BUFx2 feed spread its tile's clock by 14 ps between SS and FF
  on the first compact top;
- an aim for each tile instead of the common 25 ps, set at the middle of that tile's own SS and FF
  offsets.

A tile reads earlier at FF than at SS, by a different amount for each tile, so no common aim can put
every tile at the middle of the 10 ps window at both corners (the design review, R30-5). The aims
cannot be set from the flow's own estimate either, since that estimate differs from sign-off's by 13
to 23 ps, differently for each tile and layout. Each aim is therefore calibrated on the previous
layout with sign-off's parasitics. A tile's SS offset moves with its aim, and its FF offset about
0.63 times as far, so the mid-point of its two offsets moves (1 + 0.63) / 2 = 0.815 times as far as
the aim. To bring a mid-point m to zero, the aim moves m / 0.815 = 1.22 m earlier. The aims are a
calibration against the tile's views and the top's tree, to be measured again when either changes.
``make clock-alignment-haro_rast_c-SS`` and ``-FF`` give each tile's offsets and their mid-point.

What has been run
-----------------

The grade's tile was laid out and signed off in runs rast_tile-7 and rast_tile-8, and its top in
runs haro_rast-7 to haro_rast-13, of which the first four stopped at routing (records
``runs/rast_tile-7-grade-placement.rst`` and ``runs/haro_rast-7-grade-closure.rst``). Sign-off passed
on the layouts of runs rast_tile-8 and haro_rast-13 in their ``--record`` runs, and the project's own
checks passed on them: the Vt mix, the scan shift, flat timing in both modes at the slow and fast
corners, the clock-tree slew at every corner and mode, the floorplan and channel checks and the pin
check. The Vt recovery of both levels is recorded in ``runs/recovery-2.0.rst``. The release run of
release 2.0 rebuilds these layouts byte for byte. Releases 1.0 and 1.1 came from runs rast_tile-1 to
rast_tile-6 and haro_rast-1 to haro_rast-6, whose records stay in ``runs/``.

The figures of release 2.3 on this page come from its final layouts, runs rast_tile-14 and
haro_rast-41, which release 2.3's release run rebuilt from a clean clone and signed off whole
(``runs/release-2.3.rst``), or from the earlier layouts of run records Release 2.2's commit rebuilt
on this machine, Tile clock taps within the alignment window, Channel stage fenced between the tile
rows, Scan chains stitched beside the tile pins, Tile budgets, the 55 ps input edge and the top on
the new views, and Budgets in the top's layout copies of the tile's views (rows rast_tile-11 to -14
and haro_rast-26 to -41 of ``runs/runs.csv``), each named with its figure.

Not measured on the grade's layouts: the edges at the D pins of the tile's worst endpoints beyond the
five that sign-off reports, and a drop analysis with the tiles' grids inside the top's. The split of
each tile port path between the levels was measured by the flat check on release 2.0's top with the
re-budgeted tile, which was not yet laid out again with the spare cells or signed off whole. The pictures in ``doc/images`` are those of release 2.3's
final layouts.

The figures of release 2.4 on this page come from the layouts of runs rast_tile-15 to -22 and
haro_rast-42 to -46 (``runs/runs.csv``), each named with its figure. The tile's runs were made on
release 2.3's RTL, before the contribution gating, and the top's on release 2.3's tile. Release
2.4's final layouts are signed off in its release run.

The compact part's figures are not on this page. Its layouts, with their timing, drop, power and
congestion, are given in the run record Compact floorplan, and its sign-off in release 3.0's release
run.
