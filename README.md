# Haro-RAST

Haro-RAST is the 2D Gaussian surfel rasterizer of a headset SoC, built as one ASAP7 macro at
1.0 GHz. An upstream binning unit sends each 16x16-pixel screen bin as a front-to-back list of
splat records. The macro stores the list in one of two SRAM list buffers, broadcasts it once per
pixel group to eight identical pixel tiles, and each tile composites one pixel-splat pair per cycle
(plane intersection, reciprocal with a Newton step, Gaussian table, alpha, front-to-back
transmittance). The 256 results of a bin are collected in one of two result SRAMs and sent to the
frame writer in pixel order. An APB3 register block runs on its own clock.

<img src="doc/images/haro_rast.png" alt="Haro-RAST top layout" width="420"> <img src="doc/images/rast_tile.png" alt="rast_tile layout" width="100">

**Status: not signed off.** The open items, each with its figure, are in `signoff/pending`.

## Targets and results

TABLE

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
| `make tile-views` | the tile's LEF and one Liberty view per corner |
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
