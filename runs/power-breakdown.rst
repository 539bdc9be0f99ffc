Top, power breakdown
====================

The sign-off power of the whole macro is 113.9 mW. It is measured on the testbench's sustained
workload (``+test=workload``, 16 bins of 64 records with no early termination, 33,738 ns with
``core_clk`` at 1.0 GHz and ``apb_clk`` at 10.01 ns), in the functional mode at the typical corner
(TT), with parasitics extracted from the final layout. Glitch power is left out, because the
activity comes from a simulation without cell delays. The figure counts the SRAMs twice, so the
macro draws 98.9 mW on that workload, not 113.9 mW.

The breakdown below comes from ``signoff run signoff/haro_rast.toml --only power``, run on the
top's final layout and the tile's views. The figures below are those of the release run (commit
0f6fea8), which gave the 113.9 mW of ``runs/signoff.csv``; the breakdown was first worked out on the
layouts before the electrical limits (109.5 mW), and the parts are read the same way. The SRAMs
are read from the power run's instance table, the tiles and the added SRAM power from the report's
figures and notes, and the top's own cells from the report's clock, sequential and combinational
figures.

.. list-table::
   :header-rows: 1

   * - part
     - count
     - each (mW)
     - total (mW)
     - source
   * - tiles
     - 8
     - 9.54
     - 76.32
     - the tile's own sign-off run, on the same workload at TT
   * - SRAMs, Liberty
     - 6
     - 2.83
     - 16.96
     - the kit's typical view, with 2.69 mW of clock-pin energy and 0.13 mW of leakage
   * - SRAMs, added
     - 6
     - 2.50
     - 15.00
     - the power that the locked limits give each SRAM for the drop analysis
   * - top's clock tree
     -
     -
     - 1.25
     - buffers and clock gates of ``core_clk`` and ``apb_clk`` (``clock_power_mw``)
   * - top's registers
     - 1,920
     -
     - 1.32
     - internal and switching power (``sequential_power_mw``)
   * - top's other logic
     -
     -
     - 3.03
     - the remaining cells (``combinational_power_mw``)
   * - total
     -
     -
     - 113.89
     - the sign-off figure
   * - total, each SRAM counted once
     -
     -
     - 98.89
     - the sign-off figure less the added 15.00 mW

The report's notes say where the macros' power comes from::

    note: each rast_tile counts with the 9.54 mW of its own run
    note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The tile's timing view carries no power, so each tile counts with the total of the tile's own
sign-off run (9.54 mW, of which 1.42 mW is its clock tree and 11.1 uW leakage). That run takes the
activity of the first tile, ``tile[0]``, and the other seven tiles count the same. The SRAM's typical
view charges 1.345 pJ on each edge of its clock, which is 2.69 mW at 1.0 GHz whether or not it is
accessed, and 128.9 uW of leakage. That already models one access per cycle. The sign-off command
then adds the 2.5 mW per SRAM of the locked limits to each instance, as its configuration keys
describe, so every SRAM counts 5.33 mW in the total. The report's macro figure shows the sum
(``macro_power_mw`` 108.28 = 76.32 + 16.96 + 15.00).

The command is not at fault here: it adds what the limits ask for. The locked limits cannot be
overridden by the project's configuration, so the 109.5 mW stays the recorded figure, and you
should take 98.9 mW as the macro's power on this workload. If you take the specification's 2.5 mW
per SRAM in place of the kit's view, the total is 96.9 mW. Both SRAM figures are estimates, since
the kit's SRAM is a stand-in without a layout.

The drop analysis uses the same power, so it too sees 5.33 mW per SRAM. The top's drop
(1.32% against its 2% share in the release run) is therefore on the safe side.
