Tile clock taps within the alignment window
===========================================

Release 2.3 asks that the mean clock arrival at every tile's registers lie within 10 ps of the mean
at the top's own registers, at SS and at FF, and the clock alignment check fails otherwise. On
the first build here (run record The first build on this machine) tiles 4
and 5 failed it at both corners::

    clock_alignment: FAIL SS: the registers of tile[4].u_tile lie -28.5 ps from the top's on average (top's mean 378.3 ps), beyond 10 ps; its clock pin is driven by tile_clock_buffer_4 (BUFx4f_ASAP7_75t_L)
    clock_alignment: FAIL SS: the registers of tile[5].u_tile lie +18.7 ps from the top's on average (top's mean 378.3 ps), beyond 10 ps; its clock pin is driven by tile_clock_buffer_5 (BUFx12f_ASAP7_75t_L)

The clock tree stage gives each tile's clock pin a buffer of its own and taps its input from the
core tree, aiming the tile's latest register, by the tile's timing view, at a fixed time after the
top's mean. Release 2.1's step chose each tap twice, and on this top its own estimate already left
the tiles far from the aim after placement::

    Tile clocks: tile\[4\].u_tile latest register -35.8 ps from the aim after placement
    Tile clocks: tile\[5\].u_tile latest register +18.0 ps from the aim after placement
    Tile clocks: tile\[6\].u_tile latest register -15.5 ps from the aim after placement

The top was laid out again several times from the rebuilt top's placement, changing only the tap
step. Four causes were found, one after another. The runs are rows haro_rast-28 to
haro_rast-30 of ``runs/runs.csv``, and the changes are in commit e358e40.

Causes and fixes
----------------

Tiles 4 and 5 have their clock pins on the channel that the channel stage's fence fills. Their
buffers were not in the fence's group, so legalization moved them out of the fence, 46.1 and 55.2 um
from their pins. Buffers that stand in the fence now join the stage's group. The tiles then lay
between -0.5 and +8.8 ps of the aim after placement.

The late tiles needed taps on upper nets of the tree, which arrive earlier, but with a tile's buffer
hung on such a net its far end read 77 to 82 ps against the step's slew aim of 45 ps, so the step
refused those taps. A feed buffer now stands beside the tap's driver and carries the long wire to
the tile's buffer.

A tile's long wire on a shared upper net moved the other tiles on that net by about 12 ps whenever
that tile chose again, and the tiles swung between rounds. A buffer now stands directly on a tap only
within 20 um of the tap's driver, and farther taps are reached through a feed.

Tiles 0 and 3 stayed about 11 ps early even with the weakest feed that still drives the wire. A
small delay buffer (BUFx2 or BUFx3) may now stand ahead of the feed. The step taps the tiles again,
the furthest from the aim first, until every tile lies within 2 ps of the aim after legalization,
for at most six rounds. All eight tiles came within -1.7 to +1.1 ps of the aim in 3 rounds.

Sign-off's parasitics check then failed, with 11 of 20627 loaded nets left without full
parasitics, the first of them ``tile_clock_delay_0``. Each new net had the same name as its
instance. The nets are now named apart from their cells (``tile_clock_feed_net_N`` and
``tile_clock_delay_net_N``), and the check passes.

The aim
-------

The first top with the new taps that routed, once the channel stage's fence had been changed, aimed
each tile's latest register 9 ps after the top's mean. That is the 7 ps by which a tile's latest
register lies above its mean and 2 ps of the tile's own wire. It failed the alignment at SS, with
tiles 0 and 6 at +11.6 and +10.4 ps. With routed wires and sign-off's extraction the tiles came out
3 to 14 ps later at SS than the estimate at placement, 8 ps on average, and the chains behind the
weakest feeds and delays (BUFx2 and BUFx3) drifted most. The aim was moved 5 ps earlier, to 4 ps
after the top's mean, and the alignment passed at both corners::

    clock_alignment: PASS SS: every tile's registers' mean lies within 10 ps of the top's registers' mean 353.0 ps
    clock_alignment: PASS FF: every tile's registers' mean lies within 10 ps of the top's registers' mean 227.6 ps

Before and after
----------------

Mean late arrival at each tile's registers against the mean at the top's registers (ps). The last
layout also holds the channel stage's fence and the new scan stitch (run records Channel stage
fenced between the tile rows and Scan chains stitched beside the tile pins).

.. list-table::
   :header-rows: 1

   * - tile
     - rebuilt release 2.2, SS
     - taps, aim +9 ps, SS
     - taps, aim +4 ps, SS
     - rebuilt release 2.2, FF
     - taps, aim +9 ps, FF
     - taps, aim +4 ps, FF
   * - 0
     - -3.2
     - +11.6
     - +4.2
     - -4.6
     - +2.5
     - +3.9
   * - 1
     - +0.1
     - +5.2
     - +4.1
     - -1.4
     - +5.0
     - +5.7
   * - 2
     - +0.4
     - +4.0
     - +1.6
     - -0.9
     - +0.6
     - -4.8
   * - 3
     - +0.8
     - +3.1
     - -0.7
     - -0.7
     - -0.9
     - +0.4
   * - 4
     - -28.5
     - -1.6
     - +1.5
     - -20.8
     - -1.3
     - -2.5
   * - 5
     - +18.7
     - +6.8
     - +5.4
     - +17.8
     - +5.8
     - +1.4
   * - 6
     - -9.5
     - +10.4
     - -0.2
     - -2.4
     - +1.7
     - -1.0
   * - 7
     - +6.5
     - +9.4
     - -0.4
     - +8.3
     - +2.4
     - -0.7

.. list-table::
   :header-rows: 1

   * - figure
     - rebuilt release 2.2
     - taps, aim +4 ps
   * - top, setup WNS at SS (sign-off)
     - +12.2 ps
     - +27.7 ps
   * - top, worst hold at FF (sign-off)
     - +8.2 ps
     - +15.0 ps
   * - top, electrical check
     - fail, 13 pins
     - pass

What failed and what was not checked
------------------------------------

- The aim of 4 ps rests on one routed top. The drift from placement to sign-off's extraction varied
  from 3 to 14 ps between tiles, so a later top can land a tile outside the window again, as run
  record Tile budgets, the 55 ps input edge and the top on the new views shows.
- The figures of the first routed top with the taps and the sign-off figures of the last one come
  from the runs' notes. Their reports were overwritten by the runs that followed in the same build
  folder. The alignment reports of the rebuilt top and of the last top were read.
- Sign-off ran its timing group alone on these tops. The project's clock-tree slew check was not
  read for this record.
