Top, power breakdown at 1.2 GHz
===============================

The sign-off power of the whole macro at 1.2 GHz is 137.0 mW. It is measured on the testbench's
sustained workload (``+test=workload +period_ns=0.833``, 16 bins of 64 records with no early
termination, 28,206.7 ns with ``core_clk`` at 0.834 ns and ``apb_clk`` at 10.01 ns), in the
functional mode at the typical corner (TT), with parasitics extracted from the final layout. Glitch
power is left out, because the activity comes from a simulation without cell delays. The figure
counts each SRAM twice, so the macro draws 119.0 mW on that workload, not 137.0 mW.

The run
-------

The figures come from the ``--record`` sign-off run of the top on the grade's final top of
``runs/haro_rast-7-grade-closure.rst``, rebuilt at commit f87951f with an upsized clock gate, over the
tile of ``runs/rast_tile-7-grade-placement.rst``::

    signoff run signoff/haro_rast_1200.toml --record -j 12 --out build/signoff/haro_rast_1200

It gave ``SIGNOFF PASS haro_rast_1200: 29 passed`` and ``power_mw=137.05``, recorded at commit
aceb82e. The tiles count with the tile's own ``--record`` run (``signoff run
signoff/rast_tile_1200.toml --record``), whose figures are recorded at commit 3220bc2. The SRAMs are
read from the power check's instance table (``power/instances.tsv`` in the run folder), the tiles and
the added SRAM power from the report's figures and notes, and the top's own cells from its clock,
sequential and combinational figures. The first ``--record`` run of the top, on the layout before the
clock gate was upsized (figures at commit 99b9fde), gave 137.36 mW. Only the top's own cells differ,
by 0.31 mW.

Breakdown
---------

.. list-table::
   :header-rows: 1

   * - part
     - count
     - each (mW)
     - total (mW)
     - source
   * - tiles
     - 8
     - 11.56
     - 92.47
     - the tile's own sign-off run, on the same workload at TT
   * - SRAMs, Liberty
     - 6
     - 3.36
     - 20.19
     - the kit's typical view, with 3.23 mW of clock-pin energy and 0.13 mW of leakage
   * - SRAMs, added
     - 6
     - 3.00
     - 18.00
     - the power that the locked limits give each SRAM for the drop analysis
   * - top's clock tree
     -
     -
     - 1.75
     - buffers and clock gates of ``core_clk`` and ``apb_clk`` (``clock_power_mw``)
   * - top's registers
     - 2,691
     -
     - 1.60
     - internal and switching power (``sequential_power_mw``)
   * - top's other logic
     -
     -
     - 3.04
     - the remaining cells (``combinational_power_mw``)
   * - total
     -
     -
     - 137.05
     - the sign-off figure
   * - total, each SRAM counted once
     -
     -
     - 119.05
     - the sign-off figure less the added 18.00 mW

The report's notes say where the macros' power comes from::

    note: each rast_tile counts with the 11.56 mW of its own run
    note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The tile's timing view carries no power, so each tile counts with the total of the tile's own
sign-off run (11.56 mW, of which 1.39 mW is its clock tree and 27.6 uW leakage). That run takes the
activity of the first tile, ``tile[0]``, and the other seven tiles count the same. The report's macro
figure is the sum of the macro rows (``macro_power_mw`` 130.65 = 92.47 + 20.19 + 18.00).

SRAMs counted twice
-------------------

The SRAM's typical view charges 1.345 pJ on each edge of its clock, which is 3.23 mW at the
workload's 0.834 ns whether or not the SRAM is accessed, and 128.9 uW of leakage. That already models
one access per cycle. The sign-off command then adds the locked ``[power]`` setting of 3.0 mW per
SRAM (2.5 pJ per access at 1.2 GHz) to each instance, as its configuration keys describe, so every
SRAM counts about 6.36 mW in the total. The method is the one used at 1.0 GHz, where the added power
was 2.5 mW per SRAM.

The command is not at fault here: it adds what the limits ask for, and the project's configuration
cannot override the locked limits. The recorded figure therefore stays 137.0 mW, and you should take
119.0 mW as the macro's power on this workload. If you take the 3.0 mW per SRAM of the limits in
place of the kit's view, the total is 116.9 mW. Both SRAM figures are estimates, since the kit's
SRAM is a stand-in without a layout.

Against 1.0 GHz and the grade's estimate
----------------------------------------

The 1.0 GHz column is the breakdown of release 1.0's release run (commit 0f6fea8, 33,738 ns of
workload). Release 1.1's top drew 113.80 mW in its own run.

.. list-table::
   :header-rows: 1

   * - part (mW)
     - 1.0 GHz
     - 1.2 GHz
     - ratio
   * - tiles
     - 76.32
     - 92.47
     - 1.21
   * - SRAMs, Liberty
     - 16.96
     - 20.19
     - 1.19
   * - SRAMs, added
     - 15.00
     - 18.00
     - 1.20
   * - top's clock tree
     - 1.25
     - 1.75
     - 1.40
   * - top's registers
     - 1.32
     - 1.60
     - 1.21
   * - top's other logic
     - 3.03
     - 3.04
     - 1.00
   * - sign-off total
     - 113.89
     - 137.05
     - 1.20
   * - each SRAM counted once
     - 98.89
     - 119.05
     - 1.20

The workload does the same work in both runs, in 28,206.7 ns instead of 33,738 ns, a ratio of 1.196.
Its energy counted once barely moves (3,358 nJ against 3,336 nJ), so the power grows with the clock.
The top's clock tree grows faster than the clock, since it now also drives the 8 clock gates of the
collector's capture stage and, behind them, 771 more register clock pins. Why the top's other logic
did not grow with the clock was not traced.

The grade's plan (section Power and drop) estimated 120 to 125 mW counted once: 98.9 mW scaled by
1.2 to about 119 mW, and up to 0.2 mW more leakage per tile if a third of its cells were SLVT. The
measured 119.0 mW lies 1.0 mW below that range. Vt recovery left the tile at 10.1% SLVT, and its
leakage at TT is 27.6 uW against 11.1 uW at 1.0 GHz, so the eight tiles add 0.13 mW of leakage
instead of 1.6 mW.

Drop
----

The drop analysis uses the same power, so it too sees about 6.36 mW per SRAM. The top's static drop
in this run, 1.53% on VDD and 1.18% on VSS against its 1.8% share, is therefore on the safe side.

What was not run
----------------

Glitch power, a power run at the slow or fast corner, and power with the activity of each tile
apart were not run. The SRAM figures rest on the kit's typical-only stand-in view.
