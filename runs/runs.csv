run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth-1,lmon_port,synthesis,-157,-12767,,,,3208.9,estimate at synthesis; 18914 cells; worst path cfg_enable to u_tracker copies
synth-1,lmon,synthesis,+5,0,,,,4379.4,estimate at synthesis; 29565 standard cells; partitions as black boxes
place-1,lmon_port,scan stitching,-176,-4585,,,,3781,path delay group (buffer entries to u_tracker) before repair
place-1,lmon_port,detailed placement,+8,0,,,,3775,SS with 5 % OCV and ideal clocks; core_clk +7.6; lanes +499
place-1,lmon,detailed placement,+50,0,,,,41901,partition from its placed timing view; chains walked by rows
place-2,lmon_port,scan stitching,-152,-2320,,,,3781,chains walked by stripes across the long side
place-2,lmon_port,detailed placement,+17,0,,,,3781,core_clk +16.5; lanes +488; path delay +45.2
place-2,lmon,scan stitching,-277,-1088,,,,41606,chain ends load their QN up to the scan_out pins before repair
place-2,lmon,detailed placement,+76,0,,,,41876,core_clk +76.1; reg_clk +3936; lanes +559; path delay +107.9
route-1,lmon_port,clock tree,+25.0,0,+6.8,,,4110,lane logic outside the lane columns; 1210 hold buffers
route-1,lmon_port,global routing,,,,6303,,4110,GRT-0116 along the upper edge of the lane columns
route-2,lmon_port,global routing,+6.5,0,+7.6,0,,4114,lane logic in the columns; 23 edges over the derated capacity with free tracks
route-2,lmon_port,sign-off slack,+23.5,0,-95.1,0,0,4114,signoff-1; func hold +5.2 at FF; shift removal and hold missed; 58 ports unbuffered
route-3,lmon_port,detailed routing,+21.3,0,+7.7,0,0,4114,extracted; shift hold repair and port buffers
signoff-2,lmon_port,sign-off slack,+24.4,0,+7.2,0,0,4114,route-3; slack electrical and clocks clean; skew 61 ps; slew 40.8 ps
top-1,lmon,clock tree,+24.9,0,+5.3,,,42356,gates on leaves of the main tree; latest register 711 ps; 4735 hold buffers
top-2,lmon,clock tree,-198.5,-5627,-631.4,,,,gates on the clock mux output; AO22x1 drove all four ports
top-3,lmon,global routing,-218.0,-2132,+10.0,734,,,lane inputs buffered in the channels; core_clk -69.8
top-3,lmon,detailed routing,-119.0,-2839,+8.1,,25932,,repair round on extracted wires rerouted into 25932 markers; stopped
top-4,lmon,detailed routing,,,,,1,,feedthroughs unbuffered; one M6 spacing marker at the edge of u_port1
top-5,lmon,global routing,-1.3,-2.0,+11.1,0,,43600,M6 offset 0.450; 1177 edges over the derated capacity with free tracks
top-5,lmon,detailed routing,-20.7,-37.2,+6.7,0,0,43600,extracted; u_port0/flit_data[0] to shadow stage1_in_window in 21 levels
top-6,lmon,global routing,-710.7,-126869,+3.1,0,,,scan trunk and port buffers; BUFx4 leaf with SRAM taps at 224 ps slew; stopped
top-7,lmon,global routing,-84.6,-1517,+20.3,0,,43683,tapped leaves sized up; 1544 edges over the derated capacity with free tracks
top-7,lmon,detailed routing,-38.3,-53.2,+11.5,0,0,43683,extracted; u_port3/flit_data[1] to shadow stage1_in_window in 20 levels
signoff-3,lmon,sign-off slack,-18.6,-23.2,-744.9,,,43600,top-5; shift hold 3777 endpoints; 1219 ports unbuffered; scan_in slew 1.09 ns
signoff-4,lmon,sign-off slack,-37.8,-50.2,-98.9,,,43683,top-7; electrical clean; shift output hold at the partitions' scan outputs
top-8,lmon,global routing,-958.2,-132363,+12.4,0,,44342,new partition views; access_address fan-out rebuilt as chains of 35 BUFx2 slew buffers
top-8,lmon,detailed routing,-825.3,-149924,+5.0,0,0,44342,extracted; shift hold met after the second shift repair (7052 buffers)
route-4,lmon_port,detailed routing,+5.2,0,+11.5,0,0,,changed elastic buffer RTL; second shift repair on the global routes (505 buffers)
signoff-5,lmon_port,sign-off slack,+15.1,0,+5.7,0,0,,route-4; slack clean; scan_in[22] left without a port buffer
signoff-6,lmon,sign-off slack,-802.0,-134300,,0,0,44342,top-8; shift hold and electrical clean; scan_out bound missed by 271 ps after the shift hold buffers
top-8b,lmon,detailed routing,-277.2,-7958,+13.5,0,0,47492,rebuild from current RTL; 4539 shift hold cells timed without the functional mode; scan_out bounds -409.5
top-9,lmon,global routing,-4.1,-4.1,+18.2,0,,,second shift repair in both modes with 30 ps of functional setup kept (2741 hold cells against 4539); scan_out bounds +30.2; shift hold +3.2
top-9,lmon,detailed routing,+9.0,0,+12.1,0,0,47315,extracted; scan_out bounds +40.1 (top-8b -409.5 and core_clk -277.2 on 140 endpoints); shift hold +14.9 SS +12.1 FF
route-5,lmon_port,detailed routing,+36.1,0,+9.6,0,0,4836,DEPTH 12 (21116 cells at synthesis); extracted; 36 global-route edges over the derated capacity with free tracks
signoff-7,lmon_port,whole sign-off,+32.7,0,+7.8,0,0,4810,route-5; every check passed on its items; stale pending rows and no recorded figures failed the run
figures-2,both,project figures,+11.8,0,-9.5,,,,route-5 and top-9; flat func SS; core_clk skew 108.0 ps; shift hold -526.2 ps at SS
signoff-8,lmon_port,whole sign-off,+32.7,0,+7.8,0,0,4810,route-5; SIGNOFF PASS; IR drop 0.86 %; figures recorded in runs/signoff.csv
signoff-9,lmon,whole sign-off,+25.8,0,+14.1,0,0,47315,top-9; IR drop 2.16 % (share 2 %); 2 scan inputs without port buffer; one clock pin slew 121.8 ps at TT; drc lvs equiv gatesim passed
route-6,lmon_port,detailed routing,+31.2,0,+9.9,0,0,,scan clock buffers to the clock muxes; a buffer on every scan input
signoff-10,lmon_port,whole sign-off,,,-5.1,0,,,route-6; stopped after slack: shift hold -5.1 ps at SS from scan_in[26] to a lane chain
route-7,lmon_port,detailed routing,+27.7,0,+18.1,0,0,,shift hold kept 20 ps in hand on the global routes
top-10,lmon,detailed routing,-33.5,-283.7,+13.2,0,0,,trial on route-5 views; scan bus and branch delays; shift repair added about 13000 hold cells for the timing views' shift clocking
top-11,lmon,detailed routing,-33.4,-137.7,+17.7,0,0,,route-6 views; ICGx4 gates and SRAM clock buffers; 9683 hold cells at a 25 ps margin on global routes
top-12,lmon,detailed routing,+9.1,0,+10.3,0,0,,hold margin 10 ps and two routed repair rounds; core_clk skew 114 ps; shadow registers 439 to 553 ps
top-13,lmon,detailed routing,+33.9,0,+10.7,0,0,47358,gates two buffers below the mux; shift delays at the pins; 61915 cells
signoff-11,lmon_port,whole sign-off,+30.7,0,+0.2,0,0,5061,route-7; failed on IR drop 1.34 % (share 1 %) at the east edge; all else passed
figures-3,both,project figures,+33.9,0,-67.3,,,,route-7 and top-13; shift hold -67.3 ps SS at trace_ready; core_clk skew 133.5 ps
route-8,lmon_port,detailed routing,+25.1,0,+16.8,0,0,,M5 straps centred; routed repair in both modes
top-14,lmon,detailed routing,+17.1,0,+9.3,0,0,47051,route-8 views; routed repair in both modes; 59001 cells
figures-4,both,project figures,+18.8,0,-10.4,,,,route-8 and top-14; flat func met; shift hold -10.4 ps SS -4.6 ps FF; core_clk skew 96.2 ps
signoff-12,lmon_port,whole sign-off,+27.2,0,+7.1,0,0,5067,route-8; SIGNOFF PASS; IR drop 0.70 %; figures recorded in runs/signoff.csv
signoff-13,lmon,whole sign-off,+26.0,0,+9.1,0,0,47051,top-14 with route-8; SIGNOFF PASS; IR drop 1.02 % at bumps of 30 um; figures recorded in runs/signoff.csv
route-9,lmon_port,detailed routing,,,,,,,shift margin on scan inputs alone; core and lane shift branches balanced; 4727 hold cells
route-10,lmon_port,detailed routing,,,,,,,estimates from the extraction rules; 4441 hold cells; not taken up
route-11,lmon_port,detailed routing,+33.8,0,+10.4,0,,,shift balance at FF; 4772 hold cells
route-12,lmon_port,detailed routing,+29.9,0,+10.7,0,,,no shift hold margin on estimates; 4082 hold cells
route-14,lmon_port,detailed routing,+32.7,0,+10.7,0,,,chains regrouped by clock leaf; 2724 hold cells of 26456
route-15,lmon_port,detailed routing,+30.7,0,+13.6,0,,,reset bound 500 ps at the pins; 2769 hold cells of 26735
top-15,lmon,detailed routing,+2.9,0,+14.3,0,,,joined partition views; scan_clk at its port only; gates one buffer below the mux; 18990 hold cells; skew 62.9 ps
top-16,lmon,detailed routing,+39.7,0,+13.3,0,,,estimates from the extraction rules; 11087 hold cells; flat timing met; skew 95.3 ps
top-17,lmon,detailed routing,+39.1,0,+13.8,0,,,route-14; branch lead 45 ps; SRAM pins 20 ps early; 8270 hold cells; skew 91.7 ps; flat reset bound -7.5 ps
top-18,lmon,detailed routing,-18.4,-24.5,+14.9,0,,,balance before repair; shadows in the shift balance; setup and flat shift missed; not kept
top-19,lmon,detailed routing,+38.7,0,+14.8,0,,,route-15; 9749 hold cells of 54705; flat timing met; skew 80.8 ps; ECO nothing to fix
route-16,lmon_port,detailed routing,+30.7,0,+11.5,0,0,,chain ends kept in place; routed-stage delay cells placed alone and routed; equivalence passes
route-17,lmon_port,detailed routing,+7.1,0,+10.8,0,0,,release-1.0 at 9af3e62 with the realign and join fixes; 2539 hold cells of 26079; ECO nothing to fix
top-20,lmon,detailed routing,+33.8,0,+13.9,0,0,,release-1.0 with route-17; 10152 hold cells of 55243; ECO nothing to fix
signoff-14,lmon_port,whole sign-off,+8.6,0,+5.5,0,0,4749,route-17; SIGNOFF PASS; IR drop 0.73 %; die 7005 um2; figures recorded in runs/signoff.csv
signoff-15,lmon,whole sign-off,+11.2,0,+9.8,0,0,7187,top-20 with route-17; SIGNOFF PASS; IR drop 1.02 %; die 62407 um2; figures recorded in runs/signoff.csv
figures-5,both,project figures,+17.1,0,-15.0,,,,route-17 and top-20; flat func met at SS and FF; flat shift FF -15.0 ps on trace_data; skew 85.0 ps; shift comparison beyond 5 ps
views-1,both,hand-off views,,,,,,,route-17 and top-20; Liberty within 5 ps of flat timing at SS TT FF; LEF pins match GDS labels at both levels
release-1.0,both,release run,,,,,,,make -k signoff from a clean checkout of 9af3e62; 106 min 47 s; SIGNOFF PASS at both levels; three listed misses
top-21,lmon,detailed routing,+13.7,0,+13.0,0,0,,route-17; trace outputs repaired 40 ps past the shift budget; flat shift +7.2 SS / +5.9 FF; skew 84.5 ps; 10396 hold cells of 55429
top-22,lmon,detailed routing,+42.4,0,+14.1,0,0,,route-17; trace outputs 50 ps; partitions 20 ps late in shift; flat shift +23.8 / +3.1; skew 76.8 ps; 7169 hold cells of 52035
top-23,lmon,detailed routing,+65.7,0,+13.4,0,0,,route-17; trace outputs 60 ps; partitions 35 ps late; flat shift FF -8.8 ps on reg_ack; 8789 hold cells of 53768; not kept
route-18,lmon_port,detailed routing,+22.2,0,+10.6,0,0,,overrun compare at DEPTH-2 (5b6a1e2); 2722 hold cells of 26275; ECO nothing left; same layout as release-1.1
top-24,lmon,detailed routing,+36.8,0,+14.0,0,0,,route-18; trace 50 and register port 15 ps; lag 20 ps; flat timing met; core_clk skew 103.3 ps over the limit; 7696 hold cells of 53167
top-25,lmon,detailed routing,+31.9,0,+14.3,0,0,,route-18; as top-24 with ICGx2 SLVT gates; skew 70.6 ps; flat timing met; 7695 hold cells of 53636; same layout as release-1.1
signoff-16,lmon_port,whole sign-off,+28.4,0,+5.2,0,0,4773,route-18; SIGNOFF PASS; IR drop 0.83 %; die 7032 um2; figures recorded in runs/signoff.csv
signoff-17,lmon,whole sign-off,+37.5,0,+8.7,0,0,7028,top-25 with route-18; SIGNOFF PASS; IR drop 1.02 %; die 62529 um2; figures recorded in runs/signoff.csv
figures-6,both,project figures,+23.3,0,+5.8,,,,route-18 and top-25; flat timing met in both modes at SS and FF; skew 70.6 ps; shift comparison beyond 5 ps at SS on 13 trace_ready paths
views-2,both,hand-off views,,,,,,,route-18 and top-25; Liberty within 5 ps of flat timing at SS TT FF; LEF pins match GDS labels at both levels
release-1.1,both,release run,,,,,,,make -k signoff from a clean checkout of de63515; 100 min 3 s; SIGNOFF PASS at both levels; one listed miss
route-19,lmon_port,detailed routing,+21.9,0,+10.7,0,0,,route-18 netlist with the 100 ps clock-path limit in the constraints (placement changed); 2525 hold cells of 26310; ECO nothing left; same layout as release-1.2
top-26,lmon,detailed routing,+68.3,0,+13.9,0,0,,route-19; LVT repeaters on the shadow gates' wires; flat timing met; skew 89.1 ps (10.9 in hand); 5429 hold cells of 50365; not kept
top-27,lmon,detailed routing,+37.6,0,+12.6,0,0,,route-19; SLVT repeaters; flat timing met; skew 72.9 ps; 7040 hold cells of 52473
top-28,lmon,detailed routing,+51.6,0,+12.9,0,0,,route-19; as top-27 with partitions one stage later in function and 35 ps after the trace registers in shift; flat timing met; skew 75.9 ps; 5711 hold cells of 50795; same layout as release-1.2
signoff-18,lmon_port,whole sign-off,+23.9,0,+4.4,0,0,4776,route-19; SIGNOFF PASS; IR drop 0.84 %; die 7032 um2; figures recorded in runs/signoff.csv
signoff-19,lmon,whole sign-off,+48.0,0,+9.7,0,0,6791,top-28 with route-19; SIGNOFF PASS; IR drop 1.02 %; die 62529 um2; figures recorded in runs/signoff.csv
figures-7,both,project figures,+28.9,0,+5.1,,,,route-19 and top-28; every script passes; flat timing met in both modes at SS and FF; skew 75.9 ps; clock-path slew 84.8 / 91.6 ps at SS; shift comparison within 5 ps at SS and FF
views-3,both,hand-off views,,,,,,,route-19 and top-28; Liberty within 5 ps of flat timing at SS TT FF on 3796 arcs; LEF pins match GDS labels at both levels
release-1.2,both,release run,,,,,,,make -k signoff from a clean checkout of b06a55d; 109 min 49 s; SIGNOFF PASS at both levels; every project script passes
eco-1,lmon,match filter ECO,+28.0,0,+9.4,,,,top-28 with the patched copy at 15e9f26; 76 of 157 cone gates reused; 84 cells of the edit and 42 of repair; flow's extraction
signoff-20,lmon_match_filter,whole sign-off,+40.6,0,+0.6,0,0,6803,eco-1 with the released bench; fails port_buffers on reg_wdata[9] and the released register case on the patched RTL; not recorded
eco-2,lmon,match filter ECO,+30.6,0,+9.4,,,,input buffer on reg_wdata[9]; the equivalence job refused a loop through it
eco-4,lmon,match filter ECO,+28.0,0,+9.4,,,,input buffer wired by hand; equivalent to the patched RTL; frozen 127 added 9 removed 0 moved 382 nets
signoff-21,lmon_match_filter,partial sign-off,+40.6,0,+0.5,,,,eco-4; frozen electrical equiv structure slack pass; new port bit's shift hold at FF +0.5 ps
eco-5,lmon,match filter ECO,+28.0,0,+9.4,,,,ECO's own paths mended for hold to 12 ps (6ba94a6)
signoff-22,lmon_match_filter,partial sign-off,+40.6,0,+9.7,,,,eco-5; frozen electrical equiv slack pass; worst hold a released path's
route-20,lmon_port,release run layout,,,,,,,release-1.3; DEF and netlist identical to route-19
top-29,lmon,release run layout,,,,,,,release-1.3; DEF and netlist identical to top-28
eco-6,lmon,match filter ECO,+28.0,0,+9.4,,,,release-1.3 on top-29; DEF and netlist identical to eco-5; 127 cells added 9 removed 0 moved
signoff-23,lmon_port,whole sign-off,+23.9,0,+4.4,0,0,4776,route-20; SIGNOFF PASS; IR drop 0.84 %; die 7032 um2
signoff-24,lmon,whole sign-off,+48.0,0,+9.7,0,0,6791,top-29 with route-20; SIGNOFF PASS; IR drop 1.02 %; mutants 27 of 30
signoff-25,lmon_match_filter,whole sign-off,+40.6,0,+9.7,0,0,6803,eco-6 with route-20; SIGNOFF PASS; frozen 127 added 9 removed 0 moved 382 nets; IR drop 1.02 %
figures-8,both,project figures,+28.0,0,+5.1,,,,route-20 and eco-6; every script passes; new registers on ungated leaves; skew 76.0 ps; shift comparison within 5 ps
views-4,both,hand-off views,,,,,,,route-20 and eco-6; Liberty within 5 ps of flat timing at SS TT FF; LEF pins match GDS labels at both levels
release-1.3,both,release run,,,,,,,make -j 2 -k signoff from a clean checkout of 50f7d4a; 150 min 30 s; SIGNOFF PASS for lmon_port lmon lmon_match_filter; every project script passes on the ECO top
power-1,lmon_port,power breakdown,,,,,,,route-20 with signoff-23 (release 1.3); 13.810 mW by cell group; hold and delay cells 1.384 mW; register clock pins 3.749 mW
power-2,lmon,power breakdown,,,,,,,eco-6 with signoff-25 (release 1.3); 198.133 mW; own cells 17.479 mW; partitions 4 x 13.810 mW; SRAMs 45.415 mW + 80 mW
route-21,lmon_port,falling-edge lane capture,+15.7,0,+10.8,,,4701,lane input registers SDFL at chain heads; 963 hold cells (3.8 %); frozen bench fails every run (no lane locks); not kept
top-30,lmon,per-port core clock muxes,-100.7,-156.1,+15.7,,,,with route-21; gates one buffer below each port mux; 6571 hold cells (12.5 %); core_clk skew 140.2 ps; core_rst_n to u_port0 misses the top's 500 ps share
route-22,lmon_port,core reset bound,+22.1,0,+9.0,,,4813,rising edge; core_rst_n to the core synchronizer bounded at 350 ps (235 ps); 2484 hold cells (9.4 %); lane inputs 1751
route-23,lmon_port,power recovery,+21.4,0,+13.3,,,4831,recovery on the global routes at 10 ps; 1601 cells resized; 2711 hold cells (10.2 %); not kept
route-24,lmon_port,estimates from extraction rules,+13.8,0,+12.8,,,4798,with the recovery of route-23; lane inputs 1602; 2712 hold cells (10.3 %); not kept
route-25,lmon_port,lane-input hold deferred,+24.0,0,+13.9,,,4827,lane inputs left out of the repair after the tree; lane inputs 1614; 2501 hold cells (9.4 %); not kept
route-26,lmon_port,release 1.4 partition,+21.6,0,+11.0,,,4813,settings of route-22; 2494 hold cells (9.4 %)
top-31,lmon,per-port muxes with tree delays,+3.2,0,+14.0,,,,with route-23; gates on each port mux; ports' free trees delayed to their gated registers; 5750 hold cells (11.6 %); skew 137.5 ps
top-32,lmon,per-port muxes,+0.5,0,+15.5,,,,with route-26; gates on each port mux; branches aimed 33 ps after the mean; recovery at 30 ps; 5176 hold cells (10.3 %); crossings 2047; skew 98.6 ps
top-33,lmon,SRAM-input pads,+6.7,0,+13.6,,,,top-32 with one sized delay cell at each short SRAM input ahead of the repair after the tree (58 inputs); 5481 hold cells (11.2 %); skew 87.1 ps; not kept
route-27,lmon_port,core reset bound on every synchronizer,+18.0,0,+10.6,,,4803,core_rst_n to all of its synchronizers bounded at 300 ps; view arcs 47 ps to core_clk and up to 80 ps to lane clocks; 2728 hold cells (10.4 %)
top-34,lmon,per-port muxes on route-27,+1.2,0,+15.1,,,,top-32 settings with route-27; 6399 hold cells (12.7 %); crossings 3044; skew 84.5 ps
top-35,lmon,partition clock lead,+22.8,0,+16.3,,,,each partition's pin delayed until its registers come 20 ps after its gated shadow registers; 2830 hold cells (5.9 %); crossings 333; SRAM inputs 470; skew 108.0 ps
top-36,lmon,partition clock lead,+14.9,0,+12.8,,,,top-35 with the partitions 5 ps after their gated shadow registers; 3843 hold cells (8.1 %); crossings 931; SRAM inputs 505; skew 92.6 ps
route-28,lmon_port,release run layout,,,,,,,release-1.4; DEF byte-identical to route-27
top-37,lmon,release run layout,,,,,,,release-1.4; DEF byte-identical to top-36
signoff-26,lmon_port,whole sign-off,+34.1,0,+6.5,0,0,4777,route-28; SIGNOFF OPEN on the goals power_mw 13.609 (13.12) and cell_area_um2 4777.5 (4650); IR drop 0.81 %; mutants 27 of 30 and 17 of 20
signoff-27,lmon,whole sign-off,+31.0,0,+9.1,0,0,6498,top-37 with route-28; SIGNOFF OPEN on the goal power_mw 197.3 (188.2) and the partition's open run; cell_area_um2 met; IR drop 1.02 %; faults 10 of 10
power-3,lmon_port,power breakdown,,,,,,,route-28 with signoff-26; 13.609 mW; core clock trees 1.723 mW (1.942); hold and delay cells 1.386 mW
power-4,lmon,power breakdown,,,,,,,top-37 with signoff-27; 197.295 mW; own cells 17.42 mW; hold and delay cells 0.150 mW (0.467); core clock trees 4.233 mW (3.800)
figures-9,both,project figures,+4.8,0,+7.2,,,,route-28 and top-37; skew 92.6 ps; clock-path slew fails in function (143.3 ps at SS); hold-cell share fails (10.4 and 8.1 %); every other script passes
views-5,both,hand-off views,,,,,,,route-28 and top-37; Liberty agrees with flat timing on 3796 arcs at SS TT FF; LEF pins match GDS labels at both levels
release-1.4,both,release run,,,,,,,make -j 2 -k signoff from a clean checkout of ad48614; 137 min 7 s; exit 2 on the figures step; SIGNOFF OPEN for lmon_port and lmon on the goals in signoff/pending; views and checks pass; both levels EQUIVALENT
top-38,lmon,core_clk repeaters for each half of the band,,,,,,,with route-27; worst clock-path slew 90.3 ps at SS (143.3 on top-36); core_clk skew 96.8 ps; insertion 497.1 ps; 3717 hold cells (7.9 %)
route-29,lmon_port,hold repair pads only missed ends,+36.1,0,-2.7,,,,sign-off timing trial; removal in shift at FF misses on the lane resets (rx_rst_n_3); 1465 hold cells (5.8 %)
top-39,lmon,hold repair pads only missed ends,+31.1,0,+1.9,,,,with route-29; sign-off timing trial passes; 1218 hold cells (2.7 %); skew 93.6 ps; clock-path slew 93.4 ps
route-30,lmon_port,lane resets keep the shift input margin,+35.2,0,+3.7,,,4714,sign-off timing trial passes; sign-off power 13.213 mW (13.12); 1451 hold cells (5.7 %); release layout
top-40,lmon,hold repair pads only missed ends,,,,,,,with route-30; flow's ECO report: 3 clock pins over 100 ps at SS (two port gates and a port tree root; 100.7 to 103.0 ps); not signed
top-41,lmon,repeaters on the port gate wires,,,,,,,gate wires from a port mux cut at 30 um; the port 2 mux output stays at 103.8 ps; port 0 registers 571.5 ps at the tree stage; not kept
route-31,lmon_port,recovery on the global routes,,,,,,,recovery at 10 ps found nothing to give (worst end 3.1 ps on the global routes); not kept
route-32,lmon_port,recovery in the routed repair rounds,,,,,,,first round resized 1731 cells for -0.4 % area and took the worst end to 2.8 ps with 4 ends below zero; taken back by the round; not kept
top-42,lmon,buffer behind each port mux,-4.3,-13.2,-1.7,,,,with route-30; sign-off timing trial: trace_ready setup (a routed hold buffer on its fanout) and lane resets' removal in shift; clock-path slew 91.3 ps; skew 97.1 ps; 1154 hold cells (2.5 %)
top-43,lmon,routed hold cells keep setup; lane resets keep the shift margin,+7.7,0,-3.3,,,,sign-off timing trial: scan hops from the port 0 shadow into the top's core registers miss shift hold at FF (+4.1 in the flow); skew 98.4 ps; 1068 hold cells (2.4 %)
top-44,lmon,routed repair rounds keep 12 ps of hold,-7.7,-7.7,+4.5,,,,sign-off timing trial: trace_ready into a trace FIFO misses setup behind two routed hold buffers
top-45,lmon,trace_ready timed 25 ps late in the layout stages,+14.1,0,+3.4,,,,sign-off timing trial passes; core_clk skew 100.1 ps fails (an SRAM clock pin of port 1 at 493.7 ps); 1207 hold cells (2.7 %)
top-46,lmon,SRAM clock pins on the net of nearest arrival at the pin,+9.1,0,+2.6,,,,sign-off timing trial passes; skew 97.5 ps; clock-path slew passes; 1307 hold cells (2.9 %); release layout
route-33,lmon_port,release run layout,,,,,,,release-1.4-2; DEF byte-identical to route-30
top-47,lmon,release run layout,,,,,,,release-1.4-2; DEF byte-identical to top-46
signoff-28,lmon_port,whole sign-off,+35.2,0,+3.7,0,0,4714,route-33; SIGNOFF OPEN on the goals power_mw 13.213 (13.12) and cell_area_um2 4714.4 (4650); IR drop 0.81 %; mutants 28 of 30 and 17 of 20
signoff-29,lmon,whole sign-off,+9.1,0,+2.6,0,0,6384,top-47 with route-33; SIGNOFF OPEN on the goal power_mw 195.84 (188.2) and the partition's open run; cell_area_um2 met; IR drop 1.02 %; faults 10 of 10; mutants 27 of 30 and 19 of 20
power-5,lmon_port,power breakdown,,,,,,,route-33 with signoff-28; 13.213 mW; hold and delay cells 0.806 mW (1.386 on power-3)
power-6,lmon,power breakdown,,,,,,,top-47 with signoff-29; 195.839 mW; own cells 17.54 mW; hold and delay cells 0.031 mW (0.150); core clock trees 4.414 mW (4.233)
figures-10,both,project figures,+35.9,0,+5.0,,,,route-33 and top-47; skew 97.5 ps; clock-path slew 89.4 ps at SS; hold-cell share fails at the partition (5.7 %; top 2.9 %); the shift comparison could not read a path point and failed; it passed at SS and FF when run again with the script of 6c81549
views-6,both,hand-off views,,,,,,,route-33 and top-47; Liberty agrees with flat timing on 3796 arcs at SS TT FF; LEF pins match GDS labels at both levels
release-1.4-2,both,release run,,,,,,,make -j 2 -k signoff from a clean checkout of a94c852; 125 min 23 s; exit 2 on the figures step; SIGNOFF OPEN for lmon_port and lmon on the goals in signoff/pending; views and checks pass; both levels EQUIVALENT
route-34,lmon_port,clock gates on idle registers (outline from the gated netlist),+25.8,0,+8.7,,,4641,sign-off power 12.523 mW and area 4641.3 um2 (goals 13.12 and 4650); die 6918 um2 against release 1.3's 7032; not kept
route-35,lmon_port,outline of release 1.3 kept,+25.8,0,+8.7,,,4641,sign-off power 12.622 mW and area 4641.4 um2 within both goals; 1250 hold cells (5.03 %); kept (flow's slacks)
top-48,lmon,top clock gates hung one buffer below the mux,,,,,,6423,route-34 partition; power without the partitions 138.85 mW; gate-wire repeaters 1.4 mW; not kept
top-49,lmon,release outline,+9.2,0,+12.2,,,,sign-off trial: 17 gate clock pins over the 320 ps slew limit in shift (331 ps); functional hold -12.5 ps at FF on a scan hop; not kept
top-50,lmon,gates on the best tree net within 80 um,+17.0,0,+12.2,,,6217,power without the partitions 137.12 mW; 3907 hold cells (8.8 %); functional hold -8.7 ps at SS on a scan hop from a port's tree; gated registers 50 to 185 ps after the mean; not kept
top-51,lmon,gates split by slices; tap buffers for groups of gates,+22.4,0,+12.1,,,6040,sign-off slack/clocks/electrical pass (+8.65/+4.5 ps); power without the partitions 137.20 mW (about 187.7 with four route-35); 2374 hold cells (5.7 %); skew 130.8 ps and clock-path slew 107.1 ps fail; not kept
top-52,lmon,stamps on their ports' muxes; eight gates to a tap,+36.3,0,+4.2,,,,skew 133.5 ps fails; clock-path slew 99.1 ps; 2899 hold cells (6.7 %); not kept
top-53,lmon,top-51 with copies of the gates of spread registers,+12.0,0,+12.0,,,,170 gate copies; skew 151.0 ps and clock-path slew 217.9 ps fail; not kept
top-54,lmon,top gates taken back; partition gates kept,+36.6,0,+12.1,,,,route-35 partition; sign-off slack passes; skew 72.8 ps; clock-path slew 87.7 ps; 1524 hold cells (3.4 %); kept
figures-11,both,project figures,+36.6,0,+5.1,,,,route-35 and top-54 in the development build of b64b8e3; skew 72.8 ps; clock-path slew 87.7 ps at SS; hold-cell share fails at the partition (5.03 %; top 3.4 %); shift comparison fails at FF (20 outputs 27.2 ps apart; flat +0.8 ps); power breakdown not run
signoff-30,lmon_port,whole sign-off,+23.8,0,+4.1,,0,4641,route-35 in the development build of b64b8e3; SIGNOFF FAIL with 26 checks passed; goals fails only on the pending rows read at its start (since removed); record fails on figures moved from release 1.4 (power 12.622 against 13.213 mW); mutants 28/30 and 17/20
route-36,lmon_port,routed; mends 1 to 5 and 8 to 13,-64.3,-3913.2,+11.6,,,,development build; cfg_enable (500 ps input delay) to the read pointers through the new lockstep and watchdog terms; not kept
top-55,lmon,routed on route-36,+1.1,0,,,,,development build; not kept
route-37,lmon_port,routed; all mends; cfg_enable registered,+33.7,0,+9.5,,,4687,core_rst_n to the first lanes' reset copies 297 ps of 300; 1458 hold cells (5.8 %); not kept
top-56,lmon,routed on route-37,-21.3,-33.7,+12.1,,,,reset bound to u_port0 -32.4 ps (partition arc 84 ps); trace_ready to the trace FIFO counters -21.3 ps; not kept
route-38,lmon_port,routed; core_rst_n held to 200 ps,+46.5,0,+8.3,,0,4686,sign-off slack +45.1/+4.0 ps; crossings; clocks and electrical pass; cell area 4659.7 (goal 4650); power 12.456 mW; 1688 hold cells (6.6 %)
top-57,lmon,routed on route-38,+40.2,0,+12.1,,0,,sign-off slack +8.9/+4.1 ps; clocks and electrical pass; 1248 hold cells (2.8 %)
route-39,lmon_port,routed; outline sized from the release 1.5 netlist,+40.8,0,+10.4,,0,4667,starting utilization 55.9 %; die 6918 um2; sign-off slack +37.1/+3.8 ps; cell area 4641.2 (goal 4650); 1407 hold cells (5.6 %)
top-58,lmon,routed on route-39,+15.1,0,+12.2,,0,,sign-off slack +40.6/+5.5 ps; electrical passes; cell area 6549.7 (goal 6550); 2020 hold cells (4.2 %)
signoff-31,lmon_port,whole sign-off,+37.1,0,+3.8,,0,4641,release-1.5-2 on route-39 at 7c028e9; SIGNOFF PASS with 27 checks; power 12.433 mW; IR 0.74 %; mutants 29/30 and 18/20
signoff-32,lmon,whole sign-off,+40.6,0,+5.5,,0,6550,release-1.5-2 on top-58 with route-39; SIGNOFF OPEN on the power goal only (192.76 against 188.2 mW); IR 1.02 %; mutants 28/30 and 19/20; 10 of 10 filter faults
figures-12,both,project figures,+34.2,0,+5.1,,,,release-1.5-2; flat functional timing failed on the stop-clear bound missing from the flat session and passed when run again after 4a387b8; skew 94.8 ps; clock-path slew 81.8 ps at SS; hold-cell share fails at the partition (5.6 %; top 4.2 %)
views-7,both,hand-off views and checks,,,,,,,release-1.5-2; Liberty against flat timing and LEF pins against GDS labels pass; both stitched netlists equal to the RTL
top-59,lmon,global route; a clock gate for each SRAM (ICGx1 where placed),+35.6,0,+10.2,,,6545,SRAM clock pins 290 to 477 ps of clock slew at SS: gates up to 60 um from their pins; SRAM clocks 599 to 774 ps at CTS against port means of 458 to 472; not kept
top-60,lmon,global route; gates at ICGx5 in the pin channels; a tree net of their own within 80 um,+35.4,0,+10.2,,,6303,SRAM clocks 454 to 555 ps at CTS against port means of 451 to 467: near nets taken; not kept
top-61,lmon,global route; gates sharing tree nets within 80 um,-1.5,-2.6,+10.2,,,6460,SRAM clocks of port 0 banks 2 and 3 at 546 and 553 ps on leaves; register-port paths -1.5 ps; not kept
top-62,lmon,global route; gates within 160 um,+32.5,0,+10.0,,,6272,every gate on its port's tree root; SRAM clocks 454 to 495 ps; four gate clock pins 102.5 to 104.3 ps of slew at SS; not kept
top-63,lmon,routed; repeaters for the gates beyond 80 um,+2.7,0,+12.2,,0,6361,a level-3 buffer on port 2's root net at 100.55 ps of clock slew at SS after the gates' wires joined that net; not kept
top-64,lmon,routed; a tap for each pin channel beside its port's drive buffer,+7.3,0,+12.1,,0,6360,SRAM clocks 436 to 468 ps at CTS against port means of 451 to 467; no slew or capacitance miss in the stage report
top-65,lmon,routed; each SRAM gate tap delayed to 45 ps after its port's mean,+0.5,0,+12.3,,0,6374,two to four delay cells a tap; SRAM clock pins 438.6 to 480.4 ps and core_clk skew 92.1 ps in flat timing at SS; sign-off timing checks setup +15.9 and hold +5.4 ps with electrical passing
signoff-33,lmon,whole sign-off,+24.7,0,+7.4,,0,6360,development build on top-64 with route-39 at ac9c7a9; 28 checks pass; levels fails (no partition run on this build's GDS); goals on the pending power row and record on the figures recorded for release 1.5; power 176.15 mW with the partitions; IR 0.89 %
signoff-34,lmon_port,whole sign-off,+37.1,0,+3.8,,0,4641,release-1.6-1 on route-39 at 3460385; SIGNOFF PASS with 27 checks; power 12.433 mW; IR 0.74 %; mutants 29/30 and 18/20
signoff-35,lmon,whole sign-off,+24.7,0,+7.4,,0,6360,release-1.6-1 on top-64 with route-39; SIGNOFF PASS with 30 checks; power 176.15 mW; IR 0.89 %; mutants 28/30 and 19/20; 10 of 10 filter faults
figures-13,both,project figures,,,,,,,release-1.6-1; core_clk skew 103.3 ps fails (SRAM clock pins 390.8 to 432.1 ps); hold-cell share fails at the partition (5.6 %; top 3.6 %); every other figure passes; power 176.149 mW by group
views-8,both,hand-off views and checks,,,,,,,release-1.6-1; Liberty against flat timing and LEF pins against GDS labels pass; both stitched netlists equal to the RTL
signoff-36,lmon_port,whole sign-off,+37.1,0,+3.8,,0,4641,release-1.6-2 on route-39 at a3b6859; SIGNOFF PASS with 27 checks; power 12.433 mW; IR 0.74 %; mutants 29/30 and 18/20
signoff-37,lmon,whole sign-off,+15.9,0,+5.4,,0,6374,release-1.6-2 on top-65 with route-39; SIGNOFF PASS with 30 checks; power 176.28 mW (goal 188.2); IR 0.89 %; mutants 28/30 and 19/20; 10 of 10 filter faults
figures-14,both,project figures,+5.2,0,+5.1,,,,release-1.6-2; core_clk skew 92.1 ps with SRAM clock pins at 438.6 to 480.4 ps; clock-path slew 72.9 ps at SS; hold-cell share fails at the partition (5.6 %; top 3.4 %); every other figure passes
views-9,both,hand-off views and checks,,,,,,,release-1.6-2; Liberty against flat timing and LEF pins against GDS labels pass; both stitched netlists equal to the RTL
power-9,lmon_port,power breakdown,,,,,,,route-39 with signoff-36; 12.433 mW as on release 1.5
power-10,lmon,power breakdown,,,,,,,top-65 with signoff-37; 176.281 mW; SRAMs 108.965 mW with 80 mW added (125.424 on release 1.5); own cells 17.59 mW; core clock trees and clock gates 4.532 mW
route-40,lmon_port,routed; mends of release 1.7 on the flow of release 1.6,+23.8,0,+5.0,,0,4677,development build; sign-off slack check +30.7/+4.2 ps with clocks and electrical passing; cell area by the DEF 4677.2 over the goal of 4650; 1264 hold cells (5.0 %); not kept
top-66,lmon,routed on route-40,+9.1,0,+10.0,,0,6400,sign-off slack check missed shift hold by 7.1 ps at FF (scan_in[130] into u_reg_core.access_data[9]) and by 0.3 ps at TT; not kept
top-67,lmon,ECO stage with 25 ps of shift hold on the scan inputs on top-66's routes,+4.9,0,+12.1,,0,6408,16 ends padded; sign-off slack +8.6/+8.1 ps; flat function setup +0.9 ps at SS on a trace output; core_clk skew 88.8 ps; not kept (partition over its area goal)
route-41,lmon_port,routed; partition scan_en tree kept as built,+13.0,0,+5.1,,0,4690,1509 hold cells (5.9 %); 293 hold cells on the flit checker's output registers at global route; not kept
top-68,lmon,routed on route-41 with the top's scan_en tree kept too,+1.7,0,+12.0,,,,14 slew misses on the top's scan_en port net after the ECO stage; not kept
route-42,lmon_port,routed; failing paths alone in the setup repair on global routes; no tree or global-route setup margin; output gate on the stage-1 gate's net; core leaves over 16 um,+8.5,0,+5.1,,0,4641,sign-off slack check +20.1/+2.4 ps with clocks and electrical passing; 1387 hold cells (5.5 %); layout of release 1.7
top-69,lmon,routed on route-42 with the flow of release 1.6 at the top,+42.7,0,+5.5,,0,6571,the power recovery on the global routes took back every step; 3757 wire-length buffers; over the goal of 6550; not kept
top-70,lmon,routed on route-42 with failing paths alone in the setup repair on global routes,+5.0,0,+12.1,,0,6405,sign-off slack check +4.0/+7.1 ps (scan_out[106] from u_port3 under its 1.0 ns bound) with clocks and electrical passing; flat function setup +19.7 ps at SS; core_clk skew 92.5 ps; layout of release 1.7
signoff-38,lmon_port,whole sign-off,+20.1,0,+2.4,,0,4643,release-1.7-1 on route-42 at a51f3eb; SIGNOFF PASS with 27 checks; power 12.385 mW; IR 0.74 %; mutants 29/30 and 18/20
signoff-39,lmon,whole sign-off,+4.0,0,+7.1,,0,6406,release-1.7-1 on top-70 with route-42; SIGNOFF PASS with 30 checks; power 175.91 mW (goal 188.2); IR 0.89 %; mutants 28/30 and 19/20; 10 of 10 filter faults
figures-15,both,project figures,+19.7,0,+4.9,,,,release-1.7-1; core_clk skew 92.5 ps and insertion 497.2 ps; clock-path slew 75.0 ps at SS; Gray buses 254.3/65.0 ps; hold-cell share fails at the partition (5.5 %; top 3.8 %); shift comparison fails at FF (29.7 ps against 5 ps on the port outputs); every other figure passes
views-10,both,hand-off views and checks,,,,,,,release-1.7-1; Liberty against flat timing and LEF pins against GDS labels pass; both stitched netlists equal to the RTL
power-11,lmon_port,power breakdown,,,,,,,route-42 with signoff-38; 12.385 mW
power-12,lmon,power breakdown,,,,,,,top-70 with signoff-39; 175.914 mW; SRAMs 108.973 mW with 80 mW added; own cells 17.40 mW; core clock trees and clock gates 4.385 mW
route-43,lmon_port,routed; mended RTL of release 1.8 on the flow of release 1.7,+36.7,0,+9.0,,0,4671,sign-off slack and electrical pass; 1271 hold* cells; 57 more clock buffers than release 1.7 under the lane trees' entry gates; over the goal of 4650; not kept
route-44,lmon_port,routed from route-43's placement with core leaves over 20 um,+44.2,0,+6.7,,0,4656,23 fewer core tree buffers; core skew 19.2 ps and register slew 60.1 ps at the tree stage; not kept
route-45,lmon_port,routed; core leaves over 20 um and scan_en leaves of 48 scan inputs,+38.1,0,+9.3,,0,4646,sign-off slack +30.6/+3.7 ps with clocks and electrical passing; 1481 hold* cells (208 on the flit checker's output registers); layout of release 1.8
top-71,lmon,routed on route-45 with the flow of release 1.7,+36.6,0,+12.1,,0,6570,the power recovery on the global routes took back every step and removed none of 3089 wire-repair buffers; over the goal of 6550; not kept
top-72,lmon,routed on route-45; power recovery margin capped at the setup slack reached (8 ps),+15.7,0,+12.2,,0,6416,3044 buffers removed by the recovery; sign-off slack +4.6/+1.4 ps with clocks and electrical passing; layout of release 1.8
signoff-40,lmon_port,whole sign-off,+30.6,0,+3.7,,0,4646,release-1.8-3 on route-45 at 2bd68c3; SIGNOFF PASS with 27 checks; power 12.350 mW; IR 0.61 %; mutants 28/30 and 18/20; coverage 100/97.4 %
signoff-41,lmon,whole sign-off,+4.6,0,+1.4,,0,6416,release-1.8-3 on top-72 with route-45; SIGNOFF PASS with 30 checks; power 175.82 mW (goal 188.2); IR 0.89 %; mutants 28/30 and 18/20; 10 of 10 filter faults
figures-16,both,project figures,+15.7,0,+1.3,,,,release-1.8-3; core_clk skew 89.1 ps and insertion 493.3 ps; clock-path slew 80.7 ps at SS; Gray buses 175.8/63.2 ps; hold-cell share fails at the partition (6.4 %; top 3.7 %); shift comparison fails at FF (up to 65.9 ps against 5 ps on the port outputs); every other figure passes
views-11,both,hand-off views and checks,,,,,,,release-1.8-3; Liberty against flat timing and LEF pins against GDS labels pass; both stitched netlists equal to the RTL
route-46,lmon_port,routed; mended RTL of release 1.9 at 2f76408 on the flow of release 1.8,+28.9,0,+9.5,,,4688,1650 hold* cells (439 on the flit checker's output registers against 220 on release 1.8); global-route setup repair resized 2561 cells after the core reset's paths read -255 ps; over the goal of 4650; not kept
top-73,lmon,routed on route-46 with the flow of release 1.8,+4.1,0,+12.2,,,,trial of 2f76408; not signed off since its partition failed its goal
signoff-42,lmon_port,whole sign-off,+25.3,0,+3.4,,0,4688,trial run at 2f76408 on route-46; SIGNOFF FAIL on the cell-area goal alone (4687.6 against 4650); mutants 27/30 with survivors in the new lead and search logic
route-47,lmon_port,route-46 from its global routes with a hold margin of 5 ps there,+27.8,0,+7.7,,,4665,89 hold cells on the flit checker's output registers; not kept
route-48,lmon_port,route-46 from its global routes with a hold margin of 7 ps there,+29.9,0,+6.5,,,4676,not kept
route-49,lmon_port,routed; shared carrier register in the width tracker and a global-route hold margin of 5 ps,+35.1,0,+6.6,,,4649,synthesis 3698.6 um2 against 3709.1 on route-46; trial of the release flow
route-50,lmon_port,routed; release-1.9-1 at 4abdc28,+35.1,0,+6.6,,0,4649,final DEF byte-identical to route-49 and to a rebuild from its 7_shift with the flow of 8f4349f; 1286 hold cells (5.2 %); layout of release 1.9
signoff-43,lmon_port,whole sign-off,+27.0,0,+4.3,,0,4649,release-1.9-1 on route-50 at 4abdc28; SIGNOFF PASS with 27 checks; power 12.264 mW; IR 0.84 %; mutants 27/30 and 17/20; coverage 100/97.5 %
top-74,lmon,routed on route-50; release-1.9-1 at 4abdc28,,,,,,6666,the global-route setup repair left u_port0/core_rst_n at -39.9 ps and the power recovery took back every step; over the goal of 6550; not kept
signoff-44,lmon,whole sign-off,,,,,,6666,release-1.9-1 on top-74; cell-area goal failed (6665.9 against 6550); the run was stopped by the system's out-of-memory killer in its faults check beside CI and development runs; no verdict
top-75,lmon,routed on route-50 from top-74's shift stage with the flow of 8f4349f (second setup pass at 0 ps),+17.8,0,+12.5,,0,6447,release-1.9-2; 2806 buffers removed by the power recovery on the global routes; layout of release 1.9
signoff-45,lmon,whole sign-off,+12.5,0,+4.9,,0,6447,release-1.9-2 on top-75 with route-50 at 8f4349f; every check passed but faults; the faults check found files of signoff-44's killed run in its copies (SIGNOFF ERROR in each); power 175.92 mW (goal 188.2); mutants 28/30 and 19/20
figures-17,both,project figures,+17.8,0,+5.1,,,,release-1.9-2; core_clk skew 92.0 ps and insertion 495.7 ps; clock-path slew 82.4 ps at SS; Gray buses 190.7/82.3 ps; hold-cell share fails at the partition (5.2 %; top 4.2 %); shift comparison fails at FF (10 of 20 ends over 5 ps); figure-power rerun once signoff-45 had written its report; every other figure passes
