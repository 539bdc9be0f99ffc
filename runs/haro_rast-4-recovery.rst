Top, Vt recovery on the routed database
=======================================

The top's first routed database, with the recovered tile's timing views, was given to the
same recovery stage as the tile (``make recover BLOCK=haro_rast``), with the top's hold
margin of 10 ps in place of the tile's 6 ps. The top's own cells were already 95.6% RVT,
because synthesis and the repairs had taken LVT and SLVT only on its few late paths, so the
Vt mix was met before the stage. The tiles and SRAMs are macros and are not counted, and
the tree's buffers, including the SRAMs' clock buffers, keep their flavour.

All 450 candidates fit in one batch, and no path fell under its floor::

    Recovery to RVT: candidates 1 to 450, 445 swapped, 445 kept; 445 moved in all, 2701.1 nW saved; setup 14.1 ps, hold 16.6 ps
    Recovery to LVT: candidates 1 to 1, 1 swapped, 1 kept; 1 moved in all, 13.2 nW saved; setup 14.1 ps, hold 16.6 ps
    Vt shares at recovery end: RVT 98.7% (14091), LVT 1.2% (173), SLVT 0.0% (7) of 14271 cells

The stage took 5 s. The five candidates left in LVT sit on paths of 14 to 19 ps, which
their swaps would have taken under the 10 ps floor. The other 175 cells outside RVT drive
clock nets. The final stage then found no routing violations and read the same slack on the
written parasitics.

.. list-table::
   :header-rows: 1

   * - figure, router on extracted wires
     - before
     - after
   * - setup WNS at SS
     - 88.6 ps
     - 14.1 ps
   * - setup TNS at SS
     - 0
     - 0
   * - worst hold at SS
     - 43.3 ps
     - 49.2 ps
   * - worst hold at FF
     - 16.6 ps
     - 16.6 ps
   * - SLVT share
     - 0.5%
     - 0.0% (7 cells)
   * - LVT share
     - 3.9%
     - 1.2%
   * - RVT share
     - 95.6%
     - 98.7%
   * - leakage at TT, sum of Liberty values
     - 7.7 uW
     - 5.0 uW

Not checked in this run: sign-off's slack, electrical and power checks on the top, and the
flat timing across the top and the tiles, both of which now start from a smaller setup
margin at the top (14 ps in place of 89 ps).
