# Haro-RAST

Haro-RAST is the 2D Gaussian surfel rasterizer of a headset SoC, built as one ASAP7 macro. This is
release 2.0, its 1.2 GHz speed grade. An upstream binning unit sends each 16x16-pixel screen bin as
a front-to-back list of splat records. The macro stores the list in one of two SRAM list buffers,
broadcasts it once per pixel group to eight identical pixel tiles, and each tile composites one
pixel-splat pair per cycle (plane intersection, reciprocal with a Newton step, Gaussian table,
alpha, front-to-back transmittance). The 256 results of a bin are collected in one of two result
SRAMs and sent to the frame writer in pixel order. An APB3 register block runs on its own clock.

<img src="doc/images/haro_rast.png" alt="Haro-RAST top layout" width="420">

**Status: release 2.0, signed off at the release bars at 1.2 GHz.** Release 2.0 has release 1.1's
function (`CTRL.ENABLE` is 0 after an APB reset) and drops into release 1.1's place in the SoC: the
same outline, ports, pins, layers, pin order and supply pins, with core_clk at 0.833 ns. `make
signoff` from a clean checkout of commit aceb82e, with an empty build folder, rebuilt both levels to
GDS and gave SIGNOFF PASS with `--release` at `rast_tile_1200` and `haro_rast_1200`, and every check of
the project's own passed (`runs/release-2.0.rst`). Excerpts of both sign-off logs are in
`signoff/reports`. Releases 1.0 and 1.1 are rebuilt from their own commit by `make releases`.

## Targets and results

Every figure of release 2.0 below comes from the release run on commit aceb82e
(`runs/release-2.0.rst`) unless the row names another source, and the release 1.1 column from
release 1.1's release run on commit e879525 (`runs/release-1.1.rst`). The sign-off figures are also
in `runs/signoff.csv`.

| target | limit at 1.2 GHz | rast_tile, 2.0 | haro_rast, 2.0 | haro_rast, 1.1 at 1.0 GHz |
| --- | --- | --- | --- | --- |
| sign-off verdict at the release bars | SIGNOFF PASS | PASS | PASS | PASS |
| setup WNS, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | at least 0 at 0.833 ns | +28.0 ps | +18.1 ps | +37.8 ps at 1.0 ns |
| setup TNS at SS and FF, both modes | 0 | 0 | 0 | 0 |
| worst hold (FF; 8 ps uncertainty) | at least 0 | +5.7 ps | +9.2 ps | +14.3 ps |
| flat timing across both levels (own check), setup at SS / hold at FF | at least 0 | | +3.6 ps / +1.2 ps | +25.3 ps / +8.4 ps |
| scan shift mode, setup at SS / hold at FF | at least 0 | +9.20 ns / +5.7 ps | +0.33 ns / +9.2 ps | +0.55 ns / +14.3 ps |
| port-register skew, worst corner | at most 41.65 ps (5%) | 3.9 ps | 18.8 ps | 9.0 ps (limit 50) |
| clock-pin slew of registers at TT | at most 60 ps | 26.0 ps | 36.4 ps | 41.7 ps |
| slew at every clock-tree pin, worst corner (own check) | at most 75 ps | 44.9 ps | 73.0 ps | 65.4 ps |
| data slew and fanout at every corner | 160 ps, 32 | met | met | met |
| static IR drop, worst rail | tile 1.2%, top 1.8% | 0.67% | 1.53% | 0.80% / 1.32% (shares 1% / 2%) |
| Vt mix: SLVT / RVT share of logic cells | at most 32% / at least 35% | 10.1% / 71.2% | 0.7% / 96.9% | 0.1% / 98.5% |
| DRC / LVS / router violations | none | clean / clean / 0 | clean / clean / 0 | clean / clean / 0 |
| die area (outline goal) | 5,602 and 84,720 um2 | 5,601 um2 | 84,718 um2 | 84,718 um2 |
| top pins against release 1.1 (own check) | equal | | outline and 513 pins equal | |
| utilization | tile 58 +/- 1.5% at floorplan, 65% placed | 58.4% at floorplan, 61.9% placed | 67.3% with macros | 66.7% |
| tile channels | at most 10 um | | 9.29 um and 9.98 um | 9.29 um and 9.98 um |
| sustained rate, 16 bins of 64 records | at least 970 per mille | | 988 (33,152 cycles) | 988 (33,150 cycles) |
| rate at short lists, 16 bins of 15 records (own bench) | at least 912 per mille | | 928 (8,267 cycles) | 929 on release 1.1's RTL at 0.833 ns |
| line and branch coverage, release bars | 90% | 100% / 100% | 100% / 100% | 100% / 100% |
| mutants caught, release bars: all / control | 26 of 30 / 14 of 20 | 29 / 14 | 28 (+1 equivalent) / 19 (+3 equivalent) | 28 / 19 |
| power at TT, workload activity | | 11.56 mW | 137.0 mW as sign-off counts it | 113.8 mW at 1.0 GHz |
| synthesized cells (ceilings 52,000 and 28,000) | | 19,059 | 6,463 of the top's own | 18,321 / 5,655 |

The SRAMs have a typical timing and power view only, so their paths carry a 10% derate and their
figures are estimates. Flat timing reads both levels' final netlists with sign-off's parasitics, so
its one figure covers the tiles' paths and the top's together. Its margins are thin: setup +3.6 ps
on `splat_in_ready` from the top's reset pipeline and +5.0 ps inside tile 0's u and v, and hold
+1.2 ps at FF from the `splat_in_data[145]` port into the splat input's register. The top's
power counts each SRAM twice, once by its Liberty view and once by the locked 3.0 mW per SRAM that
the drop analysis needs; `runs/power-breakdown.rst` counts it once.

### Closure

The tile's RTL did not change for the grade, and no pipeline stage was added to it: synthesis in
RVT, LVT and SLVT met 0.833 ns at placement with +32.5 ps while the tile kept release 1.1's outline
at 58.4% utilization (run rast_tile-7). At the top, the collector's result multiplexer had drawn the
grant from the east region to the western tiles and the result back in one cycle. The collector now
registers each tile's result before the multiplexer, which adds one cycle to the result path, 771
flops at the top and none in the tiles (run haro_rast-7). The locked workload's rate stayed at 988
per mille and the short-list rate fell from 929 to 928 per mille.

### Vt recovery

Each level's flow ends with a recovery stage that moves cells to RVT on the routed database, down to
a setup floor. The Vt mix was met before the stage at both levels. The figures come from `make
recovery`, which runs sign-off's timing, electrical and power checks on the routed database before
the stage and on the final one (record in `runs/recovery-2.0.rst`). Leakage is that of the level's
own cells at TT.

| figure (sign-off) | tile before | tile after | top before | top after |
| --- | --- | --- | --- | --- |
| setup WNS, func, SS (ps) | 31.2 | 28.0 | 18.1 | 18.1 |
| setup WNS, func, FF (ps) | 183.2 | 177.4 | 176.5 | 177.6 |
| setup TNS, both modes, SS and FF (ps) | 0.0 | 0.0 | 0.0 | 0.0 |
| worst hold, func, SS (ps) | 19.4 | 19.4 | 10.0 | 29.3 |
| worst hold, func, FF (ps) | 5.5 | 5.7 | 5.5 | 9.2 |
| setup WNS, shift, SS (ps) | 9198.2 | 9195.0 | 400.0 | 330.1 |
| worst hold, shift, FF (ps) | 5.5 | 5.7 | 5.5 | 9.2 |
| SLVT share of logic cells | 19.4% (4192) | 10.1% (2193) | 3.0% (530) | 0.7% (131) |
| LVT share of logic cells | 29.5% (6384) | 18.7% (4045) | 5.8% (1029) | 2.3% (411) |
| RVT share of logic cells | 51.1% (11061) | 71.2% (15399) | 91.2% (16122) | 96.9% (17139) |
| leakage of the level's own cells at TT (uW) | 49.53 | 27.65 | 17.16 | 7.19 |
| total power at TT, sign-off workload (mW) | 11.84 | 11.56 | 137.10 | 137.05 |

## What was run and what was not

- Sign-off ran every check at both levels at the release bars, where an extra bench counts for
  neither coverage nor mutants. The top's bench alone gives the tile's coverage and mutants.
- In the clean checkout the lock check had no locked files beside it; it passed in the working
  checkout (`signoff lock`).
- Sign-off's DRC at the top ran the kit's deck on 173 of the die's 864 windows, a sample that its
  `--seed` draws, and the tile's on 36 of 66. Markers of the rules that stock blocks break too are
  not judged. The router counts apart eight M4 spacing faults, one at `rec_data[55]` of each tile,
  between the top's wire on the pin and the abstract's obstruction over the pin's column. Sign-off's
  routing and LVS checks passed them. Of its DRC draws, the release draw and a second one with
  `--seed 2` on the same layout, only the window at tile 6 held one of these places, with no judged
  marker there (six markers of a stock rule lie within 1 um); the other seven places were judged by
  no DRC window (`make drc-places`).
- The SRAMs have no layout in the kit. They are black boxes to DRC and LVS, taken as their LEF
  pins, and the tiles are traced to their pins in the top's LVS and checked inside by the tile's
  own run.
- The project's own checks ran on both levels: the Vt mix, a scan shift through every chain of the
  final netlists (4 tile chains of 934 flops; at the top 12 chains of 2,031, four of 2,032 and the
  APB chain of 79), flat timing of both levels in both modes at SS and FF, the slew at every
  clock-tree pin at every corner and mode, a four-state run in which no control output is unknown
  after reset, the floorplan checks (utilization, band, pins, scan flops, channel widths and
  contents), the top's pins against release 1.1's, and the short-list rate bench.
- The hand-off views were loaded alone in a clean timer session and compared with sign-off's
  (`make check-handoff`, `runs/release-2.0.rst`).
- Not run: glitch power, a drop analysis with the tiles' own grids inside the top's (each level's
  drop is judged apart against its share), and DRC or LVS inside the SRAMs.

## Closed and open

Closed in release 2.0: both levels at 0.833 ns at the release bars with release 1.1's outlines and
pins, the Vt mix after recovery, the static drop within the grade's shares, the rate at 64-record
and 15-record bins, and the hand-off views of the grade.

Open, listed in `tb/pending`: the mutants that survive the locked testbenches (one general and six
control mutants in the tile, whose control share meets its bar of 14 of 20 exactly, and two at the
top) and a case that no locked run reaches (a header offered just as an APB reset falls), each with
the test that would catch it. The locked benches cannot change in this release. The flat timing
margins (+3.6 ps setup, +1.2 ps hold) and the top's clock-tree slew (73.0 ps against 75 ps) leave
little room for later changes.

## Sign-off

`make signoff` builds the tile and the top to GDS with their views, runs `signoff` at the release
bars on `rast_tile_1200` and then `haro_rast_1200`, and then the project's own checks: the Vt mix of
each final layout, the scan shift through every chain of the final netlists, flat timing of both
levels' netlists with sign-off's parasitics (SS and FF, both modes), the slew at every clock-tree
pin of both levels (SS, TT and FF, both modes), the four-state run, the floorplan checks of both
levels, the short-list rate bench (fails below 912 per mille) and the top's pins against release
1.1's. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` instead, since a release run
compares its figures with that record.

## Using the repository

The project needs the installed `signoff` command (the project's sign-off), the four tools named in
[tools/README.rst](tools/README.rst) (synthesis, layout, simulation and equivalence), Verilator,
KLayout with its Python module, OpenROAD with OpenSTA, Python 3, git, rsync and patch. The ASAP7 kit
and its flow platform are read from `$FLOW_HOME` (default `/opt/orfs/flow`).

| command | what it does |
| --- | --- |
| `make ci` | the test command: the 1.2 GHz function checks of both levels (lock, design, bench, coverage, mutants), the four-state, tile-count and short-list rate runs, the tile's flow through placement with its floorplan, scan and equivalence checks, and the early constraint checks of both levels |
| `make signoff` | builds the tile and the top to GDS with their views, runs the sign-off command at the release bars on `rast_tile_1200` and then `haro_rast_1200`, then the project's own checks, each of which runs even after another fails |
| `make BLOCK=rast_tile final gds` | one level's flow, stage by stage (`synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `recover`, `final`, `gds`) |
| `make BLOCK=haro_rast unit-paths` | the worst placed path of each unit, with the Vt of its cells |
| `make rate-short` | the short-list bench: 16 bins of 15 records, bit-exact, fails below 912 per mille |
| `make check-pins`, `make test-check-pins` | the top's LEF against release 1.1's outline and pins, and the check failing on bad LEFs |
| `make pins-reference`, `make pins-floorplan` | the pin reference from release 1.1's LEF, and the floorplan's pin table from it |
| `make releases` | rebuilds releases 1.0 and 1.1 from the commit of the table below, signs them off and compares every figure with that commit's record |
| `make eco ECO_PATCH=eco/NAME.patch` | a functional ECO: copies the repository with the patch applied, synthesizes the changed RTL, compares it with the frozen top's netlist, and changes the grade's final top to GDS in `build/haro_rast_eco` (it stops at once without a patch) |
| `make test-eco-cones` | shows the ECO's netlist comparison failing on equal netlists and a dropped register, and finding a rewired register |
| `make drc-places` | which window of each sign-off DRC draw of the top held each pin column contact |
| `make handoff` | the hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, and an SDC of each mode with its values resolved |
| `make check-handoff` | loads the hand-off alone in a clean timer session and compares setup and hold with the sign-off runs in `build/signoff/rast_tile_1200` and `haro_rast_1200` |
| `make recovery` | sign-off's timing checks before and after Vt recovery at both levels, with a table for each |
| `make pictures` | the layout pictures in `doc/images` |

`build/` holds every result and is rebuilt by `make` from the committed files. A stage is redone
when the content of its inputs changes.

## Releases

| release | commit | record | rebuilt by |
| --- | --- | --- | --- |
| 1.0 | 0f6fea8 | `runs/release-1.0.rst` | `make releases`, from commit e879525, whose `make signoff` builds release 1.0 before its ECO |
| 1.1 | e879525 | `runs/release-1.1.rst`, `runs/eco-1.1.rst` | `make releases`, from commit e879525 |
| 2.0 | aceb82e | `runs/release-2.0.rst` | `make signoff` and `make handoff` in a checkout of that commit |

`make releases` rebuilds releases 1.0 and 1.1 from commit e879525, which it reads from this table, in
a work tree in `build/release-1.1/repo`, and compares the four sign-off runs with that commit's
`runs/signoff.csv`. Its run is recorded in `runs/release-rebuild.rst`.

## Documents

- [doc/specification.rst](doc/specification.rst): formats, arithmetic, throughput, pipeline,
  memories, clocks, resets and test.
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and their latencies at the ports.
- [doc/floorplan.rst](doc/floorplan.rst): the floorplans, power grids, electrical limits, timing
  budgets and clock structure of both levels, with their sizes derived.
- [doc/integration.rst](doc/integration.rst): the hand-off views and notes for the chip's top-level
  owner.
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the runs that cover
  them.
- [tests/README.rst](tests/README.rst): the testbenches, their runs and their known limits.
- [runs/](runs): the table of layout runs and a record of each run that decided something.
