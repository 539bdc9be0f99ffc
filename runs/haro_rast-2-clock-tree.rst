Top, clock tree and its repair
==============================

The top's tree was built from the ``core_clk`` pin at the south edge below the array's centre with
the tile's cells and settings: a BUFx16f root, BUFx8 and BUFx12f levels, all LVT, a skew bound of
20 ps and a slew aim of 38 ps. The tiles' clock pins carry about 150 ps of internal latency in their
slow view, and the tree builder clocks their pins that much ahead of the top's registers.

SRAM clock pins
---------------

The plan takes the SRAMs' clock pins off the tree while it is built and hangs them on the register
tree afterwards. Hung on the nearest leaf that drives registers, two SRAMs came under the splat
input's clock gate and one under the collector's: they would have been clocked only when those
gates opened. On leaves of the ungated tree alone, the nearest leaves were 40 to 172 um from the
SRAMs' clock pins, because the registers beside the SRAMs are all gated.

This tree builder does not put the SRAMs on the tiles' early tree: their views give them no
internal latency, and it balances their clock pins with the registers, each on a leaf of its own.
Each SRAM is then moved two levels up its own branch, through a copy of its leaf buffer, so that it
clocks about 50 ps ahead of the registers that write it. That covers the 50 ps of hold that the
SRAMs want on every input. Hold repair after the tree, placement estimates, hold margin 10 ps:

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - SRAM latency, slow corner
     - hold buffers
     - setup after repair, slow corner
   * - off the tree, hung on the nearest ungated leaf
     - 267 to 409 ps
     - 1,510
     - 74.3 ps
   * - off the tree, hung one level higher
     - 237 to 387 ps
     - 1,495
     - 99.1 ps
   * - left to the tree builder
     - 366 to 386 ps
     - 1,769
     - 78.8 ps
   * - left to the tree builder, then two levels up
     - 311 to 355 ps
     - 776
     - 102.3 ps

The registers' mean latency in these trees was 336 to 371 ps at the slow corner.

Repair moved the tree
---------------------

Setup repair after the tree moves cells off sagging supply rails and along late paths. It moved a
clock buffer in the channel between the first two tile columns 43 um south, and the worst slew at a
pin of the tree rose from 68.8 to 102.9 ps; legalizing the hold buffers then took it to 127.4 ps.
The repair had also rebuilt two OR2 gates of the collector's clock-gate enable in a channel, and
clearing the channels moved them 58 um to the channel's end::

    Channels: remap11063 (OR2x2_ASAP7_75t_R) moved from (251.53, 73.17) to (251.53, 14.67)
    Slack after C clear at slow: setup -15.2 ps, TNS -29.4 ps, hold 32.8 ps

The tree's buffers are now held in place once it stands, and when clearing the channels moves a
cell, a second repair that only sizes, buffers and swaps pins wins the slack back.

.. list-table::
   :header-rows: 1

   * - figure, after the tree stage
     - before
     - after
   * - setup, slow corner
     - -18.2 ps
     - 91.9 ps
   * - hold, fast corner
     - -13.8 ps
     - 10.3 ps
   * - worst slew at a tree pin, slow corner
     - 127.4 ps
     - 68.8 ps

The figures come from the router's placement estimates. The stage's current figures are in run
haro_rast-3.
