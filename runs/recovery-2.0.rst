Vt recovery before and after, release 2.0
=========================================

Each level's flow ends with the recovery stage of release 1.0, which moves cells to RVT, and then
the SLVT cells left to LVT, on the routed database, while no path falls under the stage's setup
floor (25 ps in the tile, 45 ps at the top, on the router's timing, or what a path had where that
was less) or its hold floor. ``make recovery`` ran sign-off's corners, parasitics, slack, clocks,
electrical and power checks on the routed database before the stage (``6_route``, written as DEF)
and on the final layout of commit aceb82e's layouts in the working build, which the release run of
release 2.0 rebuilt from a clean checkout (``runs/release-2.0.rst``). The tables below were written
by ``scripts/recovery_table.py``. TNS is summed from sign-off's endpoint slacks, and leakage is that
of the level's own cells in the power run at TT, macros left out. The verdicts are partial because
only those checks ran.

The Vt mix (SLVT at most 32%, RVT at least 35%) was met before the stage at both levels: the tile
had 19.4% SLVT and 51.1% RVT, the top's own cells 3.0% and 91.2%. In the tile the stage nearly
halved the leakage of its own cells, from 49.5 uW to 27.7 uW, and spent 3.2 ps of setup at SS
(31.2 to 28.0 ps). At the top it cut leakage from 17.2 uW to 7.2 uW and left setup at SS where it
was (18.1 ps), since the paths under the top's floor kept their cells. Hold at FF rose from 5.5 to
5.7 ps in the tile and from 5.5 to 9.2 ps at the top, where the final stage's fill and rerouting
moved the worst hold path. The total power at TT fell by 0.28 mW in the tile and by 0.05 mW at the
top.

The top's setup margin is thinner than release 1.1's (+37.8 ps at 1.0 GHz). Its worst path at SS
runs from the channel stage into tile 7's ``rec_data[55]`` (+18.1 ps), and the collector's capture
gate enable follows at +22.0 ps.


.. list-table:: Tile, sign-off figures before and after Vt recovery
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, func, SS (ps)
     - 31.2
     - 28.0
   * - setup WNS, func, FF (ps)
     - 183.2
     - 177.4
   * - setup TNS, func, SS (ps)
     - 0.0
     - 0.0
   * - setup TNS, func, FF (ps)
     - 0.0
     - 0.0
   * - worst hold, func, SS (ps)
     - 19.4
     - 19.4
   * - worst hold, func, FF (ps)
     - 5.5
     - 5.7
   * - setup WNS, shift, SS (ps)
     - 9198.2
     - 9195.0
   * - setup WNS, shift, FF (ps)
     - 9350.2
     - 9344.4
   * - setup TNS, shift, SS (ps)
     - 0.0
     - 0.0
   * - setup TNS, shift, FF (ps)
     - 0.0
     - 0.0
   * - worst hold, shift, SS (ps)
     - 19.4
     - 19.4
   * - worst hold, shift, FF (ps)
     - 5.5
     - 5.7
   * - SLVT share of logic cells
     - 19.4% (4192)
     - 10.1% (2193)
   * - LVT share of logic cells
     - 29.5% (6384)
     - 18.7% (4045)
   * - RVT share of logic cells
     - 51.1% (11061)
     - 71.2% (15399)
   * - leakage of the level's own cells at TT (uW)
     - 49.53
     - 27.65
   * - total power at TT, sign-off workload (mW)
     - 11.84
     - 11.56
   * - layout judged
     - ``build/recovery/rast_tile/6_route.def``
     - ``build/rast_tile/final.def``
   * - sign-off verdict
     - PARTIAL
     - PARTIAL


.. list-table:: Top, sign-off figures before and after Vt recovery
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, func, SS (ps)
     - 18.1
     - 18.1
   * - setup WNS, func, FF (ps)
     - 176.5
     - 177.6
   * - setup TNS, func, SS (ps)
     - 0.0
     - 0.0
   * - setup TNS, func, FF (ps)
     - 0.0
     - 0.0
   * - worst hold, func, SS (ps)
     - 10.0
     - 29.3
   * - worst hold, func, FF (ps)
     - 5.5
     - 9.2
   * - setup WNS, shift, SS (ps)
     - 400.0
     - 330.1
   * - setup WNS, shift, FF (ps)
     - 606.7
     - 586.6
   * - setup TNS, shift, SS (ps)
     - 0.0
     - 0.0
   * - setup TNS, shift, FF (ps)
     - 0.0
     - 0.0
   * - worst hold, shift, SS (ps)
     - 10.0
     - 29.3
   * - worst hold, shift, FF (ps)
     - 5.5
     - 9.2
   * - SLVT share of logic cells
     - 3.0% (530)
     - 0.7% (131)
   * - LVT share of logic cells
     - 5.8% (1029)
     - 2.3% (411)
   * - RVT share of logic cells
     - 91.2% (16122)
     - 96.9% (17139)
   * - leakage of the level's own cells at TT (uW)
     - 17.16
     - 7.19
   * - total power at TT, sign-off workload (mW)
     - 137.10
     - 137.05
   * - layout judged
     - ``build/recovery/haro_rast/6_route.def``
     - ``build/haro_rast/final.def``
   * - sign-off verdict
     - PARTIAL
     - PARTIAL
