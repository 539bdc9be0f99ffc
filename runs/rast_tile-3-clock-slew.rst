Tile, slew on the upper levels of the clock tree
================================================

The clock-tree report on the routed tile read the slew at every pin of the tree, not only at
the registers. At a slew aim of 45 ps the registers stayed near 44 ps at the slow corner, but
the root net, which drives 17 pins including eight clock gates, reached 63 ps at the gates'
clock inputs::

    Clock slew after detailed route: worst 63.7 ps over 4094 clock-tree pins, at u_composite.g_pixel\[7\].u_gate.u_icg/CLK

The sign-off limit of 60 ps is checked at the typical corner on register clock pins, where
the layout read 31 ps, so sign-off passed. The tree is still meant to meet the limit at the
slow corner on every pin. Three trees were built on the same placement and routed:

.. list-table::
   :header-rows: 1

   * - setting
     - buffers
     - latency, slow
     - worst tree pin, slow
     - setup before repair
   * - slew aim 45 ps
     - 152
     - 154 to 163 ps
     - 63.2 ps
     - 40.7 ps
   * - slew aim 38 ps
     - 220
     - 171 to 181 ps
     - 51.3 ps
     - 36.9 ps
   * - slew aim 45 ps and set_max_transition -clock_path 45
     - 271
     - 184 to 192 ps
     - 39.5 ps
     - 42.7 ps

The aim of 38 ps was taken: it brings every pin of the tree under the limit at the slow
corner for 17 ps more latency, where the clock-path limit costs 30 ps. Sign-off after the
change::

    PASS  clocks       10 of 10 items passed
    slew/func/TT 27.794 ps (at most 60); port_skew/func/SS/core_clk 0.003817 ns (at most 0.05)
    figures: period_ns=1 setup_slack_ns=0.04526 hold_slack_ns=0.006906

.. list-table::
   :header-rows: 1

   * - figure
     - aim 45 ps
     - aim 38 ps
   * - worst tree pin, slow corner, routed
     - 63.7 ps
     - 51.9 ps
   * - register clock-pin slew, typical (sign-off)
     - 31.0 ps
     - 27.8 ps
   * - setup, slow corner (sign-off)
     - 50.7 ps
     - 45.3 ps
   * - hold, fast corner (sign-off)
     - 6.4 ps
     - 6.9 ps
   * - clock skew (sign-off)
     - 14.2 ps
     - 11.9 ps

The whole sign-off run on this layout passed every check of the layout but the IR drop
(1.41% on VDD, 1.42% on VSS, record 4). It also failed on control mutants (65% against 70%)
and on the missing row of runs/signoff.csv, neither of which the layout decides.
