Vt recovery and power sizing before and after, release 2.4
==========================================================

Each level's flow ends with the recovery stage, which moves cells to RVT, and then the SLVT cells
left to LVT, on the routed database, and the power sizing stage, which gives cells with room the next
smaller drive and routes their nets again (the floorplan and power plan, section Power sizing).
``make recovery`` ran sign-off's corners, parasitics, slack, clocks, electrical and power checks on
the routed database before both stages (``6_route``, written as DEF) and on the final layout, for the
layouts of the working build at commit a7869c9, whose tile and top are those of release 2.4's
release run (``runs/release-2.4.rst``). The tables below were written by
``scripts/recovery_table.py``. TNS is summed from sign-off's endpoint slacks, and leakage is that of
the level's own cells in the power run at TT, macros left out. The verdicts are partial because only
those checks ran. The shares count every placed cell of the level, spare cells included.

The Vt mix (SLVT at most 32%, RVT at least 35%) was met before the stages at both levels: the tile
had 18.3% SLVT and 53.0% RVT, the top's own cells 2.3% and 93.3%. In the tile the two stages cut the
leakage of its own cells from 44.6 uW to 27.0 uW and the total power at TT from 10.43 to 10.18 mW, of
where sizing alone had taken 0.14 mW in run rast_tile-28 against -27, and spent 3.0 ps of
setup at SS (8.9 to 5.9 ps), where the tile's record inputs are timed against the broadcast group's
budget. Hold rose at SS (3.3 to 3.9 ps) and fell at FF (5.2 to 4.6 ps). At the top they cut
leakage from 19.7 uW to 13.2 uW, and setup at SS rose from 34.5 to 41.5 ps, since the sizing stage
gave 49 hold buffers on slow paths faster cells; the scan shift's setup margin fell by 23.5 ps.
Hold at FF stayed at 13.5 ps.

.. Written by scripts/recovery_table.py from the sign-off runs in build/recovery (make recovery).

.. list-table:: Tile, sign-off figures before and after Vt recovery
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, func, SS (ps)
     - 8.9
     - 5.9
   * - setup WNS, func, FF (ps)
     - 71.7
     - 70.6
   * - setup TNS, func, SS (ps)
     - 0.0
     - 0.0
   * - setup TNS, func, FF (ps)
     - 0.0
     - 0.0
   * - worst hold, func, SS (ps)
     - 3.3
     - 3.9
   * - worst hold, func, FF (ps)
     - 5.2
     - 4.6
   * - setup WNS, shift, SS (ps)
     - 9175.9
     - 9172.9
   * - setup WNS, shift, FF (ps)
     - 9238.7
     - 9237.6
   * - setup TNS, shift, SS (ps)
     - 0.0
     - 0.0
   * - setup TNS, shift, FF (ps)
     - 0.0
     - 0.0
   * - worst hold, shift, SS (ps)
     - 3.3
     - 3.9
   * - worst hold, shift, FF (ps)
     - 5.2
     - 4.6
   * - SLVT share of logic cells
     - 18.3% (4089)
     - 9.8% (2197)
   * - LVT share of logic cells
     - 28.7% (6422)
     - 18.1% (4060)
   * - RVT share of logic cells
     - 53.0% (11864)
     - 72.0% (16118)
   * - leakage of the level's own cells at TT (uW)
     - 44.57
     - 27.00
   * - total power at TT, sign-off workload (mW)
     - 10.43
     - 10.18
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
     - 34.5
     - 41.5
   * - setup WNS, func, FF (ps)
     - 164.5
     - 167.0
   * - setup TNS, func, SS (ps)
     - 0.0
     - 0.0
   * - setup TNS, func, FF (ps)
     - 0.0
     - 0.0
   * - worst hold, func, SS (ps)
     - 44.0
     - 44.0
   * - worst hold, func, FF (ps)
     - 13.5
     - 13.5
   * - setup WNS, shift, SS (ps)
     - 384.6
     - 361.1
   * - setup WNS, shift, FF (ps)
     - 604.6
     - 597.6
   * - setup TNS, shift, SS (ps)
     - 0.0
     - 0.0
   * - setup TNS, shift, FF (ps)
     - 0.0
     - 0.0
   * - worst hold, shift, SS (ps)
     - 44.0
     - 44.0
   * - worst hold, shift, FF (ps)
     - 13.5
     - 13.5
   * - SLVT share of logic cells
     - 2.3% (480)
     - 1.1% (229)
   * - LVT share of logic cells
     - 4.3% (892)
     - 1.6% (323)
   * - RVT share of logic cells
     - 93.3% (19220)
     - 97.3% (20040)
   * - leakage of the level's own cells at TT (uW)
     - 19.70
     - 13.22
   * - total power at TT, sign-off workload (mW)
     - 109.62
     - 109.59
   * - layout judged
     - ``build/recovery/haro_rast/6_route.def``
     - ``build/haro_rast/final.def``
   * - sign-off verdict
     - PARTIAL
     - PARTIAL
