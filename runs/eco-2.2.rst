Top, release 2.2: ACCESS_ERROR and REVISION in metal alone
==========================================================

Release 2.2 adds ``ID.REVISION`` (0x22) and ``ERROR.ACCESS_ERROR`` to the APB registers and is the
first change made on release 2.1's spare cells. The SoC takes it as a metal-only change of the macro,
so the change was made by a scripted stage on release 2.1's routed, recovered final top: the
database that release 2.1's sign-off judged. The tile is not touched. The figures below come from
``make eco`` and ``make signoff-eco`` in the working build on the commit that added this record, and
the release run on a clean checkout is recorded in ``runs/release-2.2.rst``.

The patch
---------

``eco/release-2.2.patch`` holds the RTL change in ``rtl/apb_regs.sv``, the checks of the main
testbench and the short-list rate bench's expectation of the new ID. ``make eco-repo`` applies it to a
copy of the repository in ``build/eco/repo``, so release 2.1's RTL, constraints and layout scripts stay
as they are. The RTL reads both new fields through the read multiplexer's own priority, as the ID and
ERROR words, and keeps the new register on the ungated ``apb_clk``.

The comparison
--------------

The stage synthesizes the patched RTL and compares it with the netlist of release 2.1's final top
(``scripts/eco_cones.py --metal-only``). Both are simulated on the same 4,096 random values of every
register, macro and port output. The scan pins, the spares and the scan outputs, which the chains
rewire, are left out. One endpoint is new, a register, and three output ports differ::

    eco_cones: 4402 endpoints in both; 3 differ; the others are equal on 4096 random patterns, and sign-off's equivalence check proves them
    eco_cones: changed: port apb_prdata[13] None: old driver net net7457, cut at output12636/A, new function of 2 nets (_04302_)
    eco_cones: changed: port apb_prdata[1] None: old driver net net7517, cut at output12640/A, new function of 3 nets (_04292_, u_apb_regs.access_error_q)
    eco_cones: changed: port apb_prdata[9] None: old driver net net7463, cut at output12652/A, new function of 2 nets (_04302_)
    eco_cones: new register u_apb_regs.access_error_q (DFFHQNx1_ASAP7_75t_R): D cone of 4 cells over 8 nets, as a table on every leaf value, clocked like u_apb_regs.error_q

Each changed port keeps its old read path. The net ahead of its output buffer stays as an input of
the new logic, which adds the ID select (``_04302_``, the inverted select of ``ID``, of release 2.1's
read multiplexer) or the ERROR select and the new bit. Each such function was found on the random
patterns and then written as a truth table over every value of the leaves behind its inputs, where
the combinations that no leaf value gives are left free. The new register's D input is cut where
its nets equal nets of the layout, which gives eight inputs: the APB select, enable and write after
their port buffers, the ERROR select, the registered PSLVERR and its inverse, the APB reset and its
inverse, and ``apb_pwdata[1]``.

The fit onto the spares
-----------------------

Synthesis maps the change onto the spare kinds for the fewest cells: sixteen, seven of them
inverters. The change's pins lie around (64.5, 3.1) um, and the cluster ``apb_0_0`` at about
(34, 34) um is the only one within the fit's reach of 80 um (61.4 um; the next, ``feeder_0_0``, is at
100.0 um). Its fifteen gates cannot hold that mapping, whatever ties do: only twelve of them can
invert. The fit therefore keeps the mapping of the read data and of the chain's inverter and builds
the new register's D input again by exact synthesis on the six gates that the cluster then has left::

    spare_fit: cells left for out_3: 1 AO22, 1 AOI22, 1 NOR2, 1 OAI21, 1 OAI22, 1 XOR2
    spare_fit: load budgets of the layout nets: in_11 2, in_3 0, complement:in_3 1, in_10 2, in_9 1, complement:in_9 1, in_8 2, in_7 2, in_6 1, complement:in_6 2
    spare_fit: exact synthesis with 6 gates: sat after 88 s
    spare_fit: 14 gates and 1 flops on cluster apb_0_0, 1 of its gates left free

Each net of the layout may take one new load where a register or a gate of drive 1 drives it, and
two behind a port or a stronger cell, less the loads that the kept mapping gives it. The inverse of a
net, where the layout has one, is offered as a source of its own, so the exact synthesis can read the
ERROR select, the registered PSLVERR and the APB reset in either polarity. The solver runs from
twelve seeds at once, and the answer of the first seed in turn (22) is taken once every earlier one
has ended, so that a build repeats exactly: two fits of the same plan wrote the same cells.

An inverter made of a NOR2 has its second input on the cluster's low tie, and a gate whose function
needs fewer inputs takes one net on two pins. The cluster's high tie stays unused, since release 2.1
left its output open and a net on it would add the tie to the netlist. ``make test-eco-fit`` reads
``REVISION`` as 0xFF, which changes eight read-data bits, and shows the fit stopping with "the nearby
spares cannot hold this change".

.. list-table:: Spares used, from ``build/haro_rast_eco/spares_used.csv``
   :header-rows: 1

   * - spare
     - cell
     - use
   * - ``spare_apb_0_0_flop_1``
     - SDFHx1
     - ``u_apb_regs.access_error_q``, on ``clknet_leaf_0_apb_clk``, in the APB chain after
       ``u_apb_regs.error_q``
   * - ``spare_apb_0_0_inv_x4_0``
     - INVx4
     - the new flop's QN inverted, into ``u_apb_regs.core_settled_q``'s SI and the read data
   * - ``spare_apb_0_0_buf_0``
     - BUFx2
     - buffer of ``apb_pwdata[1]``, which release 2.1 left unread
   * - ``spare_apb_0_0_inv_0``, ``_inv_1``, ``_nand2_0``, ``_nand2_1``
     - INVx1, NAND2x1
     - ``apb_prdata[9]`` and ``[13]``: the old net ORed with the ID select
   * - ``spare_apb_0_0_aoi21_0``, ``_nor2_0``
     - AOI21x1, NOR2x1 as an inverter
     - ``apb_prdata[1]``: the old net ORed with the ERROR select and the new bit
   * - ``spare_apb_0_0_aoi22_0``, ``_xor2_0``, ``_oai21_0``, ``_nor2_1``, ``_oai22_0``, ``_mux_0``
     - AOI22x1, XOR2x2, OAI21x1, NOR2x1, OAI22x1, AO22x1
     - the new register's D input, the AO22 last

The stage's log gives each spare with its function, its nets and its place. ``make spares`` lists the
spares of release 2.2's top as ``haro_rast_eco``: 280 in all, 15 of them used.

The stage
---------

``flow/haro_rast/eco_spares.tcl`` takes the spares that the fit chose, checks that each is still free,
and moves their inputs from the ties to the change's nets. The head pin of each changed port's output
buffer moves to the new net. The new flop takes ``u_apb_regs.error_q``'s clock leaf and SE net, its
SI from that flop's QN, and the change's inverter of its QN drives the SI that ``error_q`` drove, so
the APB chain holds 80 flops and stays inverting (R22-3). The touched nets lose their wires.

``flow/haro_rast/eco_route.tcl`` then routes them in a copy of the design read from DEF, in which
every other net is special with its wires as special wires, so that the router can move none of
them. The changed nets climb to the M5 of the ``apb_pwdata[1]`` pin, so they are routed on M2 to M5
with twice the width and spacing, because they run some 60 um between the APB block and the cluster.
Their wiring is taken back into release 2.1's design by ``scripts/def_splice.py``::

    ECO route: 33 changed nets
    ECO route: 30 changed nets at twice the spacing
    ECO route: detailed route left 0 violations
    ECO route: shapes of the changed nets by layer: M2 147 M5 52 M4 124 M3 172 M4/M5 101 M3/M4 119 M2/M3 156 M1/M2 120

The final stage of the release flow places no fill, since no cell moved, and its checks pass::

    Final checks: 0 routing violations, 0 wiring faults, 11504 of 11504 taps kept

What failed on the way
----------------------

- The first trials put the cells on the nearest spare of each kind, which spread them over three
  clusters. Nets of 65 to 100 um driven by the spares' small gates reached 190 ps of slew at SS
  against 160 ps, and a weak register output read 168 ps. Wide spacing alone took about 10% off.
  The fit now keeps the change on one cluster.
- A net on the cluster's high tie made sign-off's frozen check count one cell added, since the tie
  had no connection in release 2.1's netlist. The high ties are no longer used.
- With two new loads on ``_04292_``, the ERROR select behind an INVx1 that already drives five,
  sign-off read 168.5 ps at SS. The load budgets took the second load off, and the worst slew of the
  change is now 156.0 ps at that net's first new load (sign-off's electrical check alone on this
  layout). Its margin of 4 ps is the smallest of the change.
- The chain's inverter was first a NOR2 with a tied input, which the scan checks do not trace as an
  inverter. It is now the cluster's INVx4, which also drives the 60 um to the next chain flop.
- The design read back from DEF lists its supply pins ahead of the signals, which the pin check's
  order comparison took for a moved pin. That comparison now reads the signal pins alone.
