# Haro-RAST

Haro-RAST is the 2D Gaussian surfel rasterizer of a headset SoC, built as an ASAP7 macro in two
parts. This is release 3.0 of its 1.2 GHz speed grade. An upstream binning unit sends each
16x16-pixel screen bin as a front-to-back list of splat records. The macro stores the list in one of
two SRAM list buffers, broadcasts it once per pixel group to eight identical pixel tiles, and each
tile composites one pixel-splat pair per cycle (plane intersection, reciprocal with a Newton step,
Gaussian table, alpha, front-to-back transmittance). The 256 results of a bin are collected in one of
two result SRAMs and sent to the frame writer in pixel order. An APB3 register block runs on its own
clock. The standard part (`haro_rast`) keeps its list buffers in four 256x128 SRAMs; the compact part,
Haro-RAST C (`haro_rast_c`), keeps them in two 256x256 SRAMs in a narrower outline.

<img src="doc/images/haro_rast.png" alt="Haro-RAST top layout" width="420">

**Status: release 3.0, signed off at the release bars at 1.2 GHz.** Release 3.0 adds the compact
part beside the standard part, which stays release 2.4's: the same function, clock, tile, ports,
port budgets and edges, with the list buffers on one `fakeram7_256x256` per bin and a die of
330.588 x 238.68 um (78,905 um2) against 354.942 x 238.68 um (84,718 um2). `make signoff` from a
clean checkout, with an empty build folder and the locked limits beside it, built all three levels to
GDS and gave SIGNOFF PASS with `--release` at `rast_tile_1200`, `haro_rast_1200` and
`haro_rast_c_1200`, the goals and the lock among the passed items, and every check of the project's
own passed at both tops (`runs/release-3.0.rst`). The tile's and the standard top's final DEFs equal
release 2.4's by sha256. Excerpts of the sign-off logs are in `signoff/reports`. `make releases`
rebuilds releases 1.0 to 2.4 from their own commits, each judged by its own commit's limits; release
2.4's verdict record is still to be written by its first rebuild (section Releases).

## Targets and results

Every figure of release 3.0 below comes from release 3.0's release run (`runs/release-3.0.rst`),
unless the row names another source. The tile and the standard top are release 2.4's layouts, and
their figures equal release 2.4's release run (`runs/release-2.4.rst`); the columns of earlier
releases are in their run records, and the sign-off figures in `runs/signoff.csv`.

| target | limit at 1.2 GHz | rast_tile | haro_rast (standard) | haro_rast_c (compact) |
| --- | --- | --- | --- | --- |
| sign-off verdict at the release bars | SIGNOFF PASS | PASS | PASS | PASS |
| power at TT on the locked workload (`power_mw`) | tile at most 11.0 mW, top at most 120 mW, compact top at most 112 mW (goals); compact aim at most 109.6 mW with the list macros' view figures doubled | 10.18 mW | 109.6 mW | 108.4 mW; 109.59 mW doubled |
| die area (outline goal) | 5,602, 84,720 and 80,000 um2 | 5,601 um2 | 84,718 um2 | 78,905 um2 |
| setup WNS, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | at least 0 at 0.833 ns; compact aim +15 ps | +5.9 ps | +41.5 ps | +16.8 ps |
| setup TNS at SS and FF, both modes | 0 | 0 | 0 | 0 |
| worst hold, any corner (8 ps uncertainty at FF) | at least 0; compact aim +5 ps | +3.9 ps (SS) | +13.5 ps (FF) | +15.3 ps (FF) |
| flat timing across both levels (own check), setup at SS / hold at FF | at least 0; aim +15 / +5 ps | | +28.5 / +7.6 ps | +16.7 / +7.6 ps |
| flat timing in scan shift, setup at SS (own check) | at least 0; aim +15 ps | | +0.36 ns | +0.46 ns |
| tile's part and top's part of each port group within the tile's budget (own check) | all 14 groups | | met | met |
| transition at the tile data inputs, sign-off's extraction | at most 55 ps in the tile's views | | 39.9 ps at SS (`rec_data[24]` of tile 4) | 40.4 ps at SS (`rec_data[18]` of tile 4) |
| each tile's registers against the top's, mean clock arrival (own check) | within 10 ps at SS and FF | | +1.6 to +7.3 ps at SS, -9.1 to -0.8 ps at FF | -3.2 to +4.1 ps at SS, -3.1 to +6.8 ps at FF |
| scan shift mode, setup at SS / worst hold | at least 0 | +9.17 ns / +3.9 ps | +0.36 ns / +13.5 ps | +0.46 ns / +15.3 ps |
| port-register skew, worst corner | at most 41.65 ps (5%) | 4.9 ps | 27.0 ps | 12.4 ps |
| clock-pin slew of registers at TT | at most 60 ps | 26.5 ps | 27.9 ps | 37.2 ps |
| slew at every clock-tree pin, worst corner (own check) | at most 75 ps; aim 70 ps | 47.8 ps | 59.7 ps | 62.3 ps |
| data slew and fanout at every corner | 160 ps, 32 | met | met | met |
| static IR drop, worst rail | tile 1.2%, top 1.8% (aim 1.6%) | 0.60% | 1.17% (VSS, in the channel stage's channel) | 1.53% (VSS, in the collector channel); VDD 0.90% |
| Vt mix: SLVT / RVT share of logic cells, spares counted | at most 32% / at least 35% | 9.8% / 72.0% | 1.1% / 97.3% | 2.1% / 95.6% |
| DRC / LVS / router violations | none | clean / clean / 0 | clean / clean / 0 | clean / clean / 0 |
| spare cells | about 1 to 2% of cells | 200 (0.9%) | 369 (1.79%) in 18 clusters and the channel stage's group | 278 (1.35%) in 13 clusters and two channel groups |
| nearest spare cluster of each top unit (own check) | within 40 um | | 31.8 um at most (result output) | 32.2 um at most (result collector) |
| top pins (own check) | equal to release 1.1's; the compact part's against release 2.4's and its own table | | outline and 513 pins equal | 513 pins: names, directions, layers, edges and order of release 2.4, places of its table |
| utilization | tile 58 +/- 1.5% at floorplan, 65% placed | 58.3% at floorplan, 61.9% placed | 67.5% with macros | 72.4% with macros |
| tile channels | at most 10 um | | 9.29 um and 9.98 um | 9.29 um and 9.98 um |
| sustained rate, 16 bins of 64 records | at least 970 per mille | | 988 (33,152 cycles) | 988 (33,152 cycles) |
| rate at short lists, 16 bins of 15 records (own bench) | at least 912 per mille | | 928 (8,267 cycles) | 928 (8,267 cycles) |
| line and branch coverage, release bars | 90% | 100% / 100% | 100% / 100% | 100% / 100% |
| mutants caught, release bars: all / control | 26 of 30 / 14 of 20 | 29 / 19 (tile's own bench) | 29 / 19 (4 set aside); and 15 of 15 hand-written mutants of the register lines (own check) | 29 / 19 (4 set aside) |
| contribution gating checks (own check) | every assertion holds, every count above zero | pass on 4 tile runs and 12 main runs | | |
| SRAM input hold at FF / gate-enable setup at SS (own report) | at least 0 | | +21.9 / +69.3 ps over 828 inputs | +21.3 / +49.0 ps over 808 inputs |
| clock power, hold buffers (sign-off's power table) | | 1.47 mW, 684 | 2.10 mW, 3,854 | 2.05 mW, 3,103 |
| synthesized cells (ceilings 52,000 and 28,000) | | 18,936 | 6,546 of the top's own | 6,473 of the top's own |

The SRAMs have a typical timing and power view only, so the paths through either master carry a 10%
derate and their figures are estimates. The 256x256 macro's view charges the 256x128 macro's energy
per access and leakage, so the compact part's power is also given with the list macros' view power
and leakage doubled (`make power-table-haro_rast_c`); that figure, 109.589 mW, meets the aim of at
most release 2.4's 109.592 mW by 0.003 mW. Flat timing reads both levels' final netlists with
sign-off's parasitics, so its one figure covers the tiles' paths and the top's together, with the
top's port budgets counted from the top's own registers as the top's sign-off counts them. The
tile's setup margin of +5.9 ps is on its record inputs (`rec_data[28]` into the broadcast's
register), timed against the broadcast group's budget; on the whole path through the standard top,
that group has +104.2 ps at SS. Its hold margin of +3.9 ps is at SS, also on a record input
(`rec_data[10]`). Each top's power counts each SRAM twice, once by its Liberty view and once by the
locked figure per SRAM that the drop analysis needs (3.0 mW, and 6.0 mW for a 256x256 macro), and
each tile with the power of the tile's own run, whose workload uses every grid slot. Glitch power is
left out, since sign-off's activity comes from a simulation without cell delays.

The compact part's die has six bump columns a rail against seven, so the list column has no VDD pad
over it and the result column no VSS pad. Its worst drop, 1.53% on VSS, lies in the collector channel
beside the result column (the run records Compact floorplan and release 3.0's release run). The
standard part's tile 0 lies 9.1 ps before the top's registers at FF, 0.9 ps inside the window, since
its trim aims at SS alone; the compact part aims each tile at the middle of its own SS and FF
offsets.

### Release 3.0

Release 3.0 adds Haro-RAST C, the rasterizer of a cost-reduced headset SoC, and builds it from the
same commit as the standard part, which does not change:

- The list buffers hold one `fakeram7_256x256` per bin, 256 records of 256 bits, behind the wrapper
  `sram_256x256` with the project's clock gate on the chip enable and `scan_en` as test enable
  (`rtl/compact/list_buf.sv`, `rtl/sram_256x256.sv`, picked by `designs/haro_rast_c.json`). The
  module stays `haro_rast`, with release 2.4's ports and `ID.REVISION` 0x23. The project's model of
  the macro (`sim/fakeram7_256x256.v`) has a test that fails on a stray write, on read data that
  change without a read and on an output one cycle late (`make sram-model`, `make test-sram-model`).
  Every locked bench passes on the compact part's RTL and netlists with the same figures.
- Everything the build keys on a name is `haro_rast_c` for the compact part: build folder, flow,
  constraints, sign-off configuration, macro views, GDS black boxes and hand-off files. Building one
  part never writes the other's database.
- The list column, its two macros stacked 0.96 um apart (20 M4 tracks, no rows), stands flush with
  the west edge, pins east; the west channel of 22.69 um was chosen at global route against 17.51 and
  27.88 um, the narrower losing 21 ps of setup and the wider breaking the area goal (run record
  Compact floorplan). The collector channel holds the output registers, and the result column stands
  flush with the east edge.
- Each part's bump feed points are written from its own die into its own sign-off configuration (24
  bumps a rail on the compact die). The drop analysis of the candidate floorplans, with the locked 6.0
  and 3.0 mW per SRAM, kept both edge columns under the aim of 1.6%.
- Both tops' constraints derate every SRAM by one pattern (`*/fakeram*`), and the flow's SRAM scripts
  find the SRAMs by a list of masters. The SRAM timing report counts 808 register-driven SRAM inputs
  in the compact part, none short of hold at FF, and the compact part needs 3,103 hold buffers
  against 3,854.
- The compact part's tile clock trim runs two rounds with no BUFx2 feed and aims each tile at the
  middle of its own SS and FF offsets, calibrated on the layout before it (run record Compact top
  closure). Its pins come from its own table, generated from both floorplans (`make pins-compact`),
  and `make check-pins-compact` compares them with release 2.4's top and that table. Its
  port-register skew is 12.4 ps.
- The collector, whose capture registers stand beside the tiles, has a spare group of repeaters in
  the tile channel nearest its cells, since no region outside the array lies within 40 um of its
  centre.

The standard part was rebuilt in the same run and its final DEFs equal release 2.4's by sha256
(`b1001f1c...` and `9248e03c...`): the shared changes (the derate pattern, the list of SRAM masters,
each part's settings for the trim and the channel spares, the feed points moved into each part's
configuration) leave it as it was.

<img src="doc/images/haro_rast_c.png" alt="Haro-RAST C compact top layout" width="420">

Release 3.0 also settles three findings of release 2.4's review. The `--record` run was made on the
released layouts of all three levels, so `runs/signoff.csv`'s standard top row now reads +41.5 ps.
The standard top's port-register skew rose from 10.9 to 27.0 ps in release 2.4 because the splat
input's data gate was cut into eight parts at its registers, and the step that moves a gate over
40 um from its tree leaf hung one part, `u_icg_clone_2`, on a leaf one level higher, 12.5 ps earlier;
its 32 `write_data` registers arrive 26 to 27 ps before the mean (run record Compact top closure).
The tile's equivalence limit is written in section What was run and what was not.

### Release 2.4

Release 2.4 brings the macro's power on the sustained workload down at the same clock, in release
2.3's outlines, ports, pins, port budgets and power grid, with the same function and `ID.REVISION`
0x23. Both levels change their RTL where the power is spent and are laid out again:

- Each SRAM's wrapper gates the macro's clock with the project's clock gate, enabled by the chip
  enable and tested on `scan_en`, so the SRAMs are clocked only in the cycles they are accessed. The
  gate stands in place of the early buffer of release 2.3, so the SRAM pins stay about 50 ps ahead of
  the registers for the macro's input hold, and the tree walks up from the gate's clock input.
- The record broadcast is held between records in the feeder and in the channel stage, so the long
  wires across the array switch only on data. The tiles' results were already held by a gate.
- In the tile, a pair beyond three sigma or below the alpha floor no longer loads the Gaussian,
  alpha, depth hold, T products, weight or weight products, and a stopped pixel skips the T and weight
  products from cycle 15. A group's start pair always initializes its pixel. The accumulator adders
  read a pixel's sums through a select that moves only for live pairs, and the T read loads only for
  a start or a live pair, so the logic after a held register stays still too. No stage is added and
  every result keeps its value and cycle (the specification, section Contribution gating);
  `make gating-check` holds that with assertions bound into every tile, and `make test-gating-check`
  shows them failing on eight bad copies of the RTL, among them a start pair held like any other.
- At both levels the clock gates stand at the centre of their registers before the tree is built;
  the top clones a gate whose registers spread over 40 um, the tile none (clones cost the tile clock
  power). At the top the clones raised the clock tree's power from 1.85 to 2.10 mW; they were kept
  because the capture gates' long gated trees had cost the top 11.9 ps of setup and 569 hold buffers.
  The tile's registers with a load enable are clocked through gates that synthesis infers.
- After Vt recovery each level's routed database takes power sizing: the tile resizes every cell
  with room, fractional drives included, and the top one batch of the 600 cells with the largest
  saving, far from both floors, since routing its changed nets again moves the coupling on their
  neighbours.
- The channel that holds the channel stage hung its supply from an M9 strap that no bump feeds; each
  tile channel's M8 pieces are now joined to the tiles' straps of their rail, which took the top's
  worst drop from 1.78% (and 2.15% on the first layout of this release) to 1.17% (VSS, in the
  channel stage's channel; VDD 0.83%).

The figures of the runs that led to the final layouts are in the run records of `runs/` and in
`runs/runs.csv` (rows `rast_tile-15` to `-32` and `haro_rast-42` to `-53`), and the power by unit
and kind before and after in `runs/power-2.4.rst`.

<img src="doc/images/haro_rast_drop_2.4.png" alt="Static drop of the top's VDD and VSS in release 2.4" width="420">

### Release 2.3

Release 2.3 lays out the base layers of both levels again. What each level assumes of the other is
now carried in the views that sign-off reads and judged by a check of the project's own:

- The tile is timed and closed with each data input driven by an INVxp33 at the late edge and a BUFx4
  at the early one, and its views carry 55 ps as the transition limit of every data input at every
  corner, so the top's sign-off judges each tile pin on its own extraction (`make test-view-limit`
  shows it failing on a 30 ps limit). The worst edge at a tile pin is 42.3 ps.
- The tile's port budgets were derived again from the split of each port group's paths between the
  levels (`make tile-budgets`). Every budget of release 2.1 still holds on release 2.3's array, so
  none moves, and the top's layout reads copies of the tile's views that carry the budgets, so that
  its stages close each group within its share. The flat check now fails the top's part of any group
  over the tile's budget, and on the final layouts every group is within it.
- Each tile's clock pin has a buffer of its own, fed from the clock tree by a strong buffer or, for
  the far tiles, a relay halfway, and after routing each tile's buffer and feed take the sizes that
  bring the tile nearest its aim on the extracted wires. The mean arrival at every tile's registers
  lies within 10 ps of the top's at SS and FF, which `make clock-alignment-SS` and `-FF` check.
- The scan chains were stitched again from the new layout: 16 core chains of 2,031 or 2,032 flops and
  the APB chain of 80, now not inverting, with the chain table written from the final netlist (`make
  scan-table`).
- Every unit of the top's own logic has a spare cluster within 40 um, with a group of eight spares in
  the channel stage's channel, which `make spares` checks.

The figures of the runs that led to the final layouts are in the run records of `runs/` and in
`runs/runs.csv` (rows `rast_tile-11` to `-14` and `haro_rast-26` to `-41`).

### Release 2.2

Release 2.2 is the first change made on release 2.1's spare cells. At its commit, 96ce11c, `make
eco` applies `eco/release-2.2.patch` to a copy of the repository, synthesizes the patched RTL and
compares it with release 2.1's final top netlist. The new register maps to a spare flop, and each of
the three changed read-data bits keeps its old read path, with the new function written on the old
driver's net. The change goes onto the fifteen spares of one cluster, `apb_0_0`, about 61 um from
the APB block, where an exact synthesis builds the new register's D input on the cells left by
synthesis's mapping. The flop takes `error_q`'s ungated `apb_clk` leaf and joins the APB chain after
it, which grows to 80 flops and stays inverting through the spare INVx4 after the flop. The 33
changed nets were routed on M2 to M5 with every other net held, and sign-off's frozen check finds
the base layers, ports, pins, pin order, outline and the layers M6 to M9 unchanged, with no cell
added, removed, moved or resized (`runs/eco-2.2.rst`). The picture shows the south-west corner of
release 2.2's top, with the cluster outlined at the upper left, the APB block at the lower right and
the change's wires between them. Release 2.2's release run was made in two parts on a clean clone:
the first rebuilt and signed off release 2.1's levels and was stopped as release 2.2's sign-off
began, whose rows of figures did not yet exist, and the second signed off release 2.2's top at the
next commit (`runs/release-2.2.rst`). `make releases` has since rebuilt releases 2.1 and 2.2 from
commit 96ce11c in one run (`runs/release-rebuild.rst`).

<img src="doc/images/haro_rast_eco.png" alt="Release 2.2's change in the top's south-west corner" width="420">

Release 2.2 left three findings for a base-layer release: the tiles' 45 ps input edge was a target
of the top's layout stages that the views did not carry, the top's part of three tile port groups
was over the tile's budget, and two tiles' registers were clocked well after the top's mean.
Release 2.3 closes all three (doc/integration.rst, section Known limitations).

### Release 2.1

Spare cells stand in clusters of twenty RVT cells (inverters, buffers, NAND2, NOR2, AOI and OAI
gates, an XOR2, an AO22 as multiplexer, two SDFHx1 flops and three tie cells) on a grid of 2 by 5 over
the tile's core and in 14 clusters over the top's own logic regions, inputs tied low, outputs open,
off the scan chains, with their flops' clocks tied low. `make spares` lists each by level, kind and
place (doc/floorplan.rst and doc/integration.rst, sections Spare cells).

The eight faults that release 2.0's top counted apart at `rec_data[55]` came from the tile's
abstract, which merged a tile wire one track above the pin into a tall obstruction that the router
treats as wide metal. The tile's M4 is now blocked within its core margin except on the pins, the
top routes with no fault, and the counting apart is gone (run record Top, pin access without router
faults).

The flat check had counted the top's port budgets from a tile register picked over the mean of both
levels, and timed gates with the layout timer's joined-input delays, which sign-off's timer leaves
out. It now reads the top's constraints as the top's sign-off does, fails on a budget counted from a
tile register, and reports each tile port group with its split between the levels (run record Flat
timing against each level's sign-off). The tile's budgets were derived from that split, each tile
clock pin got a buffer of its own timed to the top's registers (run record Top clock tree against the
tiles' registers), and the top asks its layout for a 45 ps edge at the tiles' data inputs. Joining
the changes took eleven more runs of the top, whose faults and fixes are in the run record Both levels
of release 2.1 brought together.

The tile is now scored by its own testbench at its ports, which catches every control mutant drawn
in it, and the top's bench reaches `BIN_COUNT` bit 12 and checks a header offered as an APB reset
falls (`runs/bench-2.1.rst`).

### Vt recovery and power sizing

Each level's flow ends with a recovery stage that moves cells to RVT on the routed database, down to
a setup floor, and from release 2.4 a power sizing stage that gives cells with room a smaller drive.
The Vt mix was met before the stages at every level. The figures of the tile and the standard top
come from `make recovery` on release 2.4's layouts, which release 3.0 keeps, and the compact top's
from `make recovery-haro_rast_c`; each runs sign-off's timing, electrical and power checks on the
routed database before both stages and on the final one (records in `runs/recovery-2.4.rst` and
`runs/recovery-3.0.rst`; release 2.3's is in `runs/recovery-2.3.rst`). Leakage is that of the level's
own cells at TT. The compact top's routed database failed sign-off's electrical check before the
stages on 14 scan-enable pins at up to 176.3 ps, which the sizing stage's scan-enable repair mends.

| figure (sign-off) | tile before | tile after | top before | top after | compact top before | compact top after |
| --- | --- | --- | --- | --- | --- | --- |
| setup WNS, func, SS (ps) | 8.9 | 5.9 | 34.5 | 41.5 | 21.2 | 16.8 |
| setup WNS, func, FF (ps) | 71.7 | 70.6 | 164.5 | 167.0 | 168.7 | 169.4 |
| setup TNS, both modes, SS and FF (ps) | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 |
| worst hold, func, SS (ps) | 3.3 | 3.9 | 44.0 | 44.0 | 44.6 | 50.9 |
| worst hold, func, FF (ps) | 5.2 | 4.6 | 13.5 | 13.5 | 15.3 | 15.3 |
| setup WNS, shift, SS (ps) | 9175.9 | 9172.9 | 384.6 | 361.1 | 481.0 | 455.0 |
| worst hold, shift, FF (ps) | 5.2 | 4.6 | 13.5 | 13.5 | 15.3 | 15.3 |
| SLVT share of cells, spares counted | 18.3% (4089) | 9.8% (2197) | 2.3% (480) | 1.1% (229) | 6.2% (1267) | 2.1% (425) |
| LVT share of cells | 28.7% (6422) | 18.1% (4060) | 4.3% (892) | 1.6% (323) | 5.9% (1218) | 2.3% (470) |
| RVT share of cells | 53.0% (11864) | 72.0% (16118) | 93.3% (19220) | 97.3% (20040) | 87.9% (18089) | 95.6% (19679) |
| leakage of the level's own cells at TT (uW) | 44.57 | 27.00 | 19.70 | 13.22 | 38.49 | 15.32 |
| total power at TT, sign-off workload (mW) | 10.43 | 10.18 | 109.62 | 109.59 | 108.50 | 108.44 |

## What was run and what was not

- Sign-off ran every check at all three levels at the release bars, in a clean clone with an empty
  build folder and with the locked limits beside it, so `lock` compared them there
  (`runs/release-3.0.rst`). The tile's own bench gives the tile's coverage, mutants and power, and
  the main bench each top's. Power is sign-off's, on the locked workload at TT with the final
  parasitics; glitch power is left out.
- Sign-off's DRC at each top ran the kit's deck on a sample of the die's windows that its `--seed`
  draws, and the tile's on a sample too. Markers of the rules that stock blocks break too are not
  judged. The router reports no fault at any level, and none is counted apart.
- The SRAMs have no layout in the kit. They are black boxes to DRC and LVS, taken as their LEF
  pins, and the tiles are traced to their pins in each top's LVS and checked inside by the tile's
  own run. Their power and timing views are typical only, so the SRAM clock gating's saving and every
  SRAM figure are estimates of those views.
- The tile's netlist is proved equal to its RTL by sign-off's equivalence check (3,738 registers).
  Sign-off's check of the final netlist against the RTL proves 3,225 of its 3,738 registers' next
  states and leaves 513 of 11,314 compare points, the upper bits of the registers that hold
  multiplier and squarer results (`u_alpha.raw`, `u_composite.product_color` and others), to 64
  random runs of 20,000 cycles, with no difference: its solver reaches its effort limit on those wide
  products without finding one. Release 2.3 left 516 points so. Both tops' checks prove every point.
- The project's own checks ran on both tops and the tile, each with its bad cases: the Vt mix, a
  scan shift through every chain of the final netlists against the chain table, flat timing of both
  levels in both modes at SS and FF with each tile port group's split judged at both levels, the
  clock alignment of every tile at SS and FF, the slew at every clock-tree pin at every corner and
  mode, the SRAM timing report, a four-state run in which no control output is unknown after reset,
  the floorplan checks (utilization with the spares, band, pins, scan flops, spare ties, channel
  widths and contents), the spare list with each unit's nearest cluster, the short-list rate bench,
  the power tables by unit and kind, and the pin checks (the standard top's against release 1.1's,
  the compact top's against release 2.4's and its own table). On the standard part and the tile only,
  since the compact part shares their RTL and scripts: the contribution gating checks bound into every
  tile, the fifteen register mutants, the tile's abstract against crowded pins, the metal-only ECO's
  netlist comparison and fit, and the bad cases of the scripts that both tops share. On the compact
  part only: the 256x256 macro's model test with its bad models and the compact pin check's 16 bad
  cases.
- The hand-off views of the tile and both parts were loaded alone in a clean timer session and
  compared with sign-off's (`make check-handoff`, `runs/release-3.0.rst`).
- The tile clock trims aim at offsets calibrated on earlier layouts: the standard part's at SS on
  release 2.4's first layout, the compact part's at the middle of each tile's SS and FF offsets on
  the layout before the last trim (run record Compact top closure). The trim is a layout step, and
  the alignment check, not the trim, judges the result at both corners.
- Each layout change of this release was judged on one placement draw, by sign-off's figures; the
  west channel's width on three widths.
- Four runs of the main bench (`+test=lengths`, `core_reset`, `apb_reset` and `apb`) wait forever for
  `ERROR.LIST_OVERFLOW` in the four-state simulator from an unknown start state, on both parts' RTL,
  since the overflow toggle has no reset by design; they pass from a random start state and in
  Verilator, which sign-off runs (`tests/README.rst`).
- The metal-only ECO of release 2.2 is kept as a flow for later fixes (`make eco ECO_PATCH=...`) for
  the standard part and was run only on its own cases (`make test-eco-fit`); the compact part has no
  ECO flow of its own.
- Not run: glitch power, a drop analysis with the tiles' own grids inside a top's (each level's drop
  is judged apart against its share), DRC or LVS inside the SRAMs, a whole `make releases` with
  release 2.3's and release 2.4's verdict records committed (release 2.4 has none yet), and `make
  recovery` of the standard part in this release, whose layouts are release 2.4's.

## Closed and open

Closed in release 3.0: the compact part at the release bars with every check of the standard part's,
its die at 78,905 um2 against the goal of 80,000 um2, its power at 108.4 mW against 112 mW and at
109.59 mW with the list macros' view figures doubled against release 2.4's 109.59 mW; the feed points
in each part's own configuration; the SRAM derate and scripts over both masters; the compact part's
tiles aimed at the middle of their SS and FF offsets; the standard part unchanged by sha256; the
`--record` run on the released layouts; the cause of release 2.4's port-register skew; and the tile's
equivalence limit written down.

Open, listed in `tb/pending`: six mutants that survive the benches (the tile's 15 and 90, the tiles'
27 and 110 drawn at the standard top, and the same two as 28 and 110 at the compact top), each with
the test that was added or the reason no input at the ports shows it. Open as weaknesses of the
final layouts, each met but with little room: the tile's setup margin of +5.9 ps and hold margin of
+3.9 ps at SS, both on its record inputs; the standard part's tile 0 at 9.1 ps before the top's
registers at FF, 0.9 ps inside the window; the compact part's doubled power 0.003 mW under its aim
and its drop of 1.53% 0.07 points under its aim of 1.6%. The compact part's trim aims hold for the
layout that they were taken on, so a change before the trim needs them taken again. The tile's gates
keep loading in idle grid slots, since the pair's live bit holds its last value there; the tile's own
workload uses every slot, so this costs nothing in its figure, but does in the tops' traffic.

## Sign-off

`make signoff` builds the tile and both tops to GDS with their views, runs `signoff` at the release
bars on `rast_tile_1200`, `haro_rast_1200` and `haro_rast_c_1200`, and then the project's own checks
of every level: the Vt mix of each final layout, the scan shift through every chain of the final
netlists against the chain tables, flat timing of both levels' netlists with sign-off's parasitics
for each top (SS and FF, both modes, with the tile's part of each port group judged against its
budget in both modes and the top's part in the functional mode), the clock alignment of every tile
at SS and FF, the slew at every clock-tree pin (SS, TT and FF, both modes), the SRAM timing report,
the four-state runs, the floorplan checks, the short-list rate bench of both parts' RTL (fails below
912 per mille), the pin checks of both tops, the spare lists with each unit's nearest cluster, the
fifteen mutants of the register lines of release 2.2, the contribution gating checks (`make
gating-check`), the power tables by unit and kind (`make power-table`, `make
power-table-haro_rast_c`), the 256x256 macro's model test, and the bad cases of the pin, compact pin,
flat, alignment, view-limit, spare, chain-table, SRAM timing, SRAM model, metal-only ECO, spare-case,
gating and power-table checks. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`
instead, since a release run compares its figures with that record.

## Using the repository

The project needs the installed `signoff` command (the project's sign-off), the four tools named in
[tools/README.rst](tools/README.rst) (synthesis, layout, simulation and equivalence), Verilator,
KLayout with its Python module, OpenROAD with OpenSTA, Python 3, git, rsync and patch. The ASAP7 kit
and its flow platform are read from `$FLOW_HOME` (default `/opt/orfs/flow`).

| command | what it does |
| --- | --- |
| `make ci` | the test command: the 1.2 GHz function checks of all three levels (lock, design, bench, coverage, mutants), the four-state runs of both parts, the tile-count runs, the short-list rate runs of both parts, the 256x256 macro's model test with its bad models, the fifteen register mutants with their bad case, the tile's flow through placement with its floorplan, scan and equivalence checks, the early constraint checks of all three levels, and the contribution gating checks with their bad cases |
| `make signoff` | builds the tile and both tops to GDS with their views, runs the sign-off command at the release bars on `rast_tile_1200`, `haro_rast_1200` and `haro_rast_c_1200`, then the project's own checks of every level, each of which runs even after another fails |
| `make BLOCK=rast_tile final gds` | one level's flow, stage by stage (`synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `recover`, `size`, `final`, `gds`); `BLOCK=haro_rast` is the standard top and `BLOCK=haro_rast_c` the compact top |
| `make BLOCK=haro_rast unit-paths` | the worst placed path of each unit, with the Vt of its cells |
| `make rate-short`, `make rate-short-haro_rast_c` | the short-list bench on either part's RTL: 16 bins of 15 records, bit-exact, fails below 912 per mille |
| `make sram-model`, `make test-sram-model` | the test of the 256x256 macro's simulation model, and the test failing on a stray write, on read data that change without a read and on an output one cycle late |
| `make xcheck`, `make xcheck-haro_rast_c` | the four-state run of either part's RTL, failing on a control output unknown after reset |
| `make check-pins`, `make test-check-pins` | the top's LEF against release 1.1's outline and pins, and the check failing on bad edits of that LEF (both run in `make signoff`) |
| `make pins-reference`, `make pins-floorplan` | the pin reference from release 1.1's LEF, and the floorplan's pin table from it |
| `make pins-compact`, `make check-pins-compact`, `make test-check-pins-compact` | the compact part's pin table from release 1.1's and both floorplans, the compact top's LEF against release 2.4's pins and that table, and the check failing on 16 bad edits |
| `make releases` | rebuilds releases 1.0 and 1.1, release 2.0, releases 2.1 and 2.2, release 2.3 and release 2.4 from the commits of the table below, one after the other, signs them off by each commit's own limits, compares every figure with each commit's record and every verdict line of the steps' logs with the release's verdict record |
| `make test-release-compare`, `make test-release-commit` | the release comparisons failing on bad reports, on a recorded configuration wrongly left out and on changed, missing or unreadable verdict lines, and the Releases table read for each release, failing on a missing or doubled row |
| `make eco ECO_PATCH=eco/NAME.patch` | a metal-only change of the final top: copies the repository with the patch applied, synthesizes the changed RTL, compares it with the final top's netlist, maps the change onto the nearest spare cluster, routes the changed nets with every other net held, and writes the changed top to GDS in `build/haro_rast_eco`; without a patch it stops |
| `make test-eco-cones`, `make test-eco-fit` | the ECO's netlist comparison failing on equal netlists and a dropped register and finding a rewired register, and the fit failing plainly on a patch that the nearby spares cannot hold |
| `make register-mutants`, `make test-register-mutants` | fifteen hand-written mutants of the `REVISION` and `ACCESS_ERROR` lines, each of which the main testbench must catch, and the check failing on a rewrite that changes nothing |
| `make handoff` | the hand-off views of the tile and both parts in `build/handoff`: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, and an SDC of each mode with its values resolved; the compact part's files are named `haro_rast_c.*` and hold the cell `haro_rast` |
| `make handoff-sums` | the sha256 of every hand-off view of each part, in `build/handoff/sha256.rst` |
| `make check-handoff` | loads the hand-off alone in a clean timer session and compares setup and hold with the sign-off runs in `build/signoff/rast_tile_1200`, `haro_rast_1200` and `haro_rast_c_1200` |
| `make recovery`, `make recovery-haro_rast_c` | sign-off's timing checks before and after Vt recovery at the tile and the standard top, or at the compact top, with a table for each |
| `make spares`, `make spares-haro_rast_c`, `make test-spares` | every spare cell of the tile and a top by kind, cell, place and state, and each top unit's nearest cluster and its distance, in `build/spares`, failing beyond 40 um; and the list failing on a top without the clusters near the APB block |
| `make flat-MODE-CORNER`, `make flat-haro_rast_c-MODE-CORNER` | flat timing of both levels with sign-off's parasitics, on the standard or the compact top (`func` or `shift`, `SS` or `FF`): each tile port group's part in the top and in the tile against the tile's budget with the whole path's slack, and the worst edge at each group of tile data inputs, in `build/flat`; `FLAT_TOP_BUILD` and `FLAT_TOP_SIGNOFF` point it at another top |
| `make test-flat-timing` | the flat check failing on the top's own constraints read flat, a reference pin off the top's mean, a tile budget that the broadcast exceeds, the top's part over a budget at setup and under one at hold, the scan inputs' whole path in shift, a budget line it can't read, a tile netlist with one net renamed, a top netlist with one instance removed and the tile's SPEF named as the top's, and reading a SPEF dated before its netlist |
| `make tile-budgets`, `make test-tile-budgets` | the tile's port budgets derived from the flat split, each top's part at the worse edge of the 10 ps clock window, and the derivation failing on a split that no budget can hold |
| `make clock-alignment-SS`, `-FF`, `make clock-alignment-haro_rast_c-SS`, `-FF`, `make test-clock-alignment` | each tile's mean register arrival against the top's registers, failing beyond 10 ps, with each tile's mid-point of its SS and FF offsets once both corners have run, in `build/clockalign`; and the check failing on a weak clock buffer at one tile and on a missing SPEF |
| `make test-view-limit` | the top's sign-off on tile views whose data inputs allow 30 ps, which must fail its electrical check at tile pins |
| `make scan-table`, `make test-scan-table` | the chain table of the final top, written from its netlist, and no table from a netlist with two chains swapped |
| `make test-clock-slew` | the clock-tree slew check failing on a tight or missing limit, a clock gate cut by a constraint, a missing SPEF, a SPEF without the tree, one of another design and a netlist with one net renamed, and passing on a SPEF dated before its netlist |
| `make check-tile-pins`, `make test-check-tile-pins` | the tile's LEF against obstructions that crowd its edge pins, and the check failing on release 2.0's abstract |
| `make sram-timing-haro_rast`, `make sram-timing-haro_rast_c`, `make test-sram-timing` | each register-driven SRAM input's hold at FF and each SRAM gate's enable setup at SS, counted by query over both SRAM masters, and the report failing on a layout without SRAMs |
| `make test-check-constrained` | the flow's constraint check failing on a flop outside the spares without a clock and on an output without a delay |
| `make gating-check`, `make test-gating-check` | the contribution gating checks bound into every tile on the tile's bench and the main testbench (each pixel enters its group at T = 65535, stop 0 and zero sums, no held value reaches T or a sum), and the checks failing on eight bad copies of the RTL, a start pair held like any other among them |
| `make power-table`, `make power-table-haro_rast_c`, `make workload-pairs`, `make test-power-table` | the power of each level by unit and by kind from sign-off's instance tables (`POWER_SIGNOFF` points it at other runs), for the compact part also with the list macros' view power and leakage doubled, the workload's pairs that contribute nothing, and both failing on bad inputs |
| `make drop-map`, `make drop-map-haro_rast_c` | a top's static drop of each rail as a picture, from a sign-off run's voltage files |
| `make BLOCK=haro_rast_c power-sources` | a top's bump feed points from its grid, written into its own sign-off configuration |
| `make pictures` | the layout pictures in `doc/images` |

`build/` holds every result and is rebuilt by `make` from the committed files. A stage is redone
when the content of its inputs changes.

## Releases

| release | commit | record | rebuilt by |
| --- | --- | --- | --- |
| 1.0 | 0f6fea8 | `runs/release-1.0.rst` | `make releases`, from commit e879525, whose `make signoff` builds release 1.0 before its ECO |
| 1.1 | e879525 | `runs/release-1.1.rst`, `runs/eco-1.1.rst` | `make releases`, from commit e879525 |
| 2.0 | aceb82e | `runs/release-2.0.rst` | `make releases`, from commit aceb82e |
| 2.1 | 5664465 | `runs/release-2.1.rst` | `make releases`, from commit 96ce11c, whose `make signoff` builds release 2.1 before its ECO |
| 2.2 | 96ce11c | `runs/release-2.2.rst`, `runs/eco-2.2.rst` | `make releases`, from commit 96ce11c |
| 2.3 | b8b1840 | `runs/release-2.3.rst`, `runs/recovery-2.3.rst` | `make releases`, from commit b8b1840 |
| 2.4 | 100666b | `runs/release-2.4.rst`, `runs/recovery-2.4.rst`, `runs/power-2.4.rst` | `make releases`, from commit 100666b, whose verdict record its first rebuild writes (not yet run) |
| 3.0 | 409affa | `runs/release-3.0.rst`, `runs/recovery-3.0.rst`, `runs/haro_rast_c-1-floorplan.rst`, `runs/haro_rast_c-2-closure.rst` | `make signoff`, `make handoff`, `make check-handoff` and `make handoff-sums` on commit 409affa; not yet in `make releases` |

`make releases` reads each release's commit from this table and rebuilds, one after the other,
releases 1.0 and 1.1 from commit e879525, release 2.0 from commit aceb82e, releases 2.1 and 2.2 from
commit 96ce11c, release 2.3 from commit b8b1840 and release 2.4 from commit 100666b, in work trees in
`build/release-1.1/repo`, `build/release-2.0/repo`, `build/release-2.2/repo`,
`build/release-2.3/repo` and `build/release-2.4/repo`. Each commit runs its
own `make signoff`, `make handoff` and `make check-handoff`, and commit 96ce11c also `make
handoff-eco` and `make check-handoff-eco`. A step waits until 12 GB of memory is available. The
eleven sign-off runs are compared with each commit's `runs/signoff.csv`, and every verdict line of
the steps' logs with `runs/release-NAME-verdicts.txt`, which `make release-verdicts-record-NAME`
writes from a kept rebuild. Release 2.3's `runs/signoff.csv` still holds release 2.2's rows of
`haro_rast_eco`, which its commit does not sign off, so they are left out of its comparison; they
are compared in the rebuild of commit 96ce11c. The whole run takes about 3.5 hours, and is recorded
in `runs/release-rebuild.rst`.

Each release is judged by its own commit's limits and records, never by the main line's. Sign-off's
`lock` check compares the project with the locked files in a folder beside the project's root
(`signoff help project`). A work tree's root is `build/release-NAME/repo`, and no such folder lies
beside it, so `lock` is N/A there and each configuration includes the `signoff/*.limits.toml` of its
own commit. The earlier rebuilds show both: every verdict record holds the N/A line of `lock` for
each configuration, so a rebuild beside a lock would fail its comparison, and commit e879525 signed off
its configurations `rast_tile` and `haro_rast` at 1.0 GHz, by limits files that the main line no
longer holds. The main line's locked limits now hold release 2.4's power goals, at most 11.0 mW for
the tile and 120 mW for the top, which release 2.3 does not meet (11.88 and 139.7 mW). Commit
b8b1840's limits have no power goal, so its rebuild judges the die area alone at the tile, and the
die area and the sustained rate at the top, as its release run did.

Release 2.3's verdict record, `runs/release-2.3-verdicts.txt`, was written from its first rebuild by
`make releases`, as release 2.2's was, and not from the logs of release 2.3's release run. The
comparison keeps each line's check and verdict, and uses its text only to count the lines equal to
the record, so the folder that a log was made in does not matter. The lock does: the release run was
made beside the locked limits of that time, and `lock` passed at both levels where a work tree gives
N/A, so a record from its logs would fail every rebuild on those two lines. The first whole run, of
commit 7de0552, rebuilt releases 1.0 to 2.2 with every figure and verdict line equal to their
records, and release 2.3 with every step exiting 0 and 30 of 30 figures equal; it failed release
2.3's verdict comparison for want of its record alone. The record was then written from that run's
logs and read back against them, 286 of 286 lines equal (`runs/release-rebuild.rst`). A later
rebuild has not yet been compared with it. Release 2.4 has no verdict record yet: its first rebuild
by `make releases` writes one (`make release-verdicts-record-2.4`), and until then its comparison
fails for want of it, as release 2.3's did. No rebuild of release 2.4 has been run.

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
