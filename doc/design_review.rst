Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked concrete cases
through it. A second set of cases came from a later reading of the plan and the requirements. Each row
gives the failing case, its severity, the fix, and the test or run that covers it. Bench runs are named
by their plusargs, as in the testbench description.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Group status was stale when a bank was reused: at group g+2's start every tile still showed done
       from group g, so the scheduler ended the group at once and 32 pixels got no records. After reset
       an idle bank read as done. With empty lists bank 0 restarted while group 0's results waited, so
       results were lost and the result buffer never filled.
     - high
     - The start record carries a per-bank use tag, ``grp_tag`` returns it, and the scheduler acts only
       on done with the current tag. The collector frees a bank after four results from every active tile.
     - ``test=short`` (back-to-back empty and one-record bins), ``test=random``, ``test=early``, all
       bit-exact; ``test=early`` ends with four-record bins whose second group starts on a bank where
       every pixel stopped, while the first start record is still in the tiles; RTL assertion that no
       group ends before its first record has reached every tile
   * - DR-2
     - The delay line stepped every 4 cycles, but separate start and end beats put 6 cycles between
       groups, so slots near a boundary read a neighbouring record's late fields.
     - high
     - Fixed 4-cycle grid, start and end as flags, null records for empty and abandoned groups, own
       registers for taps at other phases.
     - ``test=random`` and ``test=workload`` with mixed lengths, bit-exact; RTL assertion that beats keep
       the grid
   * - DR-3
     - With one latch per field, slot 3 read U after the next record had overwritten it, and slot 0 read
       the depth plane before beat 3 arrived.
     - high
     - Slot k reads W at 1+k, U at 2+k, V at 3+k and carries U and V; depth is evaluated late.
     - every multi-record run, bit-exact, with different expected values in all four pixels of a quad
   * - DR-4
     - At 6 tiles group 10 gave two tiles quads 64 and 65, which do not exist, and the scheduler hung or
       results wrapped. At 6 or 7 tiles the rate is below 970.
     - medium
     - A tile without a quad is inactive and left out of the collector's count. Only 8 tiles meet the rate.
     - ``scripts/sim_tiles.sh`` at 6 and 7 tiles; ``test=workload`` figure at 8
   * - DR-5
     - One feed point per bump reads about 2.3% of drop at the top against its 2% share.
     - medium
     - Each bump is modelled as feed points along the M9 straps under its 16 um pad.
     - sign-off's ir check at the top with those sources, and at the tile
   * - DR-6
     - The broadcast's register stage for the two eastern columns could only sit in a channel, which
       the floorplan rules did not allow.
     - low
     - The channels hold that stage and its clock branch.
     - the floorplan check in CI
   * - DR-7
     - PREADY was always high, so a write just before the APB block left reset was dropped; gates whose
       enable was the write strobe kept reset values from loading; ready and valid stayed live after
       ``core_rst_n`` fell.
     - medium
     - PREADY is low during the synchronized APB reset; every gate over reset registers has the reset in
       its enable; the interface gives each reset's latency to its ports.
     - ``test=core_reset``, ``test=apb_reset``, ``test=both_reset``; gate-level runs from random starts
       in sign-off
   * - DR-8
     - A reset of one domain broke the crossings: the overflow toggle and its reference disagreed after an
       odd number of overflows, and BIN_COUNT could read a torn value.
     - medium
     - Each domain's reset state reaches the other; the APB side holds BIN_COUNT and reloads its reference
       during a core reset and two cycles after.
     - ``test=core_reset`` (reset after an overflowed bin, and at each step of ``BIN_COUNT``),
       ``test=apb_reset``
   * - DR-9
     - The kit's SRAM model ORs writes into the old word, so reused buffers read corrupt data.
     - low
     - The testbench and sign-off use the project's own model.
     - every run that reuses all list and result buffers at least twice
   * - DR-10
     - A tile abstract with occupied layers bloated obstructs all of M6, leaving the top's buses a 10 um
       channel.
     - high
     - The tile's abstract is written without bloating, so the band stays open.
     - floorplan check on the tile's LEF in CI; the top's global route
   * - DR-11
     - One toggle per dropped record flipped twice within 2 ns, and the APB side saw nothing; a reset
       cleared the toggle and set a false error.
     - medium
     - One flip per overflowed bin, the toggle is not reset, and the APB reference loads from the
       synchronizer during either reset.
     - ``test=lengths`` (257 and 258 records), ``test=core_reset``, ``test=apb_reset``
   * - SR-1
     - Planes at absolute screen coordinates: a surfel 60 px wide and 1 px tall at (1400.5, 1400.5)
       cannot hold its x gradient in a 16-bit mantissa.
     - high
     - Plane constants refer to the bin's corner and planes are evaluated at (x + 0.5, y + 0.5) within
       the bin.
     - every bit-exact run (the model and the generator use bin-relative planes)
   * - SR-2
     - A depth plane in screen x and y is not exact for a tilted disk (130 mm off at 2 m).
     - medium
     - Depth is d0 + du u + dv v over the disk, evaluated after the intersection.
     - every bit-exact run
   * - SR-3
     - After a core reset in mid-list, the next record was taken as a bin header.
     - medium
     - ``splat_in_first`` marks a header; beats without it are discarded while a header is expected.
     - ``test=core_reset`` (the rest of a cut list is offered without a header)
   * - SR-4
     - STATUS could read idle just after ENABLE was cleared although a bin had been taken.
     - medium
     - ``STATUS.STOPPED`` is made in the core from the synchronized ENABLE and idle, and is the condition
       for a reset or a clock stop.
     - ``test=enable`` (a header offered at 20 points around the write that clears ``ENABLE``)
   * - SR-5
     - Found in the SoC's bring-up order after release 1.0: with ``CTRL.ENABLE`` reset to 1, the binning
       unit can push a bin into the block as soon as the core leaves reset, before software has set up the
       frame writer.
     - medium
     - Release 1.1 resets ``ENABLE`` to 0, and software writes 1 once the frame writer is ready. The
       change is a functional ECO on release 1.0's routed top.
     - ``test=enable_reset`` and the ``CTRL`` reads after every reset in the release 1.1 testbench;
       sign-off of release 1.1's top in its release run
   * - IM-1
     - Found while writing the tile's own testbench: a bank restarted within about five grid slots of
       the start of a short inactive group reuses the 1-bit tag, so the tile can show done with the
       new tag from the group before last and a group is closed early.
     - low
     - The interface requires 33 cycles between two starts on one bank. The top always waits longer,
       for four results from every active tile.
     - ``rast_tile_tb`` restarts banks at the earliest allowed cycle; the top's runs

1.2 GHz grade
-------------

The plan of the 1.2 GHz grade was reviewed in the same way, against the grade's budgets and at its
limits, by a reviewer who had no part in it. The review also worked through the tile testbench's
status bounds with 8 added pipeline cycles, the early-termination allowance, the SRAM, crossing and
reset budgets at 0.833 ns, the result path with LVT repeaters, and the static drop at about 1.04% in
the tile and 1.69% at the top, and found no fault in them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SG-1
     - At the render target's 15-record bins a group lasts 60 cycles, and group g + 2 waits for group
       g's bank, 124 cycles for each pair of groups at release 1.1. With all 8 free cycles of the tile
       pipeline used, the loop takes 132 cycles, 909 per mille or 8.73 G pairs/s at 1.2 GHz, below the
       8.75 G that the grade is for. The workload run counts 64-record bins only and cannot show it.
     - high
     - The grade must also reach 912 per mille on 15-record bins. The plan allowed the bank-reuse loop
       6 cycles over release 1.1's, from its steady-state rate of 968 per mille. The short-list bench
       then measured 929 on release 1.1's RTL: each bin after the first takes 496 cycles, four pairs of
       groups of 124, but the run's start and drain cost about 330 cycles more, which the plan's figure
       left out. The loop must therefore still round to 124 cycles on the 4-cycle grid, which leaves
       about 2 added cycles, not 6. The grade adds one, the collector's capture stage.
     - the short-list rate testbench (``make rate-short``), 16 bins of 15 records, bit-exact: 929 per
       mille (8,266 cycles) on release 1.1's RTL and 928 (8,267 cycles) on the grade's at commit
       b1b7454; ``make ci`` and ``make signoff`` run it, and it fails below 912
   * - SG-2
     - The tile's outline is fixed, and the top's channels are at 9.29 and 9.98 um of their 10 um, so
       the tile cannot grow. Within 58 +/- 1.5% at floorplan the tile has room for about 280 scan flops
       (100 um2), and the placed density limit of 65% leaves about 127 um2. Eight added stages of about
       60 bits are 480 flops and 175 um2, 60.9% at floorplan and over 65.9% placed before upsizing, the
       longer delay line and hold repair.
     - high
     - Vt and sizing first, and pipeline stages only where a placed path cannot close otherwise, at
       most about 280 flops, with hold buffers and upsizing counted against the placed density. The
       tile is synthesized with SLVT as well as RVT and LVT, keeps release 1.1's outline of 52.92 x
       105.84 um, and has no added pipeline flop (0 of the 280). The collector's capture stage puts its
       flops in the top, 771 of them (760 for the captured results), and the top's own logic stays far below
       its ceiling of 28,000 cells.
     - the floorplan check's utilization at 58 +/- 1.5% (58.4% in the release run of release 2.0) and
       its placed density of 61.9% against 65%; the cells added by unit in runs rast_tile-7 and
       haro_rast-7
   * - SG-3
     - The east port budget was given as 433 ps. With the 30 ps uncertainty it is 833 - 400 - 30 =
       403 ps, from the ``result_*`` registers to the pins and from ``result_ready`` to its registers.
     - low
     - Corrected to 403 ps. The top's functional constraints keep the specification's 400 ps outside
       the east ports, as sign-off's limits do.
     - sign-off's port-budget and slack checks at the top in the functional mode

Release 2.1
-----------

Release 2.1 lays the base layers out once more for later metal-only fixes. The cases below were
found while bringing its layouts and checks to the margins that such fixes need, by reading the
paths, the router's reports and the abstracts of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R21-1
     - The flat timing check read the top's constraints on the whole array, so the reference pin of
       the top's port budgets came from the mean over the tiles' 29,888 registers and the top's 2,612.
       It picked a tile register 16.2 ps ahead of the top's own, and ``splat_in_ready`` read +3.6 ps
       flat against +50.6 ps in the top's sign-off. At the fast corner the same choice cost
       ``splat_in_data[145]`` 7.0 ps of hold.
     - medium
     - The flat check resolves the top's constraints on the top alone with the tiles' views, as the
       top's sign-off does, and fails when a budget's reference pin is a tile register or lies more
       than 5 ps from the top's mean. The integration notes say that the macro's budgets count from
       the top's own registers.
     - ``make test-flat-timing`` (four bad inputs) and the flat check of ``make signoff``
   * - R21-2
     - The router's timer counts two inputs of a gate that switch together as slowing it, and
       sign-off's timer does not. On release 2.0's layouts it added 7.4 to 8.7 ps to three adders of
       tile 0's ``u_intersect`` path, which read +5.0 ps flat against +30.0 ps in the tile alone.
     - low
     - The project's own timing checks take sign-off's setting. The layout flow keeps the stricter one.
     - the flat check of ``make signoff``, tile 0 and tile 5 equal on that path
   * - R21-3
     - The tile's abstract merges shapes closer than 0.48 um. A tile wire one track above
       ``rec_data[55]`` became a 0.744 um tall obstruction, which the router treats as wide metal with
       72 nm of spacing where the real wire needs 24 nm, so the top's wire on that pin made one fault
       in every tile. Release 2.0 counted the eight faults apart, and seven of their places lay in no
       judged DRC window.
     - medium
     - The tile's M4 is blocked within the core margin at both edges except on the pins, so its
       abstract shows only the pin columns there. The counting apart is gone.
     - the top's detailed routing and final stage with 0 faults, sign-off's routing check, and
       ``make check-tile-pins`` on every tile LEF (``make test-check-tile-pins`` fails on release
       2.0's abstract)
   * - R21-4
     - The top's tree reached the eight tiles' clock pins 197 to 227 ps after the edge at the slow
       corner, two tiles on one BUFx8 over 75 um. Their registers sat from 26 ps ahead of the top's
       mean to 5 ps after it, which the broadcast into the early tiles paid for, and the top's worst
       clock pin read 73.0 ps of slew against 75 ps.
     - medium
     - Each tile's clock pin has a buffer of its own, tapped from the core tree so that the tile's
       latest register, by its timing view, lands 9 ps after the top's mean. Measured on release
       2.1's layouts, which release 2.2 keeps, tiles 5 and 7 miss the aim late and tile 2 early
       (table below). Tile 5's tap shares a net that a split of the tree moved. Only a base-layer
       change can move the taps, and the next base-layer release fixes them.
     - ``make clock-alignment-SS`` and ``-FF``, the clock-tree slew check and flat timing of
       ``make signoff``
   * - R21-5
     - The tile's budgets assume the edge of the BUFx4 that drives each input in its constraints. In
       the array a broadcast wire brought a 150 ps edge to tile 5's ``rec_data[24]``, whose input
       buffer took 35 ps more, and the tile's part of the path was 16.3 ps over its budget.
     - medium
     - The tile's constraints ask for an edge of at most 45 ps at every data input, and the top's
       layout stages read a copy of the tile's views with that limit, so that their repair meets
       it. A first limit of 60 ps still left a 48 ps edge at the end of a 50 um wire, 3.5 ps over the
       budget. Sign-off's extraction reads these edges up to 18% above the router's, so the views
       that sign-off reads keep the tile's own limits. The 45 ps is thus a target of the top's
       layout stages. With sign-off's parasitics four pins of tile 5 read up to 51.6 ps, and the
       tile's part stays within its budget there (the integration notes, section Known
       limitations).
     - the flat check's group budgets and its worst edge at each group of tile data inputs
       (``make flat-func-SS``)

The table gives each tile's clock offset for row R21-4, measured in release 2.2's release run with
its sign-off parasitics (``make eco-alignment`` at release 2.2's commit); release 2.1's layouts give
the same figures. Release 2.3 taps the tiles again (row R23-2).
Each offset is the late arrival at the tile's registers less the mean late arrival at the top's
registers, derates included. That mean is 378.7 ps at SS and 240.3 ps at FF. The aim puts the
latest register of every tile at +9 ps.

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

At SS the latest registers of tiles 5 and 7 land 28.7 and 13.8 ps after the aim, and tile 2's
12.5 ps ahead of it. The other five tiles lie within 5.3 ps of the aim at both corners.

Release 2.2
-----------

Release 2.2 adds ``ID.REVISION`` and ``ERROR.ACCESS_ERROR`` as a metal-only change on release 2.1's
spare cells. Its plan was reviewed in the same way by a reviewer who had no part in it, through
ordinary operation, resets, mode changes and the sign-off checks. The review also worked through
``REVISION`` on read data bits 9 and 13 with one-hot selects, the error response and read data taken
from registers, the new bit's set and clear, which cannot complete in the same cycle, the absence of a
completed access in an APB reset, the reset as a gate on D with ``apb_clk`` running in both resets,
the chain length against its limit, setup at 10 ns and the absence of a new crossing, and found no
fault in them. The targets named in this table are those of release 2.2's commit, 96ce11c, which
``make releases`` rebuilds. Release 2.3 keeps the ECO stage for later fixes (``make eco
ECO_PATCH=...``, ``make test-eco-cones``, ``make test-eco-fit``, ``make test-scan-spares`` and ``make
test-floorplan-spares``), with release 2.2's change in the RTL itself.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R22-1
     - Release 1.1's netlist comparison stopped at a register that only the new netlist holds. Past
       that, it wrote each changed endpoint's whole new cone, so ``apb_prdata[1]``, ``[9]`` and
       ``[13]`` would have needed whole read multiplexers, more than the one spare cluster near the
       APB block holds.
     - high
     - The ECO stage synthesizes the patched RTL and compares it with release 2.1's final top
       netlist. The new register ``u_apb_regs.access_error_q`` maps to a spare flop. Each changed
       endpoint is written as a small function of the old driver's net, ahead of its output buffer,
       and at most three other nets of the layout, proved on every leaf value. The new register's D
       cone is cut where its nets equal nets of the layout. Synthesis maps the change onto the spare
       kinds, and the fit puts it on the nearest cluster, ``apb_0_0``, about 61 um from the cells
       that the change connects to and the only one within the fit's reach of 80 um. Where that
       mapping needs more of a kind than the cluster holds, the largest table (the new register's D
       input) is built again by exact synthesis, with a SAT solver, on the cells that the cluster has
       left. The fit stops with a plain message when the nearby spares cannot hold a change.
     - ``make eco`` on the release 2.2 patch, whose log lists each spare used with its new function
       and place, ``make test-eco-fit`` (a patch that reads ``REVISION`` as 0xFF changes eight
       read-data bits, and the fit stops because the cluster cannot hold it), ``make test-eco-cones``
       (equal netlists and a dropped register fail, and a rewired register is found alone), and
       sign-off's equiv and rtl checks on the 2.2 top (``haro_rast_eco``)
   * - R22-2
     - The project's scan check fails a chain that passes a spare flop, and the floorplan check fails
       a spare whose pins are off its cluster's ties, so neither could pass on the 2.2 top.
     - medium
     - The ECO stage writes the spares that it used to ``build/haro_rast_eco/spares_used.csv``, and
       both checks excuse exactly those. Every other spare still fails them.
     - ``make scan-check-eco`` and ``make check-floorplan-eco`` on the 2.2 top. ``make
       test-scan-spares`` and ``make test-floorplan-spares`` join a spare flop and inverter to the APB
       chain of a copy of release 2.1's top. They pass it with both spares listed and fail it with
       either left out (cases ``scan_spare_unlisted`` and ``floorplan_spare_unlisted``), or with a
       list that names a missing instance or a cell that is not a spare.
   * - R22-3
     - The kit's scan flops have only QN, so a flop added to the APB chain (79 flops, inverting)
       makes it 80 flops long and non-inverting, and a test program written for release 2.1 fails on
       good silicon. A nearest-neighbour choice of SI could also take a ``core_clk`` flop and mix the
       domains in one chain.
     - medium
     - The new flop joins the APB chain (chain 16) alone, right after ``u_apb_regs.error_q``, and
       takes that flop's SE net. The change's inverter of the new flop's QN drives the SI of the next
       flop, ``u_apb_regs.core_settled_q``, so the chain grows from 79 to 80 flops and keeps its
       inversion. The integration notes give the new length (section Scan).
     - ``make scan-check-eco``, the scan shift through every chain of the 2.2 top against its chain
       table, which agrees with the integration notes, and ``make test-scan-spares``, which fails
       each top against the other release's table
   * - R22-4
     - Clocked from the gated ``count_clock`` leaf, which stops while the core is in reset, the new
       flop would miss an erroring access and a clear of bit 1 made during a core reset, which the
       interface description says complete as usual.
     - medium
     - The flop takes the clock leaf of ``u_apb_regs.error_q``, ``clknet_leaf_0_apb_clk``, on the
       ungated ``apb_clk`` branch.
     - ``test=core_reset`` of the patched testbench (the bit set and cleared while the core is held
       in reset, and kept through a core reset) on the patched RTL and in sign-off's gatesim check on
       the 2.2 top, and the hand-written mutants of the new register lines, each of which the
       testbench must catch (``make eco-mutants`` at release 2.2's commit, ``make register-mutants``
       on the main RTL and bench from release 2.3 on)
   * - R22-5
     - The plan put the changed metal layers in the ``layers`` list of the [frozen] table, which
       names what must stay unchanged, so sign-off's frozen check would fail on the change's own
       wires.
     - low
     - ``layers`` names M6 to M9 and V5 to V8, which hold the power straps, the tiles' buses and the
       clock trunks. A comment gives the reason why M1 to M5 and V1 to V4 are left out, since the
       changed nets climb to the pins' M5. ``keep`` holds the base layers, ports, pins, pin order and
       outline.
     - sign-off's frozen check on the 2.2 top, and its goals of no cell added, removed, moved or
       resized
   * - R22-6
     - No failing case was shown. The new flop's clock pin loads its leaf, ``clknet_leaf_0_apb_clk``,
       and delays the leaf's other APB flops, against the +9.1 ps flat hold margin from
       ``apb_paddr[2]``.
     - note
     - Hold is checked on every flop of that leaf, not on the new one alone. In release 2.2's release
       run the worst hold into the leaf's 21 flops at FF is +16.0 ps, against +18.1 ps into its 20
       flops in release 2.1, and the flat hold margin stays +9.1 ps.
     - ``make eco-paths``, which times hold into every flop of the leaf before and after the change
       at SS and FF in both modes, and flat timing of the 2.2 top (run record Release 2.2)

Release 2.3
-----------

Release 2.3 lays out the base layers of both levels again, so that what each level assumes of the
other holds in the views that sign-off and the integrator read, and is judged by a check rather than
reported. Its plan was reviewed in the same way by a reviewer who had no part in it, through the
tile's budgets against the top's paths, the input edge, the tile clocks, the scan chains, the spare
cells and the order of work. The review found five faults, and the plan was corrected for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R23-1
     - The plan put a 45 ps limit in the tile's views and aimed the top's repair at 38 ps. Release 2.1
       had tried 36 ps (run haro_rast-24, run record Both levels of release 2.1 brought together):
       flat setup fell from +23.5 to +11.7 ps, the top's clock tree reached 104.4 ps of slew, and
       sign-off's electrical check still failed at tile pins, because the 18% that sign-off's
       extraction reads above the router came from a pin that the repair never touched. The tile's
       own sign-off meanwhile timed its inputs behind a BUFx4, about 17 ps, and its views at an ideal
       edge, since the abstract drops the driving cell.
     - high
     - The top keeps its aim of 45 ps on the router's estimate, and its layout stages read copies of
       the views with that limit. The tile is timed and closed with every data input at 55 ps or
       slower (45 ps with the 18%, rounded up), and ``set data_input_limit 55`` in its interface
       constraints is written into every timing view as each data input's limit, so the top's
       sign-off judges every tile pin with its own extraction. The plan asked for a set input
       transition in place of the driving cell, which could not stand: sign-off's constraint check
       asks for a driving cell on every input, and failed on all 85 data inputs without one, and in
       the timer a set input transition gives way to a driving cell. For setup the data inputs are
       therefore driven by the kit's weakest inverter, INVxp33, from a 140 ps edge, which brings 55
       to 67 ps to the pins at SS; for hold they keep the top's BUFx4, the array's sharpest edge.
     - ``make test-view-limit`` (the top's sign-off on views whose data inputs allow 30 ps must fail
       its electrical check at tile pins), sign-off's electrical check at the top on the release
       views, the tile's sign-off at that edge, and the worst edge at each group of tile inputs in
       ``make flat-func-SS``
   * - R23-2
     - Both parts of a path through a tile pin count from the tile's mean clock arrival, so a tile
       clocked d earlier lengthens the top's part of its inputs and shortens that of its outputs by
       d. A tree that stays within the 10 ps window but lands a tile 17 ps from where the budgets were
       derived (tile 4 from +7.0 to -10 ps at FF) takes 7 ps past the outputs' 10 ps hold margin, so
       the flat check fails while the alignment passes, and each tile closed again moves its
       latency once more. The result data's hold at FF (top's part -31.0 against -25 ps) was not
       among the items to fix.
     - high
     - ``make tile-budgets`` moves each top's part from the tile's measured offset to the edge of the
       10 ps window that is worse for it before it judges the budgets (the floorplan and power plan,
       section Tile ports), so any tree that passes the alignment keeps every group within its
       budget. A budget that still holds both parts there is kept, since every change closes the
       tile again and moves the top; one that fails moves by the margins. The top's layout copies of
       the tile's views carry the budgets, so the top closes each group within them, and the result
       data's hold gets its delay in the top's result paths. The clock alignment fails a tile beyond
       10 ps at SS or FF, the flat check fails the top's part outside the tile's budget, and the loop
       ended when both passed with every budget of release 2.1 kept (run record Budgets in the top's
       layout copies of the tile's views).
     - ``make clock-alignment-SS`` and ``-FF`` with ``make test-clock-alignment``, ``make
       flat-func-SS`` and ``flat-func-FF`` with the cases ``top_over_budget`` and ``top_short_hold``
       of ``make test-flat-timing``, and ``make tile-budgets`` with ``make test-tile-budgets``, on the
       release layouts
   * - R23-3
     - In scan shift the top's scan ports carry 2 ns outside, so the top's part of a scan input path
       fed from a port takes about 2,380 ps against the tile's 575 ps budget, which holds in both
       modes. Judging the top's part in both modes would fail ``make signoff`` on any layout.
     - high
     - The top's part is judged against the tile's budgets in the functional mode, at setup at SS and
       hold at FF, the corners that the budgets come from. In scan shift the tile's part and each
       group's whole path are judged, and the top's part is reported.
     - ``make flat-shift-SS`` and ``flat-shift-FF`` on the release layouts, and the case
       ``shift_late_scan`` of ``make test-flat-timing``, whose whole scan input paths must fail with
       no failure of the top's part
   * - R23-4
     - In release 2.2 the APB chain holds 80 flops and a spare inverter and inverts. In release 2.3
       the new register is an ordinary scan flop with only QN and no inverter follows it, so the
       chain of 80 does not invert whatever its order. A register added beside a tile would also
       move one core chain from 2,031 flops, inverting, to 2,032, not inverting. A test program
       written for release 2.2 then fails on good silicon.
     - medium
     - ``make scan-table`` writes the chain table (length and polarity of all 17 chains) from the
       final layout's netlist, traced through the tile's netlist, and writes nothing while a chain
       is broken. The scan shift check reads that table, and the integration notes give it with its
       changes from release 2.2 and ask for a new test program.
     - ``make scan-final-haro_rast`` against the regenerated ``flow/haro_rast/scan_chains.txt``,
       ``make test-scan-table`` (no table from a netlist with two chains' scan inputs swapped), and
       the table in the integration notes (section Scan)
   * - R23-5
     - The channel stage stands in a 9.3 um channel where the channel check allows only buffers,
       inverters, taps, fill, decaps and the stage itself, and spare clusters keep off the channels.
       A cluster beside every unit either fails the channel check or leaves the stage over 120 um
       from a cluster.
     - low
     - The stage gets a spare group of its own, two each of INVx1, INVx4, BUFx2 and BUFx4, at the
       middle of its fence and in the fence's group, with its TIELOx1 in the south strip below the
       channel. The south strip below the array gets two spare regions, the APB block's under the
       first tile column and one under the others, and the blocks below the list and result buffers
       get one each. Placement stops if a spare stands on the wrong side of a channel, and the
       channel check names every spare in a channel.
     - ``make check-channels`` with ``make test-check-channels``, and ``make spares``, which lists
       each unit's nearest cluster and fails beyond 40 um, with ``make test-spares`` (a top without
       the clusters near the APB block, and the stage's tie moved into its channel, must each fail)

Release 2.4
-----------

Release 2.4 lowers the power of the 1.2 GHz grade on the sustained workload, with release 2.3's
function, outlines, ports, pins, port budgets and power grid. Its plan gates the SRAM clocks and
the record broadcast at the top, holds the tile's data registers for pairs that contribute nothing,
builds both clock trees from the gates and sizes cells down after the Vt recovery. The plan was
reviewed in the same way by a reviewer who had no part in it, through ordinary operation, resets,
stops and mode changes, and against the power, timing and drop budgets. The review found five
faults (R24-1 to R24-5), and the plan was corrected for each. Rows R24-6 on are faults found later,
during the layout work, that changed the design or the flow. Each is given as it was observed,
with the commit or run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R24-1
     - A group's start pair initializes its pixel: it reads T as 65535 at cycle 14, writes T and a
       stop flag of 0 at cycle 17 and clears the sums at cycle 19. In 2,436 of the workload's 4,096
       pixel groups (59.5%) that pair contributes nothing. Holding every later register of such a
       pair skips the start, so the pixel keeps the T, sums and stop flag of group g - 2 on the same
       bank, or X after reset. With an old T of 20,000 and a next alpha of 16,384 the weight comes
       out 5,000 instead of 16,383. A check that no held value reaches T cannot find a load that is
       missing.
     - high
     - A start pair always loads the T recurrence's registers and writes T = 65535, a stop flag of
       0 and zero sums, whether or not it contributes. Only the data registers (Gaussian, alpha,
       depth hold, T and weight products) are held for a pair that contributes nothing (the
       specification, section Contribution gating).
     - ``test=workload``, ``test=random`` and ``test=early`` of the locked testbench, bit-exact;
       ``make gating-check``, whose assertions are bound into every tile (among them
       ``start_reads_full_transmittance``, ``start_clears_pixel_sums`` and the held-value
       assertions ``t_update_uses_own_products`` and ``sum_adds_own_products``); ``make
       test-gating-check``, in which each bad copy of the RTL must fail, among them a start pair
       held like any other pair
   * - R24-2
     - The top clocks each SRAM about 50 ps ahead of the registers that write it, for the macro's
       50 ps input hold, by hanging its clock pin two levels up its branch (run haro_rast-2: 1,769
       hold buffers without it, 776 with it). The plan balanced the gated pin with the registers.
       Every register-driven SRAM input (828 pins) would then need 58 ps of hold against 42 to 57 ps
       of clock-to-output at FF, and the tree script stopped where the pin's driver was a gate
       instead of a buffer.
     - high
     - The wrapper's gate takes the early buffer's place. The tree script walks up the branch from
       the gate's clock input and keeps the level and gate size that clock the SRAM nearest 50 ps
       ahead of the registers' mean at SS (the floorplan and power plan, section Clock gates).
     - sign-off's hold at FF on the SRAM inputs and the gate enables' setup at SS, read by
       ``scripts/sram_timing.tcl`` on the sign-off layout, with the hold-buffer count against
       release 2.3's, in the run record Top power: SRAM clock gating, held broadcast and the
       relay's drop. In run haro_rast-42 the pins lie 38.2 to 64.0 ps ahead at SS, none of the 828
       inputs is short of hold at FF (worst +23.8 ps), the worst enable keeps +96.0 ps, and the top
       holds 4,748 hold buffers against release 2.3's 4,179 (3,652 in run haro_rast-46).
   * - R24-3
     - A pixel's stop flag is written at cycle 17 and read by its next pair at cycle 14, while the
       Gaussian registers load before the previous pair's stop test. On a reused bank the start
       record and the one after it read group g - 2's flag before the start clears it. In
       ``test=early`` pixel 0 of bin 0 stops at record 9 with T = 26, and group g + 2 on that bank
       loses or corrupts its first two pairs if the flag gates the Gaussian, alpha or depth
       registers.
     - medium
     - The stop flag gates only the T products, the weight and the weight products, from cycle 15,
       where it is current. The Gaussian, alpha and depth registers take the three-sigma and alpha
       tests alone.
     - ``test=early``, ``test=random`` and ``test=core_reset`` of the locked testbench; the bad case
       ``stop_gates_gauss`` of ``make test-gating-check``, on which ``t_update_uses_own_products``
       must fail
   * - R24-4
     - The plan's estimate put the tile at 11.88 - 1.2 = 10.68 mW against a locked goal of
       10.7 mW, 0.02 mW of room. The tile's power moved by up to 0.35 mW between layouts of one
       function (11.56, 11.91 and 11.88 mW in releases 2.0, 2.1 and 2.3). A locked goal is never
       relaxed, so a small miss of the estimate would stop the release.
     - medium
     - The tile's locked goal is 11.0 mW, 7% under release 2.3, with 10.7 mW as the aim. The top's
       stays at 120 mW (aim 115 mW), which SRAM gating alone, at about 122.9 mW, does not meet.
     - sign-off's power goals at both levels in release 2.4's release run, and each level's power
       by unit and kind before and after (``make power-table``, run record Release 2.4, power
       before and after)
   * - R24-5
     - Release 2.4 changes no register, so it reads ``ID.REVISION`` 0x23 like release 2.3. Both
       levels are laid out again, so the scan chains are stitched anew and the insertion delay
       moves (release 2.3: the top's registers at 336.6 ps at SS and 211.6 ps at FF). A test
       program or views of release 2.3 fail on a 2.4 part, and software cannot tell the two apart.
     - low
     - ``REVISION`` stays 0x23, as the locked testbench reads it. The integration notes give
       release 2.4's chain table and insertion delays, say that it needs its own test program and
       views, and name the hand-off files that tell releases 2.3 and 2.4 apart (section Release
       2.4).
     - the chain table of the final top (``make scan-table``, with ``make scan-final-haro_rast``)
       and the view check (``make check-handoff``) in release 2.4's release run, against the
       integration notes
   * - R24-6
     - The top's port budgets count from the register whose clock arrival is the mean, picked when
       the constraints are read. The layout picked it on placement estimates and kept it on the
       routed wires, which gave the input hold paths 13 ps more at FF than sign-off reads:
       ``splat_in_data[26]`` had +20.6 ps in the flow and +7.9 ps in sign-off, under release 2.3's
       +14.8 ps less 2 ps, and the flow had nothing to repair there.
     - medium
     - The top reads its constraints again on the extracted wires before it repairs timing on the
       routed wires, and before the Vt recovery and the sizing stage, so it repairs hold to what
       sign-off reads (commit 284ce30).
     - sign-off's hold at FF at the top, and flat timing's hold at FF (``make flat-func-FF``), in
       release 2.4's release run
   * - R24-7
     - The top's tree script cut a gate's registers into parts only where it held 32 or more, so
       no part had fewer than 16. The first part of tile 1's capture gate in the collector
       (``capture[1]``) held 23 registers at the west and east ends of the north strip, 250 um
       apart, and its tree launched them 230 ps after the registers' mean. Setup into the
       collector's taken data fell to +33.3 ps, under release 2.3's +37.3 ps less 2 ps. A gate
       centred on a register at a channel's edge also reached into the channel, and clearing the
       channels moved it 170 um from its registers.
     - medium
     - A part of fewer than 32 registers that spans more than 120 um is cut at the widest gap along
       its longer side, and a gate stands on the nearest register where it is clear of every
       channel (commit 5494e50).
     - sign-off's setup at SS at the top in release 2.4's release run; the clock tree stage's log,
       which lists each gate that it splits and its parts
   * - R24-8
     - The grid generator trims each M8 piece in a tile channel to its last via, so a channel's M8
       reaches only the M9 straps over it. Over the channel stage's channel that is one VDD strap,
       under no bump, which meets the grid only in the row channel and at the die's south edge. The
       channel's northern half hung 110 um from the row channel on that strap and read 2.15% of
       drop on VDD, against the top's 1.8% (run haro_rast-42). Release 2.3's worst point, 1.78% at
       tile 7's clock relay, lay in the same channel.
     - high
     - The power grid script joins each channel piece on M8 to the tile straps of its rail on
       either side, each joint 0.05 um in from both straps' edges (commit 984545e, the floorplan
       and power plan, section Top grid).
     - runs haro_rast-44 (the same layout with the joints, 1.12% on VDD) and haro_rast-46 (1.05%
       on VDD, 1.14% on VSS); sign-off's ir check at the top in release 2.4's release run, and its
       drop map (``make drop-map``)
   * - R24-9
     - Clones of a clock gate raised the clock power, since each clone's clock input switches on
       every edge and the ungated tree must reach it. In the tile, clones for parts over 40 um took
       the clock power from 1.48 to 2.17 mW and the tile from 11.88 to 12.61 mW (run rast_tile-15),
       and over 80 um still to 1.69 mW. At the top, 49 clones took it from 1.58 to 2.16 mW (runs
       haro_rast-42 and -46).
     - medium
     - The tile clones only parts over 120 um, which clones none of its gates today (run
       rast_tile-22: clock power 1.38 mW). The top keeps its clones, since they brought the latest
       capture register from 505.6 to 380.1 ps at SS and saved about as much power in hold and
       repair buffers, so the top stayed at 123.0 mW. Fewer clones at the top were not tried.
     - run records Tile, clock gates at their registers and power sizing, and Top power: SRAM clock
       gating, held broadcast and the relay's drop; the clock tree's power at both levels in release
       2.4's release run (``make power-table``)
   * - R24-10
     - The tile removed its routing blockage beside the edge pins at the end of routing, before
       the sizing stage routed its changed nets again. That routing took the tracks beside the
       pins, the abstract showed 23 M4 obstructions crowding the edge pins, and the pin check
       stopped the tile's views.
     - low
     - The blockage stays until the final stage (commit 7010185).
     - ``make check-tile-pins`` on the tile's LEF, which ``make tile-views`` runs, and ``make
       test-check-tile-pins``, in which a crowded abstract must fail

Release 3.0
-----------

Release 3.0 adds the compact part, Haro-RAST C, beside the unchanged standard part (the
specification, section Compact part). Its plan was reviewed in the same way by a reviewer who had no
part in it, through the floorplan and its area, the bumps and the drop, the build's names, the
constraints and SRAM scripts, the power figures and the tile clocks. The review found five faults,
and the plan was corrected for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R30-1
     - The bump rule gives seven columns per rail at 354.94 um, but six at any width within the
       80,000 um2 goal, since seven need 341 um. At 330 um neither edge column keeps its pad of
       release 2.4. The nearest VDD pad edge lies about 49 um from the 12 mW list column's
       north-west corner, and each bump carries about 17% more current. The feed points stood in
       the shared settings, which an included file cannot override, so the compact part would be
       fed under pads that it does not have.
     - high
     - Each part's feed points are written from its own die into its own sign-off configuration
       (``make BLOCK=haro_rast_c power-sources``). The drop of the candidate floorplans, with the
       locked 6.0 and 3.0 mW per SRAM, was analysed before the channel widths were fixed.
     - sign-off's ir check of ``haro_rast_c_1200`` in release 3.0's release run; the drop maps of
       the candidate floorplans and of the final layout in the run record Compact floorplan (runs
       haro_rast_c-1 and -2); the feed points written from the compact die, 24 bumps a rail
   * - R30-2
     - The build keys every path on the block's name. Built as ``haro_rast``, the compact part
       would overwrite the database that ``haro_rast_1200`` signs off. The pin check compares with
       release 1.1's outline and would fail by construction, release 2.4's APB pins would lie under
       the first tile column, and a swapped Liberty file or netlist of the other part would link
       silently, since both carry one cell name and the same ports.
     - medium
     - The compact part is the block ``haro_rast_c`` with its own build, flow, constraints,
       sign-off and hand-off names, and the module stays ``haro_rast``. Its pins come from a table
       generated from its floorplan, and its pin check compares with release 2.4's top and that
       table. The integration notes list each part's views with their sha256.
     - ``make signoff`` building all three levels in one run, with release 2.4's final DEFs equal
       by sha256; ``make check-pins-compact`` and ``make test-check-pins-compact`` (16 bad cases);
       ``make check-handoff`` of both parts; the hand-off views' sha256 table in the integration
       notes
   * - R30-3
     - The constraints derated only ``*/fakeram_256x128`` for its typical-only view, and the SRAM
       scripts took one master. Shared as they were, the 256x256 macros would be timed with the 5%
       OCV alone (read data at 229 instead of 240 ps), and the early clock pins and the hold report
       would cover one kind of SRAM. A second master named in the shared constraints would match
       nothing in the standard part.
     - medium
     - Both tops' constraints derate every SRAM by the pattern ``*/fakeram*``, and the layout's
       SRAM scripts find the SRAMs by a list of masters.
     - ``make sram-timing-haro_rast_c``, which counts 808 register-driven SRAM inputs (2 x 266 and
       2 x 138); ``make test-sram-timing``, which must fail on a layout without SRAMs; release
       2.4's final DEFs unchanged by sha256
   * - R30-4
     - The 256x256 macro's view charges the 128-bit macro's energy per access and its leakage
       (128.9 uW), so sign-off's figure lacks about 0.9 mW of list access power and 0.26 mW of
       list leakage that a real part draws. That alone would meet the aim of at most release
       2.4's power.
     - low
     - The power table gives sign-off's figure and one with the list macros' view power and
       leakage doubled. The aim is judged on the second, the locked goal on sign-off's.
     - ``make power-table-haro_rast_c``, with both figures
   * - R30-5
     - Release 2.4 read each tile 3.4 to 10.3 ps earlier at FF than at SS, so no tile could sit at
       the middle of the alignment window at both corners, as the plan asked.
     - low
     - The compact part's trim aims each tile at the middle of its own SS and FF offsets,
       calibrated on the previous layout, since the flow's estimate differs from sign-off's by 13
       to 23 ps per tile (the floorplan and power plan, section Compact part).
     - ``make clock-alignment-haro_rast_c-SS`` and ``-FF`` in release 3.0's release run
