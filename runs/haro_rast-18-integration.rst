Both levels of release 2.4 brought together
===========================================

These runs joined the tile's contribution gating, its operand isolation and its flow for power with
the top's SRAM clock gating, gate placement and drop fix, and added the top's sizing stage. Each
built both levels from synthesis in one build folder and judged them with sign-off's slack,
electrical, clocks, power and ir checks (the top) and power, slack, electrical and clocks (the
tile). Rows haro_rast-47 to -52 of ``runs/runs.csv`` hold their figures. The top's ``power_mw`` in
these partial runs leaves the tiles out, since the tile's run was partial too; the full figure counts
each tile with its own run.

Tile views and the pin blockage
-------------------------------

The first joined build (commit d68124f) stopped at the tile's views: the pin check found 23 M4
obstructions of the abstract within 1.08 um of the edge pins. The tile's routing stage had removed
its blockage beside the edge pins before the new sizing stage, which routes its resized cells' nets
again, so those nets used the tracks beside the pins::

    obstruction 51.797 34.512 52.067 37.272 reaches 1.123 um in from the east edge, past the pins' ends
    FAIL tile pins (23)

The blockage now stays until the final stage (commit 7010185), and the pin check passes.

Budgets counted from a register picked on estimates
---------------------------------------------------

With the top's first sizing stage, sign-off read +7.9 ps of hold at FF on ``splat_in_data[26]``
into ``u_splat_in.write_data[26]``, where the layout's timer had read +15.9 ps. The same layout,
timed in one session, gave 20.6 ps with the constraints read before extraction and 7.5 ps with
them read again after it::

    A: read sdc then extract
    u_splat_in.write_data[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  241.31  261.86   20.55 (MET)
    B: sdc again after extract
    u_splat_in.write_data[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  241.31  248.84    7.53 (MET)

The port budgets count from the register whose clock arrival is the mean, picked when the
constraints are read. Picked on placement estimates, it was not the routed mean, and every input
path's hold read 13 ps better at FF than sign-off reads it. The top's routing, recovery and sizing
stages now read the constraints again once the wires are extracted (commit 284ce30). Reading them
again in the middle of a stage, as the first scan-enable repair did, moved the fast corner's hold
by 7 ps until a new session read the same layout, so that repair now sets the case analysis back
instead.

A capture gate spread over the north strip
------------------------------------------

The next build read +33.3 ps of setup at SS, from ``u_res_collect.capture_data_q[118]`` to
``taken_data_q[26]``. The capture register was clocked at 560 ps against the registers' mean of
about 330 ps, behind five buffers of ``capture[1]``'s gated tree. The clone step had cut that gate's
95 registers into parts of at least 16, and its first part held 23 registers at the west and east
ends of the north strip, 250 um apart; the gate, centred on the part, stood in the channel between
them and was cleared to the channel's south end. A part of fewer than 32 registers is now cut at the
widest gap along its longer side when it spans more than 120 um, and a gate is put on the nearest
register where it stands clear of every channel (commit 5494e50).

The top's sizing stage
----------------------

The tile's sizing takes every cell with room; on the top that failed three ways, each seen in the
stage's own comparison:

.. list-table::
   :header-rows: 1

   * - try
     - cells resized
     - what fell
     - cause
   * - every cell that held the floors
     - 6,720
     - hold at FF 15.9 to 4.8 ps, at SS 52.6 to 31.6 ps
     - registers among them: a resized register's clock leaf lost its wires and was routed again
       without the tree's rule
   * - registers and cells with less than 100 ps of setup or 30 ps of hold on their pins left out
     - 4,731
     - setup 17.5 to 16.5 ps, one slew of 160.7 ps
     - every net routed again moves the coupling on its neighbours, and paths that share a
       resized cell's nets move with it
   * - as above, on every pin of every net of the cell, with the drivers of tile and SRAM pins left
       out
     - 599
     - setup 17.5 to 15.6 ps by the layout's timer, on a path into a tile that no resized cell
       touches
     - coupling again

The stage now resizes one batch of the 600 cells with the largest input saving, whose nets all keep
100 ps of setup, 30 ps of hold and at most 100 ps of slew, and it accepts 3 ps of loss by the
layout's timer, since sign-off judges the margins; a smaller driver of a tile's ``rec_bank`` had
read 46.7 ps, over the 45 ps that the layout's copy of the tile's views asks, so the drivers of tile
and SRAM pins keep their size (commit e72bd4f).

The same stage strengthens the scan enable's drivers where its tree reads over 135 ps, with the case
analysis lifted. A BUFx2 left by setup repair drove eight enables of the collector 46 um up its
column at 160.6 ps in sign-off, over the 160 ps limit; it became a BUFx3 at 112.6 ps.

Hold buffers on slow paths
--------------------------

On the joined layout of the final tile (commit b681788) the top read +34.9 ps of setup at SS, under
its floor of +35.3 ps, on ``splat_in_valid`` into ``u_splat_in.list_bin[22]``, whose last cell was an
RVT hold buffer of 29.4 ps. The sizing stage now gives each hold buffer with less than 50 ps of
setup at its output the buffer cell, no wider, whose smaller margin over 50 ps of setup and 14 ps of
hold is largest (commit 07c125f). 49 buffers changed, all to ``BUFx2_ASAP7_75t_SL``, and the top read
+42.2 ps of setup and +13.5 ps of hold.

.. list-table::
   :header-rows: 1

   * - run (commit)
     - tile power, setup / hold
     - top setup at SS / hold at FF
     - top's own cells and SRAMs
     - worst drop
   * - haro_rast-47 (d68124f, with 7010185)
     - 11.337 mW, +1.6 / +4.7 ps
     - +49.7 / +14.9 ps, electrical fails at 160.6 ps
     - not run (no tile GDS)
     - not run
   * - haro_rast-48 (first sizing stage, not committed)
     - as -47
     - +55.5 / +7.9 ps
     - 27.636 mW
     - 1.16%
   * - haro_rast-49 (284ce30)
     - as -47
     - +33.3 / +14.7 ps
     - 28.569 mW
     - 1.16%
   * - haro_rast-50 (e72bd4f)
     - as -47
     - +37.7 / +15.2 ps
     - 28.646 mW
     - 1.16%
   * - haro_rast-51 (b681788)
     - 10.175 mW, +5.9 / +3.9 ps
     - +34.9 / +13.5 ps
     - 28.197 mW
     - 1.10%
   * - haro_rast-52 (07c125f)
     - as -51
     - +42.2 / +13.5 ps
     - 28.197 mW
     - 1.10%

Not run on these layouts: the project's own checks (they run in the record run of both levels),
drc, lvs and the function checks, which the record run judges.
