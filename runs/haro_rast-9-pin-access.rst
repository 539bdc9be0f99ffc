Top, pin access without router faults
=====================================

On release 2.0's layouts the top's detailed routing left eight M4 spacing faults, one at
``rec_data[55]`` of every tile, and the routing and final stages counted them apart. This run
finds their cause in the tile's abstract, keeps the tile's own M4 away from its edge pins, and
routes the top with no fault. The counting apart is gone, so any router fault stops the top again.

Cause
-----

The tile's west pins are M4 stubs 84 nm long at a 96 nm pitch. ``rec_data[55]`` lies from y 36.000
to 36.024 um. The tile's router ran ``rec_data[52]`` on the track above it, from x 0.037 um eastward
at 36.048 to 36.072 um, and jogged on M5 down to its own pin. That wire is 24 nm from pin 55, which
the minimum spacing allows for two wires of minimum width.

The abstract merges the tile's shapes that lie closer than 0.48 um into one obstruction. That wire
and the wires above it became one obstruction 0.744 um tall, ``0.137 36.048 1.213 36.792``, which
joins the obstruction over the pin column, ``0 35.328 0.084 37.752``. The router splits such a
shape into its largest rectangles, and one of them, from x 0 to 1.213 um and from 36.048 um up, has
its lower edge 24 nm above pin 55 along the pin's whole length. A rectangle of that height is wide
metal to the kit's spacing table, which then asks for 72 nm from the top's wire on the pin. No route
to the pin can give it, so no round of the router moved the fault. Its marker is the 24 nm gap
above the pin, local (0, 36.024) to (0.084, 36.048) um.

Pin 51 has the same neighbour, ``rec_data[57]``'s wire one track above it at 36.336 um, but the
merged obstruction covers pin 51 and its neighbour alike. A rectangle that overlaps the pin asks for
no spacing, so only pin 55, just below the merged block's lower edge, was caught.

The cause was confirmed by checking release 2.0's final top again with the router's check alone,
each time with one edit of release 2.0's tile abstract:

.. list-table::
   :header-rows: 1

   * - tile abstract
     - router faults
   * - release 2.0's
     - 8, Metal Spacing on M4, one at ``rec_data[55]`` of each tile
   * - the pin column's obstruction left out
     - 0
   * - the pin column's obstruction cut open around pin 55
     - 32, end-of-line keep-out at the cut's corners
   * - the obstruction above the pin starting at 36.096 um, one track higher
     - 0
   * - the obstruction above the pin replaced by its three single-track wires
     - 0

Fix
---

The tile's floorplan now blocks M4 within the core margin, 1.08 um, at the west and east edges,
everywhere but on the pins. The blockage keeps 28 nm from each pin, clear of the end-of-line
keep-out's reach beside a wire, and is spaced as a wire of minimum width. The tile's router then
reaches each pin by a via on the pin, to M3 on the track 45 nm inside the west edge or 63 nm
inside the east edge for all but two pins, which go to M5. No tile M4 other than the pins lies
within the margin. The routing stage removes the blockage after its last check.

Two earlier builds of this run did not hold. The first left the blockage in the final DEF, and
sign-off's routing check of the tile read it as wide metal (66 spacing faults against it). The
second left each pin two tracks behind it, and the tile's router ended short wires 17 to 53 nm past
some pin ends. The abstract turned each into an obstruction whose corners lie within the end-of-line
keep-out of the pin. The top's router found no fault there, but sign-off's routing check of the top
found 16 markers, two at ``scan_out[2]`` of each tile, where the stub ran from 52.801 to 52.836 um.

The abstract's M4 obstructions within the margin are now the pin columns alone, for example
``0 35.328 0.084 37.752`` over the pins from ``rec_data[53]`` to ``rec_data[60]``.
``make check-tile-pins`` judges every new tile LEF before the top reads it. Every M4 obstruction
within the core margin of an edge must lie within the pins' depth, with its top and bottom on pin
edges. The new abstract passes with 8 obstructions judged. Release 2.0's abstract fails with 36
findings on 27 obstructions, and ``make test-check-tile-pins`` adds release 2.0's obstruction above
pin 55 to the new abstract and sees the check fail.

Removed with the counting apart: ``count_pin_column_contacts`` and its callers in the top's routing
and final stages, the case ``tests/cases/pin_column_contacts.tcl`` with its target
``test-pin-column-contacts``, and ``make drc-places`` with ``scripts/drc_places.py`` and its test,
which read the places of those faults from the final stage's log.

Faults before and after
-----------------------

Before, from the routing and final stages on release 2.0's layouts (both reports list the same
eight):

.. list-table::
   :header-rows: 1

   * - tile
     - net on ``rec_data[55]``
     - marker on M4 (um)
   * - 0
     - ``net4762``
     - (67.392, 51.960) to (67.476, 51.984)
   * - 1
     - ``net4758``
     - (67.392, 167.784) to (67.476, 167.808)
   * - 2
     - ``net11884``
     - (129.600, 51.960) to (129.684, 51.984)
   * - 3
     - ``net4763``
     - (129.600, 167.784) to (129.684, 167.808)
   * - 4
     - ``net5194``
     - (191.808, 51.960) to (191.892, 51.984)
   * - 5
     - ``net5192``
     - (191.808, 167.784) to (191.892, 167.808)
   * - 6
     - ``net9410``
     - (254.016, 51.960) to (254.100, 51.984)
   * - 7
     - ``net9654``
     - (254.016, 167.784) to (254.100, 167.808)

After, the routing and final reports of both levels are empty::

    Detailed route: 0 violations left by the router
    Detailed route after repair: 0 violations
    Final checks: 0 routing violations, 0 wiring faults, 11504 of 11504 taps kept

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0's layouts
     - this run
   * - top, faults left by detailed routing
     - 8
     - 0
   * - top, faults after the repair on extracted wires and a further pass
     - 8, counted apart
     - 0, no further pass
   * - top, faults in the final stage's check
     - 8, counted apart
     - 0
   * - tile, faults after routing and in the final stage
     - 0
     - 0
   * - tile abstract, M4 obstructions within 1.08 um of an edge
     - 27, 36 findings
     - 8, none
   * - tile, setup WNS at SS after recovery (flow)
     - +25.0 ps
     - +23.0 ps
   * - tile, worst hold at FF after recovery (flow)
     - +6.0 ps
     - +7.4 ps
   * - top, setup WNS at SS after recovery (flow)
     - +30.1 ps
     - +41.8 ps
   * - top, worst hold at FF after recovery (flow)
     - +11.2 ps
     - +12.2 ps
   * - top, cells after recovery
     - 17,681
     - 18,867
   * - top, worst clock-tree pin slew at SS after routing (flow)
     - 68.3 ps
     - 140.5 ps, a miss
   * - ``make check-pins``
     - pass
     - pass, outline and 513 pins equal to release 1.1's
   * - ``make BLOCK=rast_tile check-floorplan``
     - pass
     - pass, 61.9% placed

Sign-off ran on the final layouts of both levels with these commands, each into its own folder::

    signoff run signoff/rast_tile_1200.toml --only routing,lvs,drc -j 4 --out build/so-tile-pins
    signoff run signoff/haro_rast_1200.toml --only routing,lvs -j 4 --out build/so-top-pins
    signoff run signoff/haro_rast_1200.toml --only drc -j 4 --out build/so-top-pins-drc
    signoff run signoff/haro_rast_1200.toml --only slack,electrical,clocks -j 4 --out build/so-top-pins-timing
    signoff run signoff/rast_tile_1200.toml --only slack,electrical,clocks -j 4 --out build/so-tile-pins-timing

.. list-table::
   :header-rows: 1

   * - sign-off check
     - rast_tile_1200
     - haro_rast_1200
   * - routing
     - pass, 6 of 6 items
     - pass, 6 of 6 items
   * - LVS
     - pass, 7 of 7 items
     - pass, 7 of 7 items, the tiles traced to their pins
   * - DRC
     - pass, 36 of 66 windows, 22,624 markers of rules that stock blocks break not judged
     - pass, 173 of 864 windows, 70,798 markers of rules that stock blocks break not judged
   * - slack, electrical and clocks
     - pass, setup +28.6 ps, hold +7.4 ps
     - pass, setup +32.7 ps, hold +11.7 ps

Which DRC windows held the pin columns was not determined.

The flow's figures before are those of the build folder this run started from, a copy of release
2.0's layouts. The tile was routed again, so its wires, timing and views all changed, and the top
was built again from synthesis on the new views.

Misses and weaknesses
---------------------

The top's clock tree of the last build misses the 75 ps limit on the clock path. The tree builder
hung the four leaf buffers of the channel stage (``clkbuf_leaf_42`` to ``clkbuf_leaf_45``) on one
driver, ``clkbuf_7_2__f_core_clk`` at (246.9, 89.6) um, with leaves as far as (126.3, 85.9) um, and
``clkbuf_leaf_43_core_clk/A`` reads 140.5 ps after routing (167.1 ps after the tree). The
project's clock-tree slew check, on the parasitics of the timing run above, fails in the
functional mode at SS with 143.8 ps there and 6 pins over the limit
(``make clock-slew-haro_rast-func-SS``). The tile's passes at 42.9 ps. The other modes and corners
of that check were not run. The top of the earlier builds of this run, with the same top scripts
and the short stubs in the tile, read 70.8 ps after routing, and the copy of release 2.0 68.3 ps.
The tree is that sensitive to the tile's views. Its script was not changed here. The routing stage
reports the miss but does not stop on it.

The top holds 1,186 more cells than the build it replaced, mostly hold buffers from the routing
stage's hold repair. That difference was not traced further.

The pin check judges the tile's abstract only. A later change that routes the tile again without
the blockage, such as a metal-only fix, is caught there, before the top routes.

Not run
-------

Of sign-off's checks only routing, LVS, DRC, slack, electrical and clocks were run on the new
layouts. Its function, equivalence, power and drop checks, flat timing, the other own checks, the
hand-off and ``make signoff`` were not run, and they must be run again on these layouts because the
tile's routing and the top's build changed. The runs are rows rast_tile-9 and haro_rast-14 of
``runs/runs.csv``.
