# Haro-RAST

Haro-RAST is the 2D Gaussian surfel rasterizer of a headset SoC, built as one ASAP7 macro at
1.0 GHz. An upstream binning unit sends each 16x16-pixel screen bin as a front-to-back list of
splat records. The macro stores the list in one of two SRAM list buffers, broadcasts it once per
pixel group to eight identical pixel tiles, and each tile composites one pixel-splat pair per cycle
(plane intersection, reciprocal with a Newton step, Gaussian table, alpha, front-to-back
transmittance). The 256 results of a bin are collected in one of two result SRAMs and sent to the
frame writer in pixel order. An APB3 register block runs on its own clock.

<img src="doc/images/haro_rast.png" alt="Haro-RAST top layout" width="420">

**Status: release 1.1, signed off at the release bars.** Release 1.1 is release 1.0 with one change,
made as a functional ECO on release 1.0's routed top: `CTRL.ENABLE` is 0 after an APB reset, so
software writes it once the frame writer is ready (`doc/integration.rst`, section Release 1.1).
`make signoff` from a clean checkout of commit e879525, with an empty build folder, rebuilt
release 1.0's tile and top to GDS, ran the ECO on that top, and gave SIGNOFF PASS with `--release` at
release 1.0's tile and top, at the changed top and at the tile under the release 1.1 testbench; every
check of the project's own passed on both tops. The hand-off views of both releases were then written
and checked. The run is recorded in `runs/release-1.1.rst`, the ECO in `runs/eco-1.1.rst`, and
excerpts of the four sign-off logs are in `signoff/reports`. Release 1.0's RTL and scripts are frozen;
release 1.1's RTL and testbench changes live in `eco/release-1.1.patch`, which make applies to a copy
of the repository.

## Targets and results

Every figure below comes from the release run of release 1.1 on commit e879525
(`runs/release-1.1.rst`), which rebuilt release 1.0 and then the ECO, unless the row names another
source. The tile is the same in both releases, and under each release's testbench it gave the same
figures but the workload's power; release 1.0's top gave the same figures in its own release run
on commit 0f6fea8. The
sign-off figures are also in `runs/signoff.csv`.

| target | limit | rast_tile, 1.0 and 1.1 | haro_rast, 1.0 | haro_rast, 1.1 |
| --- | --- | --- | --- | --- |
| sign-off verdict at the release bars | SIGNOFF PASS | PASS | PASS | PASS |
| setup WNS, SS 0.63 V 100 C, 1.0 GHz, 5% OCV, 30 ps uncertainty | at least 0 | +27.4 ps | +37.8 ps | +37.8 ps |
| setup TNS at SS and FF, both modes | 0 | 0 | 0 | 0 |
| worst hold (FF; 8 ps uncertainty) | at least 0 | +8.4 ps | +14.3 ps | +14.3 ps |
| flat timing across both levels (own check), setup at SS / hold at FF | at least 0 | | +25.3 ps / +8.4 ps | +25.3 ps / +8.4 ps |
| scan shift mode, setup at SS / hold at FF | at least 0 | +9.03 ns / +8.4 ps | +0.55 ns / +14.3 ps | +0.55 ns / +14.3 ps |
| port-register skew at SS, TT and FF | at most 50 ps | 3.5 ps | 9.0 ps | 9.0 ps |
| clock-pin slew of registers at TT | at most 60 ps | 25.0 ps | 41.7 ps | 41.7 ps |
| slew at every clock-tree pin, worst corner (own check) | at most 75 ps | 34.6 ps | 65.4 ps | 65.4 ps |
| data slew and fanout at every corner | 160 ps, 32 | met | met | met |
| static IR drop, worst rail | tile 1%, top 2% | 0.80% | 1.32% | 1.32% |
| Vt mix: SLVT / RVT share of logic cells | at most 32% / at least 35% | 2.4% / 86.6% | 0.1% / 98.5% | 0.1% / 98.5% |
| DRC / LVS / router violations | none | clean / clean / 0 | clean / clean / 0 | clean / clean / 0 |
| die area (outline goal) | 5,602 and 84,720 um2 | 5,601 um2 | 84,718 um2 | 84,718 um2 |
| ECO: cells moved / added / nets routed again | 0 / 24 / 20 (the ECO's budgets) | | | 0 / 6 / 19 |
| utilization | tile 58% at floorplan | 57.5% at floorplan, 63.2% final | 66.7% with macros | 66.7% with macros |
| tile channels | at most 10 um | | 9.29 um and 9.98 um | 9.29 um and 9.98 um |
| sustained rate, 16 bins of 64 records | at least 970 per mille | | 988 (33,151 cycles) | 988 (33,150 cycles) |
| line and branch coverage, release bars (no extra bench) | 90% | 100% / 100% | 100% / 100% | 100% / 100% |
| mutants caught, release bars: all / control | 26 of 30 / 14 of 20 | 29 / 14 | 28 (+1 equivalent) / 19 (+3 equivalent) | 28 (+1 equivalent) / 19 (+3 equivalent) |
| power at 1.0 GHz, workload activity, TT | | 9.54 mW (9.53 mW under the 1.1 testbench) | 113.9 mW, 98.9 mW with each SRAM counted once | 113.8 mW |

The SRAMs have a typical timing and power view only, so their paths carry a 10% derate and their
figures are estimates. Flat timing reads both levels' final netlists with sign-off's parasitics,
so its one figure covers the tiles' paths and the top's together. The tile's control mutants meet
their bar with no margin: the six that survive cannot be reached through the top's ports at eight
tiles, for the reasons in `tests/README.rst` (section Known limits).

Power: the sign-off figure of 113.9 mW counts each SRAM twice, once by its Liberty view (2.83 mW,
which charges the clock pin on every cycle, accessed or not) and once by the 2.5 mW per SRAM that the locked limits
give for the drop analysis. Counted once, the macro draws 98.9 mW on the sustained workload
(`+test=workload`, 33,738 ns, functional mode, typical corner, no glitch power). The breakdown is in
`runs/power-breakdown.rst`.

### Size

The plan estimated 26,000 cells for each tile and 14,000 for the top's own logic, about 222,000 in
all. The first synthesis corrected that to 18,101 cells for a tile and 5,582 for the top's own
logic, 150,333 in all, with `NUM_TILES` at 8, the largest value the specification allows and the
only one that meets the sustained rate. Nothing was added to reach a size. The release netlists,
synthesized with the transition and fanout limits, have 18,321 and 5,666 cells, and 151,983 logic
cells in all as sign-off counts them, buffers and ties aside. Release 1.1's changed RTL synthesizes to
5,655 cells for the top, against which its layout is proved equivalent; the layout itself holds
release 1.0's cells with six added and three removed.

### Vt recovery

Each level's flow ends with a recovery stage that moves cells to RVT on the routed database, down
to a setup floor. The Vt mix was met before the stage at both levels. In the tile the stage halved
the leakage of its own cells and spent 18 ps of setup at SS; at the top, whose cells were already
95% RVT, it saved 1.3 uW and spent 7 ps. The figures come from `make recovery`, which runs sign-off's
timing, electrical and power checks on the routed database before the stage and on the final one,
in the release run's folder (record in `runs/recovery-1.0.rst`). Leakage is that of the level's own
cells at TT.

| figure (sign-off) | tile before | tile after | top before | top after |
| --- | --- | --- | --- | --- |
| setup WNS, func, SS (ps) | 45.4 | 27.4 | 45.1 | 37.8 |
| setup WNS, func, FF (ps) | 250.0 | 220.7 | 330.3 | 293.1 |
| setup TNS, func, SS (ps) | 0.0 | 0.0 | 0.0 | 0.0 |
| setup TNS, func, FF (ps) | 0.0 | 0.0 | 0.0 | 0.0 |
| worst hold, func, SS (ps) | 22.1 | 22.0 | 47.4 | 47.4 |
| worst hold, func, FF (ps) | 8.0 | 8.4 | 14.3 | 14.3 |
| setup WNS, shift, SS (ps) | 9045.4 | 9027.4 | 559.0 | 546.8 |
| setup WNS, shift, FF (ps) | 9250.0 | 9220.7 | 768.5 | 765.9 |
| setup TNS, shift, SS (ps) | 0.0 | 0.0 | 0.0 | 0.0 |
| setup TNS, shift, FF (ps) | 0.0 | 0.0 | 0.0 | 0.0 |
| worst hold, shift, SS (ps) | 22.1 | 22.0 | 47.4 | 47.4 |
| worst hold, shift, FF (ps) | 8.0 | 8.4 | 14.3 | 14.3 |
| SLVT share of logic cells | 6.1% (1315) | 2.4% (508) | 0.6% (87) | 0.1% (18) |
| LVT share of logic cells | 21.4% (4601) | 11.1% (2383) | 4.1% (616) | 1.3% (201) |
| RVT share of logic cells | 72.5% (15581) | 86.6% (18606) | 95.3% (14214) | 98.5% (14698) |
| leakage of the level's own cells at TT (uW) | 20.92 | 11.06 | 5.33 | 4.08 |
| total power at TT, sign-off workload (mW) | 9.65 | 9.54 | 113.90 | 113.89 |

## What was run and what was not

- Sign-off ran every check at both levels at the release bars, where an extra bench counts for
  neither coverage nor mutants. The top's bench alone gives the tile's coverage and mutants.
- Release 1.1 ran in a patched copy of the repository (`build/eco/repo`): its top with its own
  configuration (`signoff/haro_rast_eco.toml`), whose frozen check held release 1.0's ports, pins,
  outline, clock tree and placement, and release 1.0's tile under the release 1.1 testbench
  (`signoff/rast_tile_eco.toml`), whose verdict the top's levels check read.
- Sign-off's DRC at the top ran the kit's deck on 173 of the die's 864 windows, a sample that its
  `--seed` draws, and the tile's on 36 of 66. A second draw (`--seed 2`) passed at both levels too.
  Markers of the rules that stock blocks break too (16 at the top, 10 in the tile) are not judged.
  The six spacing faults that the top's final stage counts apart at the tiles' pin columns each lay
  in a judged window of the release draw, and no marker lies at any of them (`runs/drc-places.rst`).
- The SRAMs have no layout in the kit. They are black boxes to DRC and LVS, taken as their LEF
  pins, and the tiles are traced to their pins in the top's LVS and checked inside by the tile's
  own run.
- The project's own checks ran on the tile and on both tops: the Vt mix, a scan shift through every chain
  of the final netlists (4 tile chains of 934 flops; at the top 15 chains of 1,983, one of 1,984 and
  the APB chain of 79), flat timing of both levels in both modes at SS and FF, the slew at every
  clock-tree pin at every corner and mode, and a four-state run in which no control output is
  unknown after reset (release 1.1's from the patched copy).
- The hand-off views of both releases were loaded alone in a clean timer session, and every setup
  and hold figure came within 3 ps of sign-off's (`make check-handoff`).
- Not run: glitch power, a drop analysis with the tiles' own grids inside the top's (each level's
  drop is judged apart against its share), and DRC or LVS inside the SRAMs.

## Closed and open

Closed in release 1.0: both levels at the release bars with the outline goals, the port-register
skew (9.0 ps against 50 ps), transition and fanout limits in both levels' constraints with the
clock trees built to them, setup and hold margins at both levels and flat, the Vt recovery figures
from sign-off's timer before and after, hand-off views that load on their own, and the power figure
corrected for the SRAMs.

Closed in release 1.1: `CTRL.ENABLE` out of an APB reset at 0, made as a functional ECO on release
1.0's routed top that moved no cell (6 cells added, 3 removed, 19 nets routed again, within budgets
of 24 and 20), with release 1.0's figures kept at every corner and mode.

Open: nothing stands in `signoff/pending`. The tile's control mutants meet their bar exactly, and
the locked power setting for the SRAMs adds to their Liberty power rather than standing in for it,
so the recorded power is 15 mW over the macro's estimate.

## Sign-off

`make signoff` rebuilds both levels of release 1.0 from the RTL to GDS and then the ECO of release
1.1, runs `signoff` at the release bars on release 1.0's tile and top, and in the patched copy on the
tile under the release 1.1 testbench and on the changed top, and then the project's own checks on
both tops: the Vt mix of each final layout, the scan
shift through every chain of the final netlists, flat timing of both levels' netlists with sign-off's
parasitics (SS and FF, both modes), the slew at every clock-tree pin of both levels (SS, TT and FF,
both modes) and the four-state run. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`
instead, since a release run compares its figures with that record.

## Using the repository

The project needs the installed `signoff` command (the project's sign-off), the four tools named in
[tools/README.rst](tools/README.rst) (synthesis, layout, simulation and equivalence), Verilator,
KLayout with its Python module, OpenROAD with OpenSTA, Python 3, rsync and patch. The ASAP7 kit and its flow
platform are read from `$FLOW_HOME` (default `/opt/orfs/flow`).

| command | what it does |
| --- | --- |
| `make ci` | the test command: the 1.2 GHz function checks of both levels (lock, design, bench, coverage, mutants), the four-state, tile-count and short-list rate runs, the tile's flow through placement with its floorplan, scan and equivalence checks, and the early constraint checks of both levels |
| `make signoff` | builds the tile and the top to GDS with their views, runs the sign-off command at the release bars on `rast_tile_1200` and then `haro_rast_1200`, then the project's own checks, each of which runs even after another fails |
| `make eco ECO_PATCH=eco/NAME.patch` | a functional ECO: copies the repository with the patch applied, synthesizes the changed RTL, compares it with the frozen top's netlist, and changes the grade's final top to GDS in `build/haro_rast_eco` (it stops at once without a patch) |
| `make test-eco-cones` | shows the ECO's netlist comparison failing on equal netlists and a dropped register, and finding a rewired register |
| `make drc-places` | which window of each sign-off DRC draw of the top held each pin column contact |
| `make BLOCK=rast_tile final gds` | one level's flow, stage by stage (`synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `recover`, `final`, `gds`) |
| `make handoff` | the hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, and an SDC of each mode with its values resolved |
| `make check-handoff` | loads the hand-off alone in a clean timer session and compares setup and hold with the sign-off runs in `build/signoff/rast_tile_1200` and `haro_rast_1200` |
| `make recovery` | sign-off's timing checks before and after Vt recovery at both levels, with a table for each |
| `make pictures` | the layout pictures in `doc/images` |

`build/` holds every result and is rebuilt by `make` from the committed files. A stage is redone
when the content of its inputs changes.

## Releases

| release | commit | record |
| --- | --- | --- |
| 1.0 | 0f6fea8 | `runs/release-1.0.rst` |
| 1.1 | e879525 | `runs/release-1.1.rst`, `runs/eco-1.1.rst` |

## Documents

- [doc/specification.rst](doc/specification.rst): formats, arithmetic, throughput, pipeline,
  memories, clocks, resets and test.
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and their latencies at the ports.
- [doc/floorplan.rst](doc/floorplan.rst): the floorplans, power grids, electrical limits and clock
  structure of both levels, with their sizes derived.
- [doc/integration.rst](doc/integration.rst): the hand-off views and notes for the chip's top-level
  owner.
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the runs that cover
  them.
- [tests/README.rst](tests/README.rst): the testbenches, their runs and their known limits.
- [runs/](runs): the table of layout runs and a record of each run that decided something.
- [eco/](eco): the RTL and testbench changes of release 1.1, as a patch to release 1.0.
