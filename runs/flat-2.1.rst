Flat timing against each level's sign-off
=========================================

On release 2.0's layouts (commit aceb82e, the release run's build) the flat check read the top's path
from ``u_core_reset_pipe`` to ``splat_in_ready`` at +3.6 ps, where the top's sign-off reads +50.6 ps,
and tile 0's path from ``u_intersect.partial_low_v[8]`` to ``u_intersect.scaled_v[33]`` at +5.0 ps
(+13.4 ps in tiles 3, 5 and 7), where the tile alone reads +30.0 ps. Both paths were read clock line
by clock line at SS in the functional mode, in four sessions on the same final netlists and sign-off
parasitics: the flat check as it stood, the top alone with the tiles' timing views in the router's
timer, the same in OpenSTA, which sign-off uses, and the flat design with single settings changed.
The sessions' scripts were written for this reading and are not kept.

The top's output budget
-----------------------

The launching register is clocked at 348.3 ps in every session. The sessions differ in the clock of
the output budget, which counts from a reference pin::

    flat check, release 2.0   tile[3].u_tile/u_depth.product_v[31]$_DFF_P_/CLK  1138.74 - 833 = 305.74 (early)
                              10.89   clock reconvergence pessimism              3.61   slack (MET)
    top alone, router         u_splat_in.write_data[13]$_DFF_P_/CLK              1149.04 - 833 = 316.04 (early)
                              16.77   clock reconvergence pessimism             19.78   slack (MET)
    top alone, OpenSTA        u_splat_in.write_data[187]$_DFF_P_/CLK             1196.06 - 833 = 363.06 (late)
                               0.00   clock reconvergence pessimism             50.05   slack (MET)

Read flat, the top's constraints call the sign-off installation's procedure for the register nearest
the mean clock arrival, and that mean then runs over the tiles' 29,888 registers and the top's 2,612
together. It is 330.2 ps at SS, midway between early and late, against 339.8 ps for the top's own
registers and 329.4 ps for the tiles'. The register nearest it lies in tile 3, and counting from it
costs 16.2 ps (305.74 + 10.89 against 316.04 + 16.77). At FF the mixed mean picked
``u_splat_in.write_data[126]``, a top register 8 ps ahead of the top's mean, which cost the worst hold
path, ``splat_in_data[145]`` into ``u_splat_in``, 7.0 ps (+1.2 against +8.2 ps).

The other 30.3 ps lie between the timers. The router's timer counts an output budget from the
reference pin's early arrival and credits the clock path that it shares with the launching register.
OpenSTA counts from its late arrival and credits nothing. Sign-off picked ``write_data[237]``, whose
late arrival of 363.6 ps gives its +50.6 ps. The flat check keeps the router's stricter reading.

The intersection path in the tiles
----------------------------------

The clock lines of tiles 0 and 5 differ, and their net difference does not. Tile 0 launches at
334.04 ps and captures at 288.52 ps with 40.09 ps of pessimism removed, and tile 5 at 339.97 and
293.67 ps with 40.86 ps, so both keep 5.4 ps of skew against the path. The data paths differ by
8.47 ps, almost all in one full adder, ``_31590_``, whose CI to CON arc takes 51.70 ps in tile 0 and
43.90 ps in tile 5 with the same input slew (52.97 ps), load (1.50 fF) and parasitics. The router's
delay report gives the reason on tile 0's arcs alone::

    Inputs that switch together: delay 8.706, slew 2.085
    Inputs that switch together: delay 7.425, slew 3.694

The router's timer counts two inputs of a gate that switch together as slowing it, which sign-off's
timer does not model. With that turned off, each stage's delay changes as below, and both tiles read
+29.97 ps, as the tile alone does. The tiles' clock pins, their slews (16.6 and 18.6 ps) and the
tiles' parasitics do not account for the difference.

.. list-table::
   :header-rows: 1

   * - cell on the path
     - tile 0 (ps)
     - tile 5 (ps)
   * - ``_31580_`` CON
     - 0.31
     - 0.31
   * - ``_31590_`` CON
     - 7.80
     - below 0.3
   * - ``_31591_`` CON
     - 8.22
     - 7.68
   * - ``_31593_`` CON
     - 8.01
     - 7.97
   * - slack with, and without
     - +4.97, +29.97
     - +13.44, +29.97

The tiles' clocks in the array
------------------------------

Each tile's view describes its tree well. Midway between the view's minimum and maximum clock tree
paths, it gives 127.6 ps at the 17.7 ps slew of tile 0's clock root and 135.1 ps at 52 ps, against
125.2 and 133.1 ps from the root to the mean of the tile's registers in the array. The top's tree
reaches the roots unevenly, and it places the tiles' registers ahead of its own by 10.5 ps on
average. The figures are at SS, midway between early and late.

.. list-table::
   :header-rows: 1

   * - tile
     - clock root (ps)
     - slew at the root (ps)
     - root to registers (ps)
     - registers' mean (ps)
     - against the top's 339.8 ps
   * - 0
     - 188.3
     - 17.7
     - 125.2
     - 313.5
     - -26.4
   * - 1
     - 194.3
     - 17.9
     - 125.2
     - 319.5
     - -20.4
   * - 2
     - 208.7
     - 52.2
     - 133.1
     - 341.8
     - +1.9
   * - 3
     - 205.7
     - 18.7
     - 125.4
     - 331.1
     - -8.8
   * - 4
     - 212.7
     - 47.7
     - 132.2
     - 344.9
     - +5.0
   * - 5
     - 191.1
     - 28.4
     - 127.9
     - 319.0
     - -20.9
   * - 6
     - 208.4
     - 40.7
     - 131.0
     - 339.4
     - -0.5
   * - 7
     - 200.2
     - 19.1
     - 125.5
     - 325.7
     - -14.2

At FF the offsets run from -19.6 ps (tile 0) to +6.6 ps (tile 2). An early tile takes its offset from
the setup of the broadcast into it, 14.2 ps in tile 7, whose ``rec_data[55]`` was the top's worst path.
The fix lies in the top's tree, which another change owns: balance each tile's clock root so that the
root's arrival plus the view's latency, taken midway at the root's slew, meets the top's mean, and
bound the spread of the roots, now 24 ps. Tiles 0, 1, 5 and 7 need 14 to 26 ps more at SS. The
slews of 40 to 52 ps at the roots of tiles 2, 4 and 6 add 6 to 8 ps inside those tiles, which the
tree builder sees only through the view.

Fixes in the flat check
-----------------------

The flat check now resolves the top's constraints on the top alone with the tiles' views, as the
top's sign-off reads them (``scripts/flat_reference.tcl``), and reads the result flat. It fails where
a port budget counts from a tile's register or from one more than 5 ps from the top's mean. It times
each input of a gate alone, as sign-off does, through the timer settings of ``tools/``. It refuses a
SPEF of another design, one older than its netlist, and a loaded net left without parasitics, which
let a new tile netlist with the old SPEF read -194.7 ps before. It reports each tile port group's
worst path at each mode and corner, split at the tile's pin, and fails where the tile's part is over
its budget. ``make test-flat-timing`` shows it failing on the top's own constraints read flat, on a
reference pin 17 ps after the top's mean, on a broadcast budget 100 ps wider and on a budget line
that it cannot read, each for its own reason.

Tile budgets from the array
---------------------------

The corrected check's split on release 2.0's layouts gave the tile's budgets (the floorplan and power
plan, section Tile ports). A first set took 20 ps of margin on every side. The tile closed against it
at +27.8 ps setup and +5.0 ps hold at sign-off's timing, but the results' minimum of -35 ps asked for
133 hold buffers behind the result outputs. The final set takes 10 ps on the outputs' minimum (run
rast_tile-budgets). Both runs were ``make BLOCK=rast_tile THREADS=4 final gds tile-views`` and
``signoff run signoff/rast_tile_1200.toml --only timing -j 4``, whose sdc check accepted the port
entries.

.. list-table::
   :header-rows: 1

   * - tile figure
     - release 2.0
     - 20 ps everywhere
     - final budgets
   * - setup at SS, route and final stages (router)
     - 25.3, 24.8 ps
     - 26.4, 24.4 ps
     - 22.2, 24.3 ps
   * - hold at FF, route and final stages (router)
     - 6.1, 6.0 ps
     - 6.7, 6.7 ps
     - 6.7, 6.6 ps
   * - setup at FF, final stage (router)
     - 173.4 ps
     - 80.0 ps
     - 82.1 ps
   * - setup at SS, sign-off's timing
     - +28.0 ps
     - +27.8 ps
     - +28.1 ps
   * - hold at FF, sign-off's timing
     - +5.7 ps
     - +5.0 ps
     - +5.1 ps
   * - hold buffers, within six levels of ``rec_*``, of the result outputs, in all
     - 145, 0, 442
     - 7, 133, 655
     - 1, 64, 338

Setup at FF fell because the budgets are the same at every corner, so the broadcast's 660 ps outside
binds there (``rec_valid`` into ``u_broadcast``, +83.5 ps). The tile's worst setup at SS is now
``res_ready`` into its result gate's enable, +28.1 ps, and its worst hold ``pix_quad[4]``, +5.1 ps.

The flat check on release 2.0's top with the final tile passes in both modes at SS and FF::

    FLAT func SS setup_wns_ps 19.8 setup_tns_ps 0.0 hold_wns_ps 24.1
    FLAT func FF setup_wns_ps 176.7 setup_tns_ps 0.0 hold_wns_ps 8.2
    FLAT shift SS setup_wns_ps 330.2 setup_tns_ps 0.0 hold_wns_ps 24.1
    FLAT shift FF setup_wns_ps 586.5 setup_tns_ps 0.0 hold_wns_ps 8.2

The release 2.0 tile fails the same check in four group checks, three at SS and one at FF::

    flat_timing: over budget: setup broadcast: the tile's part in tile[7].u_tile at rec_data[55] takes 191.6 ps against its budget 143 ps
    flat_timing: over budget: setup result_ready: the tile's part in tile[2].u_tile at res_ready takes 325.7 ps against its budget 318 ps
    flat_timing: over budget: setup results: the tile's part in tile[3].u_tile at res_data[81] takes 274.0 ps against its budget 273 ps
    flat_timing: over budget: hold scan: the tile's part in tile[6].u_tile at scan_in[0] takes 19.3 ps against its budget 23 ps

.. list-table::
   :header-rows: 1

   * - flat figure
     - release 2.0
     - corrected check
     - final tile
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
   * - broadcast into tile 7, setup at SS
     - +17.4 ps
     - +17.4 ps
     - +86.5 ps

Flat setup is now limited by ``splat_in_ready`` (+19.8 ps) and flat hold by ``splat_in_data[145]``
(+8.2 ps), both above the aims of +15 and +5 ps.

What was not run
----------------

The top was not laid out again against the new tile's views, so the top's part of every path comes
from release 2.0's top, and the tile's only from the new tile. Sign-off ran only its timing group on
the new tile, and no whole sign-off, hand-off or ``make signoff`` ran. The flat check's
``make signoff`` targets were run with ``FLAT_TOP_SIGNOFF`` at the release run's top and
``FLAT_TILE_SIGNOFF`` at the new tile's timing run. The budgets rest on release 2.0's top, whose tree
another change is rebuilding, and the outputs' maximum does not cover an alignment of the tiles'
clocks, which would take up to 26 ps from it at SS. The joint-input delays that the router's timer
models and sign-off's does not were not checked against a circuit simulation, so whether they are
real on these adders is open.
