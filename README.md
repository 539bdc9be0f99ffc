# Haro-RAST

Haro-RAST is the 2D Gaussian surfel rasterizer of a headset SoC, built as one ASAP7 macro at
1.0 GHz. An upstream binning unit sends each 16x16-pixel screen bin as a front-to-back list of
splat records. The macro stores the list in one of two SRAM list buffers, broadcasts it once per
pixel group to eight identical pixel tiles, and each tile composites one pixel-splat pair per cycle
(plane intersection, reciprocal with a Newton step, Gaussian table, alpha, front-to-back
transmittance). The 256 results of a bin are collected in one of two result SRAMs and sent to the
frame writer in pixel order. An APB3 register block runs on its own clock.

<img src="doc/images/haro_rast.png" alt="Haro-RAST top layout" width="420"> <img src="doc/images/rast_tile.png" alt="rast_tile layout" width="100">

**Status: signed off.** `make signoff` from a clean checkout of commit 576b61c rebuilt both levels
to GDS in 24 minutes and gave SIGNOFF PASS at the tile and at the top, and every check of the
project's own passed (excerpts in `signoff/reports`, record in `runs/signoff-1-clean.rst`). RTL is
frozen: later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| target | limit | rast_tile | haro_rast |
| --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS | PASS |
| setup WNS, SS 0.63 V 100 C, 1.0 GHz, 5% OCV, 30 ps uncertainty | at least 0 | +14.8 ps | +25.9 ps |
| setup TNS at SS | 0 | 0 | 0 |
| worst hold (FF; 8 ps uncertainty) | at least 0 | +4.2 ps | +9.5 ps |
| scan shift mode, setup / hold | at least 0 | +9.01 ns / +4.2 ps | +0.54 ns / +9.5 ps |
| static IR drop, worst rail | tile 1%, top 2% | 0.78% | 1.54% |
| Vt mix: SLVT / RVT share of cells | at most 32% / at least 35% | 0.5% / 84.7% | 0.0% / 98.7% |
| DRC / LVS / router violations | none | clean / clean / 0 | clean / clean / 0 |
| clock-pin slew at TT | at most 60 ps | 27.5 ps | 35.7 ps |
| utilization | tile 58% at floorplan | 57.3% at floorplan, 61.0% final | 66.7% with macros |
| outline | tile 2:1 | 52.92 x 105.84 um | 354.94 x 238.68 um |
| tile channels | at most 10 um | | 9.29 um and 9.98 um |
| cells at first synthesis | 26,000 and 14,000 planned | 18,101 | 5,582 own, 150,333 with 8 tiles |
| sustained rate, 16 bins of 64 records | at least 970 per mille | | 988 (33,151 cycles) |
| results against the model | bit-exact | every bench run | every bench run |
| power at 1.0 GHz, workload activity, TT | | 9.0 mW | 109.5 mW with 8 tiles and 6 SRAMs |

The tile's figures come from its sign-off run on the layout of run rast_tile-5 (commit 904bd9c),
the top's from its sign-off run on commit 576b61c, both recorded in `runs/signoff.csv`. The SRAMs
have a typical timing view only, so their paths carry a 10% derate and their figures are estimates.
The Vt recovery's figures before and after are in `runs/rast_tile-5-recovery.rst` and
`runs/haro_rast-4-recovery.rst`.

## Sign-off

`make signoff` rebuilds both levels from the RTL to GDS, runs `signoff` on the tile and then on the
top, and then the project's own checks: the Vt mix of each final layout, the scan shift through every
chain of the final netlists, flat timing of both levels' netlists with sign-off's parasitics (SS and
FF, both modes) and the four-state run. Anything that does not pass would stand in `signoff/pending`
with its figure; nothing does.

## Using the repository

The project needs the installed `signoff` command (the project's sign-off), the four tools named in
[tools/README.rst](tools/README.rst) (synthesis, layout, simulation and equivalence), Verilator,
KLayout with its Python module, OpenROAD and Python 3. The ASAP7 kit and its flow platform are read
from `$FLOW_HOME` (default `/opt/orfs/flow`).

| command | what it does |
| --- | --- |
| `make ci` | the test command: function checks of both levels (lock, design, bench, mutants), the four-state and tile-count runs, the tile's flow through placement with its floorplan, scan and equivalence checks, and the early constraint checks of both levels |
| `make signoff` | builds both levels from the RTL to GDS and runs the sign-off command on the tile, then the top, then the project's own checks |
| `make BLOCK=rast_tile final gds` | one level's flow, stage by stage (`synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `recover`, `final`, `gds`) |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/handoff` |
| `make pictures` | the layout pictures in `doc/images` |

`build/` holds every result and is rebuilt by `make` from the committed files. A stage is redone
when the content of its inputs changes.

## Documents

- [doc/specification.rst](doc/specification.rst): formats, arithmetic, throughput, pipeline,
  memories, clocks, resets and test.
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and their latencies at the ports.
- [doc/floorplan.rst](doc/floorplan.rst): the floorplans, power grids and clock structure of both
  levels, with their sizes derived.
- [doc/integration.rst](doc/integration.rst): notes for the chip's top-level owner.
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the runs that cover
  them.
- [tests/README.rst](tests/README.rst): the testbenches and their runs.
- [runs/](runs): the table of layout runs and a record of each run that decided something.
