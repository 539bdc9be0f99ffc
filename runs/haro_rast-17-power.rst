Top power: SRAM clock gating, held broadcast and the relay's drop
=================================================================

This record covers the top's first layouts of the power release, rows haro_rast-42 to -46 of
``runs/runs.csv``. Both were built on release 2.3's tile (its final layout and views, unchanged) and
judged by sign-off's slack, electrical, clocks, power and ir checks only. haro_rast-42 fails the drop limit, and haro_rast-43 stopped at Vt recovery. haro_rast-44 to
-46 fix the drop at its cause in the grid and the margins at theirs, the late branches of the
collector's capture gates, and haro_rast-46 passes all five checks at the margins of release 2.3.

The changes
-----------

Each ``sram_256x128`` wrapper now clocks its macro through the project's clock gate, enabled by the
wrapper's chip enable and tested on ``scan_en`` (commit b3fdab5). The list buffers' chip enable is
an OR of two registers (``write_enable_q`` of the splat input and ``read_enable_q`` of the
scheduler). The result buffers' read side is not: it is ``issue`` of the result output, the AND of
``result_full[buffer_q]``, ``~reads_done_q`` and ``pending_q != 3``, a multiplexer and three gates
on registers. Its setup at the gate is reported below. With the clock stopped the macro keeps its
last word, and the capture registers still take read data only in the cycle after a read.

The feeder's ``rec_data`` and the channel stage's ``rec_data_out`` now load only in slots with a
record (a valid slot that is not null) behind gates of their own, so the broadcast wires across the
array hold between records. The tiles' ``res_data`` is already loaded behind a gate inside the tile
(``u_gate`` of the tile's result stage, enabled by ``advance``), and the collector's capture
registers beside each tile load only on a granted valid result, so the result returns already switch
only on data. The locked bench passes unchanged with these changes (``--only lock,design,bench``,
16 of 16 bench items, 33,152 cycles, 988 per mille, folder ``build/so-top-bench``). Coverage and
mutants were not run.

In the clock tree script (commit 68016c5) the SRAM's clock gate takes the early buffer's place. The
tree builder hangs each gate on a leaf at the registers' latency and gives its gated net a buffer of
its own. The script takes that buffer out, walks up the branch from the gate's clock input, and
tries the gate on the input of each of up to six buffers above it in four sizes, keeping the level
and size that bring the SRAM's clock pin nearest 50 ps ahead of the registers' mean at SS on
placement estimates. The gate stands halfway between its new driver and the SRAM, as the copied
leaf buffer did in release 2.3. The same commit places each tile clock relay halfway along its wire
through the channels instead of on the straight line, off the tiles and out of the channel stage's
channel.

SRAM clock and hold
-------------------

Figures from ``scripts/sram_timing.tcl`` on each run's sign-off layout, parasitics and constraints
(release 2.3: its final top's sign-off folder)::

    u_list_buf.buffer\[1\].u_list_hi.u_ram: clock 64.0 ps ahead of the registers' mean, input hold +105.0 ps, gate enable setup +219.0 ps
    u_res_collect.buffer\[0\].u_result.u_ram: clock 38.2 ps ahead of the registers' mean, input hold +171.2 ps, gate enable setup +96.0 ps
    SRAM inputs: 828, worst hold +23.8 ps, 0 short of hold

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3
     - haro_rast-42
   * - SRAM clock ahead of the registers' mean, SS
     - 12.0 to 47.4 ps
     - 38.2 to 64.0 ps
   * - SRAM clock ahead of the registers' mean, FF
     - 2.5 to 26.1 ps
     - 21.1 to 34.9 ps
   * - SRAM input hold at FF, worst of 828 inputs
     - +20.6 ps, none short
     - +23.8 ps, none short
   * - SRAM gate enable setup at SS, worst
     - no gate
     - +96.0 ps (result buffer 0, through ``issue``); list buffers +172.4 to +351.4 ps
   * - hold buffers in the final top
     - 4,179
     - 4,748
   * - clock tree and gates (sign-off's ``clock_power_mw``)
     - 1.85 mW
     - 1.58 mW
   * - SRAMs, Liberty view (six)
     - 20.19 mW
     - 3.36 mW
   * - top's own cells (clock, registers, logic, hold buffers)
     - 6.46 mW
     - 6.59 mW
   * - top power as sign-off counts it (``power_mw``)
     - 139.7 mW
     - 123.0 mW
   * - worst static drop, VDD / VSS
     - 1.78% / 1.17%
     - 2.15% / 1.27% (FAIL, limit 1.8%)
   * - setup WNS at SS / worst hold
     - +37.3 / +14.8 ps
     - +25.4 / +12.2 ps

The SRAM pins lie about 50 ps ahead at SS as planned, and none of the 828 register-driven SRAM inputs
is short of hold at FF. The hold-buffer count did not fall: 569 more than release 2.3, and they were
not traced to their endpoints. The gating saves 16.8 mW of SRAM clock power, as the plan expected,
and the top's own clock power falls by 0.27 mW. The held broadcast saves little on this workload,
whose slots hold a record in 988 of every 1,000 cycles. The top's own cells rose by 0.13 mW: the
layout added 302 slew repair buffers (``load_slew``, 1,165 to 1,467, 0.73 to 1.03 mW), which is not
explained yet. The top's figure of 123.0 mW misses the goal of 120 mW on its own, as the plan
foresaw; it counts each tile with release 2.3's 11.88 mW.

Power by part comes from ``scripts/power_breakdown.py`` on a run's folder (``make power-table``
for a folder of release runs), which gives each kind and unit and, within logic, the buffers
that layout added by their names. Release 2.3 has 4,179 hold buffers (0.062 mW), 1,808 slew and
load repair buffers (0.855 mW) and 6,388 setup repair buffers (1.814 mW); haro_rast-42 has 4,748
(0.077 mW), 2,225 (1.210 mW) and 6,220 (1.861 mW).

Drop
----

Release 2.3's worst point is tile 7's clock relay (BUFx8, 11.0 uW) at (189.3, 166.6) um in the
channel west of tiles 4 and 5, which holds the channel stage. The relay stood at the straight line's
middle between its feed and tile 7's buffer, over tile 5, and was legalized into that channel beside
tile 5's buffer (BUFx16f, 14.2 uW) and relay (5.6 uW). The channel is fed by one M5 strap of each
rail, and its northern half reads 1.2 to 1.6% along its whole length, against 0.2 to 0.6% in the
other channels.

In haro_rast-42 tile 7's relay stands in the row channel at (245.4, 125.6) um, but the worst drop
rose to 2.15% at the same point::

    fail drop/VDD: 2.1537 % (at most 1.8), 15.1 mV at rebuffer5599 (189.243, 166.05)

The cells there are the channel stage's new data gate, sized up to ICGx8DC for the slew of its 64
registers (9.7 uW at one point), and tile 5's relay, which still stands in the channel. The whole
northern half of the channel reads higher than in release 2.3 (1.4 to 1.8% against 1.2 to 1.5%), so
the channel's supply, and not the relay alone, is the cause. It is not fixed by this run.

.. image:: ../doc/images/haro_rast_drop_2.3.png
   :width: 100%

Release 2.3 (its final top's sign-off run), VDD and VSS, worst point ringed.

.. image:: ../doc/images/haro_rast_drop_42.png
   :width: 100%

haro_rast-42 (folder ``build/so-top1``), on the same colour scale.

Gates cloned at their registers
-------------------------------

haro_rast-43 split every clock gate of more than 32 registers into one copy per 32, each at the
centre of its run of registers, before the tree was built (17 gates, among them the channel stage's
data gate in two copies and the feeder's capture gate in eight). Its Vt recovery stopped on a setup
miss at SS::

    Error: recover.tcl, 45 recovery failed: setup at SS misses by 2.3 ps

on the path from tile 4's ``grp_tag[0]`` through four hold buffers to the channel stage's
``grp_tag_out[0]``. The change is not committed, and its drop was not measured.

The drop at its cause (haro_rast-44)
-----------------------------------

The channel's grid, read from the database, is the cause. The grid generator cuts the core grid's
M8 at the tiles and trims each M8 piece in a tile channel to its last via, so the channel's pieces
(1.6 um, every 5.4 um) reach only the M9 straps over that channel. In the channel stage's channel
(x 182.5 to 191.8 um) that is one VDD strap on M9, at x 185.9 um, which lies under no bump (the
VDD bumps stand 15 to 20 um east and west of it) and meets the rest of the grid only in the row
channel and at the die's south edge, where the core grid's M8 runs across the die. The northern
half of the channel therefore hung 110 um from the row channel on one M9 strap, and its drop rose
steadily northward to 2.05% on average at the north end, where few cells stand. The VSS straps over
the same channel lie under the VSS bumps, which is why VSS read only 1.27% there. The relay and the
data gate only added to a drop that the supply connection set.

The power grid script now joins each channel piece on M8 to the tile strap of its rail on its row
on either side (240 VDD and 72 VSS joints), and the tile straps meet M9 every 5.2 um. haro_rast-44
is haro_rast-42's layout with the joints added and nothing else (folder ``build/so-bridge-test``,
power and ir only)::

    VDD: Percentage drop  : 1.12 %   (haro_rast-42: 2.15 %)
    VSS: Percentage drop  : 1.33 %   (haro_rast-42: 1.27 %)

In the first layout with the joints, the joints' edges lay 13 nm from the straps' edges and the
router's check found 160 minimum-step faults on M8; each joint now stands 0.05 um in from both
straps' edges.

Gates at their registers (haro_rast-45)
---------------------------------------

The margins and the hold buffers of haro_rast-42 had one cause: the collector's capture gates.
Each drives the 95 capture registers of one tile, which placement spreads between the tile and the
collector, over up to 294 by 178 um for tile 3. The gate stood at one end (up to 75 um from the
centre of its registers), and the tree builder gave its net a tree of four and five buffers, which
clocked capture registers up to 505.6 ps at SS against the registers' mean of 319.6 ps (release
2.3: 379.6 ps at most). Late capture clocks raised the hold needed on the tiles' results: 2,668
hold buffers ended on capture registers, against 1,753 in release 2.3, most of the 569 more. The same
late clock launched the worst setup path, ``capture_data_q[290]`` into ``taken_data_q[14]``, whose
launch clock arrived 242 ps after its capture clock.

The clock tree script now puts every clock gate but the SRAMs' on the register nearest the centre
of its registers before the tree is built, and clones a gate whose registers span more than 40 um
(half perimeter) into parts of 16 registers or more, each clone on the gate's clock, enable and
test enable, as the tile's flow does. 18 gates became 67, with 49 clones (the capture gates in two
to four parts each, the splat input's data gate in eight, the channel stage's data gate in two).
A clone joins its gate's group, so that the channel stage's clones stay inside the stage's fence.
A gate was first placed at the centre itself, which can lie in a channel, and clearing the channels
sent one to the channel's end, 83 um from its registers; the register nearest the centre is always
a legal place. No gate had to be left whole for its margins: the worst enable of a clone has +50.8
ps at SS.

haro_rast-45 (folder ``build/so-45``) passed slack, clocks, power and ir (setup +49.0 ps at SS,
hold +11.7 ps at FF, 3,556 hold buffers, drop 0.91% VDD and 1.16% VSS), but failed electrical on
the scan enable (tile 4's pin at 165.9 ps against its 155.9 ps limit), and its hold was under the
aim of +12.8 ps, on a scan path inside the channel stage.

The final layout (haro_rast-46)
-------------------------------

Two settings follow from haro_rast-45: the clock tree step buffers the scan enable's tree with a
slew margin of 25% instead of 10%, and routing repairs hold with a margin of 14 ps instead of 10.
haro_rast-46 (folder ``build/so-46``) passes slack, electrical, clocks, power and ir::

    figures: power_mw=123.01 period_ns=0.833 setup_slack_ns=0.047495 hold_slack_ns=0.014385
    VDD: Percentage drop  : 1.05 %
    VSS: Percentage drop  : 1.14 %

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3
     - haro_rast-42
     - haro_rast-46
   * - setup WNS at SS (sign-off)
     - +37.3 ps
     - +25.4 ps
     - +47.5 ps (``write_enable_q[0]`` into ``full_q[0]`` of the collector)
   * - worst hold (sign-off, FF)
     - +14.8 ps
     - +12.2 ps
     - +14.4 ps (scan input of the channel stage's ``rec_valid_out``)
   * - flat timing, func, setup at SS / hold at FF
     - +22.7 / +7.5 ps
     - not run
     - +22.7 / +7.5 ps (both inside the tiles, release 2.3's layout)
   * - tiles against the top's registers, SS / FF
     - -2.8 to +4.6 / -9.3 to -1.3 ps
     - not run
     - +2.2 to +4.9 / -8.0 to -0.3 ps
   * - worst clock-tree slew, any mode and corner
     - 63.2 ps
     - not run
     - 53.1 ps (SS, ``tile_clock_buffer_0/A``)
   * - clock gates (cells)
     - 16
     - 24 (18 and six SRAM gates)
     - 73 (67 and six SRAM gates)
   * - capture registers' clock at SS, mean / latest
     - 312.7 / 379.6 ps
     - 338.4 / 505.6 ps
     - 337.9 / 380.1 ps
   * - hold buffers
     - 4,179 (0.062 mW)
     - 4,748 (0.077 mW)
     - 3,652 (0.056 mW)
   * - slew and load repair buffers
     - 1,808 (0.855 mW)
     - 2,225 (1.210 mW)
     - 1,981 (0.932 mW)
   * - clock power (sign-off's ``clock_power_mw``)
     - 1.85 mW
     - 1.58 mW
     - 2.16 mW
   * - logic, the buffers included (breakdown)
     - 
     - 3.48 mW
     - 2.92 mW
   * - top power (``power_mw``)
     - 139.7 mW
     - 123.0 mW
     - 123.0 mW
   * - worst static drop, VDD / VSS
     - 1.78% / 1.17%
     - 2.15% / 1.27%
     - 1.05% / 1.14% (VSS at tile 5's supply pin)

The gates at their registers cost clock power: 49 more gates clock every cycle, and each gated net
has a tree of its own, so the clock tree rose by 0.58 mW against haro_rast-42. The hold and repair
buffers and the logic saved about as much, so the top's power stayed at 123.0 mW. The mean clock
arrival at the top's registers rose from 319.6 to 333.4 ps at SS, since every gated
register now lies behind a gate on a leaf; the tiles were aligned to it again. Fewer clones (a
wider span or more registers a part) would cost less clock power; that was not tried.

.. image:: ../doc/images/haro_rast_drop_46.png
   :width: 100%

haro_rast-46 (folder ``build/so-46``), on the same colour scale as the maps above.

Own checks on haro_rast-46: the floorplan, channel, spare (every unit within 40 um of a cluster,
the APB block at 19.9 um) and pin checks pass, as do flat timing in the functional mode at SS and
FF, clock alignment at SS and FF, and the clock-tree slew in both modes at SS, TT and FF (folders
``build/flat-46``, ``build/align-46``, ``build/slew-46``).

Function of the final RTL (folder ``build/so-top-func``, ``--only lock,design,bench,coverage,mutants``):
lock, design and bench pass (33,152 cycles, 988 per mille), lines and branches 100%, mutants 29 of
30 and control mutants 19 of 20. Both survivors lie in the tile's RTL, not the top's: number 27
inverts bit 0 of a constant in ``memwr_v2`` in the logic of ``tile[1].u_tile.stage_valid``, and
number 108 inverts ``stage_slot[LAST] == 2'd3`` at ``rtl/rast_tile.sv`` line 348, in the logic of
``tile[3].u_tile.committed_tag``.

What is open
------------

- No register that a gate could serve has been looked for on the ungated branches: the gates are
  the RTL's, placed and cloned, and registers with an enable but no gate (the scheduler's, for
  instance) stay on the free tree.
- The clock power of the cloned gates (2.16 mW against 1.58 mW) is not yet won back.
- Sign-off's equiv and rtl checks pass on haro_rast-46 (folder ``build/so-46-equiv``, compared
  with scan_en at 0, the scan outputs left out). Flat timing in the shift mode, drc and the SRAM
  clock figures of ``scripts/sram_timing.tcl`` were not run on it.
- Everything here stands on release 2.3's tile, with its 11.88 mW; the tile's new layout will move
  the tile clocks' alignment and the tiles' share of the drop.
