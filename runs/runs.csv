run,level,commit,stage reached,setup WNS ps (SS),setup TNS ps (SS),hold WNS ps,overflow,DRC count,cell area um2,cells,record
r01,cpr_partition,before f8bbc95 (partition RTL in progress),placement (ideal clocks),-123.95,-4598,n/a (ideal clocks),n/a,n/a,8673,51294,r01_partition_first_placement.rst
r02,cpr_partition,f8bbc95,placement (ideal clocks),-3.44,-3.44,n/a (ideal clocks),n/a,n/a,8582,48590,r02_partition_placement.rst
r03,cpr_top,503a468 with the fabric side before bbacadc,placement (ideal clocks),-1830.30,-3130,n/a (ideal clocks),n/a,n/a,13779,87260,r03_top_first_placement.rst
r04,cpr_partition,"f9c7592 with the Makefile's list fix",placement (ideal clocks),-39.44,-114.58,n/a (ideal clocks),n/a,n/a,,,r04_partition_dont_use.rst
r05,cpr_partition,"f9c7592 with scan registers sizable in layout",placement (ideal clocks),-26.08,-263.69,n/a (ideal clocks),n/a,n/a,,52161,r04_partition_dont_use.rst
r06,cpr_top,"f9c7592 with the top flow of cfa0484",placement (ideal clocks),18.3,0,n/a (ideal clocks),n/a,n/a,,88977,r06_top_placement.rst
r07,cpr_partition,"5ac4f05",final (routed),-0.76,-1.10,-1.89 (FF),0,0,9113,52175,r07_partition_routed.rst
r07,cpr_top,"5ac4f05 on r07's partition views",placement (ideal clocks),0.00,0,n/a (ideal clocks),n/a,n/a,,,r07_partition_routed.rst
r08,cpr_partition,"5ac4f05 with the hold margin on every path and the hold ECO",final (routed after the hold ECO),2.17,0,2.89 (FF),"3 tracks over the adjusted capacity on 3 gcell edges, none short",0,9134,52261,r08_partition_hold_eco.rst
r09,cpr_top,"5ac4f05 with the top back end, on r08's partition views",final (routed after the hold ECO),10.76,0,6.93 (FF),"387 tracks over the adjusted capacity on 364 gcell edges, none short",0,128854 (partitions included),94703,r09_top_routed.rst
r10,cpr_top,"c980a2d with the widened mesh (M6 0.576 um, M8 and M9 1.5 um at 5 um), on r08's partition views",final (routed after the hold ECO),9.08,0,6.59 (FF),"233 tracks over the adjusted capacity on 222 gcell edges, none short",0,128986 (partitions included),94817,r10_top_mesh.rst
r11,cpr_partition,"fa4ce10 with the grid change of r11 (M5 supply straps 0.216 um), committed with its record",final (routed after the hold ECO),2.19,0,2.10 (FF),"no gcell above its capacity (tightest 93%)",0,9196,52357,r11_grid_alignment.rst
r11,cpr_top,"fa4ce10 with the grid change of r11, committed with its record (M6 and M8 pairs centred on the partition rows, M7 at 5 um), on r11's partition views",final (routed after the hold ECO),3.90,0,6.10 (FF),"372 gcell edges over the adjusted capacity, none short",0,128928 (partitions included),96365,r11_grid_alignment.rst
r12,cpr_partition,"bb7415a with the fitted per-layer values (flow/scripts/technology_fitted.tcl); not adopted",final (routed after the hold ECO),-16.78,-30.74,2.16 (FF),"no gcell above its capacity (tightest 93%)",0,9206,52335,correlation.rst
r13,cpr_top,"659327a (the port register ECO before the hold ECO), on r11's partition views",final (routed after the port register and hold ECOs),3.90,0,6.10 (FF),"372 gcell edges over the adjusted capacity, none short",0,128928 (partitions included),96362,r13_top_port_skew.rst
r14,cpr_partition,"6685d8a: the weighted moving average, the outline held at its frozen core (first try at d4b84e1 stopped in the hold ECO with 219 router violations at the SRAM pins)",final (routed after the hold ECO),2.09,0,2.92 (FF),"1 gcell edge over the adjusted capacity by 1 track, none short",0,9058,53094,r14_weighted_average.rst
r14,cpr_top,"99d01f4 (port register ECO judging both scenes), on r14's partition views; die 613.98 x 306.99 um",final (routed after the port register and hold ECOs),30.79,0,6.72 (FF),"404 gcell edges over the adjusted capacity by 416 tracks, none short",0,128993 (partitions included),101076,r14_weighted_average.rst
r15,cpr_partition,"e28e427: the weighted moving average with the flow of 0a49043 (sign-off's extraction in the routed stages, global-route adjustments, fitted values, stage margins); no sign-off run",final (routed after the hold ECO),3.05,0,5.14 (FF),"151 gcell edges over the adjusted capacity by 165 tracks, none short",0,9174,53384,correlation.rst
r15,cpr_top,"e28e427, on r15's partition views; no sign-off run",final (routed after the port register and hold ECOs),16.49,0,7.01 (FF),"550 gcell edges over the adjusted capacity by 568 tracks, none short",0,128789 (partitions included),100137,correlation.rst
r16,cpr_partition,"2fd6a50 with sign-off's extraction in the routed stages and the global-route adjustments by layer, platform values",final (routed after the hold ECO),1.67,0,2.37 (FF),"95 gcell edges over the adjusted capacity, all with free tracks",0,9267,52396,correlation.rst
r17,cpr_partition,"as r16, global placement seed 7 on make's command line",final (routed after the hold ECO),2.33,0,2.64 (FF),"83 gcell edges over the adjusted capacity, all with free tracks",0,9136,51902,correlation.rst
r18,cpr_partition,"as r16 with each level's fitted values and every measured margin as a repair target (a trial, not adopted)",final (routed after the hold ECO),3.00,0,3.63 (FF),"103 gcell edges over the adjusted capacity, all with free tracks",0,9885,61999,correlation.rst
r19,cpr_partition,"as r18 with the hold margins after the tree and after global routing at 10 ps, as committed",final (routed after the hold ECO),3.03,0,3.95 (FF),"90 gcell edges over the adjusted capacity, all with free tracks",0,9183,52408,correlation.rst
r20,cpr_top,"as r19, on r19's partition views",final (routed after the port register and hold ECOs),17.92,0,6.80 (FF),"147 gcell edges over the adjusted capacity, all with free tracks",0,128735 (partitions included),94040,correlation.rst
r21,cpr_partition,"as r19 with nets over 25 um on M4 and M5 at global route (fifth correlation attempt)",final (routed after the hold ECO),3.05,0,5.11 (FF),"2,701 gcell edges over the adjusted capacity, all with free tracks",0,9198,52472,correlation.rst
r22,cpr_partition,"as r21, global placement seed 7 on make's command line",final (routed after the hold ECO),3.05,0,3.99 (FF),"2,529 gcell edges over the adjusted capacity, all with free tracks",0,9164,51657,correlation.rst
r23,cpr_partition,"as r21 with values fitted on r21 and r22 (fifth correlation attempt, not adopted)",final (routed after the hold ECO),2.75,0,3.51 (FF),"2,719 gcell edges over the adjusted capacity, all with free tracks",0,9286,53827,correlation.rst
r24,cpr_partition,"7f853c6, make signoff from a clean clone (the flow of r15); whole sign-off SIGNOFF PASS",final (routed after the hold ECO),3.05,0,5.14 (FF),"151 gcell edges over the adjusted capacity by 165 tracks, none short",0,9174,52878 (standard cells with taps),r24_release_candidate.rst
r24,cpr_top,"7f853c6, then a54d3e3 for the ECO stages (electrical ECO added after the first whole sign-off failed one slew at 326 ps against 320 ps); second whole sign-off SIGNOFF OPEN on the outline goal alone","final (routed after the port register, electrical and hold ECOs)",16.49,0,7.01 (FF),"550 gcell edges over the adjusted capacity by 568 tracks, none short",0,128790 (partitions included),101925 (standard cells with taps),r24_release_candidate.rst
r25,cpr_partition,"1f5fbd5, release run: make signoff and the views from a clean clone; whole sign-off SIGNOFF PASS",final (routed after the hold ECO),3.05,0,5.14 (FF),"151 gcell edges over the adjusted capacity by 165 tracks, none short",0,9174,52878 (standard cells with taps),r25_release.rst
r25,cpr_top,"1f5fbd5, release run; whole sign-off SIGNOFF OPEN on the outline goal alone","final (routed after the port register, electrical and hold ECOs)",16.49,0,7.01 (FF),"550 gcell edges over the adjusted capacity by 568 tracks, none short",0,128790 (partitions included),101925 (standard cells with taps),r25_release.rst
r26 (first try),cpr_top,"28521ca with the inputs' hold budget tightened in the flow's constraints (not committed); the top rebuilt from synthesis in the tree of r25, dropped","final (routed after the port register, electrical and hold ECOs)",-2.28,-2.28,6.74 (FF),n/a (not read),0,128995 (partitions included),n/a (not read),r26_input_hold_margin.rst
r26,cpr_top,"38ab255 in the tree of r25 (the partition of r25 reproduced); flat timing passes all four sessions","final (routed after the port register, electrical and hold ECOs)",16.49,0,7.01 (FF),"550 gcell edges over the adjusted capacity by 568 tracks, none short (the global route of r25)",0,128808 (partitions included),102179 (standard cells with taps),r26_input_hold_margin.rst
r27,cpr_partition,"38ab255, release run of 1.1: make signoff and the views from a clean clone; whole sign-off SIGNOFF PASS (the layout of r25)",final (routed after the hold ECO),3.05,0,5.14 (FF),"151 gcell edges over the adjusted capacity by 165 tracks, none short",0,9174,52878 (standard cells with taps),r27_release.rst
r27,cpr_top,"38ab255, release run of 1.1; whole sign-off SIGNOFF OPEN on the outline goal alone; flat timing passes","final (routed after the port register, electrical and hold ECOs)",16.49,0,7.01 (FF),"550 gcell edges over the adjusted capacity by 568 tracks, none short",0,128808 (partitions included),102179 (standard cells with taps),r27_release.rst
r28,cpr_top,"0f145bc's scripts in the tree of r27 (the partition rebuilt from the tree stage, byte for byte r27's); the symbol inputs' hold margin already after global routing; the top's correlation 11 endpoints beyond 20 ps instead of 191; flat timing passes","final (routed after the port register, electrical and hold ECOs)",11.51,0,7.01 (FF),"561 gcell edges over the adjusted capacity by 578 tracks, none short",0,128811 (partitions included),102212 (standard cells with taps),r28_input_hold_at_global_route.rst
r29,cpr_partition,"0f145bc, release run of 1.2: make signoff and the views from a clean clone; whole sign-off SIGNOFF PASS (the layout of r25)",final (routed after the hold ECO),3.05,0,5.14 (FF),"151 gcell edges over the adjusted capacity by 165 tracks, none short",0,9174,52878 (standard cells with taps),r29_release.rst
r29,cpr_top,"0f145bc, release run of 1.2 (the layout of r28; the top's sign-off run made again at 8 cores with the Makefile of dfbb436 after the first was killed for memory); whole sign-off SIGNOFF OPEN on the outline goal alone; flat timing passes","final (routed after the port register, electrical and hold ECOs)",11.51,0,7.01 (FF),"561 gcell edges over the adjusted capacity by 578 tracks, none short",0,128811 (partitions included),102212 (standard cells with taps),r29_release.rst
r30,cpr_top,"93c6d6b and 9a80329 in r28's tree (dfbb436): the top's timing views written with inputs on one net timed one at a time; the views' port arcs within 1.3 ps of flat timing at SS and FF on r29's layout; both flows redone, byte for byte r29's","final (routed after the port register, electrical and hold ECOs)",11.51,0,7.01 (FF),"561 gcell edges over the adjusted capacity by 578 tracks, none short",0,128811 (partitions included),102212 (standard cells with taps),r30_view_inputs_on_one_net.rst
r31,cpr_partition,"9a80329, release run of 1.3: make signoff and the views from a clean clone; whole sign-off SIGNOFF PASS (the layout of r25)",final (routed after the hold ECO),3.05,0,5.14 (FF),"151 gcell edges over the adjusted capacity by 165 tracks, none short",0,9174,52878 (standard cells with taps),r31_release.rst
r31,cpr_top,"9a80329, release run of 1.3 (the layout of r28 and r29); whole sign-off SIGNOFF OPEN on the outline goal alone; flat timing passes; the views' read-back passes","final (routed after the port register, electrical and hold ECOs)",11.51,0,7.01 (FF),"561 gcell edges over the adjusted capacity by 578 tracks, none short",0,128811 (partitions included),102212 (standard cells with taps),r31_release.rst
r32,cpr_top,"2406896 (clean clone, the partition rebuilt byte for byte as r31): the hold ECO pads no end that meets its margin; the top's correlation 8 endpoints beyond 20 ps instead of 11; the top's sign-off run passes 27 checks and fails levels only for want of the partition's run in the same build; flat timing passes; no whole make signoff","final (routed after the port register, electrical and hold ECOs; the hold ECO adds no cell)",11.51,0,5.93 (FF),"561 gcell edges over the adjusted capacity by 578 tracks, none short",0,128806 (partitions included),102143 (standard cells with taps),r32_top_hold_padding.rst
r33,cpr_partition,"d717d3d, make signoff from a clean clone; whole sign-off SIGNOFF PASS (the layout of r31, byte for byte)",final (routed after the hold ECO),3.05,0,5.14 (FF),"151 gcell edges over the adjusted capacity by 165 tracks, none short",0,9174,52878 (standard cells with taps),r33_whole_run_d717d3d.rst
r33,cpr_top,"d717d3d, make signoff from a clean clone (the layout of r32, byte for byte); whole sign-off SIGNOFF OPEN on the outline goal alone; flat timing passes; the views' read-back not read (the machine was replaced)","final (routed after the port register, electrical and hold ECOs)",11.51,0,5.93 (FF),"561 gcell edges over the adjusted capacity by 578 tracks, none short",0,128806 (partitions included),102143 (standard cells with taps),r33_whole_run_d717d3d.rst
r34,cpr_partition,"d717d3d with global placement seed 7; capacitance within 5% of the extraction on every layer, 6 endpoints beyond 20 ps; signoff --only slack: setup +2.725 ps, hold +5.421 ps",final (routed after the hold ECO),n/a (not read),n/a (not read),n/a (not read),n/a (not read),n/a (not read),n/a (not read),n/a (not read),r34_fit_margins_and_budgets.rst
r35,cpr_partition,"d717d3d with the values fitted on r31 and r34, the measured margins and 12 ps of hold after global routing (not committed); the extraction reads -0.55 ps of setup at bc_mu_b_q[1] behind four hold buffers",final (routed after the hold ECO),n/a (not read),n/a (not read),n/a (not read),n/a (not read),n/a (not read),n/a (not read),n/a (not read),r34_fit_margins_and_budgets.rst
r36,cpr_partition,"as r35 with 10 ps of hold after global routing, built at 4 and at 8 threads with the same figures; signoff --only slack fails setup on 40 input ports (-2.878 ps, -55 ps in all)",final (routed after the hold ECO),1.43,0,3.72 (FF),n/a (not read),n/a (not read),n/a (not read),n/a (not read),r34_fit_margins_and_budgets.rst
r37,cpr_partition,"as r36 with every stage reading the constraints after its parasitics (the code of a31fed3); signoff --only slack: setup +2.046 ps, hold +3.866 ps; capacitance on M5 -6.42%, 7 endpoints beyond 20 ps",final (routed after the hold ECO),2.09,0,3.94 (FF),n/a (not read),n/a (not read),n/a (not read),n/a (not read),r34_fit_margins_and_budgets.rst
r37,cpr_top,"as r37's partition; correlation M2 -5.87%, M4 +6.92%, 13 endpoints beyond 20 ps; no sign-off run","final (routed after the port register, electrical and hold ECOs)",7.19,0,4.99 (FF),n/a (not read),n/a (not read),n/a (not read),n/a (not read),r34_fit_margins_and_budgets.rst
r38,cpr_partition,"a31fed3, make signoff from a clean clone; whole sign-off SIGNOFF PASS, 27 checks (lock not applicable: no lock beside the clone on the new machine)",final (routed after the hold ECO),2.09,0,3.94 (FF),"196 gcell edges over the adjusted capacity by 229 tracks, none short",0,9131,"53028 (standard cells with taps; fill and decap left out)",r38_whole_run_a31fed3.rst
r38,cpr_top,"a31fed3, make signoff from a clean clone; whole sign-off SIGNOFF FAIL on clocks (port registers up to 34.83, 34.97 and 35.48 ps from the mean at SS, TT and FF against 34.48 ps; the port register ECO took no buffer out) and OPEN on the outline goal; flat timing passes","final (routed after the port register, electrical and hold ECOs)",7.19,0,4.99 (FF),"567 gcell edges over the adjusted capacity by 589 tracks, none short",0,128749 (partitions included),"100995 (standard cells with taps; fill and decap left out)",r38_whole_run_a31fed3.rst
r39,cpr_partition,"18d9d72, release run of 1.4: make signoff and the views from a clean clone; whole sign-off SIGNOFF PASS, 28 checks (the figures of r38)",final (routed after the hold ECO),2.09,0,3.94 (FF),"196 gcell edges over the adjusted capacity by 229 tracks, none short",0,9131,"53028 (standard cells with taps; fill and decap left out)",r39_release.rst
r39,cpr_top,"18d9d72, release run of 1.4; the port register ECO takes out two tree buffers; whole sign-off SIGNOFF OPEN on the outline goal alone (port registers within 26.6 ps of the mean); flat timing passes","final (routed after the port register, electrical and hold ECOs)",7.19,0,4.99 (FF),"567 gcell edges over the adjusted capacity by 589 tracks, none short",0,128748 (partitions included),"100993 (standard cells with taps; fill and decap left out)",r39_release.rst
r40,cpr_top,"trial from a worktree of 61b5e3d: middle channel of 28 rows (the frozen outline, 613.44 x 306.72 um) on the CI build's routed partition; the port register ECO first failed (325 offsets beyond 34.48 ps, no buffer near enough), then passed with 27 tree buffers on SLVT; no sign-off run","final (routed after the port register, electrical and hold ECOs)",15.68,0,8.25 (FF),"584 gcell edges over the adjusted capacity by 596 tracks, none short",0,128726 (partitions included),93612 (logic cells),r40_frozen_outline_trial.rst
r41,cpr_partition,"80fcfc5, release run of 1.5: make signoff and the views from a clean clone; whole sign-off SIGNOFF PASS, 28 checks (the partition of r39, same figures)",final (routed after the hold ECO),2.09,0,3.94 (FF),"196 gcell edges over the adjusted capacity by 229 tracks, none short",0,9131,"53028 (standard cells with taps; fill and decap left out)",r41_release.rst
r41,cpr_top,"80fcfc5, release run of 1.5: 28-row channel, the outline of the RTL freeze (188,154 um2); the port register ECO puts 27 tree buffers on SLVT; first sign-off run FAIL on goals alone (the outline goal's pending row named no failure), second run after bdfe484 SIGNOFF PASS, 29 checks; flat timing passes","final (routed after the port register, electrical and hold ECOs)",15.68,0,8.25 (FF),"584 gcell edges over the adjusted capacity by 596 tracks, none short",0,128726 (partitions included),"100971 (standard cells with taps; fill and decap left out)",r41_release.rst
