Vt recovery before and after, release 1.0
==========================================

Each level's flow ends with a recovery stage that moves cells to RVT, and then the SLVT cells left to
LVT, on the routed database, as long as no path falls under the stage's setup floor (25 ps in the
tile, 45 ps at the top, on the router's timing) or its hold floor. ``make recovery`` ran sign-off's
corners, parasitics, slack, clocks, electrical and power checks on the routed database before the
stage (``6_route``, written as DEF) and on the final layout, in the folder of the release run of
release 1.0 (commit 0f6fea8). The tables below were written by ``scripts/recovery_table.py``. TNS
is summed from sign-off's endpoint slacks, and leakage is that of the level's own cells in the
power run at TT, macros left out. The verdicts are partial because only those checks ran.

The Vt mix (SLVT at most 32%, RVT at least 35%) was met before the stage at both levels: the tile
had 6.1% SLVT and 72.5% RVT, the top's own cells 0.6% and 95.3%. In the tile the stage halved the
leakage of its own cells, from 20.9 uW to 11.1 uW, and spent 18.0 ps of setup at SS (45.4 to
27.4 ps). At the top it saved 1.3 uW and spent 7.3 ps (45.1 to 37.8 ps). Hold did not move by more
than 0.4 ps at either level. The total power at TT fell by 0.11 mW in the tile and by 0.01 mW at
the top.

.. list-table:: Tile, sign-off figures before and after Vt recovery
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, func, SS (ps)
     - 45.4
     - 27.4
   * - setup WNS, func, FF (ps)
     - 250.0
     - 220.7
   * - setup TNS, func, SS (ps)
     - 0.0
     - 0.0
   * - setup TNS, func, FF (ps)
     - 0.0
     - 0.0
   * - worst hold, func, SS (ps)
     - 22.1
     - 22.0
   * - worst hold, func, FF (ps)
     - 8.0
     - 8.4
   * - setup WNS, shift, SS (ps)
     - 9045.4
     - 9027.4
   * - setup WNS, shift, FF (ps)
     - 9250.0
     - 9220.7
   * - setup TNS, shift, SS (ps)
     - 0.0
     - 0.0
   * - setup TNS, shift, FF (ps)
     - 0.0
     - 0.0
   * - worst hold, shift, SS (ps)
     - 22.1
     - 22.0
   * - worst hold, shift, FF (ps)
     - 8.0
     - 8.4
   * - SLVT share of logic cells
     - 6.1% (1315)
     - 2.4% (508)
   * - LVT share of logic cells
     - 21.4% (4601)
     - 11.1% (2383)
   * - RVT share of logic cells
     - 72.5% (15581)
     - 86.6% (18606)
   * - leakage of the level's own cells at TT (uW)
     - 20.92
     - 11.06
   * - total power at TT, sign-off workload (mW)
     - 9.65
     - 9.54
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
     - 45.1
     - 37.8
   * - setup WNS, func, FF (ps)
     - 330.3
     - 293.1
   * - setup TNS, func, SS (ps)
     - 0.0
     - 0.0
   * - setup TNS, func, FF (ps)
     - 0.0
     - 0.0
   * - worst hold, func, SS (ps)
     - 47.4
     - 47.4
   * - worst hold, func, FF (ps)
     - 14.3
     - 14.3
   * - setup WNS, shift, SS (ps)
     - 559.0
     - 546.8
   * - setup WNS, shift, FF (ps)
     - 768.5
     - 765.9
   * - setup TNS, shift, SS (ps)
     - 0.0
     - 0.0
   * - setup TNS, shift, FF (ps)
     - 0.0
     - 0.0
   * - worst hold, shift, SS (ps)
     - 47.4
     - 47.4
   * - worst hold, shift, FF (ps)
     - 14.3
     - 14.3
   * - SLVT share of logic cells
     - 0.6% (87)
     - 0.1% (18)
   * - LVT share of logic cells
     - 4.1% (616)
     - 1.3% (201)
   * - RVT share of logic cells
     - 95.3% (14214)
     - 98.5% (14698)
   * - leakage of the level's own cells at TT (uW)
     - 5.33
     - 4.08
   * - total power at TT, sign-off workload (mW)
     - 113.90
     - 113.89
   * - layout judged
     - ``build/recovery/haro_rast/6_route.def``
     - ``build/haro_rast/final.def``
   * - sign-off verdict
     - PARTIAL
     - PARTIAL

