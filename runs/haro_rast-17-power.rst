Top power: SRAM clock gating, held broadcast and the relay's drop
=================================================================

This record covers the top's first layouts of the power release, rows haro_rast-42 and -43 of
``runs/runs.csv``. Both were built on release 2.3's tile (its final layout and views, unchanged) and
judged by sign-off's slack, electrical, clocks, power and ir checks only. The top is not closed by
them: haro_rast-42 fails the drop limit, and haro_rast-43 stopped at Vt recovery.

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

What is open
------------

- The drop of the channel stage's channel: 2.15% against the limit of 1.8% and the aim of 1.6%.
- Setup and hold margins fell by 11.9 and 2.6 ps against release 2.3, more than the 2 ps allowed;
  the worst setup path is in the collector (capture data into ``taken_data_q``) and the worst hold at
  the APB input ports.
- Not run on these layouts: clock alignment, the clock-tree slew check, flat timing, spares,
  channels, pins, coverage and mutants. The tree built from the gates (each gate at its registers,
  no register on an ungated branch) is not done.
