Tile, Vt recovery on the routed database
========================================

The routed tile met timing with a third of its cells in LVT, taken by synthesis and by the
repairs of placement and routing, and 356 SLVT cells from the clock-tree and routing repairs.
The recovery stage (``make recover``) now sits between routing and the final stage. It
swaps cells to the RVT cell of the same size on the routed database, so the routing stays as
it is and only the GDS is written again.

Cells are taken in order of their leakage saving at the typical corner, largest first, with
ties by name. Each swap is timed at once on the extracted wires, and is kept only if the
cell's outputs, the drivers of its inputs and the outputs of the cells that it drives keep
10 ps of setup slack and 6 ps of hold slack (or what they had, where that was less). After
each batch of 1,000 candidates the worst path to every endpoint under those floors is found,
and the batch's swaps on it, or within three levels of its inputs, are taken back. The SLVT
cells that stay are then tried in LVT the same way. Clock-tree cells keep their flavour,
because the top balances its tree against the tile's clock latency from the tile's views.

In the first try only the swapped cells on a failing path were taken back, and one batch
was undone in full: a path at 9.85 ps had no swapped cell on it. A swapped cell had slowed
the slew at a side input of a cell on that path, which the timer carries to the output of
that cell. The outputs of the cells that a swap drives are now among the pins timed at once,
and the fanin of a failing path is searched when no swapped cell lies on it. The stage then
takes 49 s at 4 threads::

    Recovery to RVT: candidates 1 to 1000, 803 swapped, 803 kept; 803 moved in all, 5107.2 nW saved; setup 10.1 ps, hold 8.9 ps
    Recovery: 1 paths under their floors, 6 swaps within three levels of their inputs undone
    Recovery to RVT: candidates 6001 to 6444, 279 swapped, 279 kept; 3670 moved in all, 8488.9 nW saved; setup 10.0 ps, hold 8.9 ps
    Recovery to LVT: candidates 1 to 85, 7 swapped, 7 kept; 7 moved in all, 36.8 nW saved; setup 10.0 ps, hold 8.9 ps
    Vt shares at recovery end: RVT 84.7% (16565), LVT 14.8% (2897), SLVT 0.5% (95) of 19557 cells

The final stage found no routing violations after the swaps, and sign-off's slack,
electrical and power checks passed on the new layout (``--only slack,electrical,power``).
The figures before are the router's and those of a sign-off run on the same routed layout
before this stage existed.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS at SS, router on extracted wires
     - 35.9 ps
     - 10.0 ps
   * - setup TNS at SS, router
     - 0
     - 0
   * - worst hold at SS, router
     - 30.3 ps
     - 33.3 ps
   * - worst hold at FF, router
     - 8.9 ps
     - 8.9 ps
   * - setup WNS at SS, sign-off
     - 44.8 ps
     - 14.8 ps
   * - worst hold, sign-off (FF, rec_data[46])
     - 3.8 ps
     - 4.2 ps
   * - SLVT share
     - 1.8%
     - 0.5%
   * - LVT share
     - 32.2%
     - 14.8%
   * - RVT share
     - 65.9%
     - 84.7%
   * - leakage at TT, sign-off workload
     - 12.4 uW
     - 6.6 uW
   * - total power at TT, sign-off workload
     - 9.13 mW
     - 9.00 mW

The Vt mix was already met before the stage, so the stage only saves leakage here, about
half of it. The worst hold at the fast corner reads 4 to 5 ps lower in sign-off than in the
router, on an input port path that the stage did not touch.

A database with every LVT and SLVT cell set to RVT (setup -294 ps) was given to the stage
as a bad input: it stopped with ``recovery failed: setup at SS misses by 294.0 ps`` and
wrote no database. The mix check, given shares of 33% SLVT and 33% RVT, stopped on both.

The stage times the functional mode only; sign-off's shift mode passed with the same hold
figures. The tile's timing views and the top were not rebuilt from the recovered tile in
this run.
