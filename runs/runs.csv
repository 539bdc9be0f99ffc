run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,notes
rast_tile-1,tile,signoff,50.8,0,8.5,0,0,3192.6,21d0a55,first routed tile; electrical fails on 4 unbuffered ports; bench runs stop on the top's reset
rast_tile-2,tile,signoff,50.7,0,6.4,0,0,3188.2,940cf1e,every port buffered; electrical passes; IR drop 1.45% against 1%
rast_tile-3,tile,signoff,45.3,0,6.9,0,0,3197.3,f40df68,clock slew aim 38 ps; worst tree pin 51.9 ps at the slow corner; fails only ir (1.42%) on the layout
rast_tile-4,tile,power and ir,35.4,0,8.9,0,0,,f40df68,M5 straps on a 2.7 um pitch in a copy of the tree; IR drop 0.79%; figures from the router
rast_tile-5,tile,recovery,14.8,0,4.2,0,0,3208,0705d95,Vt recovery on the routed tile; RVT 65.9 to 84.7%; leakage 12.4 to 6.6 uW; sign-off slack electrical power only
haro_rast-1,top,placement,74.5,0,,,,,e9d7811,units fenced to their regions; 11229 repair buffers crowded the strip south of the array; fences now released after the first pass
haro_rast-2,top,clock tree,91.9,0,10.3,,,,50fd996,SRAMs two levels up their own branches: 776 hold buffers against 1510 to 1769; tree buffers held in place; figures from estimates
haro_rast-3,top,route,88.6,0,16.6,0,0,,50fd996,M7 link stripes over the tiles; freed layers for the result nets; M9 spacing; SRAM gap; M3 off the tiles' west edge; 38054 router violations to 0
haro_rast-4,top,recovery,14.1,0,16.6,0,0,55580,d090aff,Vt recovery on the first routed top; RVT 95.6 to 98.7%; router figures; no sign-off run
haro_rast-5,top,signoff,25.9,0,9.5,0,0,2059.2,576b61c,SIGNOFF PASS after allow and crossing entries; chains end at the output ports; tile abstract without pin obstructions; two-row M5 to M8 stacks
signoff-1-clean,both,make signoff,7.0,0,8.6,0,0,,576b61c,clean checkout; SIGNOFF PASS at tile and top; own checks pass; flat figures
rast_tile-6,tile,signoff,27.4,0,8.4,0,0,3293.3,ad20d21,electrical limits; scan enable tree repaired for slew with its case analysis lifted; recovery floor 25 ps; sign-off layout and timing checks
haro_rast-6,top,signoff,37.8,0,14.3,0,0,2065.5,ad20d21,electrical limits; no chain ends on a channel-stage flop (port skew 9.0 ps); BUFx16f and upsized tree drivers (tree pins 65 ps); routed repair at 40 ps; recovery floor 45 ps
release-1.0,both,make signoff,25.3,0,8.4,0,0,,0f6fea8,clean checkout and empty build; SIGNOFF PASS at the release bars at both levels; own checks and hand-off check pass; flat figures
haro_rast-eco-1.1,top,eco,37.8,0,14.3,0,0,2065.6,45940e2,functional ECO on release 1.0's final top (CTRL.ENABLE resets to 0); 6 cells added and 3 removed; no cell moved; 19 nets routed again; SIGNOFF PASS in the --record run
release-1.1,both,make signoff,25.3,0,8.4,0,0,,e879525,clean checkout and empty build; release 1.0 and its ECO; SIGNOFF PASS at the release bars in four runs; own checks on both tops and both hand-off checks pass; flat figures
releases-rebuild,both,make releases,25.3,0,8.4,0,0,,e8d3e88,clean clone and empty build; releases 1.0 and 1.1 rebuilt from commit e879525 in a work tree; SIGNOFF PASS at the release bars in four runs; own checks and both hand-off checks pass; all 62 recorded figures equal; flat figures
rast_tile-7,tile,signoff,28.5,0,6.0,0,0,3467.7,b8652dd,0.833 ns on release 1.1's RTL; RVT and LVT synthesis grew the die to 5832 um2 over the outline goal; band drop 1.47% against 1.2%
rast_tile-8,tile,signoff,28.0,0,5.7,0,0,3309.4,aa8a7fc,SLVT in synthesis; release 1.1's outline at 58.4%; 0.216 um band straps; drop 0.67%; SIGNOFF PASS in the --record run
haro_rast-7,top,global route,-55.5,-55.5,,,,,b8652dd,a broadcast repeater joined the channel stage's group and was legalized 146 um away
haro_rast-8,top,global route,-128.4,-866.7,,,,,47d0968,the collector's grant crossed the array twice in one cycle; repair taken back
haro_rast-9,top,global route,-81.9,-92.4,,,,,b1b7454,result capture stage in the collector; full repair taken back on a broadcast bit into tile 3
haro_rast-10,top,detailed route,42.6,0,13.3,0,8,,b1b7454,sizing then buffering at global route; 8 router faults at rec_data[55] pin columns
haro_rast-11,top,signoff,30.7,0,15.8,0,0,2495.6,c06c8c9,pins at release 1.1's places; fails port skew (72 ps against 41.65) on capture registers ending scan shares
haro_rast-12,top,signoff,29.6,0,11.2,0,0,2608.9,d2d034f,no scan share ends on a capture register; SIGNOFF PASS in the --record run; own clock-tree slew 76.8 ps against 75
haro_rast-13,top,signoff,18.1,0,9.2,0,0,2569.0,aceb82e,slow clock gates upsized; SIGNOFF PASS in the --record run; clock-tree slew 73.0 ps; flat +3.6 / +1.2 ps
release-2.0,both,make signoff,3.6,0,1.2,0,0,,aceb82e,clean checkout and empty build; SIGNOFF PASS at the release bars at both levels; own checks pass; hand-off check within 1.77 ps; flat figures
rast_tile-9,tile,recovery,23.0,0,7.4,0,0,3347,f21e35d,M4 blocked within the core margin but for the edge pins; abstract's M4 there is the pin columns alone; sign-off routing lvs drc slack electrical clocks pass; router figures
haro_rast-14,top,recovery,41.8,0,12.2,0,0,56238,f21e35d,no router fault at the tiles' pins and none counted apart; sign-off routing lvs drc slack electrical clocks pass; own clock-tree slew 143.8 ps at SS against 75 at the channel stage's leaves
rast_tile-spares,tile,signoff partial,28.4,0,7.7,0,0,3387.2,e4a0e05,18 spare clusters of 20 RVT cells (360); every check run passes (structure to slack and gatesim and grid and DRC and LVS); power and drop not run; clock-tree slew 58.4 ps
haro_rast-spares,top,signoff partial,21.7,0,11.9,0,0,2631.0,e4a0e05,14 spare clusters (280) in six logic regions; routing fails on 16 end-of-line faults at each tile's rec_data[58]; clock-tree slew 108.0 ps at a capture gate; gatesim grid DRC LVS pass; power and drop not run
releases-rebuild-2,both,make releases,3.6,0,1.2,0,0,,396e58a,clean clone and empty build; releases 1.0 and 1.1 from commit e879525 then release 2.0 from commit aceb82e in work trees of their own; SIGNOFF PASS at the release bars in six runs; own checks and all three hand-off checks pass; 62 of 62 and 31 of 31 recorded figures equal; flat figures of release 2.0
rast_tile-budgets,tile,signoff timing,28.1,0,5.1,0,0,,d58ee52,port budgets from release 2.0's array with 20 ps of margin (10 ps on the outputs' minimum); hold buffers 442 to 338; every timing check passes; flat on release 2.0's top +19.8 / +8.2 ps
haro_rast-clock-taps,top,signoff timing,30.9,0,13.6,0,0,,9e41172,each tile clock pin on a buffer tapped from the core tree over release 2.0's tile; tiles' register means -3.4 to +16.8 ps from the top's; clock-tree slew 64.1 ps; electrical fails on the channel stage's scan enable (205 ps)
haro_rast-15,top,own checks,,,,0,0,,bcc6352,five changes joined; flat +18.9 / +10.1 ps; tile's part over budget at tile 5 rec_data[24] (159.3 of 143 ps) and scan_in[0]; edges up to 161.6 ps at tile pins; clock-tree slew 69.0 ps
haro_rast-16,top,own checks,,,,0,0,,11d1475,60 ps edge at the tiles' data inputs; flat +28.5 / +8.4 ps; every tile part within budget; reset's part outside 460.5 ps against 345; clock-tree slew 68.8 ps
haro_rast-17,top,own checks,,,,0,0,,11d1475,reset budget 485 ps; flat +26.3 / +8.2 ps; tile's part over budget at tile 4 scan_in[2] (221.1 of 218 ps); clock-tree slew 71.5 ps
haro_rast-18,top,own checks,40.3,0,12.5,0,0,,249f589,reset and scan-in budgets from this array; flat +27.9 / +6.6 ps; clock-tree slew 69.7 ps; tile 59.6% at floorplan with 360 spares (over 59.5%)
haro_rast-19,top,own checks,41.4,0,9.0,0,0,,200298a,tile spare grid 2 by 5 (59.2%); flat +23.5 / +7.1 ps; tile's part over budget at tile 6 rec_data[46] (146.5 of 143 ps); clock-tree slew 71.7 ps
haro_rast-20,top,own checks,,,13.4,0,0,,200298a,45 ps edge at the tiles' data inputs; flat +26.0 / +9.1 ps; clock-tree slew 96.4 ps at a collector capture gate moved 107 um along the row channel
haro_rast-21,top,own checks,41.8,0,10.0,0,0,,200298a,moved capture gate on its nearest leaf; flat +27.2 / +9.1 ps; clock-tree slew 83.2 ps at clkbuf_leaf_78_core_clk/A
haro_rast-22,top,own checks,33.6,0,14.8,0,0,,200298a,slow nets with the strongest driver split; flat +23.2 / +9.1 ps; clock-tree slew 74.3 ps
haro_rast-23,top,own checks,41.9,0,13.5,0,0,,cda0cc4,loads of a split net on the nearer driver; flat +23.5 / +9.1 ps; clock-tree slew 61.8 ps; the --record run failed electrical at four tile pins (51.6 ps against the views' 45 ps)
haro_rast-24,top,own checks,19.7,0,10.2,0,0,,cda0cc4,layout stages asked for 36 ps at the tile inputs; flat +11.7 / +9.1 ps; clock-tree slew 104.4 ps; electrical still fails; taken back
rast_tile-10,tile,signoff,27.1,0,7.9,0,0,3378.4,5664465,spares on a 2 by 5 grid (200); pin margins; budgets from the array; 45 ps input edge; SIGNOFF PASS in the --record run; 59.2% at floorplan and 62.8% placed; clock-tree slew 53.1 ps
haro_rast-25,top,signoff,24.5,0,11.0,0,0,2687.0,5664465,views keep the tile's own limits and the layout stages read a copy with the 45 ps edge; SIGNOFF PASS in the --record run; flat +23.5 / +9.1 ps; clock-tree slew 61.8 ps; 0 router faults
release-2.1,both,make signoff,23.5,0,9.1,0,0,,5664465,clean checkout and empty build; SIGNOFF PASS at the release bars at both levels; own checks pass; final DEFs equal the working build's; hand-off check within 1.68 ps; flat figures
haro_rast_eco-1,top,signoff (structure electrical frozen),,,,0,,,3594057,release 2.2 ECO with each cell on the nearest spare of its kind over three clusters; data slew 190 ps at SS on 17 pins; frozen passes; taken back
haro_rast_eco-2,top,signoff,24.5,0,11.0,0,0,,bb34869,ECO on one cluster by exact synthesis; two new loads on an INVx1 gave 168.5 ps of slew on 7 pins; load budgets followed
haro_rast_eco-3,top,signoff,24.5,0,11.0,0,0,,e0559fb,ECO with load budgets; worst data slew 156.0 ps; 0 cells added removed moved or resized and 33 nets rerouted; SIGNOFF PASS in the --record run on a clean clone
rast_tile-11,tile,signoff,27.1,0,7.9,0,0,3378.4,4d43e4b,release 2.2's commit rebuilt on this machine; final DEF equal to release 2.1's by sha256; SIGNOFF PASS at the release bars (28 passed)
haro_rast-26,top,clock tree,,,,,,,4d43e4b,scripts of release 2.2's commit on the working tree's RTL with the register change being folded in; synthesis and placed DEF equal between build folders by sha256; the clock tree stage stopped on a leaf removed after two capture gates moved to clknet_leaf_13
haro_rast-27,top,signoff timing,12.2,0,8.2,0,0,,e358e40,working tree; leaves of the clock-gate move kept by name; electrical fails on 13 pins (186.3 ps at SS); tiles 4 and 5 at -28.5 and +18.7 ps; flat +10.6 / +8.2 ps with the top's part over budget in 6 groups
haro_rast-28,top,global route,-73.3,,,,,,e358e40,working tree; tile clock taps behind feeds and delay buffers; route stage stopped on setup into tile 5 (scan_in[2] and rec_data[39])
haro_rast-29,top,detailed route,43.9,,,,,,4280768,working tree; channel stage fence 80 um around the broadcast pins' middle with the stage's inverters in its group; clock alignment fails at SS (tiles 0 and 6 at +11.6 and +10.4 ps) with the aim 9 ps after the top's mean
haro_rast-30,top,signoff timing,27.7,0,15.0,,,,0c82275,working tree; tile clock aim 4 ps after the top's mean; four flops of each chain beside the tile's scan pins; alignment and electrical pass; flat +27.6 / +9.1 ps; top's part over budget in group status setup (291.1 of 250 ps) and scan_out hold at FF (-7.3 of -5 ps)
haro_rast-31,both,tile budgets,,,,,,,5b91081,working tree; derivation from haro_rast-30's split fits every setup group; hold over on rec_* (tile's part -3.0 against 8 ps) and the result data (44.2 against 48 ps); the top's fast layout view asks 20 and 15 ps more hold there
rast_tile-12,tile,signoff timing,26.6,0,6.7,0,0,,5b91081,working tree; data inputs timed at 55 ps and the views carry 55 ps as their limit; 22.4 / 7.3 ps at the move to RVT (25.0 / 7.1 before); sdc check fails on 85 inputs without a driving cell
haro_rast-32,top,signoff timing,29.0,0,15.4,0,0,,5b91081,after 5b91081 on the 55 ps tile's views; electrical fails on 8 SE pins of the channel stage (203.1 ps); clock alignment fails at tile 5 (+13.1 ps SS and +10.4 ps FF); its fixes (scan enable buffer in the stage's group and tap ranking with the feed's delay) not yet committed
rast_tile-13,tile,signoff timing,3.6,0,4.0,0,0,,fbd0323,budgets derived from haro_rast-30's split; Vt recovery spent the room given to the result data (part 258.0 to 297.2 ps)
haro_rast-33,top,global route,-31.7,,,,,,fbd0323,working tree; on rast_tile-13's views; a capture gate's enable gate sent to the west end of the horizontal channel
haro_rast-34,top,signoff timing,30.3,0,3.7,0,0,,fbd0323,working tree; channel clearing towards the connections; top's part over the new budgets in 4 groups (result data 526.3 of 340 ps); clock-tree slew 104.0 ps at a split capture gate tree
haro_rast-35,top,signoff timing,29.7,0,14.0,0,0,,fd201ee,working tree; budgets in the top's layout copies on release 2.1's budgets; top's parts within every budget; tile's hold part under budget in three groups with the slow edge for hold
rast_tile-14,tile,signoff timing,6.1,0,2.9,0,0,,30a92ab,release 2.1's budgets; data inputs at the slow edge for setup and behind BUFx4 for hold
haro_rast-36,top,signoff timing,39.2,0,13.3,0,0,,d7b9436,clock alignment and flat check in both modes pass and the budget derivation keeps every budget; clock-tree slew 65.3 ps; final DEF equal to the working build's
haro_rast-37,top,signoff timing,47.5,0,14.4,0,0,,cb736da,working tree; scan inputs of the tiles back on the RTL's nets after equivalence failed on 32 macro inputs; flat and budgets pass; clock alignment fails at SS (tiles 0 and 1 at +12.6 and +11.8 ps)
haro_rast-38,top,signoff timing,39.8,0,14.4,0,0,,c7b698d,working tree; feeds and delays BUFx4f or stronger and the aim 4.5 ps earlier; tile 1 left 8.9 ps late at placement and +13.7 ps at SS
haro_rast-39,top,detailed route,40.8,,40.9,,0,,c7b698d,working tree; taps within 220 um and BUFx16f feeds; tile 1 still 9.3 ps late at placement (its feeds' wires read 63 to 98 ps)
haro_rast-40,top,signoff timing,35.0,0,14.7,0,0,,c7b698d,working tree; relay halfway to the tile; tiles early (-7.4 to +1.2 ps SS and -11.1 to -3.4 ps FF); the extracted estimate lies 18.6 ps above the flat offsets (17.2 to 20.8)
haro_rast-41,top,signoff timing,37.3,0,14.8,0,0,,c7b698d,tile clocks trimmed on extracted wires after routing; clock alignment (-2.8 to +4.6 ps SS and -9.3 to -1.3 ps FF) and flat check pass; clock-tree slew 63.2 ps
haro_rast-42,top,signoff slack electrical clocks power ir,25.4,0,12.2,,,,68016c5,release 2.3's tile; SRAM clocks gated with the gate 38 to 64 ps ahead at SS; SRAM input hold +23.8 ps at FF; 4748 hold buffers; 123.0 mW; ir FAIL VDD 2.15% in the channel stage's channel
haro_rast-43,top,Vt recovery (failed),-2.3,,12.5,,0,,68016c5,working tree with clock gates over 32 registers cloned at their registers; recovery stopped at -2.3 ps setup at SS from tile 4's grp_tag to the channel stage; not committed
haro_rast-44,top,signoff power ir,,,,,,,984545e,haro_rast-42's layout with the channels' M8 pieces joined to the tiles' M8 straps and nothing else; drop VDD 1.12% (2.15%) and VSS 1.33%
haro_rast-45,top,signoff slack electrical clocks power ir,49.0,0,11.7,,0,,ed3989c,working tree before the drop map; clock gates at their registers and cloned over 40 um (18 to 67); 3556 hold buffers; drop 0.91% / 1.16%; electrical FAIL on tile 4's scan_en at 165.9 ps; hold under the 12.8 ps aim
haro_rast-46,top,signoff slack electrical clocks power ir,47.5,0,14.4,,0,,3f2ee25,scan enable buffered at a 25% slew margin and hold repaired at 14 ps on the global routes; 3652 hold buffers; clock power 2.16 mW; 123.0 mW; drop VDD 1.05% and VSS 1.14%; flat +22.7 / +7.5 ps; alignment and clock slew (53.1 ps) pass
rast_tile-15,tile,signoff power,4.1,0,5.9,0,0,3425,9c9acaa,release 2.3's netlist; each clock gate at the centre of its registers and cloned over 40 um (27 gates and 58 clones); power 12.61 mW and clock power 2.17 mW against 11.88 and 1.48; 423 hold buffers against 681
rast_tile-16,tile,signoff power,4.7,0,7.9,0,0,,fdafcd5,working tree; five gates from synthesis on 24 bits with scan_en as test enable; sizing stage; clones over 40 um; 12.48 mW and clock power 2.13 mW; equiv and rtl pass
rast_tile-17,tile,signoff power,2.2,0,6.2,0,0,,fdafcd5,working tree copy; clones over 80 um (13); 11.99 mW and clock power 1.69 mW; setup under the +4.1 ps floor on rec_data budget paths
rast_tile-18,tile,signoff power,2.4,0,8.0,0,0,,fdafcd5,working tree copy; no clones; 11.78 mW and clock power 1.51 mW; setup under the +4.1 ps floor (rec_data[61])
rast_tile-19,tile,signoff power,8.3,0,4.9,0,0,3375,fdafcd5,working tree copy; gates left where global placement put them; 11.88 mW and clock power 1.59 mW; 678 hold buffers
rast_tile-20,tile,signoff power,7.6,0,8.0,0,0,3368,77c4dc4,no clones and setup margin 10 ps after routing; 11.78 mW and clock power 1.51 mW (11.80 mW before sizing); 644 hold buffers; equiv and rtl pass
rast_tile-21,tile,signoff power,9.7,0,5.1,0,0,3390,77c4dc4,working tree copy; tree slew aim 50 ps; 12.08 mW and clock power 1.81 mW; 616 hold buffers
rast_tile-22,tile,signoff power,8.6,0,7.0,0,0,3364,dc74666,tree of BUFx4f to BUFx8; 11.68 mW (11.71 before sizing) and clock power 1.38 mW; 642 hold buffers; clock-tree slew 50.0 ps; power slack electrical clocks equiv rtl pass
rast_tile-23,tile,signoff power,9.8,0,0.8,0,0,3360,4c6901e,working tree copy; tree of BUFx8 and BUFx12f on the gated RTL; 11.08 mW and clock power 1.45 mW; 183 tree buffers against 397; hold under the +0.9 ps floor (scan_in[3] at FF)
rast_tile-24,tile,signoff power,7.4,0,4.6,0,0,3350,4c6901e,working tree copy; placement keeps none of its timing-driven repairs; 11.14 mW and clock power 1.57 mW; 728 setup repair buffers against 2057 and 648 hold buffers
rast_tile-25,tile,signoff power,14.5,0,5.9,0,0,3340,4c6901e,working tree copy; -23 and -24 with the input ports' buffers sized for setup and hold; 11.14 mW and clock power 1.52 mW; the registers 0.17 mW and the other logic 0.47 mW above commit 4c6901e's build
rast_tile-26,tile,signoff power,11.2,0,6.0,0,0,3348,4c6901e,working tree copy; -25 with the clock gates left where placement put them; 11.43 mW and clock power 1.77 mW; 297 tree buffers
rast_tile-27,tile,signoff power,13.0,0,0.1,0,0,3369,4c6901e,working tree copy; -23 with the input ports' buffers sized after the tree's and the global routes' hold repairs; 11.09 mW and clock power 1.45 mW; hold under the floor (rec_data[26] at SS)
rast_tile-28,tile,signoff power,14.5,0,1.5,0,0,3335,4c6901e,working tree copy; -27 with fractional drives in sizing; 10.95 mW; 1805 cells resized against 603
rast_tile-29,tile,signoff power,7.7,0,4.2,0,0,3369,edb1c8d,working tree copy; -27 with the input ports' buffers sized again at the start of sizing in place; 11.09 mW and clock power 1.45 mW; sizing and final stages run by hand on -27's recovered database
rast_tile-30,tile,signoff power,7.6,0,2.5,0,0,3335,4b1b9bd,-29 with fractional drives in sizing; 10.95 mW and clock power 1.45 mW; 403 hold buffers; clock-tree slew 55.7 ps; power slack electrical clocks equiv routing pass; check-floorplan and make equiv pass
rast_tile-31,tile,signoff power,6.5,0,6.5,0,0,3298,79755d1,-30 with fractional drives in placement and its repairs; 10.59 mW and clock power 1.44 mW; 680 of 2085 setup repair buffers HB1xp67; clock-tree slew 45.5 ps; power slack electrical clocks equiv routing pass; check-floorplan and make equiv pass
haro_rast-47,both,signoff slack electrical clocks power ir,49.7,0,14.9,,,,d68124f,tile's gating and flow joined with the top's; tile 11.337 mW with setup +1.6 ps under its floor; top electrical fails at 160.6 ps on a scan enable net; the tile's views first stopped on 23 M4 obstructions crowding the edge pins (fixed by 7010185)
haro_rast-48,top,signoff slack electrical clocks power ir,55.5,0,7.9,,,,7010185,working tree; first top sizing stage with every cell that held the floors; sign-off hold +7.9 ps at FF where the flow read +15.9 ps; constraints read on placement estimates
haro_rast-49,top,signoff slack electrical clocks power ir,33.3,0,14.7,,,,284ce30,constraints read again on extracted wires; capture[1]'s gate part over the north strip launched 230 ps after the mean
haro_rast-50,top,signoff slack electrical clocks power ir,37.7,0,15.2,,0,,e72bd4f,narrow far parts split at their widest gap; sizing of 599 cells and scan enable drivers over 135 ps strengthened; drop 1.16%
haro_rast-51,both,signoff slack electrical clocks power ir,34.9,0,13.5,,0,,b681788,final tile (10.175 mW at +5.9 / +3.9 ps); top setup under its floor on an RVT hold buffer before u_splat_in.list_bin[22]; drop 1.10%
haro_rast-52,top,signoff slack electrical clocks power ir,42.2,0,13.5,,0,,07c125f,49 hold buffers on slow paths resized; top's own cells and SRAMs 28.197 mW; drop 1.10%
rast_tile-32,tile,signoff,5.9,0,3.9,0,0,3309.9,100666b,contribution gating and operand isolation on the closed flow; 10.175 mW; SIGNOFF PASS in the --record run and the release run; clock-tree slew 47.8 ps; Vt 9.8% SLVT and 72.0% RVT
haro_rast-53,top,signoff,41.5,0,13.5,0,0,2786.7,a7869c9,tile clocks aimed 4 ps later with a delay buffer ahead of tile 6's; alignment +1.6 to +7.3 ps at SS and -9.1 to -0.8 ps at FF; 109.6 mW; drop 1.17% (VSS); flat +28.5 / +7.6 ps
release-2.4,both,make signoff,28.5,0,7.6,0,0,,100666b,clean checkout and empty build beside the lock; SIGNOFF PASS at the release bars at both levels with the power goals passed; own checks pass; final DEFs equal the working build's; hand-off check within 1.15 ps; flat figures
haro_rast_c-1,top,signoff,23.9,0,13.7,0,0,2810.0,679f92f,first compact top with a 22.69 um west channel (78905 um2); 28 passed with levels and record failed for a tile GDS written again and no record row; own checks failed on alignment (tile 1 +16.5 ps at SS; tile 0 -12.0 ps at FF); clock-tree slew 115.4 ps and two spare units over 40 um; drop 1.21% / 1.49%
haro_rast_c-2,top,detailed route,-1.1,-2.2,14.9,0,0,,679f92f,west channel 17.51 um (77666 um2): 16% of its gcells at 90% or more and drop 1.04% / 1.28%; beside it 27.88 um (80142 um2 over the goal): +9.0 ps and drop 0.92% / 1.33%; 22.69 um kept
haro_rast_c-3,top,final,25.0,0,14.5,0,0,,5d812f5,two trim rounds and no BUFx2 feed before the per-tile aims; tiles +2.2 to +7.9 ps at SS and -9.3 to +2.9 ps at FF; clock-tree slew 63.8 ps at SS; layout timer's figures
haro_rast_c-4,top,final,23.6,0,14.5,0,0,,5d812f5,per-tile aims taken on run -3; tiles -2.4 to +8.3 ps at SS and -5.8 to -1.5 ps at FF; layout timer's figures
haro_rast_c-5,top,final,13.3,0,15.2,0,0,,899bb14,collector's spare group in the channel nearest its cells and one spare region over the west channel; the new placement left tile 0 at +16.3 ps at SS with run -4's aims; layout timer's figures
haro_rast_c-6,top,signoff slack electrical clocks,16.8,0,15.3,0,0,,f51276e,aims taken again on run -5; tiles -3.2 to +4.1 ps at SS and -3.1 to +6.8 ps at FF; every spare unit within 32.2 um; port-register skew 12.5 ps
release-3.0,all,make signoff,16.7,0,7.6,0,0,,409affa,clean checkout and empty build beside the lock; SIGNOFF PASS at the release bars at rast_tile_1200 haro_rast_1200 and haro_rast_c_1200 with goals lock and record passed; every own check passed at both tops; the tile and standard top equal release 2.4 by sha256; hand-off check within 1.15 ps; compact flat figures
