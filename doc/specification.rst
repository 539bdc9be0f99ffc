Haro-RAST specification
=======================

Haro-RAST renders 16x16-pixel screen bins of 2D Gaussian surfels. An upstream binning unit sends each
bin as a header and a front-to-back list of up to 256 splat records. The macro stores the list in one
of two list buffers and replays it once for each pixel group through ``NUM_TILES`` identical pixel
tiles (8 in this build). A tile holds one quad (2x2 pixels) of the group and retires one pixel-splat
pair per cycle, interleaving its four pixels cycle by cycle. The 256 results of a bin are collected
in one of two result buffers and sent to the frame writer in pixel order. Everything except the APB
register block runs on ``core_clk`` at 1.2 GHz, a period of 0.833 ns.

This specification describes release 2.0, the 1.2 GHz grade. It has release 1.1's function, ports,
registers and outline. It differs from release 1.1 in its clock, in the budgets that follow from the
clock, and in one register stage of the result collector (section Pixel groups and flow control).
Release 2.4 keeps that function, those ports and registers, and every result in value and cycle. It
adds clock gates that keep registers, SRAMs and the broadcast wires still when they carry nothing
new (sections Contribution gating, Memories and Clock gates).

Release 3.0 adds a compact part, Haro-RAST C, which differs from the standard part only in the
SRAMs of its list buffers (section Compact part). Everything else on this page holds for both parts.

Ports, registers and reset behaviour at the ports are in the interface description. The Python
reference model (``model/haro_model.py``) implements every rule of the Arithmetic section and is the
reference for bit-exact results.

Formats
-------

Splat record
~~~~~~~~~~~~

A record is 256 bits, sent to the tiles as four 64-bit beats, so its fields are ordered by when a tile
needs them. Plane coefficients are signed 16-bit mantissas. They share the record's exponent, which
cancels in u and v and scales only the depth.

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 36

   * - bits
     - field
     - bits
     - field
   * - 15:0
     - plane W, x coefficient ``Aw``
     - 143:128
     - plane V, x coefficient ``Av``
   * - 31:16
     - plane W, y coefficient ``Bw``
     - 159:144
     - plane V, y coefficient ``Bv``
   * - 47:32
     - plane W, constant ``Cw``
     - 175:160
     - plane V, constant ``Cv``
   * - 55:48
     - exponent ``E`` (signed)
     - 183:176
     - color B
   * - 63:56
     - opacity ``o`` (unsigned)
     - 191:184
     - normal X
   * - 79:64
     - plane U, x coefficient ``Au``
     - 207:192
     - depth, u coefficient ``du``
   * - 95:80
     - plane U, y coefficient ``Bu``
     - 223:208
     - depth, v coefficient ``dv``
   * - 111:96
     - plane U, constant ``Cu``
     - 239:224
     - depth, constant ``d0``
   * - 119:112
     - color R
     - 247:240
     - normal Y
   * - 127:120
     - color G
     - 255:248
     - normal Z

Colors and normal components are unsigned 8-bit values. A normal component n in [-1, 1] is sent as
round(127.5 (n + 1)), as in a normal map.

The plane constants refer to the bin's top-left corner, in screen pixels: the plane P is
P(x, y) = A (x + 0.5) + B (y + 0.5) + C at the centre of pixel (x, y) of the bin, with x and y from 0 to
15. The bin's position (``bin_x``, ``bin_y``) only labels the results. This keeps the constants small
and leaves the mantissas their full range for the gradients of narrow surfels far from the screen's
origin.

Result beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 9:0, 19:10, 29:20
     - color R, G, B, unsigned 8.2 fixed point (value 4c for color c)
   * - 39:30, 49:40, 59:50
     - normal X, Y, Z, same scale as color
   * - 75:60
     - depth, 16-bit unsigned
   * - 91:76
     - final transmittance T, 65535 for 1.0
   * - 99:92
     - pixel index 16y + x
   * - 107:100
     - ``bin_x``
   * - 115:108
     - ``bin_y``
   * - 127:116
     - zero

A tile's ``res_data[91:0]`` carries bits 91:0 of the beat.

Arithmetic
----------

Every product is exact unless a shift is shown, and every right shift is arithmetic (it rounds toward
minus infinity). The pixel centre is (x + 0.5, y + 0.5), and each plane is evaluated doubled so that it
stays an integer.

Plane evaluation
~~~~~~~~~~~~~~~~

.. code-block:: text

   W2 = Aw (2x + 1) + Bw (2y + 1) + 2 Cw        (22-bit signed)
   U2 = Au (2x + 1) + Bu (2y + 1) + 2 Cu
   V2 = Av (2x + 1) + Bv (2y + 1) + 2 Cv

A pair with W2 at or below zero contributes nothing: the pixel's ray meets the disk's plane behind the
viewer, or not at all.

Reciprocal
~~~~~~~~~~

W2 is normalized to a 16-bit mantissa M with its top bit set, keeping the leading-one position s (0 to
20). Bits below the mantissa are dropped.

.. code-block:: text

   s     = position of the leading one of W2
   M     = W2 << (15 - s)   if s <= 15,   else W2 >> (s - 15)
   R0    = SEED[M[14:7]],   SEED[i] = floor(2^25 / (513 + 2i))      (256 entries, Q0.16)
   E     = 2^32 - M R0                                               (Q1.31)
   R1    = min((R0 (E >> 14)) >> 15, 2^18 - 1)                       (Q0.18)

The seed is 1/m at the middle of each of 256 intervals of m = M / 2^15, and the Newton step
R0 (2 - m R0) brings the relative error of R1 against 2^s / W2 below 3e-5 over every W2.

Intersection
~~~~~~~~~~~~

.. code-block:: text

   u = sat16((U2 R1) >> (6 + s))        (signed Q3.12, so u = U / W)
   v = sat16((V2 R1) >> (6 + s))

sat16 saturates to the signed 16-bit range, so any ``|u|`` of 8 or more falls outside the three-sigma disk.

Radius and Gaussian
~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   r2 = u^2 + v^2                              (Q6.24)
   pair contributes nothing if r2 > 9 * 2^24   (beyond three sigma)
   i  = r2 >> 22,   f = (r2 >> 14) mod 256
   G  = EXPV[i] - ((EXPS[i] f) >> 8)           (Q0.16)

The table holds the Gaussian exp(-q) at q = r2 / 2 = i / 8 for 64 entries, of which entries 0 to 36 are
reachable:

.. code-block:: text

   EXPV[i] = min(65535, floor(65536 exp(-i / 8) + 0.5))      (i = 0 to 64)
   EXPS[i] = EXPV[i] - EXPV[i + 1]                            (i = 0 to 63)

Alpha
~~~~~

.. code-block:: text

   alpha = min((G o) >> 8, 64880)          (Q0.16; 64880 = floor(0.99 * 2^16))
   pair contributes nothing if alpha < 258

An opacity byte o stands for o / 256. The threshold is exact: alpha / 2^16 < 1/255 holds for
alpha <= 257 and fails for 258.

Depth
~~~~~

Depth is evaluated over the disk, because only 1/z, not z, is linear in screen space:

.. code-block:: text

   D = d0 * 2^12 + du u + dv v                 (in units of 2^-12 of a mantissa step)
   z = clamp(floor(D * 2^(E - 12)), 0, 65535)

Transmittance and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T is an unsigned 16-bit fraction, and 1.0 is held as 65535. Each pixel starts a group with T = 65535 and
all accumulators at zero. For each contributing pair, in list order:

.. code-block:: text

   w      = (T alpha) >> 16
   T_next = T - w
   if T_next < 8:     the pixel stops; this pair is not composited and T keeps its value
   else:              T = T_next
                      color[c]  += w * color_c,  normal[c] += w * normal_c,  depth += w * z

8 is 2^-13 in this format. A stopped pixel ignores every later record of its list. The pixel also stops
when its list ends. A color or normal accumulator stays below 2^24 and the depth accumulator below 2^32.

Output rounding
~~~~~~~~~~~~~~~

Colors and normal components are the accumulator divided by 2^14, and depth the accumulator divided by
2^16, each rounded half to even. T is sent as held.

Throughput and latency
----------------------

A group of L records occupies a tile for 4L cycles, and a bin takes ceil(64 / ``NUM_TILES``) groups, so
a bin of 64 records takes 2,048 cycles at 8 tiles, and about 2,100 with its start and drain. Consecutive
groups and consecutive bins follow each other with no idle grid slot when their banks and buffers are
free. The sustained rate is 1000 x pairs / (``NUM_TILES`` x cycles), counted from the first record taken
to the last result beat over 16 bins without early termination.

The render target is two panels of 1,800 x 1,800 pixels at 90 Hz with 15 list entries per pixel, which
needs 8.75 G pairs/s. Eight tiles at 1.2 GHz give 9.6 G pairs/s at one pair per tile per cycle, and
9.48 G at 988 per mille, the rate of the workload run. Short lists cost more than long ones, because
group g + 2 reuses the pixel bank of group g. The bank is free only after group g's end record has
passed slot 3's accumulators and its results have been collected and counted, so at 15 records a pair
of groups takes 124 cycles for 120 cycles of work, and the start and drain of a run weigh more against
the shorter bins. The rate must therefore meet two floors:

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - bins
     - measured by
     - floor (per mille)
   * - 64 records
     - the testbench's workload run
     - 970
   * - 15 records
     - the short-list rate testbench
     - 912

912 per mille of 9.6 G pairs/s is the render target's 8.75 G.

With 6 or 7 tiles the last group of a bin is partial and the idle tiles cost 3.0% or 8.6% of the rate,
so only 8 tiles meet the rate.

A record reaches the accumulators of the last pixel of a tile's quad at most 30 cycles after its first
beat enters the tile.

Pixel groups and flow control
-----------------------------

Quads are numbered 0 to 63 in raster order. Quad q covers the pixels (2(q mod 8) + dx, 2(q div 8) + dy),
and its slot k = 2dy + dx is the pixel that the tile handles in cycle k of each grid slot. Group g gives
tile t quad g ``NUM_TILES`` + t. A tile whose quad would be 64 or more is inactive for that group: it offers
no result and never holds the group up.

The broadcast runs on a fixed grid of four cycles. Each grid slot carries one record as four beats, a null
record, or nothing, and the feeder waits only in whole grid slots. The first record of a group carries the
start flag, the group's pixel bank and the bank's use tag, and each tile takes its quad with it. The last
record carries the end flag. An empty list is one null record with both flags.

Each tile keeps two pixel banks, and groups alternate banks so that group g + 1 starts while group g
drains. The bin scheduler starts a group only when its bank is free, and starts a bin only when
its list is complete and its result buffer is empty. It ends a group early when every active tile reports
``grp_done`` with the tag of the bank's latest start, by closing the group with a null record carrying the
end flag. The end record follows at most eight grid slots after the record that stops the group's last
pixel. Records already in flight change nothing, because their pixels have stopped. The tag makes sure
that status left from a bank's previous group, or from an idle bank after reset, never ends a group.

The result collector grants the tiles in turn, one each cycle, so a tile can hand over a result every
``NUM_TILES`` cycles. A result taken from a tile is first registered beside that tile, in a capture
register whose clock is gated by the tile's grant and ``res_valid``, and only then selected among the
tiles. The capture register keeps the grant and the selected result from crossing the tile array in one
cycle. The selected result is registered again with its pixel index and written into the result buffer
on the third rising edge after the edge that took it from the tile. The collector counts the results of
each group and frees the group's bank after four results from every active tile, on that same third edge
after the last of them.

A list buffer is released once its bin's last record slot has been read. A result buffer is full after 256
writes and free after its 256th output beat. An SRAM is never read and written in the same cycle.

Tile pipeline
-------------

Cycle 0 is beat 0 of a record in the tile's input register, and beats 1 to 3 follow in cycles 1 to 3.
Slot k reads plane W at cycle 1 + k, U at 2 + k and V at 3 + k, and carries U and V down its own pipeline
until the reciprocal is ready. Fields that are needed late (exponent, opacity, colors, normal and depth
coefficients) wait in a record delay line that steps once per grid slot, and a tap read at a phase that
straddles a step has a register of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - work, for slot 0 (slot k runs k cycles later)
   * - 0
     - pin registers; beats 0 to 2 are latched at cycles 1 to 4, 2 to 5 and 3 to 6
   * - 1 to 3
     - planes W, U and V at the slot's pixel
   * - 2 to 5
     - reciprocal: normalize, seed, M R0, Newton step
   * - 6 to 8
     - u and v: two half-products, join, shift and saturate
   * - 9 to 10
     - squares, then their sum and the three-sigma test
   * - 11 to 12
     - Gaussian table, then interpolation
   * - 13 to 14
     - opacity product, then clamp, 1/255 test and 1 - alpha
   * - 14 to 17
     - transmittance: read T, T (1 - alpha), stop test, write back; the recurrence closes in exactly
       these 4 cycles
   * - 18 to 19
     - weight products, then the sums into the slot's bank

Slot 3 reaches its accumulators at the end of cycle 22, which leaves 8 cycles of the 30-cycle limit for
stages that placement may add. Each added stage also lengthens the bank-reuse loop by a cycle, and the
rate floor on 15-record bins leaves that loop room for about one more cycle (section Throughput and
latency). The delay line fills at cycle 3, and three tap registers serve depth and exponent (cycles 9 to
12), opacity (13 to 16), and colors and normal (18 to 21).

Depth is evaluated from u and v in cycles 9 to 11, alongside the radius stage, and held to cycle 18.

Contribution gating
~~~~~~~~~~~~~~~~~~~

A pair that contributes nothing leaves the tile's data registers as they are. Each stage carries a live
bit (``stage_live``), which a null record, an inactive quad, W at or below zero (cycle 6), the
three-sigma test (``in_disk``, registered at cycle 11) and the 1/255 test (``visible``, registered at
cycle 15) clear. The data registers that a stage loads for a pair are clocked through one clock gate
for each enable, and the gate opens only for a live pair. Every enable is a register, or an AND of
registers of the cycle before, never a compare, because a gate's enable must meet its setup at the
slow corner within one 0.833 ns cycle.

The stop flag of a pixel is current from cycle 15, so it gates only the T products, the weight and the
weight products. The Gaussian, alpha and depth registers take the two tests alone, because across a
reused bank the start record and the record after it pass cycles 11 to 14 before the start pair has
cleared the flag left by group g - 2.

In the table, the cycle is the first in which a gated register holds the pair's value. Its enable is
read in the cycle before, and every later stage of the same pair loads under the same tests, so a held
value is never read as a new one.

.. list-table::
   :header-rows: 1
   :widths: 16 36 34 14

   * - group
     - registers
     - enable
     - cycle
   * - Gaussian segment
     - ``u_gauss``: ``value``, ``slope``, ``fraction_12``; ``u_depth.depth``
     - ``data_enable[12]``: ``stage_live[11]`` and ``in_disk``
     - 12
   * - Gaussian
     - ``u_gauss.gauss``, ``held_depth[13]``
     - ``data_enable[13]``: ``stage_live[12]``
     - 13
   * - opacity product
     - ``u_alpha.raw``, ``held_depth[14]``
     - ``data_enable[14]``: ``stage_live[13]``
     - 14
   * - alpha
     - ``u_alpha``: ``complement``, ``visible``; ``held_depth[15]``
     - ``data_enable[15]``: ``stage_live[14]``
     - 15
   * - depth hold
     - ``held_depth[16]``
     - ``data_enable[16]``: ``stage_live[15]`` and ``visible``
     - 16
   * - T read
     - ``u_transmit.current``
     - ``u_transmit.current_enable``: ``stage_start[14]`` or ``stage_live[14]``
     - 15
   * - T products
     - ``u_transmit``: ``product_high``, ``product_low``
     - ``u_transmit.product_enable``: ``data_enable[16]`` and not ``current_stopped``
     - 16
   * - depth hold
     - ``held_depth[17]``
     - ``data_enable[17]``: ``stage_live[16]``
     - 17
   * - depth hold
     - ``held_depth[18]``
     - ``data_enable[18]``: ``stage_live[17]``
     - 18
   * - weight
     - ``u_transmit.weight``
     - ``u_transmit.composite``
     - 18
   * - weight products
     - ``u_composite``: ``product_color``, ``product_normal``, ``product_depth``
     - ``stage_live[18]``
     - 19
   * - sum select
     - ``u_composite.sum_slot``
     - ``stage_live[18]`` and not ``stage_start[18]``
     - 19

A group's start pair initializes its pixel whether or not it contributes. The registers of the T
recurrence (``current_stopped``, ``held``, ``held_stopped``, ``updated``, ``updated_stopped``,
``composite`` and ``previous``) load on every pair and are never gated by the tests, because every
valid pair writes its pixel's stop flag back. ``current`` loads for every start pair and for every
pair still live at cycle 14. Only such a pair loads the T products, writes T or finds a weight, so the
T that a dead pair carries through ``held``, ``updated`` and ``previous`` is never written or
weighed. The start pair sets ``current`` to 65535 and ``current_stopped`` to 0 at cycle 15. A start
pair that is not live leaves T as it was read, so it writes T = 65535 and a stop flag of 0 into its
pixel at the end of cycle 17, and at the end of cycle 19 it writes zero into the slot's sums. A live
start pair writes its new T and its weight products instead. The pixel's T and sums are clocked
through the bank gates, whose enables include the start flag, so a start pair writes them even when it
is not live.

The logic that reads a held register is kept still as well, so that a dead pair switches no adder or
multiplier after the tests. The T multipliers read the held ``current``. The accumulator adders read
the pixel's sums through a multiplexer whose slot select (``sum_slot``) moves only for a live pair
that does not start, and whose bank select is the pair's own and changes only between groups. Their
other operand is the held weight products, forced to zero only for a start pair that is not live, so
that it writes zero sums. A dead pair that does not start writes nothing, so the sum that its adders
show is never stored. A live pair reads the sums of its own pixel, because ``sum_slot`` was loaded
from its own slot in the cycle before. None of these conditions adds logic to the T recurrence's data
path, since ``current`` is held through its clock gate.

Memories
--------

Six ``sram_256x128`` wrappers around the kit's ``fakeram_256x128`` (16.72 x 84 um, pins on one long edge
on M4, M1 to M4 blocked, typical timing view only): four list SRAMs and two result SRAMs. List buffer b
keeps record bits 127:0 in ``u_list_buf.buffer[b].u_list_lo`` and bits 255:128 in
``u_list_buf.buffer[b].u_list_hi``, at the record's index. The tiles are ``tile[t].u_tile``.
Read data is valid only in the cycle after a read with ``ce_in`` high and is captured there. A write and a
read of one SRAM never share a cycle, because each buffer is either filling or in use. The kit's
simulation model ORs a write into the old word, so the testbench and sign-off use the project's own model
(``sim/fakeram_256x128.v``). Power and drop analysis count 3.0 mW for each SRAM at one access per cycle
at 1.2 GHz (2.5 pJ per access).

Each wrapper clocks its macro through a clock gate of its own, so an SRAM is clocked only in cycles
with an access.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - gate pin
     - connection
   * - clock
     - ``core_clk``
   * - enable
     - the wrapper's chip enable, which is also the macro's ``ce_in``
   * - test enable
     - ``scan_en``
   * - gated clock
     - the macro's clock pin

A list buffer's chip enable is the OR of two registers, its write enable and its read enable. A
result buffer's is the OR of its write enable register and the result output's read request, which
is a few gates on registers and must still meet the gate's setup at the slow corner.

While the clock is stopped the macro's output holds the last word that it read. Without the gate
the simulation model gave X in those cycles. Neither value may be used, and none is: read data is
still captured only in the cycle after a read, as before.

The SRAM's inputs need 50 ps of hold in its timing view, so its clock pin stands about 50 ps ahead of
the mean arrival at the registers that drive it. The gate takes the place of the buffer that clocked
the SRAM early in earlier releases (section Clocks).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - clock
     - functional
     - scan shift
     - reaches
   * - ``core_clk``
     - 1.2 GHz (0.833 ns)
     - 100 MHz
     - the top's logic, the SRAMs and every tile's clock pin
   * - ``apb_clk``
     - 100 MHz
     - 100 MHz
     - ``apb_regs`` and the APB side of its synchronizers

In functional mode ``core_clk`` can run at any frequency from 400 MHz to 1.2 GHz, with ``apb_clk`` at up
to 100 MHz, and every latency given in cycles holds over that range.

The two clocks are asynchronous. The top's clock tree balances its own flops against the tiles' internal
latency taken from their timing views, and the SRAM clock pins hang on the register tree, not on a macro
tree of their own. Each SRAM's clock gate is hung higher up its branch, so that the SRAM is clocked
about 50 ps ahead of the registers' mean (section Memories). Setup uncertainty is 30 ps and hold
uncertainty 8 ps in both modes, with 5% on-chip variation. Timing is closed at the slow corner (SS,
0.63 V, 100 C) for setup and at the slow and fast corners for hold.

Clock gates
~~~~~~~~~~~

Registers that load only in some cycles are clocked through clock gates, each behind the project's
wrapper (``clock_gate``, the kit's ICGx1 in RVT, which the layout may size up), whose test enable is
``scan_en``. A gate's enable
must meet its setup at the slow corner within one cycle, so it is a register, or a small function of
registers. The gates of the RTL are listed below, and the tile's data gates in section Contribution
gating.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - unit
     - registers behind a gate
     - loaded when
   * - splat input
     - the list buffer's write data
     - a beat is taken
   * - feeder
     - the record read from the list buffer
     - in the cycle after its read
   * - feeder
     - ``rec_data``, the broadcast's data
     - on the beats of a slot that carries a record, not a null record or nothing
   * - channel stage
     - ``rec_data_out``, the broadcast's data to the eastern columns
     - on a valid beat
   * - list and result buffers
     - each SRAM macro
     - in a cycle with an access (section Memories)
   * - result collector
     - each tile's capture registers
     - on the tile's granted valid result
   * - result collector
     - the selected result, then the result buffer's write data
     - on a taken result, then one cycle later
   * - result output
     - the output beat's data and the two queued beats behind it
     - as each is loaded
   * - APB block
     - the held ``BIN_COUNT``
     - in reset, and whenever ``BIN_COUNT`` is not held (section Crossings)
   * - tile
     - the record latch, the delay line, the result stage, the T read, the T and weight products
       and each bank's and slot's accumulators
     - sections Tile pipeline and Contribution gating

The held broadcast keeps the long wires across the array still between records: in a slot without
a record ``rec_data`` keeps the last beat of the record before, and the tiles ignore it, since they
read data only on a valid beat of a record that is not null. Because the channel stage forwards
every valid beat, a null record's beats pass as the feeder held them.

Synthesis of the tile also clocks every register with a load enable through a gate of its own
(the kit's ICGx1 in RVT) wherever enough bits share the enable to pay for one, and the floorplan joins
each such gate's test enable to ``scan_en``. The top's synthesis infers no gates. The layout puts
each gate at its registers before the clock tree is built and clones a gate whose registers spread
far, at both levels (the floorplan and power plan, section Clock gates).

Crossings
~~~~~~~~~

Each crossing, and each reset from its pin to its first synchronizer stage, is bounded by a maximum delay
of one ``core_clk`` period, 0.833 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - signal
     - direction
     - scheme
   * - ``ENABLE``
     - APB to core
     - level, ``sync_2ff``
   * - core in reset
     - core to APB
     - level, ``sync_2ff``
   * - ``STATUS`` bits
     - core to APB
     - levels, one ``sync_2ff`` each
   * - ``BIN_COUNT``
     - core to APB
     - 16-bit Gray counter, one ``sync_2ff`` per bit
   * - ``LIST_OVERFLOW``
     - core to APB
     - toggle, one flip per overflowed bin, ``sync_2ff``

An overflowed bin holds at least 257 records, so toggle edges are at least 257 core cycles apart and
BIN_COUNT steps at least 256 core cycles apart, well beyond two ``apb_clk`` cycles. The core-side toggle
is not reset. The APB side loads its reference from the synchronizer output while its own domain or the
core is in reset and for two ``apb_clk`` cycles after the core leaves reset, and holds ``BIN_COUNT`` over
the same cycles, so a reset of either domain alone sets no false error and shows no torn count.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are asynchronous at the pins and active low. Each passes a three-stage
synchronizer of plain flops in its own domain, because no scan flop of the kit has an asynchronous reset.
``reset_pipe`` then gives registered copies to each region of the top and to each tile's ``rst_n``. Every
reset acts synchronously, so both clocks must run while either reset is asserted. Only control state is
reset. Datapath registers are qualified by valid bits. The enable of every clock gate over reset registers
includes its domain's synchronized reset, so that reset values load.

The minimum assertion of ``core_rst_n`` is 64 ``core_clk`` cycles and 4 ``apb_clk`` cycles, whichever is
longer, which is 53.3 ns at 1.2 GHz. It covers the synchronizer, the reset pipeline, the 30-cycle tile
pipeline and the two ``apb_clk`` cycles that the APB side needs to see the core in reset. The minimum
assertion of ``apb_rst_n`` is 4 ``apb_clk`` cycles. Latencies at the ports are in the interface
description.

Test
----

Every flop is a scan flop. Chains stay within one clock domain, so no lockup latch is needed. The tile
has four chains. The top has 17: chains 0 to 15 on ``core_clk`` each pass through two tile chains and a
share of the top's own flops, and chain 16 holds the APB domain. No chain exceeds 2,500 flops. In shift
mode ``scan_en`` is held at 1 and both clocks run at 100 MHz. Every clock gate, the SRAMs' included,
has its test enable on ``scan_en`` and is open in shift mode (section Clock gates).

Compact part
------------

Haro-RAST C is the rasterizer of a cost-reduced headset SoC, which builds its list memories from the
kit's ``fakeram7`` set and gives the macro a narrower slot. It is built from the same commit as the
standard part, as the block ``haro_rast_c``. Each of its two list buffers is one
``fakeram7_256x256``, which holds 256 records of 256 bits, in place of two ``fakeram_256x128``. The
standard part stays as release 2.4 built it, and building one part never overwrites the other's
database.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - standard part
     - compact part
   * - list buffer
     - ``rtl/list_buf.sv``
     - ``rtl/compact/list_buf.sv``
   * - SRAMs of list buffer b
     - ``u_list_buf.buffer[b].u_list_lo`` (record bits 127:0) and ``u_list_hi`` (bits 255:128), each
       an ``sram_256x128`` around a ``fakeram_256x128`` of 16.72 x 84 um
     - ``u_list_buf.buffer[b].u_list``, an ``sram_256x256`` (``rtl/sram_256x256.sv``) around a
       ``fakeram7_256x256`` of 33.25 x 84 um, with the whole record at its index
   * - SRAM macros in the top
     - six
     - four
   * - drop and power analysis, per list SRAM at one access per cycle
     - 3.0 mW
     - 6.0 mW
   * - design file
     - ``designs/haro_rast.json``
     - ``designs/haro_rast_c.json``
   * - block and sign-off configuration
     - ``haro_rast``, ``haro_rast_1200``
     - ``haro_rast_c``, ``haro_rast_c_1200``
   * - die
     - 354.94 x 238.68 um
     - 330.59 x 238.68 um (the floorplan and power plan, section Compact part)

The design file picks the part. It lists ``rtl/compact/list_buf.sv`` and ``rtl/sram_256x256.sv`` in
place of ``rtl/list_buf.sv``, names both SRAM masters and the part's own constraints, and every other
source is the standard part's.

Everything else is the standard part's. The top module is still ``haro_rast``, because the SoC's
testbench and the project's testbench instantiate it by that name. The ports keep their names,
directions, widths, order and edges, the registers are unchanged, and ``ID.REVISION`` reads 0x23 in
both parts, since no register or port differs. The formats, the arithmetic, the pixel groups, the
tile (``rast_tile``, the same macro in both parts), the result buffers (two ``sram_256x128``,
``u_res_collect.buffer[b].u_result``), the clocks, clock gates, crossings, resets and scan follow the
sections above. The list buffer keeps its ports and its one-cycle read, so every result leaves the
compact part with the same value and in the same cycle as from the standard part.

Both parts' views carry the cell name ``haro_rast`` and the same ports, so a Liberty file or netlist
of one part links without a message in place of the other's. You tell the hand-off views apart by
their names (``haro_rast_c.*`` for the compact part) and their sha256, which the integration notes
list. Software tells the parts apart by the SoC's own ID, not by ``ID.REVISION``.

List buffer
~~~~~~~~~~~

Each list buffer shares its SRAM's single port between the filling side and the reading side, as in
the standard part. The chip enable is the OR of the buffer's write enable and read enable, both
registers, and the address is the write address while the buffer fills and the read address
otherwise. A write stores the whole record at its index, and a read returns it in the next cycle.
A buffer is either filling or in use, so its SRAM is never read and written in one cycle.

The wrapper ``sram_256x256`` has the ports of ``sram_256x128`` with 256-bit data. It clocks its
macro through the project's clock gate, connected as the table in section Memories gives. The gate's
clock is ``core_clk``, its enable is the wrapper's chip enable, which is also the macro's ``ce_in``,
and its test enable is ``scan_en``. The macro is therefore clocked only in cycles with an access,
and on every edge in shift mode. Read data are valid only in the cycle after a read and are captured
there.

The macro's timing view is typical only, like the 128-bit macro's, so the constraints of both parts
derate every SRAM alike, whatever its master, and its clock pin stands about 50 ps ahead of the
registers (section Clocks). A 256-bit access costs about two 128-bit ones, so power and drop analysis
count 6.0 mW for each 256x256 macro at one access per cycle. The macro's own power view gives it the
128-bit macro's energy per access and leakage, so the compact part's power table (``make
power-table-haro_rast_c``) gives sign-off's figure and, beside it, one with the list macros' view
power and leakage doubled.

Simulation model of the list SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's simulation model of ``fakeram7_256x256`` ORs a write into the old word and drives X on
every edge without ``ce_in``, as the 128-bit macro's model does. The testbench and sign-off therefore
use the project's own model, ``sim/fakeram7_256x256.v``, written from the kit's views. It acts only
on a rising clock edge.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - inputs at the edge
     - array afterwards
     - ``rd_out`` afterwards
   * - ``ce_in`` high, ``we_in`` low
     - unchanged
     - the addressed word
   * - ``ce_in`` high, ``we_in`` high
     - the addressed word replaced by ``wd_in``
     - the addressed word as it was before the write
   * - ``ce_in`` low
     - unchanged
     - unchanged
   * - ``ce_in`` unknown
     - every word unknown
     - unknown
   * - ``ce_in`` high, ``addr_in`` or ``we_in`` unknown
     - every word unknown
     - the old word at a known address, unknown at an unknown one

An edge without an access keeps the last word read, as a stopped clock does, so read data never
change without an access. Neither that word nor the old word that a write returns is used, because
the RTL captures read data only in the cycle after a read. A word that was never written reads
unknown.

``make sram-model`` runs the model's own testbench, ``tb/models/fakeram7_256x256_tb.sv``, which
checks every access against the words that the array must hold. It reads back to back after writes,
checks that read data hold on edges without an access and while the clock is stopped, writes and
reads every address in a shuffled order, and runs 2,000 random steps of writes, reads and idle edges.
Half of those writes set data bits only where the old word's are clear, so that a model that merges
a write into the old word fails. The test ends with an unknown address, write enable and enable,
after each of which every word must read unknown. It stops at the first fault and prints its cause.
``make test-sram-model`` runs the same test on three bad copies of the model, each made by a script
in ``tests/cases``, and passes only if each copy fails for its own reason alone.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - case
     - change to the model
     - the test fails on
   * - ``stray_write``
     - a write also stores its word at the address with bit 6 inverted
     - a write to one address also changed another
   * - ``read_without_access``
     - an edge with ``ce_in`` low reads the addressed word
     - read data changed without a read
   * - ``late_output``
     - read data pass a register behind the array
     - read data one cycle late
