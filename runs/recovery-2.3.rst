Vt recovery before and after, release 2.3
=========================================

Each level's flow ends with the recovery stage, which moves cells to RVT, and then the SLVT cells
left to LVT, on the routed database, while no path falls under the stage's setup floor (25 ps in the
tile, 45 ps at the top, on the router's timing, or what a path had where that was less) or its hold
floor. ``make recovery`` ran sign-off's corners, parasitics, slack, clocks, electrical and power
checks on the routed database before the stage (``6_route``, written as DEF) and on the final layout,
for the layouts of runs rast_tile-14 and haro_rast-41 in the working build at commit b8b1840. The
release run of release 2.3 rebuilt these layouts from a clean clone, with final DEFs equal by sha256
(``runs/release-2.3.rst``). The tables below were written by ``scripts/recovery_table.py``. TNS is
summed from sign-off's endpoint slacks, and leakage is that of the level's own cells in the power run
at TT, macros left out. The verdicts are partial because only those checks ran. The shares count
every placed cell of the level, spare cells included.

The Vt mix (SLVT at most 32%, RVT at least 35%) was met before the stage at both levels: the tile had
15.3% SLVT and 53.7% RVT, the top's own cells 1.7% and 94.1%. In the tile the stage cut the leakage
of its own cells from 40.8 uW to 30.5 uW, and the setup margin at SS stayed where the tile's ports
hold it (5.8 to 6.1 ps): the tile's worst paths start at its record inputs and are timed against the
broadcast group's budget, so they leave the stage little room. At the top it cut leakage from
12.8 uW to 6.4 uW and spent 0.5 ps of setup at SS (37.8 to 37.3 ps) and 17.5 ps of the scan shift's
margin. Hold at FF stayed at 3.7 to 3.8 ps in the tile and 14.8 ps at the top. The tables give hold at
SS and FF only; the tile's worst hold of all corners, +2.9 ps, is at TT (the sign-off run of
``runs/signoff.csv``). The total power at TT fell by 0.14 mW in the tile and by 0.03 mW at the top.

.. Written by scripts/recovery_table.py from the sign-off runs in build/recovery (make recovery).

.. list-table:: Tile, sign-off figures before and after Vt recovery
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, func, SS (ps)
     - 5.8
     - 6.1
   * - setup WNS, func, FF (ps)
     - 67.1
     - 67.2
   * - setup TNS, func, SS (ps)
     - 0.0
     - 0.0
   * - setup TNS, func, FF (ps)
     - 0.0
     - 0.0
   * - worst hold, func, SS (ps)
     - 4.9
     - 5.2
   * - worst hold, func, FF (ps)
     - 3.7
     - 3.8
   * - setup WNS, shift, SS (ps)
     - 9172.8
     - 9173.1
   * - setup WNS, shift, FF (ps)
     - 9234.1
     - 9234.2
   * - setup TNS, shift, SS (ps)
     - 0.0
     - 0.0
   * - setup TNS, shift, FF (ps)
     - 0.0
     - 0.0
   * - worst hold, shift, SS (ps)
     - 4.9
     - 5.2
   * - worst hold, shift, FF (ps)
     - 3.7
     - 3.8
   * - SLVT share of logic cells
     - 15.3% (3358)
     - 10.1% (2222)
   * - LVT share of logic cells
     - 31.0% (6824)
     - 20.9% (4586)
   * - RVT share of logic cells
     - 53.7% (11813)
     - 69.0% (15187)
   * - leakage of the level's own cells at TT (uW)
     - 40.77
     - 30.50
   * - total power at TT, sign-off workload (mW)
     - 12.02
     - 11.88
   * - layout judged
     - ``build/recovery/rast_tile/6_route.def``
     - ``build/rast_tile/final.def``
   * - sign-off verdict
     - PARTIAL
     - PARTIAL

.. Written by scripts/recovery_table.py from the sign-off runs in build/recovery (make recovery).

.. list-table:: Top, sign-off figures before and after Vt recovery
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, func, SS (ps)
     - 37.8
     - 37.3
   * - setup WNS, func, FF (ps)
     - 177.1
     - 171.4
   * - setup TNS, func, SS (ps)
     - 0.0
     - 0.0
   * - setup TNS, func, FF (ps)
     - 0.0
     - 0.0
   * - worst hold, func, SS (ps)
     - 43.3
     - 45.6
   * - worst hold, func, FF (ps)
     - 14.8
     - 14.8
   * - setup WNS, shift, SS (ps)
     - 348.1
     - 330.6
   * - setup WNS, shift, FF (ps)
     - 585.1
     - 580.1
   * - setup TNS, shift, SS (ps)
     - 0.0
     - 0.0
   * - setup TNS, shift, FF (ps)
     - 0.0
     - 0.0
   * - worst hold, shift, SS (ps)
     - 43.3
     - 45.6
   * - worst hold, shift, FF (ps)
     - 14.8
     - 14.8
   * - SLVT share of logic cells
     - 1.7% (349)
     - 0.3% (57)
   * - LVT share of logic cells
     - 4.2% (833)
     - 1.8% (356)
   * - RVT share of logic cells
     - 94.1% (18796)
     - 97.9% (19565)
   * - leakage of the level's own cells at TT (uW)
     - 12.76
     - 6.41
   * - total power at TT, sign-off workload (mW)
     - 139.72
     - 139.69
   * - layout judged
     - ``build/recovery/haro_rast/6_route.def``
     - ``build/haro_rast/final.def``
   * - sign-off verdict
     - PARTIAL
     - PARTIAL

