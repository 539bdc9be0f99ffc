Top, first sign-off runs
========================

The whole sign-off configuration ran three times on the routed top, after the Vt recovery of run
haro_rast-4, with the tile's sign-off run passing on the same tile layout. Each run took about 16 minutes at eight jobs, most of it in drc and
mutants, and under 10 GB.

First run
---------

Seven checks failed::

    FAIL  structure    fail constant_output: 11 constant outputs not listed under [[allow]] ...: apb_prdata[16], ...
                       fail unread_input: 31 unread inputs not listed under [[allow]] ...: apb_pwdata[10], ...
    FAIL  crossings    fail unlisted/func: 25 crossings with no [[crossing]] entry: u_apb_regs.enable_q (apb_clk) to ...
    FAIL  equiv        fail macros: 16 of 1530 macro inputs differ from the synthesised netlist: tile[7].u_tile/scan_in[0], ...
    FAIL  rtl          fail macros: 16 of 1530 macro inputs differ from the RTL: ...
    FAIL  routing      fail rules/Lef58EolKeepOut/M4: 32 in .../routing/violations.txt: clknet_leaf_0_core_clk and inst:tile[1].u_tile at 67.476 193.872 um, ...
    FAIL  drc          fail rule/M6.W.2: 987 of 'Max. vertical width of M6 : 640nm' at (23.17, 80.38) ...
                       fail rule/V7.M7.EN.1: 155 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    ERROR record       runs/signoff.csv has no row for haro_rast

.. list-table::
   :header-rows: 1

   * - item
     - cause
     - fix
   * - constant outputs, unread inputs
     - register bits that the register map leaves out, which read 0 and ignore writes
     - listed under [[allow]] with that reason
   * - unlisted crossings
     - the five sources of the crossings that the specification lists, each into its own ``sync_2ff``
     - one [[crossing]] entry for them
   * - tile scan inputs
     - placement stitched the top's flops of each chain ahead of the tile's first chain input, which the
       RTL ties to the chain's input port
     - the top's flops now come after the tile's last chain, ahead of the output port, which is an
       inserted port
   * - end-of-line keep-out at two tile pins
     - the tile's abstract repeated its ``core_clk`` and ``rec_data[55]`` pins as obstructions of the same
       shape, where its own wire covers them
     - the tile's abstract step drops obstructions that lie within a pin of their layer
   * - M6 width and V7 enclosure
     - the stacked vias from the M5 straps to the M8 straps filled the whole 1.6 um width of M8, so their
       M6 landings stood 1.5 um tall, and their V7 rows ran past the M7 landing that V6 gives
     - two rows of cuts in those stacks
   * - record
     - no row in runs/signoff.csv
     - the last run is made with ``--record``

Second run
----------

All of these passed, and one new item failed::

    FAIL  structure    fail drivers: 16 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[10], ...

Moving an output port onto the last flop's net had left the tile's chain output on a net that
still carried the port's name, which the netlist then writes as the port itself, beside an
``assign`` from the new net. The stitch now renames such a net.

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - first run
     - second run
   * - setup, slow corner
     - 6.9 ps
     - 25.9 ps
   * - hold, fast corner
     - 16.3 ps
     - 9.5 ps
   * - power
     - 109.47 mW
     - 109.54 mW
   * - cell area of the top's own cells
     - 2009 um2
     - 2059 um2

Between the two runs the Vt recovery's setup floor at the top went from 10 to 20 ps, since sign-off
had read 7 ps less setup than the router's extraction.

Third run
---------

The third run, with ``--record``, passed every check::

    SIGNOFF PASS haro_rast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - value
   * - setup, slow corner
     - 25.9 ps
   * - hold, fast corner
     - 9.5 ps
   * - clock latency, slow corner (the top's registers)
     - 316 ps mean
   * - clock skew (the top's registers)
     - 72.5 ps
   * - port register skew, slow corner
     - 48.5 ps (at most 50)
   * - register clock-pin slew, typical corner
     - 35.7 ps (at most 60)
   * - IR drop
     - 1.54% (at most 2%)
   * - power
     - 109.5 mW
   * - DRC markers judged
     - 0, on 173 of the 864 windows

The port register skew is within 1.5 ps of its limit: the channel stage's registers are clocked
49 ps after the mean arrival at the slow corner, and a tree that puts their leaf later would fail
the check.

Flat timing of both final netlists, with this run's parasitics for the top and the tile's own
sign-off parasitics for each tile (``make flat-MODE-CORNER``), found the worst paths inside the tiles:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - func, SS
     - 7.0 ps
     - 33.1 ps
   * - func, FF
     - 276.5 ps
     - 8.6 ps
   * - shift, SS
     - 539.9 ps
     - 33.1 ps
   * - shift, FF
     - 766.5 ps
     - 8.6 ps

The flat script first printed its slack in seconds, which its format rounded to 0.0; it now takes
the timer's slack in ps.
