Top, release 1.1: ENABLE out of reset at 0
===========================================

The SoC brings the frame writer up after reset and only then lets bins in, but with ``CTRL.ENABLE``
reset to 1 the binning unit could push a bin into the block as soon as the core left reset. Release
1.1 resets ``ENABLE`` to 0 and changes nothing else. The change came after hand-off, so it was made as
a functional ECO on release 1.0's routed top, and the tile was not touched.

The patch
---------

``eco/release-1.1.patch`` holds the RTL change (``enable_q`` resets to 0 in ``rtl/apb_regs.sv``), the
release 1.1 testbench and the new run ``+test=enable_reset`` in both design files. ``make eco-repo``
copies the repository to ``build/eco/repo`` and applies it there, so release 1.0's RTL, tests,
constraints and layout scripts stay as they are. The testbench's new checks are in
``tests/README.rst``. On release 1.0's RTL every run stops at its first read of ``CTRL``.

The stage
---------

``make eco`` synthesizes the patched RTL with the top's settings and compares the new netlist with
release 1.0's (``scripts/eco_cones.py``). Both are simulated on the same 4,096 random values of every
register, macro and port output, and every cone whose shape differs but whose values agree is
proved equal on every input where it reads at most 20 leaves. One endpoint differed::

    eco_cones: old: 5680 instances, 3648 endpoints; new: 5669 instances, 3648 endpoints
    eco_cones: 1 endpoints differ; 1020 restructured cones proved equal on every input; 4 equal on 4096 random patterns only
    eco_cones: changed: register u_apb_regs.enable_q$_SDFFE_PP1P_ pin D: 6 cells, 7 leaves

The four cones that agree only on random values (``u_bin_sched.empty_q``, ``group_done_q``,
``plan_empty_q`` and ``single_q``, with more than 20 leaves each) were left to sign-off's
equivalence check, which proved every register's next state equal to the new netlist.

The layout stage (``flow/haro_rast/eco.tcl``) then works on release 1.0's final database. It maps
the seven leaves to the layout's nets, taking each APB input after its port buffer. The new cone
drives ``_06955_``, the net ahead of the hold buffer ``hold12307`` that the routed repair had put in
front of the register's D pin, so that buffer keeps its margin. The old cone's three cells
(``_10675_`` to ``_10677_``), which nothing else read, were removed. The six new cells went into
3.24 um of fill taken out beside the APB pins, with every other cell held, and the gaps were filled
again. Only the touched nets lost their wires and were routed again. The final stage of the release
flow then ran its checks and wrote the views::

    ECO: u_apb_regs.enable_q$_SDFFE_PP1P_/D takes its new cone on _06955_, driven until now by _10677_
    ECO: new cells go near (63.97, 3.41) um
    ECO: detailed route left 0 violations
    Final checks: 0 routing violations, 0 wiring faults, 11504 of 11504 taps kept

The budgets in ``signoff/haro_rast_eco.toml`` were set from the plan's six cells, seven leaves and
one endpoint: at most 24 cells added, 20 nets routed again and no cell moved. They were written after
a trial of the stage, which had counted the same six cells and 16 nets by its own count, and before
sign-off first judged its result. Sign-off's frozen check counts:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - budget
   * - cells_added
     - 6
     - 24
   * - cells_removed
     - 3
     -
   * - cells_resized
     - 0
     -
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 19
     - 20

The ports, pins, pin order, outline, clock tree and placement of release 1.0 are kept, with the
three removed cells listed under ``except``. Sign-off leaves fill cells out of these figures. The
stage's own count is 16 nets. Sign-off also counts the two nets of the removed cells, and
``_02268_``, one of the six nets of the pin column contacts at tile 3 (run record "Top, DRC windows
at the pin column contacts"), which the router routed again because it repairs the faults that its
own check reports there. The contact stayed where it was.

Release 1.0 against release 1.1
-------------------------------

Both tops passed sign-off at the release bars. The table comes from ``make eco-table`` on the
sign-off runs of both tops:

.. list-table:: Top, release 1.0 and release 1.1
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup WNS, func, SS (ps)
     - 37.8
     - 37.8
   * - setup WNS, func, FF (ps)
     - 293.1
     - 293.1
   * - setup TNS, func, SS and FF (ps)
     - 0.0
     - 0.0
   * - worst hold, func, SS (ps)
     - 47.4
     - 47.4
   * - worst hold, func, FF (ps)
     - 14.3
     - 14.3
   * - setup WNS, shift, SS (ps)
     - 546.8
     - 546.8
   * - setup WNS, shift, FF (ps)
     - 765.9
     - 765.9
   * - setup TNS, shift, SS and FF (ps)
     - 0.0
     - 0.0
   * - worst hold, shift, SS (ps)
     - 47.4
     - 47.4
   * - worst hold, shift, FF (ps)
     - 14.3
     - 14.3
   * - SLVT share of logic cells
     - 0.1% (18)
     - 0.1% (18)
   * - LVT share of logic cells
     - 1.3% (201)
     - 1.3% (201)
   * - RVT share of logic cells
     - 98.5% (14698)
     - 98.5% (14701)
   * - leakage of the top's own cells at TT (uW)
     - 4.08
     - 4.08
   * - total power at TT, sign-off workload (mW)
     - 113.89
     - 113.80
   * - static IR drop, worst rail (%)
     - 1.32
     - 1.32

The worst paths of the top lie elsewhere, so no figure of the table moved. On ``enable_q``'s D pin
itself, setup at SS went from 4,757.5 to 4,743.4 ps (from ``apb_psel``), and hold at FF from 21.4
to 23.4 ps (from ``apb_pwdata[0]``). The power of the sign-off workload fell by 0.09 mW (0.08%), which was not looked
into further. The workload run of release 1.1 starts with a write of ``ENABLE``. The tile's run under the release 1.1
testbench (``rast_tile_eco``) gave the tile's release 1.0 figures: setup +27.4 ps, hold +8.4 ps,
9.53 mW, coverage 100% of lines and branches, and mutants 29 of 30 and 14 of 20 (control, at the
bar as in release 1.0).

The own checks passed on the changed top: Vt mix (SLVT 0.1%, RVT 98.5%), the scan shift through
all 17 chains, the four-state run of the patched copy, flat timing of both levels in both modes at
SS and FF, and the slew at every clock-tree pin.

What failed on the way
----------------------

- The first frozen check, on the trial's layout, failed only on the ``except`` list, which named
  the seven fill cells that the stage had taken out. Sign-off leaves fill out, so those names matched
  no change and were removed from the list.
- A run of ``goals`` alone with ``--only`` reported the bench and outline figures as missing, since
  that run measured neither. The whole runs measure them.
- ``make eco-table`` first refused the ECO's run, whose inputs hold two DEF files (the layout and
  the frozen start). The script now takes the judged layout by name.

Not run: a proof of the new cone against the patched RTL by the project's own equivalence target,
which covers the tile's placed netlist only; sign-off's ``equiv`` and ``rtl`` checks proved the
changed top against the new netlist and the patched RTL.
