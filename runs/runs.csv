run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
01,stp_engine,synthesis,cc2bbc4,,,,,,5890,24751,01_first_synthesis.rst
02,stp_top,synthesis,9746290,,,,,,49600,118161,01_first_synthesis.rst
03,stp_top,synthesis,eea11ff,,,,,,46000,78911,01_first_synthesis.rst
04,stp_engine,place,cc2bbc4,11.7,0.0,,,,3377.3,24263,02_engine_placement.rst
05,stp_top,global placement,9746290,-2543.9,-5626056.0,,,,,,03_top_placement.rst
06,stp_top,global placement,e90178a,-849.3,-95715.8,,,,,,03_top_placement.rst
07,stp_top,legal placement,e5c0eda,-489.9,-35609.2,,,,,,03_top_placement.rst
08,stp_top,place,801bbe9,-183.1,-1320.3,,,,11824.7,79064,03_top_placement.rst
09,stp_top,synthesis,2ba38b6,,,,,,45983.7,78916,05_top_placement_mask.rst
10,stp_top,place,2ba38b6,3.0,0.0,,,,11808.6,78977,05_top_placement_mask.rst
11,stp_engine,cts,3ef4448,5.5,0.0,9.7,,,3710.5,27777,04_engine_backend.rst
12,stp_engine,global route,3ef4448,,,,1008,,,,04_engine_backend.rst
13,stp_engine,global route,1a613d1,3.9,0.0,6.9,0,,3731.1,27988,04_engine_backend.rst
14,stp_top,cts,1b816ce,-1.1,-1.3,7.7,,,13178.4,93990,06_top_backend.rst
15,stp_top,global route,1b816ce,-34.0,-82.2,0.3,0,,13485.6,97622,06_top_backend.rst
16,both,RTL freeze,2ba38b6,,,,,,,,07_rtl_freeze.rst
17,stp_engine,detailed route (capped),1b816ce,,,,0,303,,,04_engine_backend.rst
18,stp_engine,final and sign-off,e1fc64b,0.7,0.0,6.0,0,303,3731.1,27988,04_engine_backend.rst
19,stp_engine,placement,e391b6b,16.4,0.0,,,,3404.4,24643,08_second_pass.rst
20,stp_engine,cts,e391b6b,2.2,0.0,10.0,,,3728.1,28030,08_second_pass.rst
21,stp_engine,global route,e391b6b,5.3,0.0,10.0,0,,3740.2,28152,08_second_pass.rst
22,stp_engine,detailed route,75b1e16,,,,0,0,,,08_second_pass.rst
23,stp_engine,final and sign-off (PASS),75b1e16,4.1,0.0,5.4,0,0,3740.2,28152,08_second_pass.rst
24,stp_top,grid redrawn at global route,2f9d4e1,,,,0,,,,08_second_pass.rst
25,stp_top,detailed route (stopped in pass 2),2f9d4e1,,,,0,58243,,,08_second_pass.rst
26,stp_top,detailed route (one pass),75b1e16,,,,0,42672,,,08_second_pass.rst
27,stp_top,final and sign-off parts,75b1e16,-82.0,-6799.5,-28.5,0,42672,,97622,08_second_pass.rst
28,stp_top,placement on the 54% outline,8341482,-94.0,-153.3,,,,11991.4,81110,09_top_rebuild.rst
29,stp_top,clock tree (partitions hung by hand),8341482,-99.6,-533.1,9.7,,,13109.3,92752,09_top_rebuild.rst
30,stp_top,global route (stopped before repair),8341482,-687.8,-237704.1,-301.7,0,,,,09_top_rebuild.rst
31,stp_engine,sign-off with the new IR feed points (PASS),dab776e,4.1,0.0,5.4,0,0,3740.2,28152,09_top_rebuild.rst
32,stp_top,clock tree (leaves within 20 um),0aa9056,-77.4,-961.2,9.1,,,13132.4,92973,09_top_rebuild.rst
33,stp_engine,sign-off from an empty build folder (PASS),e3f54b5,4.1,0.0,5.4,0,0,3740.2,28152,10_clock_layers.rst
34,stp_top,clock tree with 40 um clock wires buffered (partition views of its global route),b77cba5,-97.7,-1454.9,9.8,,,13405.7,96479,10_clock_layers.rst
35,stp_top,clock tree without wire buffering (same views),dd501de,-66.4,-287.4,9.7,,,13147.4,93160,10_clock_layers.rst
36,stp_top,initial global route with stock layer assignment (same views),dd501de,-343.5,-27062.9,-35.7,0,,,,10_clock_layers.rst
37,stp_top,initial global route resistance-aware (same views),dd501de,-28.1,-981.3,-31.6,0,,,,10_clock_layers.rst
38,stp_top,clock tree (routed partition views),dd501de,-77.4,-961.2,9.1,,,13132.4,92973,10_clock_layers.rst
39,stp_engine,routed ECO trial: hold repair to 12 ps (not signed off),dd501de,6.4,0.0,11.2,,0,3763.4,28471,10_clock_layers.rst
40,stp_top,global route and repair (stopped at legalization: DPL-0036),dd501de,-29.8,,8.9,0,,,,10_clock_layers.rst
41,stp_engine,sign-off from an empty build folder with the pieced supply pins (PASS),ba5c964,4.1,0.0,5.4,0,0,3740.2,28152,11_pieced_supply_pins.rst
42,stp_top,placement (pieced partition view),ba5c964,-94.0,-153.3,,,,11991.4,81110,11_pieced_supply_pins.rst
43,stp_top,clock tree,ba5c964,-77.4,-961.2,9.1,,,13132.4,92973,11_pieced_supply_pins.rst
44,stp_top,global route and repair (ended),ba5c964,-29.8,-53.3,-1.0,0,,13386.7,94562,11_pieced_supply_pins.rst
45,stp_top,detailed route pass 18 (running; 34 to 41 M6 markers at the stacks since pass 14),ba5c964,,,,,41,,,11_pieced_supply_pins.rst
46,stp_top,global route and repair (M6 clear under the bank straps),f1cb6a0,-18.8,-631.3,-0.5,2,,13338.7,94457,12_bank_bands.rst
47,stp_top,detailed route (clean after 8 passes),f1cb6a0,,,,,0,13338.7,94457,12_bank_bands.rst
48,stp_top,routed ECO repair (own estimate; route of run 12),529dfe3,-6.9,,10.0,,,,,13_routed_eco.rst
49,stp_engine,sign-off from an empty build folder (PASS),e15243b,4.1,0.0,5.4,0,0,3740.2,28152,14_rebuild_mask_region.rst
50,stp_top,placement (mask datapath spread along the band),0463202,-107.4,-860.7,,,,11989.0,80971,14_rebuild_mask_region.rst
51,stp_top,placement (mask datapath region during global placement),8900390,1.5,0.0,,,,11885.1,80087,14_rebuild_mask_region.rst
52,stp_top,clock tree,8900390,4.3,0.0,9.6,,,12973.0,91272,14_rebuild_mask_region.rst
53,stp_top,global route and repair (setup margin 15 ps),9045660,8.9,0.0,6.0,0,,13054.3,92036,14_rebuild_mask_region.rst
54,stp_top,detailed route (clean after 8 passes in 53 min); extracted timing,9045660,6.2,0.0,-4.6,,0,13054.3,92036,14_rebuild_mask_region.rst
55,stp_top,routed ECO (795 hold buffers; route clean after a DRT-1231 stop and a stepped continuation); extracted timing,6cd36c6,6.4,0.0,8.1,,0,13114.0,92842,14_rebuild_mask_region.rst
56,stp_engine,sign-off in make signoff from an empty build folder (PASS),c22fe9d,4.1,0.0,5.4,0,0,3740.2,28152,15_partition_input_slew.rst
57,stp_top,placement (views with an 80 ps input limit),c22fe9d,4.1,0.0,,,,11981.8,81096,15_partition_input_slew.rst
58,stp_top,clock tree,c22fe9d,5.2,0.0,8.6,,,13122.6,93021,15_partition_input_slew.rst
59,stp_top,global route and repair,c22fe9d,14.3,0.0,7.0,,,13172.9,93615,15_partition_input_slew.rst
60,stp_top,detailed route (clean after 7 passes in 67 min); extracted timing,c22fe9d,20.3,0.0,-7.2,,0,13172.9,93615,15_partition_input_slew.rst
61,stp_top,routed ECO with pin buffers on SRAM inputs (fault); route clean after a DRT-1231 stop; extracted timing,c22fe9d,-44.3,-266.1,6.5,,0,13233.0,94427,15_partition_input_slew.rst
62,stp_top,routed ECO (slew step on partition inputs only; 550 hold buffers; route clean after a DRT-1231 stop); extracted timing,21802ee,18.5,0.0,6.9,,0,13214.9,94178,15_partition_input_slew.rst
63,stp_top,clock tree on run 15's placement (port gate delayed by 2 buffers; partition arcs derated in repair; not carried further),3866398,5.2,0.0,8.6,,,13136.5,93210,16_port_gates_partition_hold.rst
64,stp_top,routed ECO on run 15's route (AXI data gate delayed by 3 buffers; 1058 hold buffers with partition arcs derated; route clean after a DRT-1231 stop); extracted timing,3866398,18.0,0.0,6.5,,0,13252.2,94689,16_port_gates_partition_hold.rst
65,stp_top,sign-off of the run 16 ECO database with --record (SIGNOFF PASS; flat timing and own checks pass),59c4d16,18.0,0.0,6.5,,0,13252.2,94689,16_port_gates_partition_hold.rst
66,stp_engine,make signoff from an empty build folder: flow to GDS and sign-off (PASS),f44804c,4.1,0.0,5.4,0,0,3740.2,28152,17_clean_build_hold_eco.rst
67,stp_engine,signoff run --release on the same databases (PASS),f44804c,4.1,0.0,5.4,0,0,3740.2,28152,17_clean_build_hold_eco.rst
68,stp_top,placement (make signoff from an empty build folder),f44804c,4.1,0.0,,,,11981.8,81096,17_clean_build_hold_eco.rst
69,stp_top,clock tree (AXI data gate delayed by 2 buffers; 7696 hold buffers),f44804c,5.2,0.0,8.6,,,13136.5,93210,17_clean_build_hold_eco.rst
70,stp_top,global route and repair,f44804c,14.5,0.0,8.8,0,,13179.1,93721,17_clean_build_hold_eco.rst
71,stp_top,detailed route (clean after 8 passes in 53 min); extracted timing,f44804c,6.6,0.0,-10.6,,0,13179.1,93721,17_clean_build_hold_eco.rst
72,stp_top,routed ECO (3116 hold buffers; 3 clock slew copies; route clean after a DRT-1231 stop); extracted timing,f44804c,7.3,0.0,-12.8,,0,13408.8,96858,17_clean_build_hold_eco.rst
73,stp_top,sign-off in make signoff (FAIL: hold at TT and FF behind a clock gate slowed by the ECO's slew copy),f44804c,7.3,0.0,-12.8,,0,13408.8,96858,17_clean_build_hold_eco.rst
74,stp_top,hold ECO on the first ECO's extraction (263 hold buffers; 1021 nets routed again; clean in one run); extracted timing,db89356,7.3,0.0,7.3,,0,13428.0,97121,17_clean_build_hold_eco.rst
75,stp_top,signoff run --release on the hold ECO database (SIGNOFF PASS; own checks pass),db89356,7.3,0.0,7.3,,0,13428.0,97121,17_clean_build_hold_eco.rst
76,stp_engine,make signoff from an empty build folder (release run): flow to GDS and sign-off (PASS),b331e34,4.1,0.0,5.4,0,0,3740.2,28152,18_release_run.rst
77,stp_engine,signoff run --release on the same databases (PASS),b331e34,4.1,0.0,5.4,0,0,3740.2,28152,18_release_run.rst
78,stp_top,placement (release run),b331e34,4.1,0.0,,,,11981.8,81096,18_release_run.rst
79,stp_top,clock tree (AXI data gate delayed by 2 buffers),b331e34,5.2,0.0,8.6,,,13136.5,93210,18_release_run.rst
80,stp_top,global route and repair,b331e34,14.5,0.0,8.8,0,,13179.1,93721,18_release_run.rst
81,stp_top,detailed route (clean in 50 min); extracted timing,b331e34,6.6,0.0,-10.6,,0,13179.1,93721,18_release_run.rst
82,stp_top,routed ECO (3116 hold buffers; 3 clock slew copies; clean after a DRT-1231 stop); extracted timing,b331e34,7.3,0.0,-12.8,,0,13408.8,96858,18_release_run.rst
83,stp_top,hold ECO (263 hold buffers; 1021 nets routed again; clean in one run); extracted timing,b331e34,7.3,0.0,7.3,,0,13428.0,97121,18_release_run.rst
84,stp_top,sign-off in make signoff (SIGNOFF PASS; own checks pass),b331e34,7.3,0.0,7.3,,0,13428.0,97121,18_release_run.rst
85,stp_top,signoff run --release on the same databases (SIGNOFF PASS),b331e34,7.3,0.0,7.3,,0,13428.0,97121,18_release_run.rst
86,stp_engine,make signoff from an empty build folder (run 19): flow to GDS as run 18 to the cell; sign-off fails only its record (exceptions 3 against 2),dbf9e85,4.1,0.0,5.4,0,0,3740.2,28152,19_axi_reset_shift_gates.rst
87,stp_engine,signoff run --record on the same databases (PASS; exception count renewed),de728ce,4.1,0.0,5.4,0,0,3740.2,28152,19_axi_reset_shift_gates.rst
88,stp_top,placement (run 19; three DFFASRHQNx1 off the chains),dbf9e85,2.3,0.0,,,,11983.0,81362,19_axi_reset_shift_gates.rst
89,stp_top,clock tree (10648 hold buffers),dbf9e85,4.3,0.0,8.5,,,13174.8,93875,19_axi_reset_shift_gates.rst
90,stp_top,global route and repair,dbf9e85,10.9,0.0,-0.0,0,,13250.0,94761,19_axi_reset_shift_gates.rst
91,stp_top,detailed route (clean in 75 min); extracted timing,dbf9e85,-11.4,-13.4,-18.2,,0,13250.0,94761,19_axi_reset_shift_gates.rst
92,stp_top,first ECO (1068 hold buffers; clean after a DRT-1231 stop; 100 min); extracted timing,dbf9e85,9.2,0.0,-0.1,,0,,,19_axi_reset_shift_gates.rst
93,stp_top,hold ECO (89 hold buffers; 557 nets routed again; clean in one run); extracted timing,dbf9e85,9.0,0.0,9.5,,0,13340.1,95991,19_axi_reset_shift_gates.rst
94,stp_top,final stage (fill and extraction),dbf9e85,-5.0,-6.1,9.8,,0,13340.1,95991,19_axi_reset_shift_gates.rst
95,stp_top,sign-off in make signoff (FAIL: setup -3.9 ps at SS on pix_in_y[8]; slew 25 pins of one net; lockup latch name),de728ce,-3.9,-3.9,,,,13340.1,95991,19_axi_reset_shift_gates.rst
96,stp_top,first closing ECO (net split; 26 Vt swaps; 5 hold buffers; 189 nets routed again; clean in one run); final stage,94af21c,8.5,0.0,10.0,,0,13341.0,96001,20_closing_eco.rst
97,stp_top,sign-off with --record on the first closing ECO (SIGNOFF PASS); its hand-off models miss shift hold at FF by 4.3 ps with the clock pins in phase,94af21c,9.5,0.0,8.0,,0,13341.0,96001,20_closing_eco.rst
98,stp_engine,sign-off again on run 19's database (SIGNOFF PASS; figures as recorded),e42b1d5,4.1,0.0,5.4,0,0,3740.2,28152,20_closing_eco.rst
99,stp_top,second closing ECO (as row 96 and 124 hold buffers on the clk_core to clk_reg crossing; 339 nets routed again; clean in one run); final stage,e42b1d5,8.5,0.0,10.0,,0,13350.0,96125,20_closing_eco.rst
100,stp_top,sign-off with --record on the second closing ECO (SIGNOFF PASS),e42b1d5,9.6,0.0,8.1,,0,13350.0,96125,20_closing_eco.rst
101,stp_engine,signoff run --release on run 19's database (SIGNOFF PASS),e42b1d5,4.1,0.0,5.4,0,0,3740.2,28152,20_closing_eco.rst
102,stp_top,signoff run --release on the second closing ECO (SIGNOFF PASS),e42b1d5,9.6,0.0,8.1,,0,13350.0,96125,20_closing_eco.rst
