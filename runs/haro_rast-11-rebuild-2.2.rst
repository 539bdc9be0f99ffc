The first build on this machine
==============================

Release 2.3 starts from the layouts of release 2.2's commit line, commit 4d43e4b, whose build makes
release 2.1's tile and top. That commit's scripts were built again here from synthesis, in an empty
build folder, tile first. The tile came out equal to release 2.1's. The top, however, was
synthesized from the working tree while release 2.2's register change was being written into the
RTL for release 2.3, so it is not release 2.1's top: its synthesized netlist differs from the one
that ``make releases`` later built from release 2.2's commit 96ce11c, which gave release 2.1's final
top DEF again (``9972ab7d...``, runs/release-rebuild.rst). On this new netlist the top stopped in its
clock tree stage on a fault of the stage's script, which release 2.1's netlist never reached. The
runs are rows rast_tile-11, haro_rast-26 and haro_rast-27 of ``runs/runs.csv``.

The tile
--------

The tile's final DEF equals that of release 2.1's release run by sha256 (``6d86336c...``), and its
sign-off at the release bars passed::

    SIGNOFF PASS rast_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup is +27.1 ps at SS and hold +7.9 ps at FF, as in release 2.1's record.

The top's clock tree stage
--------------------------

After the tree is built, the stage clears the channels between the tiles, and two capture gates of
the collector were moved out of a channel. Each clock gate that then stands over 40 um from its leaf
is hung on the nearest leaf of the ungated tree, and a leaf left without loads is removed. The stage
stopped there::

    Channels: u_res_collect.capture\[1\].u_capture_gate.u_icg (ICGx5_ASAP7_75t_L) moved from (216.76, 129.33) to (307.94, 129.33)
    Channels: u_res_collect.capture\[3\].u_capture_gate.u_icg (ICGx5_ASAP7_75t_SL) moved from (194.18, 125.55) to (307.94, 125.55)
    Clock gate u_res_collect.capture\[1\].u_capture_gate.u_icg: moved from clknet_leaf_0_core_clk to clknet_leaf_13_core_clk, 11.3 um away
    Clock gate u_res_collect.capture\[3\].u_capture_gate.u_icg: moved from clknet_leaf_3_core_clk to clknet_leaf_13_core_clk, 17.6 um away
    Error: cts.tcl, 132 dbNet_getITerms: the object was destroyed.

The list of leaves was made once, before the moves, and held each leaf's net itself. Both gates went
to ``clknet_leaf_13_core_clk``, the leaf that one of them left had no load any more and was removed,
and the search for the next gate's nearest leaf then read the removed net. The stop repeated in a
second build folder, with the synthesis outputs and the placed DEF (``1a94f2ec...``) equal by
sha256. Release 2.1's netlist moves only one gate there, so its build never met the fault.

Fix
---

The stage now lists the leaves by name, finds each one again when it is needed, and skips a leaf
that has been removed (``flow/haro_rast/cts.tcl``, commit e358e40). With that change alone, the top
built through every stage, with no global route overflow and no router violation. Its final DEF
(``26fbb3cf...``) is not release 2.1's (``9972ab7d...``), so this top is a new layout of release
2.2's commit and not a rebuild of its release.

The rebuilt top with the fix
----------------------------

Sign-off's timing group on the new top failed its electrical check at SS on the scan enable tree
and on one repair buffer::

    FAIL  electrical   17 of 19 items passed, 165 s
            fail slew/func/SS: 13 pins over; worst load_slew20872/A 0.1863 ns (at most 0.16), u_res_collect.capture_data_q[407]$_DFF_P_/SE 0.1851 ns (at most 0.16)
    PASS  slack        36 of 36 items passed, 167 s

The release 2.2 column below comes from release 2.2's release run (run record Release 2.2) and from
the integration notes, section Known limitations.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2's release run
     - rebuilt here, with the fix
   * - top, setup WNS at SS (sign-off)
     - +24.5 ps
     - +12.2 ps
   * - top, worst hold at FF (sign-off)
     - +11.0 ps
     - +8.2 ps
   * - top, electrical check
     - pass
     - fail, 13 pins over 160 ps at SS, worst 186.3 ps
   * - flat setup at SS, functional mode
     - +23.5 ps
     - +10.6 ps
   * - flat hold at FF, functional mode
     - +9.1 ps
     - +8.2 ps
   * - flat setup at SS, shift mode
     - +365.5 ps
     - +336.3 ps
   * - tile final DEF
     - ``6d86336c...``
     - equal

Clock alignment, the mean late arrival at each tile's registers against the mean at the top's own
registers (ps, derates included). The alignment check fails beyond 10 ps.

.. list-table::
   :header-rows: 1

   * - tile
     - release 2.2, SS
     - rebuilt, SS
     - release 2.2, FF
     - rebuilt, FF
   * - 0
     - +6.7
     - -3.2
     - +1.4
     - -4.6
   * - 1
     - +0.5
     - +0.1
     - -2.8
     - -1.4
   * - 2
     - -9.1
     - +0.4
     - -9.2
     - -0.9
   * - 3
     - +0.5
     - +0.8
     - -1.1
     - -0.7
   * - 4
     - +6.1
     - -28.5
     - +7.0
     - -20.8
   * - 5
     - +32.1
     - +18.7
     - +29.0
     - +17.8
   * - 6
     - +1.2
     - -9.5
     - +2.6
     - -2.4
   * - 7
     - +17.2
     - +6.5
     - +14.2
     - +8.3

Flat timing splits each tile port group's worst path at the tile's pin. In the functional mode at SS
the top's part lies over the tile's budget in six groups, against three in release 2.2's record::

    flat_timing: FAIL func SS: setup broadcast: the top's part to tile[7].u_tile/rec_data[45] takes 698.9 ps against the tile's budget 660 ps, whole path +10.6 ps
    flat_timing: FAIL func SS: the top's part is over the tile's budget in 6 of 14 group checks

.. list-table::
   :header-rows: 1

   * - group, setup at SS
     - tile's budget for the top (ps)
     - release 2.2 (ps)
     - rebuilt (ps)
     - pin of the rebuilt top
   * - broadcast
     - 660
     -
     - 698.9
     - tile 7, ``rec_data[45]``
   * - reset
     - 495
     -
     - 557.1
     - tile 7, ``rst_n``
   * - group status
     - 250
     - 271.3
     - 386.5
     - tile 7, ``grp_done[1]``
   * - results
     - 530
     -
     - 554.7
     - tile 0, ``res_data[42]``
   * - scan inputs
     - 575
     - 630.2
     - 646.9
     - tile 4, ``scan_in[0]``
   * - scan outputs
     - 435
     - 458.3
     - 541.2
     - tile 3, ``scan_out[1]``

What failed and what was not run
--------------------------------

- The commit as it stands stops in the top's clock tree stage. Only the top with the fix was routed
  and measured, and it is a different layout from release 2.2's.
- The rebuilt top fails sign-off's electrical check (13 pins up to 186.3 ps), the clock alignment at
  tiles 4 and 5 at both corners, and the flat check in six groups. Every whole path keeps a positive
  margin. These are the starting figures of release 2.3's layout work, taken up in the run records
  that follow.
- Sign-off ran on the top with ``--only timing``. Its other checks, release 2.2's metal-only change,
  the own checks other than flat timing and clock alignment, and the hand-off were not run on it.
- What differs from release 2.2's release run was not traced. The intermediate databases of that
  run were not compared with these.
