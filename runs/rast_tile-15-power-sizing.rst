Tile, clock gates at their registers and power sizing
=====================================================

These runs bring the tile's clock tree and cell sizes to release 2.4's plan (measures 5 and 6)
on release 2.3's RTL, before the contribution gating of measure 4 is in. Each started from
release 2.3's final tile build and was signed off with ``--only
power,slack,electrical,clocks`` (with ``equiv,rtl`` where the row says so). Power is sign-off's,
at TT on the tile's workload. Clock power is sign-off's ``clock_power_mw``. The hold buffers are
the instances named ``hold*`` in the final DEF.

Three things changed in the flow:

- Synthesis clocks the tile's registers with a load enable through gates of its own (the kit's
  ICGx1 in RVT), while the top's synthesis is unchanged. On release 2.3's RTL it finds five gates
  for 24 register bits: the result unit's valid, bank and slot, the delay line's valid bits, and
  the broadcast's bank and issue flags. The 19 other enabled bits stand in sets too small to pay
  for a gate. Synthesis ties each inferred gate's test enable low, and the floorplan joins it
  to ``scan_en``.
- The clock tree stage puts each gate at the centre of its registers before the tree is built.
  A gate whose registers spread over a given span (half perimeter) is cloned, its registers
  split by place into halves until each part fits, and each clone takes the gate's clock,
  enable and test enable.
- A sizing stage (``make size``, ``7_size.odb``) follows the Vt recovery. A cell whose paths keep
  the recovery's margins (25 ps setup, 6 ps hold, or what they had where that was less) takes the
  next smaller drive of the same function and flavour, no wider than itself. The slew at its loads
  must stay 20 ps under the 160 ps limit. The stage runs three passes over the candidates and
  routes the nets of the resized cells again. It stops if setup or hold falls more than 1 ps under
  its floor, if the router leaves a violation or if the Vt mix is missed. Its procedures are in
  ``flow/lib/size.tcl``, so the top can take the stage with a short ``size.tcl`` of its own.

Clones cost power
-----------------

The first run cloned every gate whose registers spread over more than 40 um. Each of the 27 gates
of release 2.3's netlist then stood at its registers, and 58 clones were added. The worst
clock-tree slew in the final stage's report fell from 59.7 to 44.4 ps, and the hold buffers from
681 to 423. But the clock power rose
from 1.48 to 2.17 mW. Each clone is a gate whose clock input switches on every edge, and the
ungated tree has to reach every clone, while the buffers that a clone saves behind the gate
switch only while the gate is open. In ``power/instances.tsv`` of rast_tile-16, the gates take
0.267 mW against 0.087 mW in release 2.3, and the clock buffers 0.46 mW more. With a span of
80 um (13 clones) the clock power was 1.69 mW, and without clones 1.51 mW. A gate that stays
where global placement left it costs 0.08 mW more clock power than one at its registers
(rast_tile-19).
The tile now clones only over 120 um, which clones none of today's gates. The composite's
gates, which spread the most, cover 30 by 70 um.

The smaller tree and the setup margin
-------------------------------------

The tree below the root was built from BUFx8 and BUFx12f in LVT. BUFx4f to BUFx8 took the clock
power from 1.51 to 1.38 mW. The mean arrival at the registers moved from 144.3 to 153.2 ps at SS,
and the worst clock-tree slew fell to 50.0 ps. A looser slew aim of 50 ps in place of 38 ps
raised the clock power to 1.81 mW (rast_tile-21), so it was not kept.

rast_tile-17 and -18 met setup by only +2.2 and +2.4 ps at SS, under the floor of +4.1 ps that
the plan sets. Both failed on the record inputs' budget paths (``rec_data[61]`` into
``u_broadcast.incoming_data[61]``). The repair on extracted wires now aims at a setup margin of
10 ps in place of 5 ps, and the same layout then gave +7.6 ps.

Sizing gains little
-------------------

Sizing resized 611 cells of 21,989 and saved 10.8 um2 of cell area. Sign-off's power fell by
0.035 mW, from 11.711 to 11.676 mW. Only 1,565 cells had a smaller twin in the first pass, since the
flow bars the kit's fractional drives (``*xp*``, ``*x1p*``) and most cells are already at x1. A
setup margin of 15 ps instead of 25 ps resized 830 cells (14.0 um2) in a trial of the stage. It
was not kept, because the top's flat timing reads the tile's own paths some 8 ps below the tile
alone. The stage's log for rast_tile-22::

    Sizing pass 1: candidates 1501 to 1565, 64 resized, 64 kept; 596 in all, 282.8 fF of input saved; setup 11.3 ps, hold 6.1 ps
    Sizing pass 2: candidates 1001 to 1159, 23 resized, 23 kept; 120 in all, 25.3 fF of input saved; setup 11.3 ps, hold 6.5 ps
    Sizing pass 3: candidates 1001 to 1070, 3 resized, 3 kept; 10 in all, 2.9 fF of input saved; setup 11.3 ps, hold 6.5 ps
    Sizing: 1514 nets of 611 resized cells routed again
    Sizing: 0 violations left by the router
    Cell area: 3375.3 um2 before, 3364.5 um2 after sizing, 611 cells resized

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - clones over
     - tree buffers
     - setup margin after routing
     - power
     - clock power
     - hold buffers
     - setup / hold, sign-off
   * - release 2.3
     - (gates unplaced)
     - BUFx8, BUFx12f
     - 5 ps
     - 11.880 mW
     - 1.483 mW
     - 681
     - +6.1 / +2.9 ps
   * - rast_tile-15, release 2.3's netlist, no sizing
     - 40 um
     - BUFx8, BUFx12f
     - 5 ps
     - 12.612 mW
     - 2.167 mW
     - 423
     - +4.1 / +5.9 ps
   * - rast_tile-16
     - 40 um
     - BUFx8, BUFx12f
     - 5 ps
     - 12.477 mW
     - 2.125 mW
     - 385
     - +4.7 / +7.9 ps
   * - rast_tile-17
     - 80 um
     - BUFx8, BUFx12f
     - 5 ps
     - 11.988 mW
     - 1.692 mW
     - 358
     - +2.2 / +6.2 ps
   * - rast_tile-18
     - none
     - BUFx8, BUFx12f
     - 5 ps
     - 11.775 mW
     - 1.506 mW
     - 644
     - +2.4 / +8.0 ps
   * - rast_tile-19, gates left unplaced
     - none
     - BUFx8, BUFx12f
     - 5 ps
     - 11.881 mW
     - 1.585 mW
     - 678
     - +8.3 / +4.9 ps
   * - rast_tile-20
     - none
     - BUFx8, BUFx12f
     - 10 ps
     - 11.775 mW
     - 1.506 mW
     - 644
     - +7.6 / +8.0 ps
   * - rast_tile-21, slew aim 50 ps
     - none
     - BUFx8, BUFx12f
     - 10 ps
     - 12.083 mW
     - 1.813 mW
     - 616
     - +9.7 / +5.1 ps
   * - rast_tile-22
     - none
     - BUFx4f, BUFx6f, BUFx8
     - 10 ps
     - 11.676 mW
     - 1.379 mW
     - 642
     - +8.6 / +7.0 ps

Every run from rast_tile-16 on has synthesis's gates and the sizing stage.

Before and after
----------------

The tile as built at commit dc74666 (rast_tile-22) against release 2.3's release run. The column
before sizing is a sign-off run on the DEF of ``7_recover.odb`` of the same build
(``-D layout``). Power by kind comes from ``power/instances.tsv``: the clock buffers are the
tree's ``clkbuf*`` cells, whose switching power includes the registers' clock pins.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3
     - rast_tile-22, before sizing
     - rast_tile-22, after sizing
   * - total power at TT, workload
     - 11.880 mW
     - 11.711 mW
     - 11.676 mW
   * - clock power (sign-off)
     - 1.483 mW
     - 1.378 mW
     - 1.379 mW
   * - clock buffers, count and power
     - 201, 1.396 mW
     - 247, 1.285 mW
     - 247, 1.286 mW
   * - clock gates, count and power
     - 27, 0.087 mW
     - 32, 0.093 mW
     - 32, 0.093 mW
   * - registers' own power
     - 4.349 mW
     - 4.301 mW
     - 4.286 mW
   * - hold buffers
     - 681
     - 642
     - 642
   * - setup WNS at SS, sign-off
     - +6.1 ps
     - +9.1 ps
     - +8.6 ps
   * - worst hold, sign-off
     - +2.9 ps
     - +6.6 ps
     - +7.0 ps (FF, ``rec_data[21]``)
   * - clock-pin slew of registers at TT, sign-off (limit 60 ps)
     - 24.8 ps
     - 27.4 ps
     - 27.6 ps
   * - clock-tree slew at SS, own check (aim 70 ps)
     - 59.4 ps
     -
     - 50.0 ps
   * - mean clock arrival at SS, sign-off
     - 147.2 ps
     - 153.2 ps
     - 153.2 ps
   * - SLVT / RVT share of cells
     - 10.1% / 69.0%
     - 9.1% / 71.0%
     - 9.1% / 71.0%
   * - design area (final stage)
     - 3,380 um2
     -
     - 3,364 um2

Sign-off's power, slack, electrical, clocks, equiv and rtl checks passed on the final layout
(``build/so-final``). ``make equiv``, ``make check-floorplan``, ``make test-check-floorplan``,
``make scan-check SCAN_STAGE=final``, ``make xcheck``, the clock-tree slew check at every mode
and corner and ``make test-clock-slew`` (both with ``build/so-final/parasitics``) passed too. On a
copy of the final netlist whose five inferred gates had their test enables tied low, as synthesis
leaves them, the scan shift check failed on 3 of the 4 chains.

What was not done
-----------------

- The gain here is 0.20 mW of 11.88, with 0.10 mW from the tree. The rest of the way to 11.0 mW
  must come from the contribution gating of the RTL, which was not in these runs. Its gates will
  be placed by the same stage, and a gate that spreads over more than 120 um will be cloned.
- The tile's insertion delay moved by 6 ps at SS, so the top's clock alignment has to be checked
  again on the tile's new views. It was not run here, and neither was the top's flat timing.
- Sign-off ran only the groups named above, not a whole run. The tile's views, GDS checks, drop
  and the bench were not run on this layout.
- The top has no sizing script yet.
- rast_tile-17 to -21 were built in a copy of the work tree with the settings that their rows
  name, and only their figures are kept.
- The check that an inferred gate's test enable reaches ``scan_en`` is shown by the hand-made
  netlist above and by the scan shift check, not by a case of the project's own.
