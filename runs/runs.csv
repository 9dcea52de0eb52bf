run,rtl,stage,cells,cell_area_um2,flops,slvt_pct,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record
synth_01,working tree,synthesis,93875,13363.0,21540,3.5,,,,,,,synth_01.rst
place_01,working tree,detailed placement,99639,15522.5,21540,5.2,57.0,-470.8,-638744.0,,0.098,,place_01.rst
equiv_01,working tree,equivalence,,,,,,,,,,,equiv_01.rst
synth_02,working tree snapshot,synthesis,91828,13270.6,21896,2.0,,,,,,,place_02.rst
place_02,working tree snapshot,detailed placement,97551,15473.0,21896,3.4,57.3,-388.8,-1266585.1,,0.100,,place_02.rst
equiv_02,working tree snapshot,equivalence,,,,,,,,,,,equiv_01.rst
synth_03,478eec0,synthesis,91627,13278.9,21896,2.4,,,,,,,place_03.rst
place_03,478eec0,detailed placement,97444,15473.0,21896,4.2,57.3,-502.4,-394977.8,,0.099,,place_03.rst
place_04,478eec0,detailed placement,103406,15800.8,21896,5.7,57.9,26.3,0.0,,0.099,,place_04.rst
synth_slots6,2d39116 with SLOTS = 6,synthesis,90727,13106.7,21752,2.3,,,,,,,synth_slots6.rst
synth_04,82bb30e,synthesis,96383,14217.0,22856,1.7,,,,,,,place_05.rst
place_05,82bb30e,detailed placement,108826,16900.8,22856,4.5,58.0,24.8,0.0,,,,place_05.rst
flush_01,478eec0,scan flush of the placed netlist,,,21896,,,,,,,,checks_02.rst
flush_02,82bb30e,scan flush of the placed netlist,,,22856,,,,,,,,checks_02.rst
reset_01,82bb30e,four-state reset check,,,,,,,,,,,checks_02.rst
route_01,47185c4,GDS,,,22856,,59.6,-38.0,,-87.0,40,0,route_01.rst
route_02,47185c4,GDS,113722,17437.6,22856,6.1,59.4,56.4,0.0,7.0,64,0,route_02.rst
signoff_01,47185c4,whole sign-off on route_02,113722,17437.6,22856,6.1,59.4,56.4,0.0,7.0,,0,signoff_01.rst
route_03,47185c4,GDS,111936,17451.3,22856,1.8,59.4,27.2,0.0,6.2,58,0,route_03.rst
signoff_02,47185c4,whole sign-off on route_03,111936,17451.3,22856,1.8,59.4,27.2,0.0,6.2,,0,signoff_02.rst
signoff_03,47185c4,make signoff from a clean checkout of 21a7af5,111936,17451.3,22856,1.8,59.4,27.2,0.0,6.2,,0,signoff_03.rst
route_04,4ef6cf2,GDS,,,22859,2.1,,12.0,,8.2,25,0,route_04.rst
route_05,4ef6cf2,GDS,,,22859,,,23.9,,8.0,66,0,route_05.rst
signoff_04,4ef6cf2,make signoff from a clean checkout of a9b2567 (route_05),112446,17345.0,22859,1.9,59.2,35.6,0.0,8.2,66,0,signoff_04.rst
signoff_05,4ef6cf2,make signoff --release from a clean checkout of a9fa14d (route_05; release 1.0),112446,17345.0,22859,1.9,59.2,35.6,0.0,8.2,66,0,signoff_05.rst
gating_01,6229070,enable count on the synthesized netlist and workload activity (release 1.0),97012,14258.8,22858,2.1,,,,,,,gating_01.rst
route_06,aa7b6d5,GDS stopped at the final report (316 router violations),,,22859,,,-14.9,,6.3,331,316,route_06.rst
route_07,aa7b6d5,GDS stopped at the final report (65 router violations),,,22859,,,,,,103,65,route_06.rst
route_08,578c1ae,GDS stopped at the final report (3 router violations),,,22859,,,,,,148,3,route_06.rst
route_09,c93c9be,GDS (four threads),91982,15341.9,22859,5.2,,23.1,0.0,6.9,162,0,route_09.rst
route_10,578c1ae with 10.8 um value channels,GDS (four threads),,,22859,,,,,,151,0,route_09.rst
route_11,c93c9be,GDS (eight threads; equal to route_09),91982,15341.9,22859,5.2,,23.1,0.0,6.9,162,0,route_09.rst
gating_02,e610ebe,release 1.1 against 1.0 (route_11),91982,15341.9,22859,5.2,60.2,23.1,0.0,6.9,162,0,gating_02.rst
signoff_06,e610ebe,make signoff --release from a clean checkout of e610ebe (route_11; release 1.1),91982,15342.0,22859,5.2,60.2,23.1,0.0,6.9,162,0,signoff_06.rst
eco_01,7d26d68,release 1.2 change on route_11 (18 cells; 52 nets rerouted),92000,15344.3,22861,5.2,60.2,23.7,0.0,6.9,,0,eco_01.rst
signoff_07,100f5a5,make base-signoff --release from a clean checkout (route_11; release 1.1 unchanged),91982,15341.9,22859,5.2,60.2,23.1,0.0,6.9,162,0,signoff_07.rst
signoff_08,584835f,make eco-signoff --release from a clean checkout (eco_01): FAIL electrical (slew 0.448 ns on clear_q's output),92000,15344.3,22861,5.2,60.2,23.7,0.0,6.9,,0,signoff_08.rst
eco_02,08cdc87,release 1.2 change with the repair round (20 cells; 52 nets rerouted),92002,15344.5,22861,5.2,60.2,23.2,0.0,6.9,,0,eco_01.rst
signoff_09,08cdc87,sign-off command with --only on eco_02: every layout check passes,92002,15344.5,22861,5.2,60.2,23.2,0.0,6.9,,0,signoff_08.rst
signoff_10,79824a4,make signoff --release from a clean checkout: SIGNOFF PASS for release 1.1 (route_11) and release 1.2 (eco_02),92002,15344.5,22861,5.2,60.2,23.2,0.0,6.9,,0,signoff_10.rst
place_06,0e9a7ae,release 1.2 RTL placed at 833 ps,82998,14388.8,22861,8.7,57.9,-100.2,-5533.5,,,,place_06.rst
route_12,ca24a98,release 1.2 RTL at 833 ps to GDS with the balanced tree,88253,15134.8,22861,3.5,,19.8,0.0,4.0,161,0,clock_01.rst
route_13,ed3d220,the grade's RTL to GDS (four threads),90092,15302.5,23115,3.0,,35.0,0.0,6.4,109,0,route_13.rst
place_07,3f31abb,the grade's RTL with the kind register's candidates and the walker's ready copies,85320,14743.9,23110,8.1,58.7,-91.4,-6468.9,,,,place_07.rst
route_14,7a3a9ae,SLVT tree with a clock branch for each SRAM macro to GDS,87758,14958.6,22941,4.6,,33.7,0.0,1.3,223,0,clock_02.rst
route_15,24d29ab,clock gates split by tile in the stager and offset windows to GDS,87251,14926.7,22941,4.8,,46.1,0.0,0.7,115,,clock_02.rst
route_16,3b2e245,row counts gated apart in the stager to GDS,88231,15074.6,22941,4.3,,29.6,0.0,-1.4,178,,clock_02.rst
route_17,3b2e245,tree with a 15 ps skew limit to GDS,88986,15199.5,22941,5.4,,22.3,0.0,5.5,180,,clock_02.rst
route_18,3b2e245,15 ps skew limit with the SRAM branches' threshold choice to GDS,88685,15171.3,22941,5.2,,7.7,0.0,-1.1,165,,clock_02.rst
route_19,9b35185,tree with a 20 ps skew limit to GDS,87317,15005.1,22941,4.5,59.6,20.8,0.0,6.5,149,0,clock_02.rst
route_20,47362e1,the grade's RTL with the tile-split gates and the SLVT tree with SRAM branches to GDS (four threads),88572,15391.7,23110,3.8,,14.3,0.0,1.0,114,0,route_20.rst
signoff_11,3a8bb24 (route_13),sign-off command on route_13: 28 passed; mutants and record failed,90092,15302.5,23115,3.0,,33.7,0.0,6.1,109,0,signoff_11.rst
place_08,1470f3c,route_20's RTL with the flow's setup repair at the end of placement,85112,14558.4,23110,4.4,58.3,32.8,0.0,,,,route_21.rst
route_21,1470f3c,placement and routed timing repairs to GDS (four threads; sign-off slack +39.4 ps SS and +7.3 ps FF),87631,14930.2,23110,4.0,,-19.2,-19.2,7.3,139,0,route_21.rst
signoff_12,d2701e2 (route_21),whole sign-off with --record on route_21: 28 passed; mutants open (25 of 30),87631,14930.2,23110,4.0,,39.4,0.0,7.3,139,0,signoff_12.rst
signoff_13,63b05f1 (route_21),release run from a clean checkout: 29 passed; mutants failed (25 of 30),87631,14930.2,23110,4.0,,39.4,0.0,7.3,139,0,signoff_13.rst
macro_01,b22415c,exceptions and timed paths at the macro pins in func and bist on the baseline placement,,,,,,,,,,,checks_03.rst
rate_01,9b583e6,rate test's back-to-back groups on the batch-close RTL: every group within 105% and the short ones at the model,,,,,,,,,,,rate_01.rst
place_09,8fbc0da,first batch-close change with the free BIST selects,87744,15079.7,23643,6.3,59.3,24.4,0.0,,,,route_23.rst
route_22,8fbc0da,first batch-close change to GDS (superseded by the review's fixes; not signed off),,,,,,,,8.9,159,0,route_23.rst
place_10,9b583e6,batch-close change with the review's fixes,87786,15068.1,23669,6.6,59.3,16.4,0.0,,,,route_23.rst
route_23,9b583e6,batch-close change with the review's fixes to GDS (four threads),91031,15504.8,23669,3.9,,32.6,0.0,8.5,150,0,route_23.rst
mutants_05,01ceda8,mutant check in CI's sign-off run: 26 of 30 and 19 of 20,,,,,,,,,,,mutants_05.rst
signoff_14,563930e (route_23),whole sign-off with --record on route_23: 28 passed; mutants failed on the stale pending row alone,91031,15504.8,23669,3.9,,40.8,0.0,8.4,150,0,signoff_14.rst
place_11,e7909bd,value-first offer with four port entries (routed to GDS and not signed off),88320,15086.0,23669,3.9,59.3,17.1,0.0,,60,0,route_24.rst
place_12,941f691,six-entry port buffer,90717,15568.1,24863,5.3,60.3,26.0,0.0,,,,route_24.rst
route_24,941f691,six-entry port buffer to GDS (four threads),96123,16258.0,24863,4.5,,42.3,0.0,9.1,184,0,route_24.rst
signoff_15,bdfe6b2 (route_24),whole sign-off with --record on route_24: SIGNOFF PASS with 29 passed and make signoff PASS,96123,16258.0,24863,4.5,,41.0,0.0,9.0,184,0,signoff_15.rst
signoff_16,bdfe6b2 (route_24),release run (--release) of the command on signoff_15's build: SIGNOFF PASS with 30 passed,96123,16258.0,24863,4.5,,41.0,0.0,9.0,184,0,signoff_16.rst
place_13,8cea54f,first form of the compactor's early read (routed to GDS and not signed off),90516,15775.9,24863,6.9,60.7,21.3,0.0,,,,route_25.rst
place_14,759772e,compactor's early read,91059,15849.6,24863,4.2,60.9,33.2,0.0,,,,route_25.rst
route_25,759772e,compactor's early read to GDS (four threads),93745,16127.9,24863,4.6,,47.7,0.0,7.3,188,0,route_25.rst
signoff_17,1b23cd5 (route_25),whole sign-off with --record on route_25: SIGNOFF PASS with 28 passed and make signoff PASS,93745,16127.9,24863,4.6,,55.7,0.0,7.2,188,0,signoff_17.rst
place_15,fd89d34,value-row numbers in 9 bits,91428,15775.4,24886,4.3,60.7,33.4,0.0,,,,route_26.rst
route_26,fd89d34,value-row numbers in 9 bits to GDS (four threads),93918,16148.7,24886,5.2,,51.5,0.0,6.4,142,0,route_26.rst
signoff_18,4bf0fab (route_26),whole sign-off with --record on route_26: SIGNOFF PASS with 28 passed and make signoff PASS,93918,16148.7,24886,5.2,,60.3,0.0,2.6,142,0,signoff_18.rst
