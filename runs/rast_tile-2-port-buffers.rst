Tile, buffers on every port
===========================

The first routed layout failed sign-off's electrical check, because four ports met logic
directly (rec_valid and three scan outputs, which the last flop of each chain drives). The
clock-tree stage now starts with ``buffer_ports`` on inputs and outputs (BUFx2, RVT), which
put 85 buffers on inputs and 104 on outputs, followed by a detailed placement. scan_en is
under case analysis and keeps the buffer tree that placement built for it.

Sign-off's electrical check passed afterwards, and timing stayed met::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    figures: period_ns=1 setup_slack_ns=0.050689 hold_slack_ns=0.006368

The whole run then failed on the layout in the IR drop alone::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.4531 % (at most 1), 10.2 mV at clkbuf_leaf_14_core_clk (5.292, 54.27)
            fail drop/VSS: 1.4456 % (at most 1), 10.1 mV at _26541_ (12.771, 54)

Both worst points lie in the middle of the M6 band (35.3 to 70.6 um), which carries no M6
strap, so the band's cells are fed only along the M5 straps. Record 4 follows this up. The
other failures (gate simulation on an assertion in the feeder, control mutants at 65%
against 70%, and the missing row of runs/signoff.csv) are not the layout's.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - electrical
     - fail, 4 ports
     - pass
   * - setup, slow corner (sign-off)
     - 50.8 ps
     - 50.7 ps
   * - hold, fast corner (sign-off)
     - 8.5 ps
     - 6.4 ps
   * - cell area (sign-off)
     - 3193 um2
     - 3188 um2
