Release 2.4, power before and after
===================================

This record holds the power of release 2.3's final layouts at both levels, by unit and by kind,
and the workload's pair statistics. It is the "before" column of every later table of release 2.4.
The "after" column is not yet measured: it is filled in from release 2.4's release run with the same
make targets.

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
     - not yet measured
     - 1.848
     - not yet measured
   * - registers
     - 4.339
     - not yet measured
     - 1.555
     - not yet measured
   * - logic
     - 6.030
     - not yet measured
     - 3.054
     - not yet measured
   * - SRAM, own (six SRAMs)
     -
     -
     - 19.413
     - not yet measured
   * - SRAM, added by the limits (6 x 3.0)
     -
     -
     - 18.000
     - not yet measured
   * - tiles (8 x the tile's ``power_mw``)
     -
     -
     - 95.043
     - not yet measured
   * - leakage
     - 0.030
     - not yet measured
     - 0.780
     - not yet measured
   * - total (sign-off's ``power_mw``)
     - 11.880
     - not yet measured
     - 139.693
     - not yet measured

Of the top's leakage, 0.773 mW is the six SRAMs' (0.129 mW each in their view), so the top's own
cells draw 6.46 mW with their leakage.

Tile by unit
------------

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

Top by unit
-----------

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
