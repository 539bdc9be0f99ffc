Channel stage fenced between the tile rows
==========================================

The channel stage registers the broadcast once more in the channel between the second and third
tile columns, and each of its registers drives the same pin of two south and two north tiles. Its
fence covered the whole channel. With the new clock taps (run record Tile clock taps within the
alignment window) the route stage stopped at its setup gate after global routing, 73.3 ps short.
The two worst paths ran into tile 5:

.. list-table::
   :header-rows: 1

   * - path
     - setup at global route (ps)
   * - port ``scan_in[11]`` to tile 5, ``scan_in[2]``
     - -73.3
   * - channel stage ``rec_data_out[39]`` to tile 5, ``rec_data[39]``
     - -45.7

The runs are rows haro_rast-28 and haro_rast-29 of ``runs/runs.csv``, and the change is in commit
4280768. The scan input path is taken up in run record Scan chains stitched beside the tile pins.

Cause
-----

One broadcast bit into tile 5 took 650 ps from its stage register, over 25 repeaters. The fence
spanned the channel from y 16 to 147 um, and placement drew the stage's registers to its south end,
towards the feeder, while tile 5's pins lie from y 167 to 202 um. The kit's scan flops have only a
QN output, so each stage register reaches the tiles through an inverter of synthesis's own naming.
That inverter was not in the fence's group, so global placement kept it out of the channel and put
it in the south strip below the array, at x 127.7 um. The bit ran 87 um south from its register to
the inverter and then 180 um north again to tile 7.

Fix
---

The fence now spans 80 um around the middle of the tiles' broadcast pins, from y 86.56 to 166.56 um,
which sets the registers halfway between the rows of tiles they drive. The rest of the channel is a
plain channel like the others, and placement keeps out of it. The inverters and buffers behind the
stage's registers join its group, 116 of them, so they stand inside the fence with their registers.

The top then routed. Its setup at detailed route was +43.9 ps, and the flat check on the last top of
these runs reads the broadcast's worst top's part at SS 63 ps inside the tile's budget::

    FLAT_GROUP func SS setup broadcast top_ps 597.0 top_budget_ps 660 tile_ps 113.9 tile_budget_ps 143 whole_slack_ps 130.0

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - rebuilt release 2.2
     - taps, fence over the channel
     - taps, fence around the pins' middle
   * - route stage
     - routed
     - stopped at global route, -73.3 ps
     - routed, +43.9 ps at detailed route
   * - broadcast, top's part at SS, worst (ps)
     - 698.9, tile 7 ``rec_data[45]``
     -
     - 597.0, tile 6 ``rec_data[54]``
   * - broadcast, top's part into tile 7 at SS (ps)
     - 698.9
     - 681.8
     - 552.5
   * - broadcast, whole path at SS, flat (ps)
     - +10.6
     -
     - +130.0

The last column's flat figures come from the top that also has the tile clock aim of 4 ps and the
scan stitch beside the tile pins.

What failed and what was not checked
------------------------------------

- The figures of the run that stopped, and the setup at detailed route, come from the runs' notes.
  Their logs were overwritten by later runs in the same build folder. The flat figures of the last
  top were read from its reports.
- Whether the fence alone, without the scan stitch, would have closed the scan input path into tile
  5 was not tried.
- The stage's scan enable buffer, which serves only the stage's registers, was not taken into the
  group. On a later top it stood 76 um away and failed sign-off's electrical check (run record Tile
  budgets, the 55 ps input edge and the top on the new views).
