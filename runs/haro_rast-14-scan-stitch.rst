Scan chains stitched beside the tile pins
=========================================

Each of the top's sixteen core chains passes two chains of one tile. Until this change a chain ran
from its scan input port straight to the tile's first scan input, from the tile's first scan output
around the tile to its second scan input, and from the tile's last scan output through the top's own
share of flops to the scan output port. The port's wire to the tile and the tile's wire to the share
were long, and the top's part of both scan groups lay over the tile's budget. On the first top with
the new clock taps the worst setup path at global route ran from the port ``scan_in[11]`` into tile
5's ``scan_in[2]``, 73.3 ps short (run record Channel stage fenced between the tile rows). Release
2.3 asks that the top's part of every group lie within the tile's budget in the functional mode.
The run is row
haro_rast-30 of ``runs/runs.csv``, which also holds the taps and fence of the run records before
this one, and the change is in commit 0c82275.

.. list-table::
   :header-rows: 1

   * - group, setup at SS
     - tile's budget for the top (ps)
     - release 2.2's record (ps)
     - rebuilt release 2.2 (ps)
   * - scan inputs
     - 575
     - 630.2
     - 646.9
   * - scan outputs
     - 435
     - 458.3
     - 541.2

Fix
---

Placement now takes four flops of each core chain beside the tile's scan pins, nearest first, the
four pins of every chain in turn. They stood 2.8 to 98.5 um from their pins. A synchronizer's first
stage and a collector's capture register, whose clock gate puts it well after the top's mean, are
never taken. The rest of the top's flops are cut into shares from west to east as before, and each
share's snake is split in half, ahead of the tile and behind it. A chain now runs:

#. from the scan input port through the first half of its share,
#. through the flop beside the tile's first scan input, into the tile's first chain,
#. from the first scan output through the flop beside it and the flop beside the second scan input,
   into the tile's second chain,
#. from the last scan output through the flop beside it and the second half of the share, to the
   scan output port.

No port drives a tile's scan input any more, and no scan output drives a port or the tile's other
chain. The APB chain is 80 flops and non-inverting, where release 2.2's was 80 flops with a spare
inverter and inverting.

Before and after
----------------

The flat check on the top with the stitch gives, in the functional mode::

    FLAT_GROUP func SS setup scan top_ps 361.3 top_budget_ps 575 tile_ps 147.9 tile_budget_ps 228 whole_slack_ps 314.1
    FLAT_GROUP func SS setup scan_out top_ps 207.8 top_budget_ps 435 tile_ps 233.2 tile_budget_ps 368 whole_slack_ps 391.1
    flat_timing: FAIL func FF: hold scan_out: the top's part to tile[7].u_tile/scan_out[0] takes -7.3 ps against the tile's budget -5 ps, whole path +43.8 ps

.. list-table::
   :header-rows: 1

   * - figure
     - rebuilt release 2.2
     - stitched beside the pins
   * - scan inputs, top's part, setup at SS
     - 646.9 ps, tile 4 ``scan_in[0]``
     - 361.3 ps, tile 3 ``scan_in[0]``
   * - scan inputs, whole path, setup at SS
     - +21.1 ps
     - +314.1 ps
   * - scan outputs, top's part, setup at SS
     - 541.2 ps, tile 3 ``scan_out[1]``
     - 207.8 ps, tile 1 ``scan_out[2]``
   * - scan outputs, whole path, setup at SS
     - +48.7 ps
     - +391.1 ps
   * - scan outputs, top's part, hold at FF (budget at least -5 ps)
     - +2.2 ps
     - -7.3 ps, tile 7 ``scan_out[0]``
   * - scan inputs, top's part, hold at FF (budget at least 5 ps)
     - +47.4 ps
     - +26.4 ps
   * - flat setup at SS, functional and shift modes
     - +10.6 and +336.3 ps
     - +27.6 and +332.3 ps

What failed and what was not checked
------------------------------------

- The top's part of the scan outputs at FF hold is now 2.3 ps under its budget, now that the flop after
  each scan output stands close to it. The budgets' derivation on this top (run record Tile budgets,
  the 55 ps input edge and the top on the new views) leaves room for it.
- The flat check of the same top still failed on the group status outputs at SS setup, with the top's
  part 291.1 ps against the tile's budget of 250 ps into tile 6's ``grp_tag[0]``.
- The distances of the taken flops come from the run's notes, whose placement log was overwritten
  by a later run. The chain lengths and polarities given here were not checked with the scan chain
  table or the scan shift simulation on this top.

Taken back
----------

The first whole sign-off of a top with this stitch failed its equivalence check, which compares
every macro input of the final netlist with the synthesized one::

    FAIL  equiv        5 of 6 items passed, 78 s
            fail macros: 32 of 1530 macro inputs differ from the synthesised netlist: tile[7].u_tile/scan_in[0], tile[7].u_tile/scan_in[1], tile[7].u_tile/scan_in[2], ...

Sign-off's [[inserted]] table names only ports that scan rewires, not macro pins, so the tiles' scan
inputs must keep the nets that the RTL gives them. The stitch went back to the RTL's order (commit
after 590cd07): port, tile chain, tile chain, the top's share, port, with each share starting at its
flop nearest the tile's last scan output. The top's part of both scan groups is now kept within the
tile's budgets by the budgets that the top's layout copies of the tile's views carry (run record
Budgets in the top's layout copies of the tile's views).
