Top clock tree against the tiles' registers
===========================================

This run measured where the top's clock tree clocks the tiles' registers against the top's own
registers on release 2.0's layouts, and changed the top's tree step so that each tile's registers
sit on the top's mean. The tile's layout and views did not change. Every figure below comes from
sign-off's parasitics of the named layout: release 2.0's layout for "before", and the top rebuilt
by the changed ``flow/haro_rast/cts.tcl`` over release 2.0's tile for "after". The arrival figures
come from ``make clock-alignment-SS`` and ``make clock-alignment-FF``, which read both final
netlists flat, as the flat timing does, and report the late clock arrival at the registers of each
level, each tile's clock entry against its timing view, and the worst register-to-register path in
each direction between the top and each tile. Port budgets are left out of that report.

Cause
-----

The tile's timing view is right. Its latest register (``max_clock_tree_path``) lies 2 to 3 ps
above the latest register that the flat timing reads behind the tile's first clock cell, at every
tile and at both corners, and that difference is the tile's own wire from its pin to that cell.
The tile's registers spread over 15 ps at SS, with their mean 7 ps below the latest one. Note that
the flat timing places no vertex on the tile's pin, so a tile is read at its first clock cell.

The cause lies in the top's tree. The tree builder balances each tile's pin with the view's latest
register and does so coarsely. With ``-max_skew 20`` it reports that it keeps 41 ps back for what
cells, legalizing and routing add, which takes up the whole limit, and it leaves the tree with
62 ps of skew. The tiles' pins came out 30 ps apart at SS (197 to 227 ps), and three of them hung
on long or shared wires: tiles 4 and 6 on one BUFx8 over 75 um, with 49 ps of slew at tile 4's pin,
and tile 2 on a BUFx16f over 115 um. A slow edge at the pin adds up to 8 ps inside the tile. Tiles
0, 1 and 5 ended 20 to 26 ps before the top's mean, and tiles 2 and 4 after it. The 40 ps that the
flat setup report suggests compares a tile's early arrival (306 ps) with the tree step's estimate
of the top's late mean (380 ps). Read late against late on the final layout, the tiles sat 9 ps
before the top on average, with 33 ps between the earliest and the latest tile.

Fix
---

The tree step now gives each tile's pin a buffer of its own and taps it from the core tree so that
the tile's registers meet the top's own. After the tree is built and evened out
(``repair_clock_tree -judge_by skew``), the step reads the top's registers' mean late arrival at
the slow corner and aims each tile's latest register, from the view at the slew at the pin, 9 ps
after it. That is the 7 ps by which the tile's mean lies below its latest register and the 2 ps of
the tile's own wire that the view counts in. For each tile it tries the ten taps within 100 um
whose estimate lies nearest, with six buffer sizes each, and keeps the closest that holds the
tile's pin and the tap's loads within a slew of 45 ps. It does this twice, the second time after
the buffers left without loads are removed. Only nets behind buffers from the clock port are
taps, never a gated one. The evening of the tree also brought the worst clock-tree slew down.

Before and after
----------------

Late clock arrival at the registers, func, SS, mean of each level against the top's own
registers' mean (ps):

========================  ========  ========
level                     before    after
========================  ========  ========
top registers, mean       364.9     368.5
top registers, spread     57.5      77.1
tile 0                    -26.3     +1.3
tile 1                    -20.2     +2.0
tile 2                    +4.8      +3.6
tile 3                    -7.5      +6.6
tile 4                    +7.0      +5.8
tile 5                    -20.3     -3.4
tile 6                    +1.1      +16.8
tile 7                    -13.5     +14.7
mean of the tiles         -9.3      +5.9
earliest to latest tile   33.2      20.3
========================  ========  ========

At FF the tiles moved from -20.1 to +8.7 ps to -5.3 to +8.2 ps around the top's mean.

=====================================================  ============  ============
figure                                                 before        after
=====================================================  ============  ============
worst setup between the levels, SS (own report)        +17.4 ps      +29.7 ps
worst hold between the levels, FF (own report)         +36.3 ps      +36.5 ps
top sign-off setup WNS, SS                             +18.1 ps      +30.9 ps
top sign-off worst hold, FF                            +9.2 ps       +13.6 ps
top sign-off port-register skew                        18.8 ps       26.2 ps
top sign-off clock-pin slew at TT                      36.4 ps       35.1 ps
top clock-tree slew, worst pin, SS (own check)         73.0 ps       64.1 ps
top clock-tree slew, worst pin, TT / FF (own check)    69.2, 70.0    60.3, 60.4
flat setup, func SS                                    +3.6 ps       +5.0 ps
flat hold, func FF                                     +1.2 ps       +6.0 ps
=====================================================  ============  ============

The worst setup between the levels is the broadcast from the top into tile 7, and tile 5 is next
(+31.9 ps). The flat setup at SS is now set inside tile 0 (``u_intersect.partial_low_v[8]`` to
``u_intersect.scaled_v[33]``, +5.0 ps, unchanged), and the flat hold at FF inside the tiles
(``u_broadcast.bank_quad[3]`` to ``stage_live[6]``, +6.0 ps). Neither path crosses between the
levels, and the top's tree does not reach them. The top's clock-tree slew at SS now peaks at the
collector's SRAM clock pin::

    clock_slew: haro_rast func SS: 3333 pins, worst 64.1 ps at u_res_collect.buffer[0].u_result.u_ram/clk, limit 75 ps, 0 over: PASS

The sign-off run ``signoff run signoff/haro_rast_1200.toml --only slack,clocks,electrical`` on the
new layout gave::

    FAIL  electrical   17 of 19 items passed, 106 s
            fail slew/func/SS: 14 pins over; worst u_channel_stage.grp_done_out[0]$_DFF_P_/SE 0.205 ns (at most 0.16), max_length15731/A 0.205 ns (at most 0.16)
    PASS  slack        36 of 36 items passed, 107 s
    PASS  clocks       16 of 16 items passed, 167 s

What failed and what was not run
--------------------------------

- Electrical fails at SS in both modes: the scan enable of the channel stage reaches 205 ps against
  the 160 ps limit. Tile 4's pin lies beside the channel stage's fence, and its new buffer,
  legalized out of the fence, moved the stage's scan enable buffer to the channel's south end,
  71 um from its loads. Two ways round it were tried and dropped: a buffer placed at the fence's
  end stood 46 um from the pin (122 ps of slew there), and a version that kept the tree's
  driver at the pins beside the fence stopped at the routing stage's setup gate. This is a miss of the change and must be mended before
  the change is taken.
- Tiles 6 and 7 end 15 to 17 ps after the top's mean, about 10 ps later than the tree step
  estimates at placement. The nets that feed them are routed longer than estimated.
- The top's own registers spread over 77 ps at SS (57.5 before), and the port-register skew rose
  from 18.8 to 26.2 ps, within the specification's 30 ps.
- The flat setup and hold aims (+15 ps at SS, +5 ps at FF) are met by the paths between the
  levels, but the flat check's figure is set inside the tiles: +5.0 ps at SS falls short. Tile 0
  reads one full adder (``_31590_``) 7.8 ps slower than tiles 3, 5 and 7 on the same path. The
  tiles share one netlist and one set of parasitics, so the difference comes from the slew that
  the top's data wires give at the tile's inputs. This was not traced further.
- The tile's clock-tree slew was not measured again, since its layout did not change (44.9 ps in
  release 2.0). The top's clock-tree slew was measured in both modes at SS, TT and FF.
- Sign-off's other checks, the top's GDS, DRC and LVS, the scan shift and the flat timing of the
  shift mode beyond its figures (+332.5 ps setup at SS, +6.0 ps hold at FF) were not run or read.
