Vt recovery and power sizing before and after, release 3.0
==========================================================

Release 3.0's tile and standard top are release 2.4's layouts, whose figures before and after Vt
recovery and power sizing stand in ``runs/recovery-2.4.rst``. This record gives the compact top's.
``make recovery-haro_rast_c`` ran sign-off's corners, parasitics, slack, clocks, electrical and power
checks on the compact top's routed database before both stages (``6_route``, written as DEF) and on
its final layout, in the working build at commit 409affa, whose compact top equals release 3.0's
release run by the sha256 of its final DEF. The table was written by ``scripts/recovery_table.py``.
TNS is summed from sign-off's endpoint slacks, and leakage is that of the top's own cells in the power
run at TT, macros left out. The shares count every placed cell of the top, spare cells included.

The Vt mix (SLVT at most 32%, RVT at least 35%) was met before the stages, with 6.2% SLVT and 87.9%
RVT, and after them, with 2.1% and 95.6%. The two stages cut the leakage of the top's own cells from
38.5 to 15.3 uW and the total power at TT from 108.50 to 108.44 mW, and spent 4.4 ps of setup at SS
(21.2 to 16.8 ps), which stays over the compact part's aim of +15 ps. Hold at FF stayed at 15.3 ps.

The routed database before the stages failed sign-off's electrical check on 14 scan-enable pins of
the collector's capture registers, at up to 176.3 ps against 160 ps::

    fail slew/func/SS: 14 pins over; worst u_res_collect.capture_data_q[599]$_DFF_P_/SE 0.1763 ns (at most 0.16)

The top's sizing stage strengthens the scan enable's drivers where its tree reads over 135 ps, as in
release 2.4, and the final layout passes the check.

.. Written by scripts/recovery_table.py from the sign-off runs in build/recovery (make recovery-haro_rast_c).

.. list-table:: Compact top, sign-off figures before and after Vt recovery
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, func, SS (ps)
     - 21.2
     - 16.8
   * - setup WNS, func, FF (ps)
     - 168.7
     - 169.4
   * - setup TNS, func, SS (ps)
     - 0.0
     - 0.0
   * - setup TNS, func, FF (ps)
     - 0.0
     - 0.0
   * - worst hold, func, SS (ps)
     - 44.6
     - 50.9
   * - worst hold, func, FF (ps)
     - 15.3
     - 15.3
   * - setup WNS, shift, SS (ps)
     - 481.0
     - 455.0
   * - setup WNS, shift, FF (ps)
     - 656.0
     - 648.7
   * - setup TNS, shift, SS (ps)
     - 0.0
     - 0.0
   * - setup TNS, shift, FF (ps)
     - 0.0
     - 0.0
   * - worst hold, shift, SS (ps)
     - 44.6
     - 50.9
   * - worst hold, shift, FF (ps)
     - 15.3
     - 15.3
   * - SLVT share of logic cells
     - 6.2% (1267)
     - 2.1% (425)
   * - LVT share of logic cells
     - 5.9% (1218)
     - 2.3% (470)
   * - RVT share of logic cells
     - 87.9% (18089)
     - 95.6% (19679)
   * - leakage of the level's own cells at TT (uW)
     - 38.49
     - 15.32
   * - total power at TT, sign-off workload (mW)
     - 108.50
     - 108.44
   * - layout judged
     - ``build/recovery/haro_rast_c/6_route.def``
     - ``build/haro_rast_c/final.def``
   * - sign-off verdict
     - FAIL, failed: electrical
     - PARTIAL
