Vt recovery before and after, release 2.1
=========================================

Each level's flow ends with the recovery stage, which moves cells to RVT, and then the SLVT cells
left to LVT, on the routed database, while no path falls under the stage's setup floor (25 ps in the
tile, 45 ps at the top, on the router's timing, or what a path had where that was less) or its hold
floor. ``make recovery`` ran sign-off's corners, parasitics, slack, clocks, electrical and power
checks on the routed database before the stage (``6_route``, written as DEF) and on the final layout,
for the layouts of runs rast_tile-10 and haro_rast-25 in the working build at commit 5664465, which
the release run of release 2.1 rebuilt from a clean checkout (``runs/release-2.1.rst``). The tables
below were written by ``scripts/recovery_table.py``. TNS is summed from sign-off's endpoint slacks,
and leakage is that of the level's own cells in the power run at TT, macros left out. The verdicts
are partial because only those checks ran. The shares count every placed cell of the level,
spare cells included.

The Vt mix (SLVT at most 32%, RVT at least 35%) was met before the stage at both levels: the tile had
16.2% SLVT and 54.0% RVT, the top's own cells 3.8% and 89.7%. In the tile the stage cut the leakage
of its own cells from 43.2 uW to 23.8 uW and spent 2.6 ps of setup at SS (29.7 to 27.1 ps). At the top
it cut leakage from 20.8 uW to 8.0 uW and spent 1.7 ps (26.2 to 24.5 ps). Hold at FF rose from 7.0 to
7.9 ps in the tile and stayed at 11.0 ps at the top. The total power at TT fell by 0.24 mW in the
tile and by 0.06 mW at the top. The tile's power comes from its own testbench's workload, whose
activity is higher than the top's workload gives a tile, so it is not comparable with release 2.0's
11.56 mW.

.. list-table:: Tile, sign-off figures before and after Vt recovery
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, func, SS (ps)
     - 29.7
     - 27.1
   * - setup WNS, func, FF (ps)
     - 83.2
     - 83.0
   * - setup TNS, func, SS (ps)
     - 0.0
     - 0.0
   * - setup TNS, func, FF (ps)
     - 0.0
     - 0.0
   * - worst hold, func, SS (ps)
     - 13.9
     - 13.6
   * - worst hold, func, FF (ps)
     - 7.0
     - 7.9
   * - setup WNS, shift, SS (ps)
     - 9196.7
     - 9194.1
   * - setup WNS, shift, FF (ps)
     - 9250.2
     - 9250.0
   * - setup TNS, shift, SS (ps)
     - 0.0
     - 0.0
   * - setup TNS, shift, FF (ps)
     - 0.0
     - 0.0
   * - worst hold, shift, SS (ps)
     - 13.9
     - 13.6
   * - worst hold, shift, FF (ps)
     - 7.0
     - 7.9
   * - SLVT share of logic cells
     - 16.2% (3626)
     - 8.3% (1851)
   * - LVT share of logic cells
     - 29.8% (6649)
     - 18.7% (4167)
   * - RVT share of logic cells
     - 54.0% (12043)
     - 73.0% (16300)
   * - leakage of the level's own cells at TT (uW)
     - 43.18
     - 23.77
   * - total power at TT, sign-off workload (mW)
     - 12.15
     - 11.91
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
     - 26.2
     - 24.5
   * - setup WNS, func, FF (ps)
     - 164.2
     - 164.7
   * - setup TNS, func, SS (ps)
     - 0.0
     - 0.0
   * - setup TNS, func, FF (ps)
     - 0.0
     - 0.0
   * - worst hold, func, SS (ps)
     - 31.6
     - 36.0
   * - worst hold, func, FF (ps)
     - 11.0
     - 11.0
   * - setup WNS, shift, SS (ps)
     - 371.5
     - 365.4
   * - setup WNS, shift, FF (ps)
     - 598.0
     - 595.6
   * - setup TNS, shift, SS (ps)
     - 0.0
     - 0.0
   * - setup TNS, shift, FF (ps)
     - 0.0
     - 0.0
   * - worst hold, shift, SS (ps)
     - 31.6
     - 36.0
   * - worst hold, shift, FF (ps)
     - 11.0
     - 11.0
   * - SLVT share of logic cells
     - 3.8% (715)
     - 0.2% (38)
   * - LVT share of logic cells
     - 6.5% (1239)
     - 6.8% (1281)
   * - RVT share of logic cells
     - 89.7% (17009)
     - 93.0% (17644)
   * - leakage of the level's own cells at TT (uW)
     - 20.79
     - 7.98
   * - total power at TT, sign-off workload (mW)
     - 140.51
     - 140.45
   * - layout judged
     - ``build/recovery/haro_rast/6_route.def``
     - ``build/haro_rast/final.def``
   * - sign-off verdict
     - PARTIAL
     - PARTIAL
