Tile, power and margins on the gated RTL
========================================

These runs close the tile at release 2.4's power goal (11.0 mW, aim 10.7 mW) with the
contribution gating in the RTL. The build of commit 4c6901e read 11.337 mW, with setup at
+1.6 ps against the floor of +4.1 ps. Each run below went from synthesis to the final stage
(rast_tile-29 and -30 from the recovered database of rast_tile-27) and was signed off with
``--only power,slack,electrical,clocks``. Power is sign-off's, at TT on the tile's workload. The tree above and behind the gates, the setup repair buffers (``rebuffer*``)
and the hold buffers (``hold*``) are summed from ``power/instances.tsv``.

The tree buffers
----------------

On release 2.3's RTL, BUFx4f to BUFx8 below the root had taken 0.13 mW off BUFx8 and BUFx12f
(rast_tile-22). On the gated RTL they cost power. 2,722 of the tree's 3,736 register clock pins
stand behind 42 clock gates, so the tree that always switches is the trunk to the gates and to the 1,000
ungated registers. With the small buffers the builder made 156 buffers there, and with BUFx8 and
BUFx12f 71, with leaves of 24 to 32 registers in place of 7 to 16:

.. list-table::
   :header-rows: 1

   * - part of the tree
     - BUFx4f to BUFx8 (commit 4c6901e)
     - BUFx8 and BUFx12f (rast_tile-23)
   * - buffers above the gates, power
     - 156, 1.220 mW
     - 71, 1.029 mW
   * - buffers behind the gates, power
     - 241, 0.281 mW
     - 112, 0.257 mW
   * - the 42 gates
     - 0.181 mW
     - 0.166 mW
   * - clock power, sign-off
     - 1.683 mW
     - 1.452 mW
   * - mean clock arrival at SS, sign-off
     - 172.8 ps
     - 138.0 ps

The shorter tree also gave the record inputs their setup back (+9.8 ps), as the next section
explains. The tile now builds its tree from BUFx8 and BUFx12f again.

Placing the gates at their registers still pays. With the gates left where global placement put
them (rast_tile-26), the clock power rose from 1.519 mW (rast_tile-25) to 1.771 mW, since the gated nets then ran
from the enables' logic to the registers and the tree took 297 buffers in place of 169.

The record inputs' window
-------------------------

Each record input runs from the pin through a port buffer into ``u_broadcast.incoming_*``.
Its budget counts from the register nearest the mean clock arrival, which at SS is a register
behind a gate. Sign-off takes that register's late arrival for setup and its early arrival for
hold, and the capturing register's early and late arrivals, without common path credit. At
the clock tree stage of commit 4c6901e these four spread over 61 ps, which left a window of
about 21 ps between the setup room (+33.5 ps without a hold buffer) and the hold need (-12.6
ps at the slow corner, on ``rec_data[54]``)::

    660.0  860.9 ^ input external delay
     25.8  886.6 ^ rec_data[54] (in)
     23.7  910.3 ^ input2630/Y (BUFx2_ASAP7_75t_SL)
     32.7  943.0 ^ hold3621/Y (BUFx4_ASAP7_75t_R)
            0.8   slack (MET)

The hold repair took a BUFx4 of 33 ps at the slow corner for a need of 19 ps (with its 6 ps
margin), so the whole setup room went to hold. Moving the input registers' clock does not help:
asked to clock them 20 ps early, the tree builder clocked every other register 20 ps later, the
reference register with them, and setup and hold traded one for one. Two things widen the
window or use it better:

- a shorter tree, since each register's early and late arrivals lay about 16% of its insertion
  delay apart at SS at that stage (the section above);
- a step after each hold repair that gives every buffer on an input port's path the buffer cell
  (BUFx2 to BUFx5, RVT, LVT or SLVT) whose smaller margin over a setup and a hold target is
  largest (``size_port_paths`` in ``flow/lib/size.tcl``). It runs after the clock tree's hold
  repair and the global routes' hold repair, and once more at the start of the sizing stage on
  the extracted wires, in place, with targets for sign-off's own reading.

Sign-off reads these paths differently from the flow, because it times each corner from the
register nearest that corner's mean, where the flow takes one register for both corners. In
rast_tile-27, sign-off read setup 2.8 ps above the flow's +10.2 ps and hold at SS 4.6 ps below
its +4.7 ps, so hold came to +0.1 ps. The sizing stage therefore aims at +4 ps setup and +8.5 ps
hold on its wires, which is about +8 and +5 ps in sign-off. With the stage's buffers free to grow,
one of them was moved off its wires by legalization and the stage stopped at -7.9 ps, so there
the buffers keep their width.

The setup repair buffers
------------------------

Of the 2,057 buffers named ``rebuffer*``, 2,082 are already there after placement: timing-driven
placement buffers every net anew and keeps its repairs (about 136 um2). Placement that keeps none
of them (``-keep_resize_below_overflow 0``, rast_tile-24 and -25) left 729, with 486 buffers from
the repair of slew and load and 441 from setup repair. That saved less than it seemed. Most of
these buffers carry the loads of registers and of nets with large fanout, and without them the
drivers carry the loads: in rast_tile-25 the buffers took 0.716 mW less, the registers 0.171 mW
more and the other logic 0.474 mW more, and there were 287 more hold buffers. The placement
keeps its repairs.

Sizing with fractional drives
-----------------------------

The flow bars the kit's fractional drives (``*xp*``, ``*x1p*``) because small cells crowd the
pins. The sizing stage now offers them, since it routes the nets of every resized cell again and
stops on any violation that the router leaves. In rast_tile-28 the stage resized 1,805 cells in
place of 603, from 4,320 candidates in its first pass against 1,565 in rast_tile-22, and saved
45 um2 of cell area in place of 11. The logic's power fell by 0.135 mW. Most of the new sizes
are buffers and gates of one drive: 481 HB1xp67 buffers, and XOR2xp5, XNOR2xp5, NOR2xp33 and
NAND2xp33. The router left no violation after sizing or in the final stage's check.

Placement then took the fractional drives too (rast_tile-31). Timing-driven placement buffered
with HB1xp67 and INVxp33 where it had taken BUFx2 and INVx1: 680 of the 2,085 setup repair
buffers in the final layout are HB1xp67. The repair buffers took 0.891 mW in place of 0.968 mW
and the other logic 4.387 mW in place of 4.590 mW, and the design area fell from 3,335 to
3,298 um2. The tile read 10.593 mW, with setup +6.5 ps and hold +6.5 ps, and sign-off's
routing check passed on it. The later stages still bar the fractional drives, so the tree,
the hold repair and the repairs after routing do not use them.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - power
     - clock power
     - registers
     - logic
     - setup / hold, sign-off
   * - commit 4c6901e
     - as built
     - 11.337 mW
     - 1.683 mW
     - 3.883 mW
     - 5.771 mW
     - +1.6 / +4.7 ps
   * - rast_tile-23
     - tree of BUFx8 and BUFx12f
     - 11.077 mW
     - 1.452 mW
     - 3.884 mW
     - 5.740 mW
     - +9.8 / +0.8 ps
   * - rast_tile-24
     - placement keeps no repairs
     - 11.138 mW
     - 1.571 mW
     - 4.035 mW
     - 5.532 mW
     - +7.4 / +4.6 ps
   * - rast_tile-25
     - -23, -24 and the port paths
     - 11.137 mW
     - 1.519 mW
     - 4.054 mW
     - 5.565 mW
     - +14.5 / +5.9 ps
   * - rast_tile-26
     - -25 with the gates left unplaced
     - 11.425 mW
     - 1.771 mW
     - 4.056 mW
     - 5.598 mW
     - +11.2 / +6.0 ps
   * - rast_tile-27
     - -23 and the port paths
     - 11.094 mW
     - 1.446 mW
     - 3.872 mW
     - 5.776 mW
     - +13.0 / +0.1 ps
   * - rast_tile-28
     - -27 and fractional drives in sizing
     - 10.951 mW
     - 1.447 mW
     - 3.862 mW
     - 5.641 mW
     - +14.5 / +1.5 ps
   * - rast_tile-29
     - -27 and the port paths in sizing
     - 11.090 mW
     - 1.446 mW
     - 3.873 mW
     - 5.770 mW
     - +7.7 / +4.2 ps
   * - rast_tile-30
     - -29 and fractional drives in sizing
     - 10.947 mW
     - 1.447 mW
     - 3.863 mW
     - 5.637 mW
     - +7.6 / +2.5 ps
   * - rast_tile-31
     - -30 and fractional drives in placement
     - 10.593 mW
     - 1.437 mW
     - 3.810 mW
     - 5.346 mW
     - +6.5 / +6.5 ps

The hold figures of rast_tile-23 (+0.8 ps at FF, ``scan_in[3]`` into
``u_broadcast.incoming_data[38]``) and -27 (+0.1 ps at SS, ``rec_data[26]``) are under the
floor of +0.9 ps (release 2.3's +2.9 ps less 2 ps). A first try of the sizing stage's port step
without keeping widths stopped at -7.9 ps setup and is not counted as a run.

Before and after
----------------

The tile as built with these changes (rast_tile-31) against the build of commit 4c6901e, both
signed off with ``--only power,slack,electrical,clocks``. Power by kind comes from
``scripts/power_breakdown.py`` on each run.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 4c6901e
     - rast_tile-31
   * - total power at TT, workload
     - 11.337 mW
     - 10.593 mW
   * - clock tree
     - 1.678 mW
     - 1.434 mW
   * - registers
     - 3.876 mW
     - 3.804 mW
   * - logic
     - 5.756 mW
     - 5.331 mW
   * - leakage
     - 0.027 mW
     - 0.025 mW
   * - tree buffers above / behind the gates
     - 156 / 241
     - 55 / 140
   * - setup repair buffers, count and power
     - 2,057, 0.974 mW
     - 2,085, 0.891 mW
   * - hold buffers, count and power
     - 364, 0.063 mW
     - 408, 0.068 mW
   * - setup WNS at SS, sign-off
     - +1.6 ps (``rec_data[48]``)
     - +6.5 ps (``rec_data[1]``)
   * - worst hold, sign-off
     - +4.7 ps (SS, ``rec_valid``)
     - +6.5 ps (FF, ``pix_quad[1]``)
   * - mean clock arrival at SS, sign-off
     - 172.8 ps
     - 134.9 ps
   * - clock-pin slew of registers at TT, sign-off (limit 60 ps)
     - 25.4 ps
     - 27.4 ps
   * - clock-tree slew, own check, worst of SS, TT and FF (aim 70 ps)
     -
     - 45.5 ps (SS)
   * - SLVT / RVT share of cells (final stage)
     -
     - 9.4% / 73.3%
   * - design area (final stage)
     - 3,349 um2
     - 3,298 um2

On rast_tile-31, sign-off's power, slack, electrical and clocks checks passed
(``build/signoff/rast_tile_1200``), and so did ``make BLOCK=rast_tile check-floorplan`` (placed
61.8%), ``make equiv BLOCK=rast_tile`` and the clock-tree slew check in both modes at SS, TT
and FF. Sign-off's equivalence and routing checks passed on the final layout too
(``build/signoff-extra``), so the fractional drives are proved equal to the RTL and routed
cleanly. The router left no violation in the sizing stage or in the final stage's check.

What was not done
-----------------

- The aim of 10.7 mW is met by 0.11 mW and the goal of 11.0 mW by 0.41 mW. Setup, +6.5 ps, is
  0.4 ps over release 2.3's +6.1 ps. The input ports' window is narrow at both corners, and a
  later change of the tree moves it.
- Sign-off ran the groups named above, not a whole run: the views, GDS checks, DRC, drop and
  the bench were not run on this layout, nor the top's flat timing and clock alignment with
  the tile's new insertion delay (137.7 ps mean at SS against 172.8 ps).
- Every run was built in a copy of the work tree, and rast_tile-29 and -30 took the recovered
  database of rast_tile-27 and ran the sizing and final stages by hand. rast_tile-30's
  configuration was built again by make from synthesis in a copy of its commit and gave the
  same final DEF. rast_tile-31's build was checked by make in the work tree at its commit, which
  placed again and found every later stage up to date.
- Each change was judged on one placement draw. The figures of one configuration may move by a
  few hundredths of a milliwatt and a few picoseconds with the placer's seed.
