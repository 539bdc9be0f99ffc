Top, DRC windows at the pin column contacts
===========================================

The top's final stage counts apart six M4 spacing faults that the router's own check reports beside
``res_data[32]`` and ``res_data[33]`` of tiles 2, 3 and 7, between the top's wire on the pin and the
obstruction of the tile abstract's pin column (run record "Top, transition limits, port skew and
margins", section "Pins in the tile's abstract"). Sign-off's routing check passes them. Its DRC runs
the kit's deck on a sample of the top's windows, drawn by ``--seed``, so a fault place is judged
only where a drawn window holds it. This record tells which windows of two draws held each place,
and which markers the deck left near it.

Draws
-----

Both draws ran on the GDS of release 1.0. The release run's log gives::

    PASS  drc          3 of 3 items passed, 883 s
            note: the deck ran on 173 of the die's 864 windows; --seed draws others
            note: 62583 markers lie in 16 rules that stock blocks break too, and are not judged

and the second draw's::

    PASS  drc          3 of 3 items passed, 777 s
            note: the deck ran on 173 of the die's 864 windows; --seed draws others
            note: 67843 markers lie in 16 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - draw
     - how it was made
   * - 1
     - the release run of release 1.0, seed 1, in its build folder's ``signoff/haro_rast/drc``
   * - 2
     - ``signoff run signoff/haro_rast.toml --only drc --seed 2`` on the same checkout and build folder,
       with an ``--out`` folder of its own (``probe-drc-top-2`` in that build folder)

Method
------

``scripts/drc_places.py`` takes the places from the final stage's log lines ``Pin column contact:
NET on PIN at X Y um`` and the box of each from the router's DRC report (0.084 x 0.024 um on M4). It
reads the M4 layer (GDS 40/0) of every window file that a draw left and of the full GDS. A window
holds a place when its M4 shapes within 0.3 um of the place's box, merged, equal those of the full
GDS there. The script then lists every marker of the draw's ``violations.txt`` within 1 um of the
box. It was run on the two folders of the release run's build folder, with the release run's GDS::

    make drc-places DRC_DRAWS="RELEASE/signoff/haro_rast/drc RELEASE/probe-drc-top-2/drc"

where ``RELEASE`` is that build folder.

The full GDS was ``build/haro_rast/final.gds`` as rebuilt from the release's checkout. It equals the
release's GDS, which both draws judged, in every GDS record except the dates of the library and of
its 355 cells.

Result
------

.. list-table::
   :header-rows: 1

   * - place (um)
     - pin
     - draw 1 window
     - draw 2 window
     - markers within 1 um
     - nearest marker (um)
   * - 182.436, 51.576
     - ``tile[2].u_tile/res_data[32]``
     - 78
     - 76
     - 17 (V5.M6.AUX.2 11, M5.S.5 4, M4.S.5 2)
     - 0.168
   * - 182.436, 51.672
     - ``tile[2].u_tile/res_data[33]``
     - 78
     - 76
     - 16 (V5.M6.AUX.2 10, M5.S.5 4, M4.S.5 2)
     - 0.177
   * - 182.436, 167.400
     - ``tile[3].u_tile/res_data[32]``
     - 117
     - none
     - 17 (V5.M6.AUX.2 17) in draw 1, 0 in draw 2
     - 0.181
   * - 182.436, 167.496
     - ``tile[3].u_tile/res_data[33]``
     - 117
     - none
     - 17 (V5.M6.AUX.2 17) in draw 1, 0 in draw 2
     - 0.154
   * - 306.852, 167.400
     - ``tile[7].u_tile/res_data[32]``
     - 47
     - 46
     - 10 (V5.M6.AUX.2 8, M5.S.5 2)
     - 0.283
   * - 306.852, 167.496
     - ``tile[7].u_tile/res_data[33]``
     - 47
     - 46
     - 10 (V5.M6.AUX.2 8, M5.S.5 2)
     - 0.200

The release run judged all six places, and the second draw judged the four at tiles 2 and 7. Where
both draws held a place, they left the same markers near it. No marker of any rule touches a place.
The nearest lie 0.15 um to 0.28 um away, and the nearest M4 marker is an M4.S.5 at (182.674, 52.536),
0.85 um above the place of ``tile[2].u_tile/res_data[33]``. Every marker of both draws lies in one of
the 16 rules that the runs' notes count as broken by stock blocks too, and sign-off judged none
(``drc_violations`` 0). Lines from the script::

    drc_places: RELEASE/signoff/haro_rast/drc: window 117 holds _02268_ on tile\[3\].u_tile/res_data[33]
    drc_places: RELEASE/signoff/haro_rast/drc:   marker V5.M6.AUX.2 (182.6400, 167.6160) - (182.6640, 167.6480), 0.154 um away
    drc_places: RELEASE/probe-drc-top-2/drc: _02268_ on tile\[3\].u_tile/res_data[33]: held by window none; 0 markers within 1.0 um
    drc_places: PASS 6 of 6 places held by a window of 2 draws

Window 64 of each draw reaches the places of tile 7, but its M4 shapes there differ from the full
GDS's, so it is not counted as holding them. The window numbers are the file names that each draw
left (``window78.gds``), so the same number in two draws does not name the same part of the die.
Run on the second draw alone, the script fails on the two places of tile 3.

Release 1.1
-----------

The ECO of release 1.1 left the six places as they were: the final stage of the changed top reports
the same six contacts, at the same coordinates. The router routed one of their nets again
(``_02268_``, at tile 3), because it repairs the faults that its own check reports. The ``--record``
sign-off run of release 1.1's top, whose DRC draws with seed 1, held all six places in windows 78, 117
and 47 of its own GDS, with the same markers near them as draw 1 and none at a place::

    make drc-places DRC_DRAWS=build/eco/build/signoff/haro_rast_eco/drc \
        DRC_PLACES_GDS=build/haro_rast_eco/final.gds DRC_PLACES_LOG=build/haro_rast_eco/logs/9_final.log \
        DRC_PLACES_REPORT=build/haro_rast_eco/reports/final_drc.rpt DRC_PLACES_OUT=build/drc-places-eco
    drc_places: PASS 6 of 6 places held by a window of 1 draws

No further draw was needed, since every place lay in a judged window of draw 1, and no marker at a
place called for a fix in the tile's pin access.

Limits
------

The script reads the window files and the marker list that the sign-off command left, not the
command's own steps. It shows that a window's GDS held the place's M4 as the full GDS has it. It
does not show which part of a window the deck's markers were kept from. Only M4 drawing shapes are
compared. The vias above and below and the other layers at a place are not, and the window files
carry no pin shapes (40/251), which are left out of the comparison too. A rule that looks further
than 0.3 um from the place is not covered by the criterion.

``make test-drc-places`` checks that the script fails on bad inputs. It copies one window of the
first draw that reaches no place, with that draw's marker list, into a draw of its own, and also
names a folder that does not exist. The script must fail on each, on an unheld place and on the
missing folder::

    Case far_window: window 0 alone, expecting FAIL held by no window
    Case far_window: failed as expected
    Case missing_draw: expecting FAIL missing draw folder
    Case missing_draw: failed as expected

Not run here: sign-off itself, and DRC on the windows that neither draw took.
