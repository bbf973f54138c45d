run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
cts-a,2026-12-23,79db755,cts,-65.3,-7014.6,-52.2,,,,,"tree built in three calls (gated nets, branches, trunk): branches 100 ps apart, hold repair stopped at its 19616-buffer limit; dropped"
cts-b,2026-12-23,79db755,cts,-41.4,-226.2,5.9,,,17300,,"one pass through the five branch buffers, macros on own leaf buffers, hold margin 5 ps: 20802 hold buffers; tx_tready to the output clock gate misses"
cts-c,2026-12-23,79db755,cts,-41.4,-226.2,5.9,,,,,"cts-b with -clone_clock_gates, then -useful_skew 60: builder made no copy and found no skew to spend; dropped"
cts-1,2026-12-23,f4f3417,cts,-173.4,,5.3,,,17074,109979,"22:53 placement: scan_out[0..8] and scan_in to first SI miss (chain ends 600 um from the east-edge scan pins)"
route-1,2026-12-23,f4f3417,route,-155.6,,6.8,771,281,,,"global route overflow within detailed capacity; 281 markers all at the west pin edge of u_paybuf.u_tag_mem1; stopped at fill (no RVT filler)"
route-2,2026-12-23,27ced4c,route,-107.1,,0.3,771,282,,,"extracted: tx_tdata[81] behind a weak buffer, output clock gate; markers at tag_mem1 as before"
eco-a,2026-12-23,27ced4c,eco,-8.6,,8.2,,278,,,"repair on extracted parasitics, 6132 nets rerouted in 19 s"
v2,2026-12-23,27ced4c,eco,-11.3,,5.2,,284,,,"23:00 placement, clock layers M4-M7 priced at the tree: routed clock arrivals 257 to 360 ps at SS, slew 88 ps; repair_clock_tree round made it worse and was undone"
v3,2026-12-23,27ced4c,eco,-79.0,,7.5,,271,,,"v2 with the eleven clock gates of over 128 registers split into 6 or 7 copies by x: routed clock arrivals 265 to 337 ps, slew 70 ps, but each enable now spreads over 200 um and setup fell to -79 ps; split dropped"
synth-d16,2026-12-23,8f808f6,synth,-145.7,-23262.7,,,,12554.1,77417,"first synthesis, TRACKER_DEPTH 16 (chosen): 22780 flip-flops, 2.3% SLVT; slack unrepaired with ideal clocks, +2 ps by the layout estimate; equivalent to the RTL"
synth-d24,2026-12-23,8f808f6,synth,-141.8,-41664.2,,,,12913.1,79620,"TRACKER_DEPTH 24: 23349 flip-flops, 3.3% SLVT; +1 ps by the estimate"
synth-d32,2026-12-23,8f808f6,synth,-121.6,-28150.0,,,,13278.6,81914,"TRACKER_DEPTH 32: 23917 flip-flops, 2.7% SLVT; +7 ps by the estimate"
synth-2,2026-12-23,73c04a5,synth,-113.6,-12597.7,,,,12463.8,75211,"TRACKER_DEPTH 16 on later RTL: 22967 flip-flops, 376 clock gates, 3.3% SLVT; +1 ps by the estimate; equivalent to the RTL"
signoff-t1,2026-12-23,6d97cd8,signoff,-52.9,,-0.7,,282,,,"slack/electrical on route-2: 21 pins over Liberty slew at SS (scan_en chain and data nets), output gate enable -29.9 ps, tx_tdata[81] -52.9 ps, 4 SI holds by 0.7 ps; 7 register clock pins at 75 to 76 ps at TT; clocks check stopped unfinished after 55 min"
v4,2026-12-23,6d97cd8,eco,-114.1,,5.6,,271,,,"v2 with the tree built to 40 ps: routed -16.8 ps and hold -10.5 ps, the ECO reroute of 7848 nets then left -114 ps on skid data; dropped"
final-1,2026-12-24,df3dff8,eco,-4.9,,0.3,762,288,18128,119304,"23:56 placement (chains out and back, straps clear of pin edges): tree -16.2 ps, routed -9.1 ps, after the ECO -4.9 ps SS and +0.3 ps FF hold; 32182 hold buffers; markers still at tag_mem1 (M5 track through its pins)"
signoff-1,2026-12-24,ec12cf4,signoff,-8.4,-8.4,-0.4,762,8,18128,119304,"whole sign-off of final-1: setup misses only at the output clock gate (func SS), one FF hold path by 0.4 ps, one pin over slew at SS, LVS 3 shorts and DRC 8 markers (M5.S.2, V5.S.1-2-3) at tag_mem1's pin edge and slice 1's south edge; power and IR not run (workload bench fails)"
freeze-synth,2026-12-24,ede14f5,synth,,,,,,13198.8,80507,"frozen RTL, TRACKER_DEPTH 16: 23736 flip-flops, 3.8% SLVT; equivalent to the RTL"
freeze-place,2026-12-24,85c035a,place,19.2,0.0,,,,,,"frozen RTL, die 672.84 x 112.05 um, 50.0% at start, 54% placed; register file pin columns between M5 tracks"
freeze-cts,2026-12-24,85c035a,cts,1.5,,5.1,,,,,"estimated wires; hold at FF"
freeze-route,2026-12-24,85c035a,route,15.8,,4.6,610,0,,,"extracted; global route overflow within detailed capacity; 0 router markers, 0 antenna violations"
freeze-final,2026-12-24,85c035a,eco,15.8,,4.6,,0,42102,116087,"ECO round found nothing to mend; GDS with no M8, M9, V7 or V8 shape; whole sign-off run signoff-freeze"
grid-a,2026-12-24,4ca3cea,place,21.1,,,,,,,"register files on a macro grid of half the core's pitches, which cut the core's straps around each file: the drop at the register files moved but did not fall (estimate); dropped"
grid-b,2026-12-24,4ca3cea,eco,19.1,,8.9,,0,,,"one extra M5 and M6 strap in each gap over the register files, core grid kept: 0 router violations; sign-off ir alone: 3.20% on VDD at 182 mW (from 4.37%), worst at u_tracker.u_result_mem"
grid-c,2026-12-24,4ca3cea,eco,16.1,,8.4,,0,,,"three extra straps in each gap over the register files: estimated drop 2.91% on VDD (static analysis with the instance powers of signoff-freeze, which gives 3.20% for grid-b as sign-off did)"
grid-d,2026-12-24,8475938,eco,12.9,,4.4,,0,,115011,"grid-c with the core's M6 straps at 13% of the tracks: estimated drop 2.18% on VDD and 2.65% on VSS; M5 13.96%, M6 13.58%, M7 23.93%; release layout of the whole run signoff-rel"
grid-e,2026-12-24,665c5b9,eco,15.0,,10.6,,0,,122382,"grid-d with the ECO stage mending hold up to 10 ps at the fast corner: two rounds (8458 and 6213 nets routed again), 0 router violations, 7371 cells added; a clean rebuild at 46b8193 gave the same final DEF and netlist; hand-off views handoff-3"
signoff-rel,2026-12-24,c1f8982,signoff,17.8,,-0.7,,0,18108,,"whole run of grid-d, recorded in runs/signoff.csv: SIGNOFF FAIL; hold misses by 0.7 ps at FF on one end, routing's rule item cannot run (DRT-0233 on the cut stack), and ir, clocks and record fail only because their pending rows had nothing left to cover (IR 2.30% VDD, 2.46% VSS at 182 mW; clock slew 48.2 ps, port skew 20.2 ps)"
signoff-eco,2026-12-24,076dcff,signoff,11.6,,9.9,,0,18696,,"partial run of grid-e (layout, decks, timing but the audit-based checks, equivalence, structure): slack 36 of 36, DRC, LVS, equivalence pass; IR 2.30% VDD, 2.47% VSS; routing's rule item as in signoff-rel"
hold-a2,2026-12-24,5866a51,cts,-13.1,,-90.2,,,,,"macros and input registers hung as high as their whole hold deficit asked: paths that the lifted registers launch miss hold by up to 90 ps (u_splitter.compute_addr); dropped"
hold-a,2026-12-24,5866a51,eco,14.1,,12.3,,0,,100479,"grid-e's placement; chains ordered by leaf buffer after the tree, 19 macros and 609 input registers clocked one stage early, the kit's hold delay cells freed for hold repair: 7768 hold buffers (29264 in grid-e); scan shift passes on the new chains"
hold-b,2026-12-24,5866a51,eco,16.3,,12.2,,0,,98527,"hold-a without the input register lift, which cost 715 hold cells at the clock tree stage: 5837 hold buffers, 0 router violations"
lr-route,2026-12-24,01eb505,eco,-52.8,,12.2,,159,,,"first layout of the line-rate RTL (before the starvation fix): 50 transmit output registers and 679 stitcher registers placed over slice 1, whose branch clocks them up to 60 ps before the mean, so tx_tready to tdata_q misses 46 ps extracted and tx_tdata outputs 53 ps after the ECO; 159 router shorts left beside slice 1's macros at the south edge"
place-r1,2026-12-24,75b0a64,place,-512.5,-481512.5,,,,,,"the 582 transmit output registers kept between the south edge's pin span by an inclusive region: they clamp to the region's east edge, far from their logic; dropped"
place-r2,2026-12-24,75b0a64,place,-559.1,-687077.8,,,,,,"all 5,805 stitcher cells kept in the same region: worse; dropped"
lr-final,2026-12-24,1c53377,eco,-15.6,,10.1,,0,18179,111369,"line-rate RTL with the starvation fix, flow of hold-b: 0 router violations, 12150 hold buffers; setup misses by up to 15.6 ps at SS from tx_tready into tkeep_q, the ready input fanning out to the 582 output registers"
lr-signoff,2026-12-24,1c53377,signoff,-13.7,,10.0,,0,18179,,"two partial runs of lr-final (timing; layout and decks): slack fails only at setup/func/SS, 131 ends behind tx_tready; electrical, parasitics, corners, structure, placement, equiv, grid, macros, LVS and DRC pass; die area 75,392 um2"
port-b,2026-12-24,5a6868d,eco,-2.2,,10.0,,0,,,"port registers more than 5 ps before the mean clock arrival get a buffer stage (50 buffers), no useful skew; ECO 2 rounds at a 2 ps setup margin; port registers -29.5 to +24.5 ps from the mean at SS; dropped; built from lr-final's placement before the commit, with what are now its settings PORT_CLOCK_TOLERANCE_PS=5, PORT_SKEW_SETUP_MARGIN_PS=-1000000, ECO_ROUNDS=2, ECO_SETUP_MARGIN=2, ECO_AREA_PER_PERIOD=1.2"
port-a,2026-12-24,5a6868d,eco,-0.02,,12.3,,0,,,"port registers more than 15 ps before the mean get a stage (30 buffers), and 566 capture registers of tight inputs one stage of useful skew; global route -174 ps and 105 router violations, cleared by the first ECO round; ECO 2 rounds at 2 ps; port registers -36.0 to +42.1 ps; built from lr-final's placement before the commit, with what are now its settings ECO_ROUNDS=2, ECO_SETUP_MARGIN=2, ECO_AREA_PER_PERIOD=1.2"
port-c,2026-12-24,5a6868d,eco,1.0,,12.4,,0,,,"port-a with a third ECO round; built from lr-final's placement before the commit, with what are now its settings ECO_SETUP_MARGIN=2, ECO_AREA_PER_PERIOD=1.2"
port-d,2026-12-24,5a6868d,eco,1.3,,12.4,,0,,,"port-c with the repair's price of period raised to 10% of area per 1% of period: the repair stops at its 2 ps setup margin; built from lr-final's placement before the commit, with what are now its settings ECO_SETUP_MARGIN=2"
port-e,2026-12-24,5a6868d,eco,4.4,,12.4,,0,,,"port-d with a 10 ps setup margin in the ECO: the flow committed as the fix of the setup miss on tx_tready; built from lr-final's placement, and rebuilt the same from a clean checkout in run signoff-final"
eco-limits,2026-12-24,c607fc2,eco,4.6,,12.4,,0,,,"the ECO's limits round on the ECO database of run signoff-final: its two slew misses (load_slew40842/A and load_slew40843/A, a scan link whose wire went 256 um round a payload macro) mended by a stronger driver and a buffer beside the macro's long edge; the flow's count of slew and capacitance violations 2 to 0, 0 router violations; design repair with a 25% margin (2 to 4 to 5) and a buffer at the plain midpoint (legalized beside the load) were tried first and dropped"
signoff-final,2026-12-24,5a6868d,signoff,4.0,,11.9,,0,17985,110073,"whole run (make signoff SIGNOFF_FLAGS=--record) from a clean clone, 183.6 min: SIGNOFF FAIL, 24 passed, failed electrical (2 slew pins on a scan link left by the ECO's last round), open routing (tool row) and goals (payload 99.32); clocks port skew 45.3 of 47.15 ps, IR 2.18/2.65%; runs/signoff.csv written"
limits-signoff,2026-12-24,c607fc2,signoff,3.8,,11.9,,0,,,"partial run (electrical, slack, corners, parasitics) of signoff-final's ECO database after the limits round alone: electrical 13 of 13, slack 36 of 36"
handoff-5,2026-12-24,5a6868d,handoff,10.4,,12.4,,0,,,"hand-off views of signoff-final in 2 min 54 s, one session a corner; SS setup +10.4 ps with the views' constraints (no driving cell)"
signoff-release,2026-12-24,5b0eb26,signoff,3.8,,11.9,,0,17985,110074,"whole run (make signoff SIGNOFF_FLAGS=--record) from a clean clone: layout 20 min, sign-off 161.8 min; SIGNOFF OPEN, 25 passed, open only routing (tool row) and goals (payload 99.32); electrical 13 of 13 (worst slew 0.284 ns at SS), port skew 45.3 of 47.15 ps, IR 2.18/2.65%; runs/signoff.csv written; own clock skew bound missed (146.3 ps, listed)"
handoff-6,2026-12-24,cc28d1e,handoff,10.4,,12.4,,0,,,"hand-off views of signoff-release in 2 min 28 s (5b0eb26), then again with the netlist with taps and fillers and the power-aware netlist in 2 min 7 s; SS setup +10.4 ps with the views' constraints (no driving cell), FF hold +12.4 ps"
release-1.0,2026-12-25,2284aef,signoff,3.8,,11.9,,0,17985,110074,"signoff run --release on the build of signoff-release (configuration of 2284aef), 159.4 min beside CI and the hand-off: SIGNOFF FAIL, 26 passed, record 19 of 19, failed only routing (tool row, DRT-0233) and goals (payload 99.32), the two rows that the plain run reports as open"
lr11-0,2026-12-25,e5b0c2f,bench,,,,,,,,"release 1.0 RTL with release 1.1's short-packet run (512-byte entries on 1/4/16 queues, interleaving host on 1/16 queues, four seeds each): lowest 84.01% completions, 84.40% payload (four queues of 512-byte entries); the reason for the 1.1 RTL change"
lr11-c,2026-12-25,81e01e2,bench,,,,,,14005,85544,"release 1.1 RTL: short-packet run lowest 90.53/90.72 (512-byte entries, four queues), one queue of 512-byte entries 100.00, workload 100.00/100.00 on the chain of seeds 1 to 4; synthesis estimate +2 ps, starting utilization 51.1%"
eco-1a,2026-12-25,81e01e2,eco,-23.7,,12.6,16160,1335,,,"first layout of release 1.1 on release 1.0's floorplan: placed HPWL +7%, global route overflow 16160 after incremental routing, detailed route left 1250 violations in a column at x 200-240 um over slice 1 bank 3 and the splitter; the stitcher spread north toward the ring macro; setup -23.7 ps at SS after the ECO on a route with shorts; no sign-off check run"
eco-d4,2026-12-25,adf107d,place,14.7,0,,,,,85142,"release 1.1 with four take-ahead places (six in a second build), placement only: HPWL 1154910 um against 1192737 with eight and 1113497 on release 1.0, stitcher still spread north; four places lose the workload's payload (99.90% on seed 3), so eight stay"
eco-r1,2026-12-25,bb3e5fa,place,-40.0,-2457.2,,,,,,"release 1.1 placement with the stitcher kept in x 230-450 um, y 0-50 um by an inclusive region: HPWL 1445135 um (+21% over eco-1a); dropped"
eco-b1,2026-12-25,1aee0c9,route,1.1,,14.6,,,,,"release 1.1 with a soft blockage of 40% density in x 195-245 um: placed +21.4 ps, clock tree +1.1 ps at SS, but global routing failed (GRT-0116, 2408 nets across x = 184.7 um against 1786 tracks); dropped"
eco-p55,2026-12-25,cc7d9ad,route,0.2,,18.2,,,,,"release 1.1 at a global placement density of 0.55: placed +29.0 ps, clock tree +0.2 ps at SS, global routing failed (GRT-0116, 2387 nets across x = 172.7 um against 1710 tracks); dropped"
eco-h1,2026-12-25,d5ba88c,place,-435.1,-400422.1,,,,,,"release 1.1 with the splitter's 4352 held-entry cells kept in x 226-446 um by an inclusive region: the placer kept every other cell out of the region (GPL-0302), HPWL 1625931 um; stopped after placement and dropped (eco-h2, the splitter and stitcher: -432.9 ps, HPWL 1641114 um)"
eco-d70,2026-12-25,d5ba88c,route,-12.9,,,10737,,,,"release 1.1 at a global placement density of 0.70: placed +16.8 ps, HPWL 1098172 um; first global route overflow 10737 tracks (tightest 135% north of slice 1 bank 3); repaired global route -12.9 ps at SS; stopped in detailed routing and dropped"
eco-d65,2026-12-25,1d92588,eco,21.4,,12.2,1416,0,,,"release 1.1 at a global placement density of 0.65: placed +20.4 ps, HPWL 1119136 um, 1068 placed nets across x = 216 um against 1254; first global route overflow 1416 tracks against 17240 on eco-1a; detailed route 0 violations; after the ECO +21.4 ps SS, hold +12.2 ps FF, no slew or capacitance violation; kept"
handoff-1.1,2026-12-25,1d92588,handoff,21.5,,5.0,,0,,,"hand-off views of signoff-1.1's build in 2 min 23 s; SS setup +21.5 ps and FF hold +5.0 ps with the views' constraints (no driving cell; +12.2 ps in the flow); pins and grid tracks as release 1.0's"
signoff-1.1,2026-12-25,1d92588,signoff,17.8,,11.9,,0,17874.8,106264,"whole sign-off run of release 1.1 from a clean clone (make signoff SIGNOFF_FLAGS=--record; the first attempt was stopped by the kernel for lack of memory beside a --release run, the second ran alone): SIGNOFF FAIL, 25 passed, failed clocks (clock-pin slew 69.1 ps at TT on 29 pins, two clock leaves round slice 1 bank 3), open routing (tool row) and goals (90.53/90.72); port skew 26.7 ps at SS, IR 2.29/2.66%"
eco-c45,2026-12-25,c6a1f30,eco,10.9,,10.7,,0,,,"release 1.1 from signoff-1.1's placement with the clock tree built to 45 ps instead of 55: one leaf still runs round slice 1 bank 3 (14 clock pins at 68.1 ps at TT by an own probe); dropped"
eco-csp,2026-12-25,c6a1f30,eco,10.5,,10.6,,0,,,"release 1.1 from signoff-1.1's placement with each clock leaf that straddles a macro split by a second buffer (31 leaves): no register clock pin over 55 ps at TT by an own probe; two clock-gate pins on branch nets stay over 60 ps (71.1 and 61.6 ps); not yet signed off"
eco-gf,2026-12-25,83273f6,eco,10.1,,11.2,,0,,,"release 1.1 with each branch's clock gates fed by a buffer of their own before the tree is built (working tree on 83273f6): the two old gate pins under 55 ps, but slice 3's lane gate 4 left 80.5 um from its buffer on a feed net read 68.0 ps at TT by an own probe; kept as the first half of eco-gf2"
eco-gf2,2026-12-25,51a777b,eco,10.0,,12.2,,0,,,"eco-gf plus a second buffer beside each clock gate more than 30 um from its driver (ten gates): worst clock pin 42.8 ps at TT by an own probe, none over 45 ps; 0 router violations, no slew or capacitance violation; the layout of the whole run from 51a777b"
signoff-1.1b,2026-12-25,51a777b,signoff,7.7,,11.3,,0,18254.1,110840,"whole run of release 1.1 from a clean clone, make signoff SIGNOFF_FLAGS=--record: SIGNOFF OPEN (26 passed; open: routing tool row, goals 90.53/90.72); clock-pin slew 42.2 ps at TT (0 of 25,518 over), clk port skew 33.7 ps at SS, IR 2.08/2.64%, own checks all passed (clk skew 86.3 ps); make exit 0; runs/signoff-1.1b.rst"
handoff-1.1b,2026-12-25,51a777b,handoff,11.4,,12.2,,0,,,"hand-off views of signoff-1.1b's build, one session a corner; SS setup +11.4 ps, FF hold +12.2 ps with the views' constraints; clk arrives 266.7 to 353.1 ps at SS; pin order equal to release 1.0's; runs/handoff-1.1b.rst"
release-1.1,2026-12-25,51a777b,signoff,7.7,,11.3,,0,18254.1,110840,"signoff run signoff/txg_eco.toml --release on the build of signoff-1.1b: SIGNOFF FAIL (27 passed, record 19 of 19; failed: routing tool row, goals 90.53/90.72, the rows that the plain run reports as open); runs/release-1.1.rst"
sources-1.1,2026-12-25,dba25fd,equiv,,,,,,,,"release 1.1's change folded into rtl/ and tb/ (identical to signoff-1.1b's patched copy by diff -r) and proved equal to signoff-1.1b's synthesized netlist of 85544 cells with make equiv: exit 0 in 40 s; bench passed in both simulators (workload 100.00/100.00, short packets 90.53/90.72); frozen check against the committed release 1.0 reference passed on signoff-1.1b's layout and failed on a moved pin and a taller die; make ci passed 8 of 8 steps with a synthesized netlist equal to signoff-1.1b's byte for byte; runs/sources-1.1.rst"
layout-1.2a,2026-12-26,c7e6641,route,-139.2,,12.8,33216,664,16566.8,101391,"run ri-2m of the release 1.2 candidate (c7e6641 without ri-3e) on the release floorplan with release 1.1's flow: placement +5.4 ps at 60.0% utilization (starting 54.6%), +0.4 ps after the clock tree, global route left 33216 tracks of overflow in the bottom rows from 150 to 250 um, detailed route 664 violations after mending, SS setup -139.2 ps on u_stitcher.tdata_q[489]; ECO stopped; cell area and count of synthesis; runs/line-rate-1.2.rst"
layout-1.1.1a,2026-12-26,3de20ea,eco,10.1,,12.3,,0,,86430,"release 1.1.1's splitter, order, tracker, issuer and payload buffer mends with release 1.1's flow: synthesis 86430 cells (86409 standard cells), placement +21.9 ps at 56.0%, clock tree +0.6 ps at SS and +5.3 ps hold at FF, detailed route 0 violations, extracted -11.8 ps at SS, after the ECO +10.1 ps at SS and +12.3 ps hold at FF with 0 router, slew or capacitance violations; reproduced exactly by the layout stage of signoff-1.1.1; runs/mends-1.1.1.rst"
layout-1.1.1b,2026-12-26,eb20ba0,eco,1.1,,12.1,,247,,86722,"layout stage of a whole run from a clean clone with the bar on early starts: synthesis 86722 cells, placement +17.3 ps at 55.9%, global route -594.8 ps at SS (-202.8 after repair), detailed route 349 violations and 245 after mending, extracted -23.4 ps, ECO last round +1.1 ps at SS with 247 router and 28 slew and capacitance violations; stopped before sign-off, the bar taken back out (b95b515); runs/workload-1.1.1.rst"
signoff-1.1.1,2026-12-26,7abd7df,signoff,5.1,,12.1,,0,18372,112119,"make signoff SIGNOFF_FLAGS=--record from a clean clone: layout reproduced layout-1.1.1a, SIGNOFF OPEN (26 passed; open: routing tool row, goals 90.53/90.72); clk port skew 34.6 of 47.15 ps at SS, clock-pin slew 43.3 ps at TT, IR 2.30% and 2.58% at 183.7 mW; own checks passed but the clock tree's own skew bound (106.2 ps against 94.3), make exit status 2; runs/signoff-1.1.1.rst"
handoff-1.1.1,2026-12-26,7abd7df,handoff,10.9,,8.7,,,,,"make handoff on signoff-1.1.1's layout: views of SS, TT and FF in one session each (setup +10.9 ps at SS, hold +8.7 ps at FF from the views' constraints), no connection fault, pins and grid shares as release 1.1; runs/handoff-1.1.1.rst"
workload-plan-1.1.1,2026-12-26,53960cc,bench,,,,,,,,"make workload-plan on release 1.1.1's RTL (specification's mix, 16 queues, seeds 1 to 40 in each order): 34 seeds miss in turn (lowest 21.22/3.44, seed 20), 38 at random (47.58/39.89, seed 13); fourteen probes of the order block's offer and the splitter's margins measured and dropped, none at 100.00 in either order (best: completions 100.00 on every seed, payload 96.97 at worst, bench workload 99.90); runs/workload-plan-1.1.1.rst"
signoff-c1,2026-12-26,,cts,0.1,,5.2,,,14198.7,87127,"whole sign-off run of the start-hold candidate of run workload-plan-1.1.1 (patch c1-start-hold, applied to release 1.1.1 in a work tree), stopped in routing once its function check had failed on the bench's own workload run: synthesis 87127 cells (25736 registers), placement +4.1 ps, clock tree +0.1 ps setup and +18.0 ps hold at SS, +5.2 ps hold at FF; starting utilization 51.4%"
workload-read-order,2026-12-26,6dbc030,bench,,,,,,,,"three RTL candidates on release 1.1.1 (patches s1 to s3 under runs/probes/workload-plan-1.1.1): the splitter holds the other queues to packets already started while its packet waits for space (S1: 28 and 29 of 40 mix seeds missed), with whole packets offered by their last line's distance in the host's line stream (S2: 0 and 1 missed, 99.98 at worst; default chain 99.44) and the stitcher's backlog credited (S3: 0 and 2, 99.90; chain 99.61); short-packet run 95.73/96.31 on an S3 variant; none in the tree; runs/workload-read-order.rst"
layout-s3,2026-12-26,,eco,13.0,,12.1,,0,14847.4,91461,"candidate S3 of run workload-read-order laid out to GDS in a work tree (make layout-final): synthesis 91461 cells (26764 registers), starting utilization 52.2%, placement +18.6 ps, clock tree -0.04 ps setup at SS on the splitter's pick path; routed with 0 router violations, after the ECO +13.0 ps setup at SS, +12.1 ps hold at FF, no slew or capacitance violation; no sign-off run"
rt-retry,2026-12-26,7abd7df,signoff,,,,,,,,"the routing check alone (signoff 1.6d, --only routing) on signoff-1.1.1's layout, after the note on the closing guide: DRT-0233 again (V9 does not have any vias), SIGNOFF PARTIAL with routing open; the tool row stays"
workload-seed-alone-1.1.1,2026-12-27,afa746d,bench,,,,,,,,"bench's default workload one seed a run (+test=workload +seed=N +seeds=1) on release 1.1.1's RTL, seeds 1 to 60: 34 miss, lowest 97.73 payload (seed 34), every completion figure 100.00; the chain of seeds 1 to 4 keeps 100.00"
workload-lag-hold,2026-12-27,afa746d,bench,,,,,,,,"the stitcher's lag on candidate S3 (buffer lines held constant while completions come at line rate, raised only by idle cycles) and eight candidates under runs/probes/workload-lag: S10 (credit margin 12/16/24) keeps 2 to 3 mix misses and 29 to 31 default seeds alone; S11 (S3 with a hold on starts until 32 lines wait) 0 of 80 mix seeds missed, default chain 100.00, 4 of 40 default seeds alone (99.34), short 94.53/94.53, fails the order run; S12 (S11 with a guard) fails the order run's early-start phase; S13 (no line-distance offer, hold 128/256) misses 57 of 80 or takes the reads' space; S14 (hold level from the longest packet sent) misses 57 to 62 of 80 mix seeds and passes the order run; none in the tree"
workload-1.1.2,2026-12-27,6a062ae,bench,,,,,,,,"release 1.1.2's RTL in Verilator: the specification's mix 100.00 each way on seeds 1 to 100 in each order (release 1.1.1: 72 of seeds 1 to 40 missed), default chain 100.00, default mix alone 9 of seeds 1 to 60 missed (99.10, seed 15), short-packet run 95.73/96.31 (90.53/90.72), 512-byte entries on four queues 97.73 over seeds 1 to 50 (88.23), the order run passes; commit 06117c6's hold on every start cost one-queue cases 5.3 points and was replaced"
signoff-1.1.2a,2026-12-27,8246580,eco,10.1,,10.1,11376,0,,91617,"whole run of the first form of release 1.1.2 (RTL of 06117c6, a hold on every start), stopped by hand in its mutant check once its one-queue loss was found: clock tree +0.2 ps at SS, global route 11376 tracks of overflow (7382 on M6), 27 then 0 router violations, after the ECO +10.1 ps setup at SS and +10.1 ps hold at FF; CI's mutant check caught 25 of 30"
signoff-1.1.2,2026-12-27,6a062ae,route,0.3,,5.2,44423,,,91544,"whole run of release 1.1.2 from a clean clone, stopped at global routing (GRT-0116): 44423 tracks of overflow, 30290 on M6, up to 139% of what detailed routing can fill over slice 1's third payload macro; placed wire length 1191587 um (signoff-1.1.2a: 1146236); no verdict"
lay-rd,2026-12-27,6a062ae,route,0.3,,5.2,44423,,,,"layout of release 1.1.2 with the second global placement routability-driven, in a work tree: the same placement and congestion report byte for byte; not kept"
lay-d68,2026-12-27,6a062ae,route,0.2,,5.5,18478,,,,"layout of release 1.1.2 at a placement density of 0.68, in a work tree: global routing stopped by hand after 9 iterations with the overflow falling from 91102 to 18478 tracks"
lay-d70,2026-12-27,6a062ae,route,0.2,,5.4,2873,,,,"layout of release 1.1.2 at a placement density of 0.70, in a work tree: global routing 2873 tracks of overflow, no edge short of tracks; stopped in detailed routing, the setting committed (928c624)"
signoff-1.1.2b,2026-12-27,928c624,signoff,14.1,,11.3,2873,0,,91544,"whole run of release 1.1.2 at placement density 0.70 from a clean clone: layout 0 router violations, +10.0 ps SS setup and +12.0 ps FF hold after the ECO; sign-off step: SIGNOFF FAIL, 25 passed, clocks failed on clk port skew at TT and FF (52.8 and 55.7 ps against 47.15, 25 of 1542 port registers over, slice 2's completion input registers), routing (tool row, DRT-0233) and goals (95.73/96.31) open; setup SS +14.1, hold FF +11.3, shift SS +526.1"
area-1.1.2,2026-12-27,f72e355,synth,,,,,,14867.6,91544,"starting utilization of release 1.1.2: cell area of RTL variants in synthesis against the 14674 um2 that 52.0% allows; the forms that keep the function reach 14733.8 (52.1%, clock-gated marks), synthesis's longer search 14767.4; the two that fit drop the marks of the packet before and miss line rate (default chain, 30 of 40 default seeds alone); RTL kept, 52.3% listed"
port-skew-a,2026-12-27,f72e355,eco,10.0,,12.1,2903,0,43143,,"signoff-1.1.2b's placement with the clock trunk straightened (buffers moved between driver and loads): port registers -29.7 to +37.9 ps from the mean at slow and -14.0 to +36.2 at fast in the flow's extraction (signoff-1.1.2b: -20.7 to +40.9 and -11.9 to +52.7); slice 0's branch left late"
port-skew-b,2026-12-27,f72e355,eco,10.0,,12.3,2456,0,43233,,"as port-skew-a, and leaves with port registers over 30 ps late fed one stage higher (slice 0's five): port registers -28.5 to +29.6 ps at slow and -13.7 to +23.7 at fast in the flow's extraction; committed"
signoff-1.1.2c,2026-12-27,913c70f,signoff,8.0,,12.1,2456,0,19328.6,119566,"make signoff SIGNOFF_FLAGS=--record from a clean clone: layout at 07fe32c reproduced port-skew-b, sign-off step at 913c70f (port skew rows taken out of signoff/pending, documents only) on the same layout: SIGNOFF OPEN (26 passed; open: routing tool row DRT-0233, goals 95.73/96.31); clk port skew 28.7/26.7/30.0 ps at SS/TT/FF of 47.15, clock-pin slew 42.3 ps at TT, hold FF +12.1, shift SS +509.0, IR VDD 2.62% VSS 2.75% at 187.2 mW; own checks: clock-tree 112.3 ps against 94.3 (listed), outline 52.3% listed"
handoff-1.1.2,2026-12-27,07fe32c,handoff,11.6,,12.3,,,,,"make handoff on signoff-1.1.2c's layout: views of SS, TT and FF in one session each (setup +11.6 ps at SS, hold +12.3 ps at FF from the views' constraints), no connection fault, pins and grid shares as release 1.1.1; runs/handoff-1.1.2.rst"
workload-1.1.3,2026-12-28,bfc14b7,bench,,,,,,,,"release 1.1.3's RTL in Verilator: review13 cases pause_beside, stray_lines_workload and oldest_behind_two fail on release 1.1.2 (the last 97.85) and pass; the specification's mix 100.00 each way on seeds 1 to 100 in each order; default mix alone 5 of seeds 1 to 60 missed (99.37, seed 54; release 1.1.2: 9, 99.10) and 11 of 1 to 150 (17, 98.73); short-packet run 95.73/96.31 as release 1.1.2; the focus queue tried always cost the short run 94.41 payload and was replaced by the rule while a queue is paused"
signoff-1.1.3,2026-12-28,0be1e20,signoff,19.2,,9.8,2368,0,18955.4,114409,"make signoff SIGNOFF_FLAGS=--record: layout from a clean clone of bfc14b7 (release 1.1.3, flow of release 1.1.2), sign-off step at 0be1e20 (pending wording only) on the same layout: SIGNOFF OPEN (26 passed; open: routing tool row DRT-0233, goals 95.73/96.31); setup SS +19.2 TT +103.7 FF +148.0, hold FF +9.8, shift SS +590.4; clk port skew 33.6/32.8/32.4 ps of 47.15, clock-pin slew 47.4 ps at TT; IR VDD 2.29% VSS 2.70% at 186.9 mW; mutants 26/30 and 18/20; own checks: clock-tree 134.3 ps against 94.3 (listed), outline 52.3% listed"
handoff-1.1.3,2026-12-28,bfc14b7,handoff,11.0,,11.1,,,,,"make handoff on signoff-1.1.3's layout: views of SS, TT and FF in one session each (setup +11.0 ps at SS, hold +11.1 ps at FF from the views' constraints), no connection fault, pins and grid shares as release 1.1.2; runs/handoff-1.1.3.rst"
release-1.1.3,2026-12-28,f3c09d5,signoff,,,,,,,,"signoff run signoff/txg.toml --release on signoff-1.1.3's build: SIGNOFF FAIL (27 passed, record 19 of 19; failed: routing, the tool row DRT-0233, and goals 95.73/96.31), the two rows that the plain run reports as open; runs/release-1.1.3.rst"
