run,commit,stage reached,positions,cells,setup WNS ps (SS),setup TNS ps (SS),hold WNS ps (FF),overflow,DRC,area um2,record
r01,4de1381,synthesis,9,35788,,,,,,18711,r01_sizing.rst
r02,6242295,placement,15,50385,-31.6,-59.8,-8.8,,,22218,r02_first_placement.rst
r03,2f3b1ea,placement with scan chains,15,50385,-37.0,-152.1,-8.5,,,,r03_scan_stitching.rst
r04,fe0f937,mutants (default draw and seeds 1 and 2),15,,,,,,,,r04_mutants.rst
r05,e260935,final and whole sign-off,15,50375,+39.8,0,+11.3,0,0,22898,r05_clock_tree_and_routing.rst
r06,e260935,sign-off from a clean checkout (SIGNOFF PASS),15,50375,+39.8,0,+11.3,0,0,22898,r06_signoff.rst
r07,fe0f937,full-width frames on the RTL (480 x 3 in the bench and 480 x 35 long run),15,,,,,,,,r07_full_width_frames.rst
r08,17e54c5,decap before routing (fills 0.6 and 0.9 judged at global route and routed),15,50564,+34.9,0,+17.0,0,0,22914,r08_decap.rst
r09,ccce86f,equivalence of the placed netlist with golden_x free,15,,,,,,,,r09_equivalence_x.rst
r10,0046f2b,sign-off from a clean checkout (SIGNOFF PASS; views read back 4 of 5),15,50564,+40.7,0,+13.9,0,0,22904,r10_closure_signoff.rst
r11,0d89cce,release 1.0 from a clean checkout (SIGNOFF PASS with --release; views read back 4 of 5),15,50564,+40.7,0,+13.9,0,0,22904,r11_release.rst
r12,55a4e8f,ECO of release 1.1 on the routed release 1.0 (development build; whole sign-off passed all but record),15,50583,+40.8,0,+13.3,0,0,22909,r12_framing_eco.rst
r13,7b4d445,sign-off of release 1.1 from a clean checkout (SIGNOFF PASS on the ECO's configuration; figures recorded),15,50583,+40.8,0,+13.3,0,0,22909,r13_signoff_release_1_1.rst
r14,366eec9,release 1.1 from a clean checkout (SIGNOFF PASS with --release on the ECO's configuration; views read back 5 of 5),15,50583,+40.8,0,+13.3,0,0,22909,r14_release_1_1.rst
r15,236f8a1,development build of release 1.2 with spare cells to the final layout (sign-off structure and equiv and electrical and clocks passed; the rest not run),15,51501,+29.6,0,+15.2,0,0,23014,r15_spare_cells.rst
r16,d95ef18,sign-off of the release 1.2 layout (SIGNOFF PASS with --record; views read back 5 of 5),15,51491,+53.1,0,+17.6,0,0,23055,r16_release_1_2_signoff.rst
r17,74a43ca,release 1.2 from a clean checkout (SIGNOFF PASS with --release; views read back 5 of 5),15,51491,+53.1,0,+17.6,0,0,23055,r17_release_1_2.rst
r18,afe624f,metal-only ECO of release 1.3 on the rebuilt release 1.2 and its sign-off (SIGNOFF PASS with --record on the ECO configuration; views read back 5 of 5),15,51176,+53.6,0,+17.6,0,0,23055,r18_metal_eco.rst
r19,b69be32,release 1.3 from a clean checkout (SIGNOFF PASS with --release on the ECO configuration; views read back 5 of 5),15,51176,+53.6,0,+17.6,0,0,23055,r19_release_1_3.rst
r20,e2a286a,placement at 800 ps of the rolled-in sources of release 1.3 (no setup or hold repair),15,52643,-75.9,-1375.3,,,,,r20_first_placement_800.rst
r21,e2a286a,final at 800 ps and sign-off on the 1.25 GHz configuration (SIGNOFF FAIL: clocks on port skew 45.2 ps; record not yet written),15,52633,+25.1,0,+12.9,0,0,23224,r21_first_route_800.rst
r22,7917569,final with the current-block RAM grid and sign-off on the 1.25 GHz configuration with --record (SIGNOFF FAIL: clocks on port skew 48.2 ps; drop 2.28% and 1.99%),15,52905,+20.2,0,+16.4,0,0,23306,r22_power_grid.rst
r23,b618951,development sign-off of the release 2.0 layout on the 1.25 GHz configuration (SIGNOFF PASS with --record; views read back 5 of 5),15,52905,+21.4,0,+16.8,0,0,23293,r23_signoff_1250.rst
r24,b618951,sign-off of the release 2.0 layout on the 1.12 GHz configuration (SIGNOFF PASS with --record),15,52905,+114.4,0,+16.8,0,0,23293,r24_signoff_1120.rst
r25,506ef1c,release 2.0 from a clean checkout (SIGNOFF PASS with --release on both configurations; views read back 5 of 5),15,52905,+21.4,0,+16.8,0,0,23293,r25_release_2_0.rst
r27,c357bb0,placement at 800 ps of the sources with register clock gating (no setup or hold repair; release 2.0's sources placed alike: -41.9 ps and -827.9 ps),15,51290,-81.1,-2615.2,,,,22400,r27_register_gating.rst
r28,a137cf8,final at 800 ps with each group of SRAM clock gates on a buffer of its own fed from the SRAM leg (seven structures tried from one placement; make macro-timing by the flow's and sign-off's extraction against release 2.0),15,51541,+29.8,0,+7.1,0,0,22971,r28_sram_clock_gates.rst
r29,a137cf8,final at 800 ps after five hold changes one after another from one placement (routed hold buffers 7652 to 3626; release 2.0 rebuilt from 506ef1c for its hold paths: 6775),15,51541,+29.8,0,+7.1,0,0,22971,r29_hold_buffers.rst
r30,a137cf8,sign-off of the release 2.1 layout on both configurations with --record (SIGNOFF PASS on both; own checks pass; views read back 5 of 5 with the read-back of d6cf5ae),15,51541,+19.8,0,+3.8,0,0,22971,r30_signoff_2_1.rst
r31,1876415,release 2.1's recorded commit from a clean checkout (SIGNOFF PASS with --release on both configurations; own checks pass; views read back 5 of 5; DEF equal to r30's),15,51541,+19.8,0,+3.8,0,0,22971,r32_release_2_1.rst
r32,419a84b,release 2.1 from a clean checkout (SIGNOFF PASS with --release on both configurations; own checks pass; views read back 5 of 5),15,51541,+19.8,0,+3.8,0,0,22971,r32_release_2_1.rst
r33,c7dde32,insertion-delay check of release 2.1's routed layout (r32) at the later of the flow's and sign-off's extraction at each sink (316.4 ps against 302.7 ps by the flow's alone; pass),15,51541,+19.8,0,+3.8,0,0,22971,r33_insertion_both_extractions.rst
r34,f3e96d3,portrait floorplan comparison to global route after the clock tree: banks at the edges (chosen); upper pair mirrored (-1.8 ps); both pairs stacked on the center line (-167.3 ps),15,51541,-3.8,-20.7,,0,,22328,r34_portrait_floorplan.rst
r35,f3e96d3,portrait placement at 800 ps with ideal clocks and the plan's budget distances measured beside their estimates,15,51541,-74.1,-587.6,,,,22328,r35_portrait_first_placement.rst
r36,884b978,portrait clock tree and closure in five steps from -98.0 ps on global routes (eighth-point taps; clock gate copies; placement region; center buffer kept after sign-off's hold miss of -4.3 ps),15,51541,+19.7,0,,0,,22980,r36_portrait_clock_tree.rst
r37,884b978,portrait final at 800 ps (routed to GDS; no routing or antenna violation),15,51541,+21.3,0,+15.0,0,0,22980,r37_portrait_route.rst
r38,884b978,sign-off of the portrait layout on both of its configurations with --record (SIGNOFF PASS on both; own checks pass; views read back 5 of 5),15,51541,+31.2,0,+11.6,0,0,22980,r38_portrait_signoff.rst
r39,6b5d114,release 3.0 (clean clone; make signoff --release: SIGNOFF PASS on all four levels; own checks pass on both layouts; landscape equal to release 2.1; views of both read back 5 of 5),15,51541,+19.8 / +31.2,0,+3.8 / +11.6,0,0,22980,r39_release_3_0.rst
r40,d542c47,crossing receivers after their own reset (RTL and fabric unit test; every run passes after the fix and the new cases fail before it),15,51991,,,,,,,r40_crossing_reset.rst
r41,d542c47,both layouts implemented again and signed off at both grades with --record (SIGNOFF PASS on all four levels; own checks pass; views read back 5 of 5),15,51991,+27.9 / +37.5,0,+8.4 / +12.8,0,0,23060 / 23209,r41_signoff_3_1.rst
r42,4efc9a5,release 3.1 (clean clone; make signoff --release: SIGNOFF PASS on all four levels; own checks pass on both layouts; views of both read back 5 of 5),15,51991,+27.9 / +37.5,0,+8.4 / +12.8,0,0,23060 / 23209,r42_release_3_1.rst
