Benches of release 2.1
======================

Release 2.1 keeps release 2.0's RTL, and its benches and case files may change again. Both benches
gained tests for the mutants that survived release 2.0 at the release bars, the tile is now scored by
its own testbench, and ``BIN_COUNT`` bit 12 is reached in a run that a release scores.

A release run leaves the extra benches out of coverage and mutants, and sign-off refuses ``--only``
together with ``--release``. Each function run below was therefore made with ``--only
design,bench,coverage,mutants`` on a configuration without extra benches, which is what a release
scores. For release 2.0's figures that was a copy of the release 2.0 configuration with its
``[[extra_bench]]`` tables taken out, kept in the build folder. For release 2.1's figures it was the
committed configuration, which has no extra bench any more. The mutants are the same draw as release
2.0's, because the RTL is the same.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure, function checks as a release scores them
     - rast_tile_1200, 2.0
     - rast_tile_1200, 2.1
     - haro_rast_1200, 2.0
     - haro_rast_1200, 2.1
   * - scored bench
     - the top's, through tile 0
     - the tile's
     - the top's
     - the top's
   * - runs, and their Verilator time together
     - 12, 3.4 s
     - 4, 0.7 s
     - 12, 3.4 s
     - 12, 21.1 s
   * - lines / branches covered
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%
   * - mutants caught, all (bar 26 of 30)
     - 29 of 30
     - 29 of 30
     - 28 of 30 (1 equivalent)
     - 29 of 30 (1 equivalent)
   * - control mutants caught (bar 14 of 20)
     - 14 of 20
     - 20 of 20
     - 19 of 20 (3 equivalent)
     - 19 of 20 (3 equivalent)
   * - ``bench_cycles``
     - 33,152
     - 262,168
     - 33,152
     - 33,152

Release 2.0's columns come from the runs ``so-tile-base`` and ``so-top-base``, release 2.1's from
``so-tile-fn`` and ``so-top-fn``, all in the build folder. The run times are the walltimes that
Verilator printed in the bench check.

The tile
--------

Release 2.0 scored the tile with the top-level testbench through ``dut.tile[0].u_tile``, which cannot
drive the tile's ports, and ran the tile testbench only as an extra bench. Six control mutants and
one general mutant survived at the release bars, and the control share met its bar of 14 with no
room. The tile testbench already caught all six control survivors (99, 101, 104, 107, 108 and 109)
in release 2.0's function run without ``--release``, where extra benches count, so it became the
bench of ``designs/rast_tile.json``, and the tile's extra bench went. The top-level testbench keeps
scoring the top, where every tile runs as RTL.

The tile testbench gained two things:

- ``+test=workload``, the tile's power run: every quad of the 16 bins of the ``workload`` case in
  raster order, 1,024 groups of 64 records back to back on alternate banks with ``res_ready`` high.
  It fails if a grid slot waits for a bank, and prints ``FIGURE cycles 262168`` and ``FIGURE
  pair_rate_permille 999``. A first version sent only tile 0's eight quads of each bin, as the top
  does, and let general mutant 2 (bit 2 of a normal product) survive: an error of 4 in a 24-bit
  accumulator changes a rounded normal in few pixels. With every quad the run checks 4,096 pixels,
  and mutant 2 is caught.
- in ``+test=reset``, twelve more resets of 2 cycles in mid-group, after which the next group starts 1,
  2 or 3 cycles later than it could. These are the test named for mutant 25, a first record that meets
  each value of the slot count that the tile runs while idle.

Mutant 25 (``issue_slot`` reset to 1) still survives. Every beat 0 loads the slot count with 0, and no
pair issues before the first beat 0 after a reset, since ``issue_valid`` is cleared by the reset and
set only by a beat 0. The count's reset value therefore reaches only pairs that are not valid, and no
input sequence shows it at the tile's ports. This is reasoning about the RTL, not a proof, and
sign-off's own proof did not finish on it.

The top
-------

The top-level testbench gained cases in four of its twelve runs and no run of its own:

- ``+test=apb_reset``: a header offered on the 3rd, 4th, 5th and 6th ``core_clk`` edge after
  ``apb_rst_n`` falls, with ``ENABLE`` at 1 and the block idle, and on the 2nd to the 5th ``core_clk``
  edge after the fifth ``apb_clk`` edge of the reset. The interface description (section Requests that
  meet) lets a header be taken up to the third edge after that fifth ``apb_clk`` edge. One taken later
  fails the run, and one not taken must wait with ``splat_in_ready`` low until ``ENABLE`` is written 1,
  and is then taken on the 4th or 5th edge after the write. The RTL took the headers offered on edges 3
  to 6 after the fall on the edge they were offered, took those offered on the 2nd and 3rd edge after
  the fifth ``apb_clk`` edge, and held those offered on the 4th and 5th.
- ``+test=apb``: the 4,100 empty bins of ``+test=count`` and a three-record bin, with ``BIN_COUNT``
  read throughout, so that its Gray code passes bit 12. A bin gives 256 result beats however short its
  list is, so 4,096 bins take at least 1.05 million cycles. The run now takes 967 us of simulated
  time and 16.2 s in sign-off's bench check, and the twelve runs 21.1 s, under the 40 s that a bench
  may take. The ``+test=count`` extra bench left the configuration, so CI's function checks, which
  counted it, take no longer.
- ``+test=core_reset``: a core reset at its minimum while the tiles render an opaque bin, whose pixels
  have all stopped, and an opaque bin offered as it ends, so that the first group after the reset
  takes the first grid slot and is abandoned on the tiles' done status. This is the test named for
  mutant 27.
- ``+test=early``: the three pairs of an opaque bin and a four-record bin sent again back to back, so
  that a bank takes a new tag right after an abandoned group. This is the test named for mutant 108.

Mutant 23, the synchronizer of ``BIN_COUNT`` bit 12 stuck at 0, is now caught by ``+test=apb``. Mutants
27 and 108 survive the new cases, as the reasons in ``tb/pending`` predict:

- Mutant 27 resets tile 1's ``stage_valid[10]`` to 1. A core reset of at least 64 cycles fills that
  stage with slot 0, so the stray pair only writes slot 0 of one bank, and the bank's next start clears
  it before any result or done status reads it.
- Mutant 108 commits a tile's tag on slots 0 to 2 of a start record instead of slot 3. The new tag
  then shows up to 3 cycles early, while ``grp_done`` is already 0, since slot 0 is reset first and no
  pixel stops on its first pair, so the scheduler sees nothing new.

Copies of the RTL with each change made in every tile by hand, kept in the build folder, passed all
twelve runs of the top-level testbench and failed every run of the tile testbench, which catches both
at the tile's ports (a result offered with no group ended, and a new tag before cycle 23).

The new header check was seen to fail once on a bad input: a copy of the RTL with one more flop
between the ``ENABLE`` synchronizer and the core, kept in the build folder and not committed, failed
``+test=apb_reset`` with ``BENCH FAIL: a header was taken on the 4th core_clk edge after the 5th
apb_clk edge of an APB reset``. The check of the header taken 4 or 5 edges after the write of
``ENABLE``, from release 2.0, did not fail there.

What changed in each bench
--------------------------

The diff against release 2.0 (``git diff f7028b3 -- tb tests``) adds lines to both benches and changes
the following existing ones. None of them removes or weakens a check: every ``fail`` call and every
compared value of release 2.0 is still there with the same condition.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change in ``tb/rast_tile_tb.sv``
     - why it removes or weakens no check
   * - ``MAX_LINES`` 1024 to 2048, ``MAX_RECORDS`` 2048 to 4096, case arrays of 3 to 4
     - room for the ``workload`` case, which is loaded after the other three
   * - a reset's quiet window ends at ``restart_edge``, and the first group after it starts there
     - ``restart_edge`` is ``reset_first + 2`` for the 40 resets of release 2.0, which fall where they
       fell before (their notes in the run's log are the same)
   * - the draws for idle slots, null records and long stalls compare with variables
     - the variables hold release 2.0's constants (4, 3 and 15) in the traffic and reset runs, and the
       draws are made in the same order, so those runs send the same traffic as before
   * - the reset run's watchdog, 30,000 to 40,000 edges
     - the run has 52 resets in place of 40
   * - the message of a result that differs from the model is one format string
     - the same comparison, with a message that Verilator prints as text, not as a number
   * - the reset note names ``an end record``
     - a message only

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change in ``tb/haro_rast_tb.sv``
     - why it removes or weakens no check
   * - the body of ``run_count`` moved into ``send_count_bins``, which ``+test=apb`` calls too
     - ``run_count`` sends the same bins and makes the same checks
   * - ``+test=apb_reset`` ends with ``expect_bin_count(23)`` in place of 15
     - eight more bins are sent before it, and the count is still checked exactly
   * - the watchdog of ``+test=apb``, 30 us to 1,530 us
     - the run now sends 4,101 bins more

The case files changed in two places, both written by ``tests/gen_cases.py``: the ``apb`` case has 16
more empty bins, and the ``core_reset`` case two more opaque bins, from a random generator of their
own. Every other case file is the same byte for byte, and the first lines of both changed files too.

What was run and what was not
-----------------------------

Run, from the project's root with ``-j 4``::

    signoff run build/meas/tile_base.toml --only design,bench,coverage,mutants --out build/so-tile-base
    signoff run build/meas/top_base.toml --only design,bench,coverage,mutants --out build/so-top-base
    signoff run signoff/rast_tile_1200.toml --only design,bench,coverage,mutants --out build/so-tile-fn
    signoff run signoff/haro_rast_1200.toml --only design,bench,coverage,mutants --out build/so-top-fn
    signoff run signoff/rast_tile_1200.toml --only gatesim --out build/so-tile-gatesim
    signoff run signoff/haro_rast_1200.toml --only gatesim --out build/so-top-gatesim
    signoff run signoff/rast_tile_1200.toml --only power --out build/so-tile-power
    signoff run signoff/rast_tile_1200.toml --only ir --out build/so-tile-ir
    scripts/sim_tiles.sh

``build/meas`` holds the two release 2.0 configurations without extra benches, each with the name of
the configuration it was copied from.

The gate-level runs used release 2.0's synthesized and final netlists of both levels and the tile's
abstract, copied from the release 2.0 build into this build folder, since the RTL is the same. Every
run passed on both netlists from three random starts and from all ones, at both levels. The tile's
check took 108 s, of which the workload run took 26 s on the final netlist from each start. The top's
took 198 s against 139 s in release 2.0's release run, and ``+test=apb`` took 84 to 90 s on the final
netlist and 17 to 19 s on the synthesized one from each start. ``scripts/sim_tiles.sh`` passed at 6
and 7 tiles with the changed early run.

The tile's power now comes from the tile testbench's workload run. On release 2.0's final tile it is
11.81 mW at TT (``so-tile-power``), against 11.56 mW from tile 0 in the top's workload in release
2.0's release run. The tile bench drives random values on the flags of beats 1 to 3, which the tile
registers and ignores, and sends every grid slot, where the top leaves about 1% of them idle. The top
counts each tile at its own run's power, so the top's power figure rises with it by about 2 mW in
the next full run. At that power the tile's static drop is 0.68% on VDD and 0.67% on VSS
(``so-tile-ir``), against 0.67% and 0.65% in release 2.0 and a limit of 1.2%.

Not run: a full sign-off of either level, since nothing here changes the RTL, the constraints or the
layout, ``make ci`` as a whole (its function checks are the four checks above plus ``lock``, which
``signoff lock`` passed on its own), the four-state simulator on the changed runs other than
``+test=early``, and the top's power and drop with the tile's new power figure. ``make rate-main-bench``
ran ``+test=workload`` and the changed ``+test=early`` in the four-state simulator, and both passed
with release 2.0's figures (988 and 986 per mille). A last function run of ``rast_tile_1200`` on the
final commit, with ``lock`` added, gave the same figures as ``so-tile-fn``.
