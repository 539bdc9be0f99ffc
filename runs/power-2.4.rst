Release 2.4, power before and after
===================================

This record holds the power of release 2.3's final layouts (before) and release 2.4's (after) at
both levels, by unit and by kind, and the workload's pair statistics. The "after" figures come from
release 2.4's release run, ``make signoff`` on a clean clone of commit 100666b
(``runs/release-2.4.rst``), whose own checks ran ``make power-table`` on its sign-off folders.

The runs
--------

Every "before" figure comes from release 2.3's release run, ``make signoff`` on a clean clone of
commit b8b1840 (``runs/release-2.3.rst``), which signed off ``rast_tile_1200`` and ``haro_rast_1200``
at the release bars. The tables were made from that run's sign-off folders, with no layout or
sign-off run started::

    make power-table POWER_SIGNOFF=FOLDER/signoff POWER_OUT=build/power/before
    make workload-pairs POWER_OUT=build/power/before

Power is sign-off's, at TT in the functional mode, with parasitics extracted from the final layout,
on the locked workload: the tile bench's workload run for the tile (218,703.6 ns) and the top
bench's for the top (28,206.7 ns), with ``core_clk`` at 0.834 ns. Glitch power is left out by
sign-off's power check, because the activity comes from a simulation without cell delays, so every
figure here is without glitches.

``scripts/power_breakdown.py`` reads the power check's instance table (``power/instances.tsv``) and
the report's figures. Clock tree, registers and logic hold each cell's internal and switching power.
The clock tree is every buffer, inverter and clock gate reached from a clock port of the mode
through buffers, inverters and gates in the final netlist, registers are the cells with a flip-flop
or latch in Liberty, and logic is the rest. SRAM holds each SRAM's own internal and switching power
and the 3.0 mW per SRAM that the limits add for the drop analysis, tiles hold each tile's own run's
``power_mw`` (11.880 mW), and leakage is the leakage column summed over every cell. The kinds add
up to sign-off's ``power_mw``, and the script fails if they differ by more than 0.0005 mW. It also
compares its sums with sign-off's ``internal_``, ``switching_``, ``leakage_``, ``macro_``,
``clock_``, ``sequential_`` and ``combinational_power_mw``, and all agreed at both levels.
``make test-power-table`` shows the script failing on a missing instance table, a missing column,
an unparsed figure, a short line, totals that do not add up and a missing netlist.

Power by kind
-------------

.. list-table::
   :header-rows: 1

   * - kind
     - tile, before (mW)
     - tile, after (mW)
     - top, before (mW)
     - top, after (mW)
   * - clock tree
     - 1.481
     - 1.465
     - 1.848
     - 2.097
   * - registers
     - 4.339
     - 3.694
     - 1.555
     - 1.527
   * - logic
     - 6.030
     - 4.990
     - 3.054
     - 3.199
   * - SRAM, own (six SRAMs)
     -
     -
     - 19.413
     - 2.582
   * - SRAM, added by the limits (6 x 3.0)
     -
     -
     - 18.000
     - 18.000
   * - tiles (8 x the tile's ``power_mw``)
     -
     -
     - 95.043
     - 81.401
   * - leakage
     - 0.030
     - 0.027
     - 0.780
     - 0.787
   * - total (sign-off's ``power_mw``)
     - 11.880
     - 10.175
     - 139.693
     - 109.592

Of the top's leakage, 0.773 mW is the six SRAMs' (0.129 mW each in their view), so the top's own
cells draw 6.46 mW with their leakage before and 6.84 mW after.

Where the power went
--------------------

The tile fell from 11.880 to 10.175 mW (-14.4%), under its goal of 11.0 mW and its aim of 10.7 mW.
Its registers gave 0.645 mW, since the data registers of a pair that contributes nothing are held,
and its logic 1.040 mW, since the logic behind them, the accumulator adders and the T multipliers
stay still too and placement and sizing use smaller drives; its clock tree stayed at 1.47 mW, the
gates' own power about matching what the held registers' clock pins save in the tree. The macro
fell from 139.693 to 109.592 mW (-21.5%), under its goal of 120 mW and its aim of 115 mW: 16.83 mW in
the SRAMs' own power, whose clocks now run only in the cycles they are accessed, and 13.64 mW in the
eight tiles. The top's own cells rose by 0.38 mW: its clock tree by 0.25 mW, with 18 gates placed
at their registers and 66 clones of them, and its logic by 0.15 mW. The clones were kept because
the capture gates' long gated trees had cost the top 11.9 ps of setup and 569 hold buffers
(``runs/haro_rast-17-power.rst``); for power alone they do not pay, as the tile's runs showed
(``runs/rast_tile-15-power-sizing.rst``).

.. list-table::
   :header-rows: 1

   * - figure (sign-off's power tables and the SRAM timing report)
     - release 2.3
     - release 2.4
   * - tile clock power / hold buffers
     - 1.481 mW / 681
     - 1.465 mW / 684
   * - top clock power / hold buffers
     - 1.848 mW / 4,179
     - 2.097 mW / 3,854
   * - SRAM clock pins ahead of the top's registers' mean, SS / FF
     - 12.0 to 47.4 ps / 2.5 to 26.1 ps
     - 31.3 to 50.2 ps / 18.2 to 33.7 ps
   * - SRAM input hold at FF, worst of 828 inputs
     - +20.6 ps, none short
     - +21.9 ps, none short
   * - SRAM clock gates' enable setup at SS, worst
     - no gate
     - +69.3 ps (result buffer 1)

The SRAM figures were written by ``scripts/sram_timing.tcl`` on the sign-off layout, parasitics and
constraints of the final top at each corner (release 2.3's from its release run, release 2.4's from
its release run's sign-off folder). Glitch power is left out at both levels,
since sign-off's activity comes from a simulation without cell delays.

Tile by unit, before
--------------------

Units are the instances of ``rtl/rast_tile.sv``, found by their name prefix. Cells without a unit
prefix stand in rows of their own: the tile's own registers, the clock tree's buffers, the unnamed
cells of synthesis (``_N_``) and the buffers that layout added, named by their prefix.

==================================  ======  ==============  =============  =========  ===========  =========  ======
unit                                cells   clock tree, mW  registers, mW  logic, mW  leakage, mW  total, mW  share
==================================  ======  ==============  =============  =========  ===========  =========  ======
unnamed synthesized logic (_N_)     14,832  0.000           0.000          4.859      0.015        4.874      41.0%
clock tree (clkbuf_*)               201     1.395           0.000          0.000      0.001        1.396      11.8%
no unit (rebuffer*)                 2,036   0.000           0.000          1.025      0.003        1.027      8.6%
u_composite                         1,592   0.024           0.843          0.000      0.001        0.868      7.3%
rast_tile, own registers and logic  339     0.000           0.691          0.000      0.001        0.692      5.8%
u_intersect                         222     0.000           0.559          0.000      0.001        0.561      4.7%
u_broadcast                         297     0.014           0.434          0.000      0.001        0.449      3.8%
u_transmit                          276     0.014           0.380          0.000      0.001        0.395      3.3%
u_delay                             453     0.034           0.298          0.000      0.002        0.334      2.8%
u_depth                             141     0.000           0.301          0.000      0.000        0.301      2.5%
u_recip                             111     0.000           0.275          0.000      0.001        0.276      2.3%
u_radius                            78      0.000           0.181          0.000      0.000        0.181      1.5%
u_gauss                             53      0.000           0.134          0.000      0.000        0.135      1.1%
u_alpha                             33      0.000           0.087          0.000      0.001        0.087      0.7%
no unit (hold*)                     681     0.000           0.000          0.069      0.000        0.069      0.6%
u_plane_u                           22      0.000           0.046          0.000      0.000        0.046      0.4%
u_plane_v                           22      0.000           0.046          0.000      0.000        0.046      0.4%
u_plane_w                           22      0.000           0.045          0.000      0.000        0.045      0.4%
no unit (input*)                    77      0.000           0.000          0.042      0.000        0.042      0.4%
no unit (remap*)                    99      0.000           0.000          0.034      0.000        0.034      0.3%
u_result                            103     0.001           0.020          0.000      0.000        0.021      0.2%
no unit (output*)                   104     0.000           0.000          0.001      0.000        0.001      0.0%
no unit (load_slew*)                1       0.000           0.000          0.001      0.000        0.001      0.0%
spare cells (spare_*)               200     0.000           0.000          0.000      0.000        0.000      0.0%
fill, taps and decaps               23,468  0.000           0.000          0.000      0.000        0.000      0.0%
----------------------------------  ------  --------------  -------------  ---------  -----------  ---------  ------
total                               45,463  1.481           4.339          6.030      0.030        11.880     100.0%
==================================  ======  ==============  =============  =========  ===========  =========  ======

Most of the logic has no unit prefix, so the second table also gives each such cell, except the
clock tree, to the units that it drives: the walk goes forward through other such cells, and the
cell's power is shared equally by the units first reached.

==================================  =============  ==================  ============  =====
unit                                own cells, mW  driven into it, mW  together, mW  share
==================================  =============  ==================  ============  =====
u_composite                         0.868          1.357               2.224         18.7%
u_intersect                         0.561          1.156               1.717         14.5%
u_recip                             0.276          0.688               0.964         8.1%
u_depth                             0.301          0.643               0.944         7.9%
rast_tile, own registers and logic  0.692          0.182               0.874         7.4%
u_transmit                          0.395          0.442               0.837         7.0%
u_broadcast                         0.449          0.170               0.619         5.2%
u_radius                            0.181          0.378               0.559         4.7%
u_delay                             0.334          0.093               0.427         3.6%
u_gauss                             0.135          0.276               0.411         3.5%
u_plane_v                           0.046          0.182               0.228         1.9%
u_plane_u                           0.046          0.178               0.224         1.9%
u_plane_w                           0.045          0.173               0.219         1.8%
u_alpha                             0.087          0.108               0.195         1.6%
u_result                            0.021          0.020               0.041         0.3%
output ports                        0.000          0.003               0.003         0.0%
----------------------------------  -------------  ------------------  ------------  -----
not reaching a unit or port                        0.000               0.000         0.0%
==================================  =============  ==================  ============  =====

Top by unit, before
-------------------

Units are the instances of ``rtl/haro_rast.sv``, with the eight tiles in one row.

===============================  =======  ==============  =============  =========  ========  =========  ===========  =========  ======
unit                             cells    clock tree, mW  registers, mW  logic, mW  SRAM, mW  tiles, mW  leakage, mW  total, mW  share
===============================  =======  ==============  =============  =========  ========  =========  ===========  =========  ======
tile[*].u_tile                   8        0.000           0.000          0.000      0.000     95.043     0.000        95.043     68.0%
u_list_buf                       4        0.000           0.000          0.000      24.948    0.000      0.516        25.464     18.2%
u_res_collect                    1,135    0.011           0.295          0.000      12.465    0.000      0.259        13.030     9.3%
no unit (rebuffer*)              6,388    0.000           0.000          1.812      0.000     0.000      0.002        1.814      1.3%
clock tree (clkbuf_*)            254      1.464           0.000          0.000      0.000     0.000      0.001        1.465      1.0%
no unit (load_slew*)             1,165    0.000           0.000          0.730      0.000     0.000      0.000        0.730      0.5%
u_rec_feed                       387      0.002           0.435          0.000      0.000     0.000      0.000        0.437      0.3%
unnamed synthesized logic (_N_)  3,728    0.000           0.000          0.311      0.000     0.000      0.000        0.312      0.2%
u_bin_sched                      207      0.000           0.299          0.000      0.000     0.000      0.000        0.299      0.2%
u_channel_stage                  116      0.000           0.231          0.000      0.000     0.000      0.000        0.231      0.2%
no unit (sram_clock_buffer*)     6        0.154           0.000          0.000      0.000     0.000      0.000        0.154      0.1%
u_splat_in                       337      0.001           0.135          0.000      0.000     0.000      0.000        0.136      0.1%
u_res_out                        442      0.003           0.123          0.000      0.000     0.000      0.000        0.126      0.1%
no unit (max_length*)            643      0.000           0.000          0.124      0.000     0.000      0.000        0.124      0.1%
no unit (tile_clock_feed*)       8        0.086           0.000          0.000      0.000     0.000      0.000        0.087      0.1%
no unit (tile_clock_buffer*)     8        0.071           0.000          0.000      0.000     0.000      0.000        0.071      0.1%
no unit (hold*)                  4,179    0.000           0.000          0.061      0.000     0.000      0.001        0.062      0.0%
no unit (tile_clock_relay*)      7        0.054           0.000          0.000      0.000     0.000      0.000        0.054      0.0%
u_core_reset_pipe                13       0.000           0.019          0.000      0.000     0.000      0.000        0.019      0.0%
u_apb_regs                       77       0.001           0.009          0.000      0.000     0.000      0.000        0.010      0.0%
no unit (output*)                171      0.000           0.000          0.009      0.000     0.000      0.000        0.009      0.0%
u_core_reset_sync                3        0.000           0.004          0.000      0.000     0.000      0.000        0.004      0.0%
no unit (input*)                 258      0.000           0.000          0.004      0.000     0.000      0.000        0.004      0.0%
u_enable_sync                    2        0.000           0.003          0.000      0.000     0.000      0.000        0.003      0.0%
no unit (remap*)                 73       0.000           0.000          0.003      0.000     0.000      0.000        0.003      0.0%
u_apb_reset_sync                 3        0.000           0.000          0.000      0.000     0.000      0.000        0.000      0.0%
u_apb_reset_pipe                 1        0.000           0.000          0.000      0.000     0.000      0.000        0.000      0.0%
spare cells (spare_*)            369      0.000           0.000          0.000      0.000     0.000      0.000        0.000      0.0%
fill, taps and decaps            99,269   0.000           0.000          0.000      0.000     0.000      0.000        0.000      0.0%
-------------------------------  -------  --------------  -------------  ---------  --------  ---------  -----------  ---------  ------
total                            119,261  1.848           1.555          3.054      37.413    95.043     0.780        139.693    100.0%
===============================  =======  ==============  =============  =========  ========  =========  ===========  =========  ======

==================================  =============  ==================  ============  =====
unit                                own cells, mW  driven into it, mW  together, mW  share
==================================  =============  ==================  ============  =====
tile[*].u_tile                      95.043         1.850               96.894        69.4%
u_list_buf                          25.464         0.041               25.505        18.3%
u_res_collect                       13.030         0.247               13.277        9.5%
u_rec_feed                          0.437          0.469               0.906         0.6%
u_channel_stage                     0.231          0.248               0.479         0.3%
u_bin_sched                         0.299          0.039               0.338         0.2%
u_res_out                           0.126          0.093               0.219         0.2%
u_splat_in                          0.136          0.031               0.167         0.1%
u_core_reset_pipe                   0.019          0.015               0.034         0.0%
output ports                        0.000          0.019               0.019         0.0%
u_apb_regs                          0.010          0.000               0.010         0.0%
u_core_reset_sync                   0.004          0.005               0.009         0.0%
u_enable_sync                       0.003          0.000               0.003         0.0%
u_apb_reset_sync                    0.000          0.000               0.000         0.0%
u_apb_reset_pipe                    0.000          0.000               0.000         0.0%
haro_rast, own registers and logic  0.000          0.000               0.000         0.0%
----------------------------------  -------------  ------------------  ------------  -----
not reaching a unit or port                        0.000               0.000         0.0%
==================================  =============  ==================  ============  =====

Workload pairs
--------------

The tile bench's workload run gives every quad of each of the 16 bins one group of the whole list,
on every grid slot, with no null record, idle slot or stall, and no pixel stops. So the tile meets
every pixel of each bin with each of the bin's 64 records, 16 x 256 x 64 = 262,144 pairs.
``scripts/workload_pairs.py`` evaluates each of them with the reference model, after checking that
the model still gives the case's expected results.

====================================================  =======  ======
figure                                                count    share
====================================================  =======  ======
pixel-splat pairs                                     262,144  100.0%
contributing nothing                                  136,572  52.1%
of them, plane behind the pixel (w <= 0)              0        0.0%
of them, beyond three sigma                           114,829  43.8%
of them, alpha below 1/255                            21,743   8.3%
pixel groups (one pixel through one bin's list)       4,096    100.0%
of them, starting on a pair that contributes nothing  2,436    59.5%
quad groups (the tile's groups of four pixels)        1,024    100.0%
of them, with at least one such start pair            646      63.1%
of them, with four such start pairs                   568      55.5%
====================================================  =======  ======

The counts are equal to the figures in the plan of release 2.4 (sections Where the power goes and
Measures): 262,144 pairs, 52.1% contributing nothing (43.8% beyond
three sigma, 8.3% with alpha below 1/255) and 2,436 of 4,096 pixel groups (59.5%) starting on a pair
that contributes nothing. No pair of the workload has its plane behind the pixel. A pixel group is
one pixel's pass through one bin's list, so the tile's 1,024 groups of four pixels hold 4,096 pixel
groups.

Where the power is
------------------

At the top, 68.0% of sign-off's 139.7 mW is the eight tiles, counted with the tile's own run, and
38.2 mW is the SRAMs: 19.4 mW of clock-pin energy charged on every edge by their timing view, 18.0
mW added by the limits, and 0.77 mW of leakage. The top's own cells draw 6.5 mW, of which the clock
tree takes 1.8 mW and the cells outside every unit whose outputs first reach the tiles' inputs 1.85
mW. In the
tile, the clock tree takes 1.48 mW, the registers 4.34 mW and the logic 6.03 mW. The units after the
three-sigma test (``u_gauss``, ``u_alpha``, ``u_transmit``, ``u_composite`` and ``u_depth``) take
4.61 mW with the logic that they drive, while 52.1% of the pairs that load them contribute nothing.

Release 2.4 gates each SRAM's clock with its chip enable, which takes most of the 19.4 mW of SRAM
clock-pin power and leaves the 18.0 mW that the limits add. It holds the record broadcast and the
result returns when no beat is valid. In the tile it holds the data registers of a pair that fails
the three-sigma or alpha test, builds the clock tree from the gates, and sizes cells down where they
have slack. The "after" column comes from release 2.4's release run.

Tile by unit, after
-------------------

Release 2.4's final tile, from its release run, with the layout's added buffers by their names below.

==================================  ======  ==============  =============  =========  ===========  =========  ======
unit                                cells   clock tree, mW  registers, mW  logic, mW  leakage, mW  total, mW  share
==================================  ======  ==============  =============  =========  ===========  =========  ======
unnamed synthesized logic (_N_)     14,644  0.000           0.000          4.086      0.014        4.100      40.3%
clock tree (clkbuf_*)               169     1.303           0.000          0.000      0.001        1.304      12.8%
no unit (rebuffer*)                 2,439   0.000           0.000          0.752      0.002        0.754      7.4%
u_composite                         1,595   0.030           0.573          0.000      0.001        0.604      5.9%
u_intersect                         222     0.000           0.571          0.000      0.001        0.572      5.6%
rast_tile, own registers and logic  243     0.000           0.484          0.000      0.000        0.484      4.8%
u_broadcast                         297     0.016           0.389          0.000      0.001        0.405      4.0%
u_delay                             453     0.029           0.285          0.000      0.001        0.315      3.1%
u_transmit                          279     0.031           0.255          0.000      0.002        0.288      2.8%
u_recip                             111     0.000           0.284          0.000      0.001        0.286      2.8%
u_depth                             141     0.000           0.284          0.000      0.000        0.284      2.8%
u_radius                            78      0.000           0.181          0.000      0.000        0.181      1.8%
no unit (g_depth_hold*)             96      0.000           0.106          0.000      0.000        0.106      1.0%
u_gauss                             53      0.000           0.078          0.000      0.000        0.078      0.8%
no unit (remap*)                    239     0.000           0.000          0.056      0.000        0.056      0.6%
u_alpha                             33      0.000           0.051          0.000      0.001        0.052      0.5%
no unit (hold*)                     684     0.000           0.000          0.049      0.000        0.049      0.5%
g_data_gate[*].u_gate               7       0.047           0.000          0.000      0.000        0.047      0.5%
u_plane_u                           22      0.000           0.045          0.000      0.000        0.045      0.4%
no unit (input*)                    80      0.000           0.000          0.045      0.000        0.045      0.4%
u_plane_v                           22      0.000           0.045          0.000      0.000        0.045      0.4%
u_plane_w                           22      0.000           0.044          0.000      0.000        0.044      0.4%
u_result                            103     0.001           0.020          0.000      0.000        0.021      0.2%
no unit (clockgate*)                5       0.008           0.000          0.000      0.000        0.008      0.1%
no unit (output*)                   104     0.000           0.000          0.001      0.000        0.001      0.0%
spare cells (spare_*)               200     0.000           0.000          0.000      0.000        0.000      0.0%
no unit (load_slew*)                34      0.000           0.000          0.000      0.000        0.000      0.0%
fill, taps and decaps               24,018  0.000           0.000          0.000      0.000        0.000      0.0%
----------------------------------  ------  --------------  -------------  ---------  -----------  ---------  ------
total                               46,393  1.465           3.694          4.990      0.027        10.175     100.0%
==================================  ======  ==============  =============  =========  ===========  =========  ======

============================  =====  ===========  ===========  =========
buffers                       cells  dynamic, mW  leakage, mW  total, mW
============================  =====  ===========  ===========  =========
hold buffers                  684    0.049        0.000        0.049
slew and load repair buffers  34     0.000        0.000        0.000
setup repair buffers          2,439  0.752        0.002        0.754
============================  =====  ===========  ===========  =========

==================================  =============  ==================  ============  =====
unit                                own cells, mW  driven into it, mW  together, mW  share
==================================  =============  ==================  ============  =====
u_intersect                         0.572          1.081               1.653         16.2%
u_composite                         0.604          1.045               1.649         16.2%
u_recip                             0.286          0.656               0.942         9.3%
u_depth                             0.284          0.605               0.888         8.7%
rast_tile, own registers and logic  0.484          0.133               0.618         6.1%
u_transmit                          0.288          0.262               0.549         5.4%
u_broadcast                         0.405          0.134               0.539         5.3%
u_radius                            0.181          0.344               0.525         5.2%
u_delay                             0.315          0.076               0.391         3.8%
u_gauss                             0.078          0.156               0.234         2.3%
u_plane_u                           0.045          0.166               0.212         2.1%
u_plane_v                           0.045          0.166               0.211         2.1%
u_plane_w                           0.044          0.164               0.208         2.0%
u_alpha                             0.052          0.103               0.155         1.5%
g_data_gate[*].u_gate               0.047          0.001               0.048         0.5%
u_result                            0.021          0.016               0.037         0.4%
output ports                        0.000          0.003               0.003         0.0%
----------------------------------  -------------  ------------------  ------------  -----
not reaching a unit or port                        0.000               0.000         0.0%
==================================  =============  ==================  ============  =====

Top by unit, after
------------------

Release 2.4's final top, from its release run, each tile counted with the tile's own run
(10.175 mW).

=============================================  =======  ==============  =============  =========  ========  =========  ===========  =========  ======
unit                                           cells    clock tree, mW  registers, mW  logic, mW  SRAM, mW  tiles, mW  leakage, mW  total, mW  share
=============================================  =======  ==============  =============  =========  ========  =========  ===========  =========  ======
tile[*].u_tile                                 8        0.000           0.000          0.000      0.000     81.401     0.000        81.401     74.3%
u_list_buf                                     8        0.017           0.000          0.000      13.788    0.000      0.516        14.321     13.1%
u_res_collect                                  1,165    0.079           0.296          0.000      6.794     0.000      0.261        7.429      6.8%
no unit (rebuffer*)                            6,763    0.000           0.000          1.766      0.000     0.000      0.002        1.768      1.6%
clock tree (clkbuf_*)                          210      1.618           0.000          0.000      0.000     0.000      0.001        1.619      1.5%
no unit (load_slew*)                           1,774    0.000           0.000          0.847      0.000     0.000      0.001        0.848      0.8%
u_rec_feed                                     398      0.089           0.411          0.000      0.000     0.000      0.001        0.501      0.5%
unnamed synthesized logic (_N_)                3,720    0.000           0.000          0.301      0.000     0.000      0.001        0.302      0.3%
u_bin_sched                                    207      0.000           0.298          0.000      0.000     0.000      0.000        0.298      0.3%
u_channel_stage                                119      0.042           0.228          0.000      0.000     0.000      0.000        0.270      0.2%
no unit (max_length*)                          581      0.000           0.000          0.201      0.000     0.000      0.000        0.202      0.2%
u_res_out                                      450      0.027           0.123          0.000      0.000     0.000      0.001        0.151      0.1%
u_splat_in                                     344      0.014           0.135          0.000      0.000     0.000      0.001        0.149      0.1%
no unit (tile_clock_feed*)                     8        0.087           0.000          0.000      0.000     0.000      0.000        0.087      0.1%
no unit (tile_clock_buffer*)                   8        0.077           0.000          0.000      0.000     0.000      0.000        0.077      0.1%
no unit (hold*)                                3,854    0.000           0.000          0.066      0.000     0.000      0.001        0.067      0.1%
no unit (tile_clock_relay*)                    5        0.044           0.000          0.000      0.000     0.000      0.000        0.044      0.0%
u_core_reset_pipe                              13       0.000           0.019          0.000      0.000     0.000      0.000        0.019      0.0%
no unit (output*)                              171      0.000           0.000          0.012      0.000     0.000      0.000        0.012      0.0%
u_apb_regs                                     77       0.001           0.009          0.000      0.000     0.000      0.000        0.010      0.0%
u_core_reset_sync                              3        0.000           0.004          0.000      0.000     0.000      0.000        0.004      0.0%
no unit (input*)                               257      0.000           0.000          0.004      0.000     0.000      0.000        0.004      0.0%
no unit (tile_clock_delay_tile_clock_buffer*)  1        0.003           0.000          0.000      0.000     0.000      0.000        0.003      0.0%
u_enable_sync                                  2        0.000           0.003          0.000      0.000     0.000      0.000        0.003      0.0%
no unit (remap*)                               87       0.000           0.000          0.002      0.000     0.000      0.000        0.002      0.0%
u_apb_reset_sync                               3        0.000           0.000          0.000      0.000     0.000      0.000        0.000      0.0%
u_apb_reset_pipe                               1        0.000           0.000          0.000      0.000     0.000      0.000        0.000      0.0%
spare cells (spare_*)                          369      0.000           0.000          0.000      0.000     0.000      0.000        0.000      0.0%
fill, taps and decaps                          99,958   0.000           0.000          0.000      0.000     0.000      0.000        0.000      0.0%
---------------------------------------------  -------  --------------  -------------  ---------  --------  ---------  -----------  ---------  ------
total                                          120,564  2.097           1.527          3.199      20.582    81.401     0.787        109.592    100.0%
=============================================  =======  ==============  =============  =========  ========  =========  ===========  =========  ======

============================  =====  ===========  ===========  =========
buffers                       cells  dynamic, mW  leakage, mW  total, mW
============================  =====  ===========  ===========  =========
hold buffers                  3,854  0.066        0.001        0.067
slew and load repair buffers  2,355  1.049        0.001        1.050
setup repair buffers          6,763  1.766        0.002        1.768
============================  =====  ===========  ===========  =========

==================================  =============  ==================  ============  =====
unit                                own cells, mW  driven into it, mW  together, mW  share
==================================  =============  ==================  ============  =====
tile[*].u_tile                      81.401         2.019               83.420        76.1%
u_list_buf                          14.321         0.043               14.364        13.1%
u_res_collect                       7.429          0.251               7.681         7.0%
u_rec_feed                          0.501          0.413               0.914         0.8%
u_channel_stage                     0.270          0.258               0.528         0.5%
u_bin_sched                         0.298          0.042               0.341         0.3%
u_res_out                           0.151          0.086               0.237         0.2%
u_splat_in                          0.149          0.032               0.182         0.2%
u_core_reset_pipe                   0.019          0.022               0.041         0.0%
output ports                        0.000          0.032               0.032         0.0%
u_apb_regs                          0.010          0.000               0.010         0.0%
u_core_reset_sync                   0.004          0.006               0.010         0.0%
u_enable_sync                       0.003          0.000               0.003         0.0%
u_apb_reset_sync                    0.000          0.000               0.000         0.0%
u_apb_reset_pipe                    0.000          0.000               0.000         0.0%
haro_rast, own registers and logic  0.000          0.000               0.000         0.0%
----------------------------------  -------------  ------------------  ------------  -----
not reaching a unit or port                        0.000               0.000         0.0%
==================================  =============  ==================  ============  =====
