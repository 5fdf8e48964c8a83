run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
taps4,ola_tile,synthesis,,,,,,1609,"TAPS=4: 11,454 cells"
taps5,ola_tile,synthesis,,,,,,1911,"TAPS=5: 13,610 cells"
taps6,ola_tile,synthesis,,,,,,2200,"TAPS=6: 15,682 cells"
tile-1,ola_tile,detailed placement,12.6,0,10.6,,,2052,"38.016 x 97.2 um, 57.5%; flow mode (scan_en at 889 ps); ideal clocks"
tile-2,ola_tile,detailed placement,51.5,0,10.6,,,2048,"35.856 x 101.52 um, 58.3%; func mode; ideal clocks"
tile-3,ola_tile,detailed placement,78.9,0,10.6,,,1993,"RTL without the duplicate window, 56.7%"
tile-4,ola_tile,detailed placement,32.4,0,10.6,,,1995,"scan_en given six cycles in the flow, 56.8%, no SLVT"
top-1,ola_top,detailed placement,-248.2,-6748,-14.1,,,3503,"rst_n budget 356 ps: rst_n to rin_ready, iout_valid and reset flops fail; hold at the kernel RAM (50 ps)"
top-2,ola_top,detailed placement,-26.2,-34.4,-14.1,,,3425,"rst_n budget 133 ps; iout_ready to zones_done increment; 13.0% of the free area"
tile-5,ola_tile,detailed placement,48.6,0,10.7,,,1986,"input registers named after their ports, 56.5%, no SLVT; views for top-2"
tile-6,ola_tile,detailed placement,65.6,0,10.7,,,2255,"TAPS=6, 37.584 x 105.84 um, 58.6%, 15,179 cells, no SLVT"
top-3,ola_top,detailed placement,-19.1,-39.7,-14.4,,,3706,"TAPS=6, 282.528 x 235.44 um; iout_ready to zones_done, rst_n to iout_valid; hold at the kernel RAM"
ci-1,ola_tile,detailed placement,65.6,0,10.7,,,2255,"CI run 1 from a clean clone at 8 threads: the same figures as tile-6"
tile-7,ola_tile,clock tree,57.1,0,8.8,,,2341,"BUFx12 tree on M5 wire RC, about 260 ps latency; 484 hold buffers at a 10 ps margin; slices kept"
tile-7,ola_tile,global route,32.9,0,10.0,0,,2342,"adjustment 0.25 on M2-M6, M3 at 64%; 13 hold buffers"
tile-7,ola_tile,detailed route,,,,0,0,2342,"three passes (2420, 286, 0 violations), 31 min at 4 threads; fill and GDS"
top-4,ola_top,detailed placement,-0.1,-0.1,-44.3,,,3674,"current RTL, routed tile views, 30 ps pin skew on the crossings; worst path the queue read pointer (clk) to the queue entry enables (aclk); ideal clocks"
top-4,ola_top,clock tree,-5.3,-11.9,7.8,,,4360,"routed tile views; SRAM clock pins on the register tree; aclk delayed by nine BUFx12 to clk's mean arrival; 5,276 hold buffers"
top-4,ola_top,global route,-49.4,-880.4,-126.4,0,,4474,"stopped here: hold into the tiles (macro tree 140 ps late), iout_ready to the overlap queue's clock gates"
tile-7,ola_tile,sign-off,42.8,0,8.6,0,0,2313,"SIGNOFF PASS with --record: SS setup, FF hold; 4.11 mW, IR drop 0.37%; 9,756 stock DRC markers not judged"
top-5,ola_top,global route,-225.8,-5462,-238.0,0,,4316,"tiles' clock pins off the tree on one BUFx12: pins at 506 ps at FF; stopped before repair, not kept"
top-6,ola_top,detailed placement,-154.2,-386.7,-44.2,,,3751,"every beat enters the overlap queue, output register ungated; worst path rst_n to rin_ready through a chain of wire buffers; ideal clocks"
top-6,ola_top,clock tree,-135.0,-325.1,7.7,,,4469,"tiles' clock pins each on a register tree net near the mean arrival less 170 ps; aclk six root buffers; 7,125 hold buffers at a 30% limit; rst_n to rin_ready and iout_valid left"
top-6,ola_top,global route,-397.7,-35194,-18.5,0,,4469,"before repair; stopped in setup repair by GRT-0229 in the incremental router, no database; every worst setup path starts at rst_n; hold into the tiles fixed"
top-7,ola_top,detailed placement,-5.2,-5.2,-44.2,,,,"RTL c824a18; own BUFx4 from rst_n for rin_ready and iout_valid; ideal clocks"
top-7,ola_top,clock tree,12.5,0,7.7,,,,"7,125 hold buffers; tiles' clock pins 209 to 390 ps at SS"
top-7,ola_top,global route,-434.1,-32656,-18.5,0,,,"before repair; repair stuck at -394.3 on rst_n to u_overlap.zones_done (trunk through synthesis buffers); stopped"
top-8,ola_top,detailed placement,-65.6,,-44.4,,,,"synthesis buffers removed (1,834); rst_n to iout_valid, port driving 35 fF after the input buffer was removed; stopped"
top-9,ola_top,detailed placement,9.6,0,-44.4,,,3678,"rst_n port buffers at the pin, kept from repair; synthesis buffers removed; ideal clocks"
top-9,ola_top,clock tree,11.3,0,7.7,,,4414,"30,581 cells, 12,824 buffers"
top-9,ola_top,global route,-53.7,-53.7,8.3,0,,4515,"setup repaired again after hold (-189.8 without); aclk writes into the kernel RAM through hold buffers"
top-9,ola_top,detailed route,,,,,,,"stopped at 20% with DRT-0255 at the line buffers' pins, which were off the M4 grid (DRT-0418)"
signoff-1,ola_tile,sign-off,43.3,0,7.6,0,0,2313,"make signoff from a clean clone of 6a8b21e: SIGNOFF PASS, 27 checks; 4.11 mW, IR drop 0.37%; 9,839 stock DRC markers not judged"
signoff-1,ola_top,detailed placement,8.9,0,-44.5,,,3684,"SRAMs on the M4 track grid; ideal clocks"
signoff-1,ola_top,clock tree,7.2,0,6.2,,,4336,"29,418 cells, 11,654 buffers"
signoff-1,ola_top,global route,-8.3,-8.3,6.3,0,,4474,"setup repaired again after hold; no DRT-0418 in detailed route"
signoff-1,ola_top,detailed route,,,,,3683,,"13,081, 3,610 and 3,683 violations after the first three passes (97 min at 8 threads); not finished when recorded"
signoff-3,ola_tile,sign-off,43.3,0,7.6,0,0,2313,"make signoff from a clean clone of b7ea478, resumed at later commits: SIGNOFF PASS, 27 checks"
signoff-3,ola_top,detailed placement,-6.1,-10.0,-44.2,,,3681,"new tile views with extracted wires; ideal clocks"
signoff-3,ola_top,clock tree,10.5,0,6.4,,,4187,"hold repair with the delay cells HB1-4xp67: 3,013 cells on 2,698 endpoints (6,085 BUFx2 in signoff-2)"
signoff-3,ola_top,global route,-42.6,-121.0,0.9,0,,4261,"worst u_feeder.next_loaded_reg to zones_issued[14] through a placement detour"
signoff-3,ola_top,detailed route,,,,,9081,,"first pass only, 28 min at 8 threads; 7,087 violations in the east band, most at the kernel RAM's and overlap banks' pin edges"
signoff-3,ola_top,sign-off,-43.8,-991.5,-0.7,,,4003,"SIGNOFF FAIL at 7ca7f70: mirrored tiles misplaced in the GDS, a constant net shorted to scan_out[0], kept cells without supplies (all mended since)"
signoff-3,ola_top,flat timing,-60.1,-3638.5,-1.1,,,,"make flat-timing on the top's hand-off: rst_n to u_overlap.iout_data at SS; u_feeder.col_data to u_tile[0] at FF"
signoff-4,ola_top,sign-off,-43.8,-991.5,-0.7,,,4003,"SIGNOFF FAIL at a91b739, 20 checks pass (equiv and rtl pass at 10bf515); 113.9 mW; IR drop 11.1% VDD; 974 routing shorts; misses in signoff/pending"
halo-1,ola_top,detailed placement,5.5,0,-44.1,,,3679,"commit c8b297a, one 2 um macro halo for rows, taps and grids; check_floorplan.py PASS with the rail test (longest rail stretch without a via within 10.8 um)"
grt-calibration,ola_top,global route,,,,0,,,"signoff-3 placement routed again with M2/M3/M4 adjustments 0.25, 0.5/0.4/0.3 and 0.65/0.5/0.35: no overflow in any; M2 demand 94,519, 77,552 and 60,551"
tile-eco,ola_tile,eco,43.3,0,7.6,,,2341,"ECO stage on the signed-off tile: no repair, 0 nets changed"
top-grt1,ola_top,detailed placement,0.7,0,,,,,"RTL 043ebd8 (reset stages, phase copies); 23,049 cells"
top-grt1,ola_top,global route,,,-85.7,0,,,"47 port registers moved onto two leaf nets, 170 ps late at FF; stopped"
top-grt2,ola_top,detailed placement,9.1,0,,,,,"23,003 cells; ideal clocks"
top-grt2,ola_top,clock tree,-39.4,,7.7,,,,"restitch by clock leaf: 4,635 leaf changes to 1,270; 1,368 hold cells on 997 endpoints"
top-grt2,ola_top,global route,10.0,0,10.0,0,,,"25,550 cells; M2 23%, M3 28%; 1,532 hold cells in the east band (3,307 in signoff-3)"
top-grt2,ola_top,detailed route,,,,,0,,"router unbounded: 6,040, 542, 180, 2 and 0 violations, 68:50 at 8 threads"
top-grt2,ola_top,eco,-45.4,,-26.8,,,,"before repair, extracted: u_axi.aclk_toggle_reg to u_apodize.write_data[16]_reg; the ECO's detailed route read wires that extraction had rewritten and was stopped at 293,024 violations"
edges,ola_top,global route,8.0,,,0,,,"registers in bit order at the SRAM pin edges: M2 25.2% against 23.0%; not adopted"
top-r3,ola_top,detailed placement,6.1,0,-13.6,,,3798,"RTL 70d30e8 (an aclk toggle for each phase copy); 22,815 cells; ideal clocks"
top-r3,ola_top,clock tree,12.7,0,-5.8,,,4125,"1,457 hold cells on 1,086 endpoints; 25,025 cells"
top-r3,ola_top,global route,10.3,0,10.1,0,,4196,"25,612 cells; M2 23.8%, M3 28.8%; 462 hold cells on 596 endpoints"
top-r3,ola_top,detailed route,,,,,0,,"router unbounded: 5,656, 441, 194 and 0 violations, 33 min at 8 threads"
top-r3,ola_top,eco,33.8,0,5.7,,0,4199,"extracted before: +33.3 and -5.9 ps; round 1: 33 slew, 13 hold endpoints, 73 nets, -2.6 ps after routing; round 2: 1 hold cell; each round's detailed route about 25 min"
tile-r3,ola_tile,sign-off,43.3,0,7.6,0,0,2313,"same database as signoff-3 (rebuilt byte for byte at 3 threads); drc, lvs and routing pass with the ECO stage's wires from its own session; gatesim passes with the checks' reset rule (run gs_tile2)"
top-r3,ola_top,sign-off,36.6,0,-0.2,,0,3938,"SIGNOFF FAIL, 21 checks pass; hold scan_in[4] to u_reduce SI; port skew 118 ps at rst_pin_n_reg; clock slew 184 ps at TT on 193 pins; one pin at 325 ps; IR drop 4.47% VDD; 114.3 mW; LVS, DRC and routing pass"
top-r3,ola_top,flat timing,12.9,0,5.7,,,,"make flat-timing on the hand-off of top-r3 and tile-r3: PASS in func and shift at SS and FF, with the self-test"
top-r3,ola_top,scan shift,,,,,,,"make scan-sim-top: SCAN PASS, 16 chains, 15,074 flip-flops, 2,080 cycles simulated in 1,060 s"
tile-r3,ola_tile,views,,,,,,,"make tile-handoff-check: Liberty at SS and FF 366 arcs each within tolerance with the derates folded; SDC PASS"
tile-r3,ola_tile,sign-off,43.3,0,7.6,0,0,2313,"signoff run on the current RTL and bench: SIGNOFF PASS, 28 checks"
top-r3,ola_top,views,,,,,,,"make top-handoff-check: pins (267 LEF pins), Liberty at SS and FF (796 arcs each) and SDC pass; make handoff-check-self-test passes"
top-r3,ola_top,targets,,,,,,,"make targets: 11 of 13 lines pass; static IR drop over both levels 4.84% VDD and 4.68% VSS for 3%"
cts-diameter,ola_top,clock tree,,,,,,,"tree-stage test with a 20 um cluster diameter: the loader's capture trees unchanged (worst estimated clock slew at SS 102 ps), the reset stages worse; not taken"
top-r4,ola_top,clock tree,2.4,0,-4.1,,,4301,"clock wires over 25 um buffered after the tree and after the macro clock pins were hung: mean register arrival 445 to 597 ps at SS; -284.0 ps of hold before repair"
top-r4,ola_top,global route,-53.5,-610.9,-35.0,0,,4386,"worst setup u_feeder.queue_rd_ptr to u_axi.queue_entry (clk to aclk); stopped in detailed route, buffering taken out"
top-r5,ola_top,clock tree,12.7,0,-13.0,,,4144,"placement of top-r3; port-register buffers (49 registers, rst_pin_n_reg among them), 10 ps flow hold margin on 481 port registers"
top-r5,ola_top,global route,10.2,0,10.0,0,,4216,"25,749 cells"
top-r5,ola_top,detailed route,,,,,0,,"router unbounded: 5,741, 415, 122 and 0 violations, 34 min at 8 threads"
top-r5,ola_top,eco,37.2,0,-13.2,,,4216,"extracted before repair, with the flow's 10 ps hold margins on 481 port registers and the tiles; round 1: 34 slew misses, 21 drivers sized up, 11 hold endpoints, 105 nets changed; its routing was cut by the end of the session"
ir-grid,ola_top,power grid,,,,,,,"top-r3's database and currents solved again with each grid: 4.47/4.39% as built; denser M5/M6 over SRAMs and an M5 pair at the west band's edge 3.76% VDD; with M8 every 10.8 um 1.60/1.43%; committed grid (line RAMs M5/M6/M7, banks M5/M7, M8 every 10.8 um) 1.20% VDD, 1.40% VSS"
cts-far-sinks,ola_top,clock tree,12.2,0,-2.9,,,4173,"placement of top-r3, 4 threads; 270 far registers on 97 buffers; worst estimated clock slew at SS 61.9 ps (102 ps on top-r3's tree); port registers within 36.5 ps of the mean; 4 shared port-register buffers"
record-r3,ola_top,sign-off,36.6,,-0.2,,,3938,"top-r3's database judged again with --record at 8 threads: SIGNOFF FAIL, 25 checks pass; 13 figures written to runs/signoff.csv"
closing-1,ola_top,detailed route,,,,,0,,"clean clone of 6d9e46c, make signoff in one piece, 7,690 s; router 5,352, 474, 160, 0 violations; ECO 85 then 9 nets, each to 0"
closing-1,ola_top,sign-off,7.9,0,5.1,,0,3977,"SIGNOFF FAIL on record alone (setup +7.9 ps against +36.6 ps recorded); port skew 35.0 ps, clock slew 38.1 ps, IR 1.20%/1.40%, 114.4 mW; flat timing -17.5 ps (iout_ready); tile SIGNOFF PASS 28 checks"
record-closing-1,ola_top,sign-off,7.9,0,5.1,,0,3977,"closing-1's database judged with --record: SIGNOFF PASS, 29 checks, figures written to runs/signoff.csv"
closing-2,ola_tile,sign-off,43.3,0,7.6,,0,2313,"clean clone of eeac00b, make signoff in one piece; SIGNOFF PASS, 28 checks; database SHA-256 as tile-r3"
closing-2,ola_top,global route,10.6,0,7.4,0,,4229,"flow view with 35 ps setup margin at 607 input registers; 25,823 cells"
closing-2,ola_top,detailed route,,,,,0,,"router unbounded: 5,403, 442, 154, 0 violations; ECO 86 then 6 nets, each to 0"
closing-2,ola_top,sign-off,13.1,0,5.0,,0,3971,"SIGNOFF PASS, 30 checks; port skew 40.7 ps, clock slew 37.2 ps, IR 1.20%/1.40%, 114.4 mW; flat timing +7.3/+5.0 ps; scan, reset sim and targets pass; make signoff 7,320 s, SIGN-OFF RUN PASS"
release-1.0,both,sign-off,,,,,,,"signoff run --release on closing-2's build: SIGNOFF PASS at ola_tile (28 checks) and ola_top (30 checks); view checks and self-test pass"
clip-1,ola_top_clip,ECO route and extraction,-298.5,,,,0,,"first RTL patch: 469 cone cells and 52 registers copied, 99 gates swept, 761 nets routed to 0 in four passes; clip count in the add's cycle; repair stopped on a dont_touch load (RSZ-3006)"
clip-2,ola_top_clip,ECO repair,-37.1,,-44.4,,0,,"clip flag registered after the add: 314 cells and 54 registers copied, 572 nets routed to 0; misses at a far repair-buffer copy and the CLIPPED add in the joining cycle; hold repair stopped on a dont_touch scan input (RSZ-3009)"
clip-3,ola_top_clip,sign-off,-2.2,,5.2,,0,,"clipped_sum a cycle ahead: 341 cone cells, 71 registers, 2 own clock buffers, 78 repair buffers; 492 added, 99 removed, 1,062 nets routed again; every check but slack (u_loader.send_tile[1] to coef_data[17], an ECO clock buffer on a mid-tree net) and frozen (fillers excepted) passed"
rel11-a,all,make signoff,,,,,,,"candidate release run from a clean clone of d2f1344: tile-gds, tile-views, tile-signoff (SIGNOFF PASS, 28 checks, +43.3/+7.6 ps, 4.106 mW), tile-handoff and scan-sim-tile pass; top-gds pass in 9,287 s (5,403 violations after the first pass, 0 after each ECO round); steps about 1.8 to 2.1 times as long as in closing-2, so the run was stopped as the ECO began"
ci-778c678,both,CI,,,,,,,"make ci on a clean clone of 778c678 at 4 and 2 threads: CI PASS in 1,831 s, ci-function-clip included"
rel11-b,all,make signoff,,,,,,,"candidate release run from a clean clone of ef4672f on a new machine: tile-gds 783 s and tile-views 63 s PASS, but the tile's final database had SHA-256 d3bae7bf... against 2ccd1b22... (stages equal up to 4_0_tree; in 4_1_cts detailed placement's mirroring turned 3,625 cells against 3,626); stopped at 14:41, since tile-sha-check would fail"
v10-tile,ola_tile,to GDS,,,,,,,"release 1.0's commit eeac00b, make tile-gds at 8 threads in a folder of its own on rel11-b's machine: final database SHA-256 2ccd1b22..., the one in runs/ola_tile_final.sha256 (run rel11-a, previous machine); every stage's database equals rel11-b's up to 4_0_tree and differs from 4_1_cts on"
rel11-c,all,make signoff,,,,,,,"candidate release run from a clean clone of abcec4a: tile-gds 773 s and tile-views 60 s PASS, tile SHA-256 d3bae7bf... again (mirroring turned 3,624 cells after the tree); stopped at 15:16, since tile-sha-check would fail"
mirror-1,ola_tile,cts,,,,,,,"the tile's stage 4_1_cts run four times on rel11-c's 4_0_tree.odb at 8 threads (two with address randomization off, setarch -R): detailed placement's mirroring turned 3,626, 3,625, 3,625 and 3,621 cells and each database differed; global routing at 8 threads then gave rel11-c's 5_1_grt.odb for three of them and release 1.0's (that of run v10-tile) for the fourth, and gave the same database twice more from the first"
rel11-d,all,make signoff,,,,,,,"candidate release run from a clean clone of abcec4a, in one piece, 15:16 to 19:33 (15,382 s): SIGN-OFF RUN FAIL, 21 of 23 steps pass; tile SHA-256 as release 1.0; tile and 1.0 top SIGNOFF PASS (+43.3/+7.6 ps, +13.1/+5.0 ps, 114.45 mW); clip-signoff and flat-timing-clip fail on run clip-4's -13.6 ps"
rel11-d,ola_tile,release,43.3,0,7.6,,0,2313,"signoff run signoff/ola_tile.toml --release on rel11-d's build, 4 threads: SIGNOFF PASS, 28 checks, nothing not run"
rel11-d,ola_top,release,13.1,0,5.0,,0,3971,"signoff run signoff/ola_top.toml --release on rel11-d's build, 4 threads: SIGNOFF PASS, 30 checks, nothing not run"
clip-4,ola_top_clip,sign-off,-13.6,-13.6,5.2,,0,4032,"ECO step of rel11-d: SIGNOFF FAIL, 29 passed, slack (u_loader.send_tile[0] to coef_data[17], a 1.0 path: launch leaf loaded by two new registers, 1.0 wires changed by the ECO's routing) and record (no rows); 508 added, 99 removed, 0 moved or resized, 1,055 nets routed again, port skew 40.6 ps, 114.64 mW"
ci-2a258ac,both,CI,,,,,,,"bash .ci/run on a clean clone of 2a258ac with an empty HOME (make ci at 8 and 4 threads): CI PASS in 712 s, ci-function-clip included"
vt-1,ola_top_clip,threshold swap,18.9,0,5.2,,,,"on clip-4's final database and SPEF, 4 threads: repair_timing with the Vt swap move alone (310 cells under 10 ps of hold held) chose 48 cells of 1.0, made by swapMaster in a fresh session with every wire kept; flow's timing -13.6 to +7.7 ps, hold +5.2; signoff --only slack,frozen,goals,clocks,electrical: setup +18.9 ps, frozen, clocks and electrical pass, goals failed on cells_resized 48 (then at most 0)"
clip-5,ola_top_clip,sign-off,8.0,0,5.2,,0,4031,"ECO on rel11-d's 1.0 top with a 15 ps leaf margin and a threshold swap (28 cells of 1.0 to SLVT): signoff --record SIGNOFF PASS, 30 checks, 1,500 s at 8 threads; 507 added, 99 removed, 0 moved, 28 resized, 1,047 nets routed again, port skew 39.8 ps, 114.64 mW; the detailed-route session stopped after saving its database (script edited during the run) and the run went on from it"
bound-1,ola_top,probe,,,,,,,"window-commit response after an aresetn-dropped write, bench copy on the workload case in Verilator, 1.0 RTL and patched 1.1 RTL: 239,304 full-rate cases (exhaustive over row offset, aresetn edge and length, next handshake) and 160,000 random cases under stalls; worst 86 cycles in both (bound 93), 80 where the next handshake preceded the dropped write's slot; probe not kept"
ci-0dc49fb,both,CI,,,,,,,"bash .ci/run on a clean clone of 0dc49fb with an empty HOME (make ci at 8 and 4 threads): CI PASS in 835 s, ci-function-clip included"
clip-repeat,ola_top_clip,to GDS,,,,,,,"make clip-gds CLIP_DIR=build/clip_repeat at 8 threads from the committed script on the same 1.0 top, uninterrupted (00:51 to 02:35): synthesis, cones, route, 5_3_eco.odb, list of swaps and 6_final.odb equal clip-5's (6_final SHA-256 2fcd92ec...); the GDS files differ in bytes and were not compared further"
ci-36418ac,both,CI,,,,,,,"bash .ci/run on a clean clone of 36418ac with an empty HOME, beside the release run: CI PASS in 901 s"
release-1.1,all,make signoff,,,,,,,"release run of v1.1 from a clean clone of 36418ac, in one piece, 02:51 to 07:13 on 2026-12-23 (15,744 s): SIGN-OFF RUN PASS, 23 of 23 steps; tile SHA-256 as release 1.0 (2ccd1b22), 1.0 top equal to rel11-d's (3b4bbc02), ECO top equal to clip-5's (2fcd92ec); tile +43.3/+7.6 ps, 1.0 top +13.1/+5.0 ps, ECO top +8.0/+5.2 ps, 114.64 mW"
release-1.1,ola_tile,release,43.3,0,7.6,,0,2313,"signoff run signoff/ola_tile.toml --release on release-1.1's build, 4 threads: SIGNOFF PASS, 28 checks, nothing not run"
release-1.1,ola_top,release,13.1,0,5.0,,0,3971,"signoff run signoff/ola_top.toml --release on release-1.1's build, 4 threads: SIGNOFF PASS, 30 checks, nothing not run"
release-1.1,ola_top_clip,release,8.0,0,5.2,,0,4031,"signoff run signoff/ola_top_clip.toml --release on release-1.1's build, 4 threads, 06:52 to 07:39: SIGNOFF PASS, 31 checks, nothing not run; figures equal clip-5's"
ci-59eee8b,both,CI,,,,,,,"bash .ci/run on a clean clone of 59eee8b (the records commit after v1.1) with an empty HOME: CI PASS in 766 s"
fn-fold,both,function,,,,,,,"signoff run --only lock,design,bench,coverage,mutants on a clean clone of 458147d (release 1.1 folded): PASS at both levels, top bench 16/16, mutants 29/30 and 19/20"
fn-gated,ola_top,function,,,,,,,"the same checks on the gated RTL (working tree of 103b740): PASS, bench 16/16, coverage 100%/100%, mutants 29/30 and 19/20"
12a,ola_tile,final,46.8,0,8.5,,0,3847,"copy of the working tree, 4 threads; 6_final.odb 8287d1a7, equal to 12c's at every stage"
12c,ola_tile,sign-off,46.8,0,8.5,,0,3847,"make signoff on a clean clone of 050dd7f, 8 threads: SIGNOFF PASS, 28 checks, 4.104 mW, IR 0.36%; stage timing equal to sign-off"
12c,ola_top,ECO route,,,,,560,,"databases equal to 12a's through 5_2_route.odb; ECO stage stopped at DRT-1231, and the per-pin retry (0dae2fc) and a whole reroute (085dcf7) both ended at 560 violations on clock root nets; stopped, no sign-off"
ci-0dae2fc,both,CI,,,,,,,"bash .ci/run on a clean clone of 0dae2fc with an empty HOME: CI PASS in 926 s"
noop-route,ola_top,detailed route,,,,,548,,"run 12c's 5_2_route.odb read as the ECO stage reads it and routed again with no edit, 6 threads: 548 violations after passes 1 and 2, then DRT-1231 at u_axi.g_window_byte[3].byte_data[3]_reg/SE"
ci-2d4885a,both,CI,,,,,,,"bash .ci/run on a clean clone of 2d4885a with an empty HOME: CI PASS in 919 s"
noop-rule,ola_top,detailed route,,,,,0,,"noop-route again with every net taken back to the default routing rule first, 6 threads: 0 violations after the first pass, empty DRC report"
13a,ola_top,ECO,6.8,0,-25.5,,0,,"run 12c's top through 5_2_route.odb, ECO stage with the default rule, 8 threads: both rounds routed to 0 violations; timed as sign-off: hold -25.5 ps at u_tile[7]/coef_data[9], which repair_hold left"
13b,ola_top,ECO,5.2,0,3.0,,0,,"as 13a with delay cells where repair_hold stops (commit d559231): rounds 1 and 2 routed to 0 violations; a third round stopped with RSZ-0074, and the stage now ends after round 2; timed as sign-off"
13b,ola_top,sign-off,5.2,0,3.0,,0,4156,"make signoff in the build of 13b (tile of 12c): SIGNOFF FAIL, 28 passed; clocks (port skew 55.6 ps at u_apodize.sum[14]_reg, a chain's first register) and record failed; 68.97 mW, IR 0.52%/0.62%, DRC 0; flat timing -32.7 ps setup; scan-sim-top passed after the ICGx4 model fix"
13r,ola_top,ECO,5.2,0,3.0,,0,,"ECO stage of d559231 repeated on 13b's 5_2_route.odb in its own folder, 8 threads: 5_3_eco.odb SHA-256 equal to 13b's (591e6b38...)"
13c,ola_top,ECO,6.4,0,2.6,,0,,"13b's 5_2_route.odb with the ECO of d337cdb (port registers and chain ends centered): signoff run --only clocks,slack,electrical passed, port skew 29.0 ps at SS; rest not run"
ci-86706a1,both,CI,,,,,,,"bash .ci/run on a clean clone of 86706a1 with an empty HOME: CI PASS in 1,046 s"
cand13,both,sign-off,40.4,0,-0.03,,0,4216,"make signoff from a clean clone of d337cdb, 8 threads: tile SIGNOFF PASS; top SIGNOFF FAIL on hold (-0.03 ps, s_axi_wvalid -> u_axi.write_ready_reg) and record only; 68.906 mW, port skew 30.2 ps, IR 0.59%, DRC 0; flat timing setup +15.6 ps, hold -2.2 ps in shift at FF"
cand13b,ola_top,ECO,41.1,0,4.3,,0,,"cand13's top from 4_1_cts.odb with the flow of 745452e, 8 threads: 0 router violations, 1 ECO round (59 nets), timed as sign-off; GDS written, sign-off not run; build lost with the machine"
14a,both,sign-off,41.1,0,4.3,,0,4219,"make signoff from a clean clone of 0a6110a, 6,770 s: tile SIGNOFF PASS; top SIGNOFF FAIL on electrical (24 pins over 320 ps slew at FF on two nets, worst 336.0 ps) and record; 68.89 mW, port skew 30.2 ps, IR 0.59%, DRC 0; flat timing PASS (+20.6 ps setup, +4.3 ps hold); every own step passed"
14b,both,build,41.1,0,4.3,,0,,"second clean build of 0a6110a at the same thread counts beside 14a: final.sha256 equal to 14a's, all 14 stage databases and GDS files of both levels"
14c,ola_top,sign-off,41.1,0,5.5,,0,4219,"14a's top from 5_2_route.odb with the ECO and final stages of 8f64127 (slew split: 4 nets), 8 threads: signoff run --record SIGNOFF PASS, 29 checks; 68.89 mW, worst slew 286.4 ps, port skew 30.2 ps, IR 0.59%, DRC 0; flat timing, handoff check, targets, stage timing, SRAM clock report, scan shift and reset simulation pass"
release-1.2,both,sign-off,41.1,0,5.5,,0,4219,"make signoff from a clean clone of 7a722c5 (tag v1.2), one piece, 7,675 s: SIGN-OFF RUN PASS, 18 of 18 steps; tile and top SIGNOFF PASS; 68.89 mW; figures equal to 14c's"
release-1.2b,both,build,41.1,0,5.5,,0,,"second clean build of 7a722c5 at the same thread counts beside release-1.2: tile 7 of 7 files and top GDS equal; top 5_1_grt to 6_final.odb differ in 74 bytes of record order, DEF, guides and GDS equal (R-17 not fully met)"
ci-7a722c5,both,CI,,,,,,,"bash .ci/run on a clean clone of 7a722c5 with an empty HOME, beside the release run: CI PASS in 1,444 s"
release-1.2-bars,both,sign-off,41.1,0,5.5,,0,,"signoff run --release at both levels on the release run's build, own --out: tile SIGNOFF PASS (28 checks), top SIGNOFF PASS (30 checks)"
grt-x,ola_top,global route,10.3,0,8.4,,,,"global-route stage of v1.2 three times side by side on release-1.2b's 4_1_cts.odb, 8 threads each on 15 cores: two 5_1_grt.odb equal to the second build's (b4fc78f8...), one differs (3e4f4213..., 53 bytes)"
grt-y,ola_top,global route,10.3,0,8.4,,,,"as grt-x with the database written after each step: global route and slew repair equal in all three; the setup and hold repair with its incremental route differs in one, and the difference carries to 5_1_grt.odb"
fn-15,ola_top,function,,,,,,,"signoff run --only lock,design,bench,coverage,mutants on a559902 with the locked testbench: bench 16 of 16, coverage 99.56% and 99.37% (load_stale never set), mutants 29 of 30 and 19 of 20; the same bench on ec993f2 fails reset_axi,seed=7"
axi-reset,ola_top,function,,,,,,,"make axi-reset-sim: 90 cases of core-side AXI accesses at edges t+1 to t+5 of 1- to 3-cycle core resets on both aclk phases; ec993f2 fails 18 (all at t+3), a559902 passes 90 in 35 s; self-test (late_flag.patch) fails 18"
queue-drop,ola_top,function,,,,,,,"make queue-drop-sim: 30 cases of aresetn over a popped descriptor's coefficient load, each load state reached; passes on a559902 in 27 s, self-test (no_cancel.patch) fails 13"
15a,both,sign-off,39.8,0,5.0,,0,4222,"make signoff in the checkout at a559902: tile SIGNOFF PASS, 7 files equal to release 1.2's; top SIGNOFF FAIL on equiv, rtl and gatesim: the ECO moved the gated register u_overlap.g_queue[13].word[59]_reg to an ungated leaf; 27 other checks pass"
15b,both,sign-off,40.4,0,5.0,,0,4222,"make signoff in the checkout at 3d2ed16, top from 15a's 5_2_route.odb, 4,784 s: SIGN-OFF RUN PASS, 18 of 18; tile SIGNOFF PASS (28), top SIGNOFF PASS (30, record passes); 68.97 mW, port skew 42.2 ps, IR 0.60%, DRC 0; flat timing +35.5 ps setup, +5.0 ps hold"
ci-3d2ed16,both,CI,,,,,,,"bash .ci/run on a clean clone of 3d2ed16 with an empty HOME: CI PASS in 948 s, with the two reset-boundary benches and their self-tests"
