run,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2,record
first_synthesis_lanes4,synthesis,-68.7,-15210.7,not timed,not run,not run,17543.4,runs/first_synthesis.rst
first_synthesis_lanes2,synthesis,-93.7,-8991.7,not timed,not run,not run,16902.6,runs/first_synthesis.rst
P00,detailed placement,-200.2,-2951,not timed,not measured,not run,19171,runs/placement_01_repair.rst
P01,detailed placement,-143.3,-323.6,not timed,not measured,not run,19201,runs/placement_01_repair.rst
P02,detailed placement,21.5,0,not timed,not measured,not run,19216,runs/placement_01_repair.rst
P03,detailed placement,52.4,0,not timed,4,not run,19250,runs/placement_02_out_ready.rst
P04,detailed placement,39.7,0,not timed,5,not run,19306,runs/placement_03_slvt.rst
B01,GDS,13.5,0,6.1,8,3,19710,runs/backend_01_first_pass.rst
B02,GDS,27.9,0,8.0,3,0,19719,runs/backend_01_first_pass.rst
B03,GDS,27.9,0,8.0,3,0,19719,runs/backend_02_ctl_tree.rst
B04,GDS,26.1,0,8.5,24,0,19666,runs/backend_02_ctl_tree.rst
B05,GDS,37.5,0,-1.4,26,0,19651,runs/backend_03_scan_pairs.rst
B06,GDS,26.9,0,5.7,14,0,not kept,runs/backend_03_scan_pairs.rst
B07,GDS,17.3,0,9.5,4,0,19973,runs/backend_05_signoff_feedback.rst
B08,GDS,17.3,0,9.5,4,0,19973,runs/backend_05_signoff_feedback.rst
B09,GDS,27.5,0,8.8,4,0,20023,runs/backend_05_signoff_feedback.rst
B10,GDS,22.4,0,5.2,3,0,20274,runs/backend_05_signoff_feedback.rst
B11,clock tree,28.0,0,15.9,not run,not run,19796,runs/backend_04_core_skew.rst
B12,GDS,22.8,0,15.6,7,0,19902,runs/backend_04_core_skew.rst
B13,GDS,22.8,0,15.6,7,0,19902,runs/backend_05_signoff_feedback.rst
B14,GDS,20.7,0,12.5,7,0,19934,runs/backend_05_signoff_feedback.rst
B15,GDS,36.4,0,13.1,22,0,19996,runs/signoff_02_routed.rst
T1,GDS,26.8,0,9.2,11,0,19336,runs/backend_06_closure.rst
T2,detailed route,not run,not run,not run,9,not run,not kept,runs/backend_06_closure.rst
T3,GDS,10.5,0,6.9,2,0,19052,runs/backend_06_closure.rst
T4,GDS,31.1,0,5.2,5,0,19046,runs/backend_06_closure.rst
T5,GDS,15.0,0,1.6,18,0,19056,runs/backend_06_closure.rst
T6,GDS,32.8,0,4.5,0,0,19022,runs/backend_06_closure.rst
T7,GDS,32.8,0,4.9,19,0,19031,runs/backend_06_closure.rst
T8,GDS,32.8,0,4.5,0,0,19022,runs/backend_06_closure.rst
T9,detailed route (stopped),not run,not run,not run,not run,not run,not kept,runs/backend_06_closure.rst
T10,GDS,32.7,0,4.3,0,0,19024,runs/backend_06_closure.rst
B16,GDS,32.7,0,4.3,0,0,19024,runs/backend_06_closure.rst
S08,GDS and sign-off (release 1.0 rebuilt),41.0,0,4.7,0,0,6715.0,runs/excerpts/signoff_08.txt
E1,"ECO GDS (release 1.1, functional mismatch)",41.3,0,4.7,0,0,6758.9,runs/eco1.rst
E2,ECO GDS (release 1.1),40.9,0,4.7,0,0,6762.7,runs/eco1.rst
S09,sign-off of E2 (rows then pending),40.9,0,4.7,0,0,6762.7,runs/excerpts/eco1/signoff_09.txt
S10,GDS and sign-off (release 1.0 rebuilt),41.0,0,4.7,0,0,6715.0,runs/excerpts/signoff_10.txt
S10-eco1,ECO GDS and sign-off (release 1.1 rebuilt),40.9,0,4.7,0,0,6762.7,runs/excerpts/eco1/signoff_10.txt
S11,release bars of release 1.1 (build of S10),40.9,0,4.7,0,0,6762.7,runs/excerpts/eco1/signoff_11_release.txt
F1,placement (compact trial),-7.0,-14.1,not timed,2465,not run,6660.3,runs/compact_01_floorplan.rst
F2,placement (compact trial),22.5,0,not timed,182,not run,not measured,runs/compact_01_floorplan.rst
F3,global route (compact trial),-2.5,-2.5,7.9,14,not run,not measured,runs/compact_01_floorplan.rst
F5,global route (compact trial),6.3,0,7.0,4,not run,not measured,runs/compact_01_floorplan.rst
F6,placement (compact trial),37.4,0,not timed,52,not run,not measured,runs/compact_01_floorplan.rst
F7,global route (compact trial),9.6,0,7.0,9,not run,not measured,runs/compact_01_floorplan.rst
F8,global route (compact trial),-1.8,-2.7,6.2,5,not run,not measured,runs/compact_01_floorplan.rst
F9,global route (compact trial),6.0,0,7.5,5,not run,not measured,runs/compact_01_floorplan.rst
F10,global route (compact trial),23.6,0,8.0,1,not run,not measured,runs/compact_01_floorplan.rst
F11,global route (compact trial),-1.3,-1.9,7.5,4,not run,not measured,runs/compact_01_floorplan.rst
C1,GDS (release 2.0 before C9),16.6,0,4.6,4,0,6866,runs/compact_01_floorplan.rst
C2,GDS (compact attempt),13.6,0,4.3,7,0,6916,runs/compact_01_floorplan.rst
C3,GDS (compact attempt),-1.4,-1.4,5.5,3,0,6923,runs/compact_01_floorplan.rst
C4,GDS (compact attempt in 28464 um2),21.5,0,5.6,4,0,6902,runs/compact_01_floorplan.rst
F12,global route failed (compact trial),-9.9,not measured,not measured,268 at first global route,not run,not measured,runs/compact_01_floorplan.rst
F13,global route failed (compact trial),not measured,not measured,not measured,4329 at first global route,not run,not measured,runs/compact_01_floorplan.rst
C5,GDS (compact attempt),21.0,0,1.2,1,0,6849,runs/compact_01_floorplan.rst
C6,GDS (compact attempt),18.8,0,5.0,1,0,6870,runs/compact_01_floorplan.rst
C7,GDS (compact attempt),39.0,0,4.5,1,0,6889,runs/compact_01_floorplan.rst
C8,GDS (compact attempt),7.0,0,-0.2,1,0,6903,runs/compact_01_floorplan.rst
C9,GDS (release 2.0 before C43),22.8,0,5.9,5,0,6882,runs/compact_01_floorplan.rst
S12,sign-off of C1 (views not yet committed),21.8,0,2.3,4,0,6750.9,runs/excerpts/compact/signoff_12.txt
S13,clean sign-off of all three releases (2.0 rebuilt failed on dated constraints),21.8,0,2.3,4,0,6750.9,runs/excerpts/compact/signoff_13.txt
S14,clean recorded sign-off of all three releases,21.8,0,2.3,4,0,6750.9,runs/excerpts/compact/signoff_14.txt
S15,release bars of release 2.0 (build of S14),21.8,0,2.3,4,0,6750.9,runs/excerpts/compact/signoff_15_release.txt
S16,clean recorded sign-off of all three releases (scan models with scan_en free),21.8,0,2.3,4,0,6750.9,runs/excerpts/compact/signoff_16.txt
S17,release bars of release 2.0 (build of S16),21.8,0,2.3,4,0,6750.9,runs/excerpts/compact/signoff_17_release.txt
S18,sign-off of C9 in the working tree (views of C1 in the build),30.1,0,5.5,5,0,6760.5,runs/excerpts/compact/signoff_18_c9.txt
C10,GDS (compact attempt),-10.5,-51.6,4.4,5,0,6980,runs/compact_01_floorplan.rst
C11,GDS (compact attempt),19.0,0.0,5.8,4,0,6905,runs/compact_01_floorplan.rst
C12,GDS (compact attempt),9.9,0.0,3.1,2,0,6884,runs/compact_01_floorplan.rst
C13,GDS (compact attempt),-2.3,-2.3,5.5,5,0,6931,runs/compact_01_floorplan.rst
C14,GDS (compact attempt),28.7,0.0,5.1,10,0,6857,runs/compact_01_floorplan.rst
C15,GDS (compact attempt),15.6,0.0,6.8,3,0,6856,runs/compact_01_floorplan.rst
C16,GDS (compact attempt),22.9,0.0,7.0,6,0,6850,runs/compact_01_floorplan.rst
C17,GDS (compact attempt),16.5,0.0,0.9,2,0,6894,runs/compact_01_floorplan.rst
C18,global placement (stopped GPL-0301),not run,not run,not run,not run,not run,not run,runs/compact_01_floorplan.rst
C19,GDS (compact attempt),-0.9,-0.9,5.5,64,0,6984,runs/compact_01_floorplan.rst
C20,GDS (compact attempt),21.4,0.0,3.7,4,0,6858,runs/compact_01_floorplan.rst
C21,GDS (compact attempt),15.6,0.0,2.7,1,0,6904,runs/compact_01_floorplan.rst
C22,GDS (compact attempt),21.8,0.0,4.4,1,0,6897,runs/compact_01_floorplan.rst
C23,GDS (compact attempt),13.3,0.0,4.7,4,0,6885,runs/compact_01_floorplan.rst
C24,GDS (compact attempt),27.6,0.0,3.2,8,0,6874,runs/compact_01_floorplan.rst
C25,GDS (compact attempt),10.0,0.0,0.3,11,0,6846,runs/compact_01_floorplan.rst
S19,sign-off of C9 in the working tree (make signoff-compact; C1's packaged views in the build),30.1,0,5.5,2,0,6760.5,runs/excerpts/compact/signoff_19_c9.txt
S20,sign-off of C9 in the working tree with C9's views,30.1,0,5.5,2,0,6760.5,runs/excerpts/compact/signoff_20_c9.txt
S21,clean recorded sign-off of all three releases with C9 as release 2.0,30.1,0,5.5,2,0,6760.5,runs/excerpts/compact/signoff_21.txt
S22,release bars of release 2.0 (build of S21),30.1,0,5.5,2,0,6760.5,runs/excerpts/compact/signoff_22_release.txt
C26,GDS (compact attempt; router violations at the turned buffers' pins),9.9,0.0,4.4,8,3975,6854,runs/compact_01_floorplan.rst
C27,GDS (compact attempt; router violations at the turned buffers' pins),24.8,0.0,5.4,1,3968,6805,runs/compact_01_floorplan.rst
C28,GDS (compact attempt; router violations at the turned buffers' pins),11.1,0.0,4.5,1,3968,6843,runs/compact_01_floorplan.rst
C29,GDS (compact attempt; router violations at the turned buffers' pins),21.9,0.0,4.5,2,3968,6893,runs/compact_01_floorplan.rst
C30,GDS (compact attempt),54.5,0.0,1.0,2,0,6882,runs/compact_01_floorplan.rst
C31,macro placement (stopped MPL-0041),not run,not run,not run,not run,not run,not run,runs/compact_01_floorplan.rst
C32,GDS (compact attempt),32.0,0.0,6.0,1,0,6891,runs/compact_01_floorplan.rst
C33,GDS (compact attempt),-16.4,not measured,7.4,1,0,6848,runs/compact_01_floorplan.rst
C34,GDS (compact attempt),24.5,0.0,4.8,5,0,6909,runs/compact_01_floorplan.rst
C35,GDS (compact attempt),42.5,0.0,3.6,3,0,6888,runs/compact_01_floorplan.rst
C36,GDS (compact attempt),3.9,0.0,4.2,4,0,6936,runs/compact_01_floorplan.rst
C37,GDS (compact attempt),3.6,0.0,1.2,4,0,6876,runs/compact_01_floorplan.rst
C38,GDS (compact attempt),15.8,0.0,2.8,2,0,6928,runs/compact_01_floorplan.rst
C39,GDS (compact attempt),14.8,0.0,2.6,1,0,6866,runs/compact_01_floorplan.rst
C40,GDS (compact attempt),26.6,0.0,3.5,2,0,6933,runs/compact_01_floorplan.rst
C41,GDS (compact attempt),9.8,0.0,4.8,13,0,6896,runs/compact_01_floorplan.rst
C42,GDS (compact attempt),14.2,0.0,2.8,1,0,6867,runs/compact_01_floorplan.rst
C43,GDS (release 2.0),14.8,0.0,3.1,1 after route repair (0 in whole route),0,6866,runs/compact_01_floorplan.rst
S23,sign-off of C39 in the working tree (record failed on the wire length; C9's packaged views in the build),23.8,0,2.6,0,0,6745.9,runs/excerpts/compact/signoff_23_c39.txt
S24,sign-off of C43 in the working tree (make signoff-compact; record failed on the wire length; C39's packaged views in the build),23.6,0,4.4,0,0,6745.9,runs/excerpts/compact/signoff_24_c43.txt
S25,sign-off of C43 in the working tree with C43's views (--record),23.6,0,4.4,0,0,6745.9,runs/excerpts/compact/signoff_25_c43.txt
S26,clean recorded sign-off of all three releases with C43 as release 2.0,23.6,0,4.4,0,0,6745.9,runs/excerpts/compact/signoff_26.txt
S27,release bars of release 2.0 (build of S26),23.6,0,4.4,0,0,6745.9,runs/excerpts/compact/signoff_27_release.txt
F1,GDS (release 3.0 attempt),6.3,0.0,4.7,1 after route repair (whole route not run),0,6865.8,runs/fast_02_layout.rst
F2,global route (release 3.0 trial),-18.3,-18.3,8.0,1 after route repair,not run,not measured,runs/fast_02_layout.rst
F3,global route (release 3.0 trial),-4.3,-4.3,8.4,1 after route repair,not run,not measured,runs/fast_02_layout.rst
F4,GDS (release 3.0),21.2,0.0,9.1,2 after route repair (0 in whole route),0,6808.9,runs/fast_02_layout.rst
S29,sign-off of F1 (working tree),3.4,0,2.4,not run,0,6865.8,runs/excerpts/fast/signoff_29_f1.txt
S30,sign-off of F4 (working tree),24.5,0,9.3,0,0,6808.9,runs/excerpts/fast/signoff_30_f4.txt
S31,recorded sign-off of F4 with its views (working tree),24.5,0,9.3,0,0,6808.9,runs/excerpts/fast/signoff_31_f4.txt
S32,clean recorded sign-off of all four releases with F4 as release 3.0,24.5,0,9.3,0,0,6808.9,runs/excerpts/fast/signoff_32.txt
S33,release bars of release 3.0 (build of S32),24.5,0,9.3,0,0,6808.9,runs/excerpts/fast/signoff_33_release.txt
S34,sign-off of F4 with the marker-close prediction (working tree),24.5,0,9.3,0,0,6808.9,runs/excerpts/fast/signoff_34_f4.txt
S35,recorded sign-off of F4 with the marker-close prediction (working tree),24.5,0,9.3,0,0,6808.9,runs/excerpts/fast/signoff_35_f4.txt
S36,clean recorded sign-off of all four releases with the marker-close prediction,24.5,0,9.3,0,0,6808.9,runs/excerpts/fast/signoff_36.txt
S37,release bars of release 3.0 (build of S36),24.5,0,9.3,0,0,6808.9,runs/excerpts/fast/signoff_37_release.txt
E3,ECO GDS (ECO 1 and first ECO 2 patch on B16),34.1,0,5.2,0 in whole route,0,not measured,runs/eco2.rst
C44,GDS (compact flow with the first ECO 2 patch),14.3,0,not measured,2 in whole route,0,not measured,runs/eco2.rst
E4,ECO GDS (first ECO 2 patch on C43),14.8,0,4.3,0 in whole route,0,not measured,runs/eco2.rst
F5,GDS (fast flow with the first ECO 2 patch),34.5,0,not measured,0 in whole route,0,not measured,runs/eco2.rst
E5,ECO GDS (ECO 1 and second ECO 2 patch on B16; 1015 cells added),34.1,0,not measured,not run,0,not measured,runs/eco2.rst
E6,ECO GDS (second ECO 2 patch on C43),14.8,0,not measured,3 in whole route,0,not measured,runs/eco2.rst
C45,GDS (compact flow with the second ECO 2 patch),not measured,not measured,not measured,9 in whole route,not measured,not measured,runs/eco2.rst
F6,GDS (fast flow with the second ECO 2 patch),19.8,0,not measured,0 in whole route,0,not measured,runs/eco2.rst
E7,ECO GDS (ECO 2 on E2; release 1.1),27.3,0,5.5,0 in whole route,0,6778.2,runs/eco2.rst
E8,ECO GDS (ECO 2 on C43; release 2.0),14.8,0,4.3,2 in whole route,0,6760.1,runs/eco2.rst
F7,GDS (fast flow with ECO 2; release 3.0),18.6,0,not measured,0 after route repair (0 in whole route),0,6814.2,runs/eco2.rst
S38,timing power and IR checks of E3 (--only),40.8,0,4.7,not checked,not checked,not measured,runs/eco2.rst
S39,timing power and IR checks of E4 (--only),23.6,0,4.4,not checked,not checked,not measured,runs/eco2.rst
S40,timing power and IR checks of F5 (--only),32.3,0,7.0,not checked,not checked,not measured,runs/eco2.rst
S41,timing power and IR checks of F6 (--only),23.2,0,7.7,not checked,not checked,not measured,runs/eco2.rst
S42,timing power and IR checks of E7 (--only),38.5,0,4.7,not checked,not checked,not measured,runs/eco2.rst
S43,timing power and IR checks of E8 (--only),23.6,0,4.4,not checked,not checked,not measured,runs/eco2.rst
S44,timing power and IR checks of F7 (--only),31.8,0,5.9,not checked,not checked,not measured,runs/eco2.rst
S45,clean recorded sign-off of all four releases with ECO 2 (figures of release 1.1; 2.0 and 3.0 in their excerpts),38.5,0,4.7,0,0,6778.2,runs/excerpts/eco1/signoff_45.txt
S46,release bars of release 1.1 (build of S45),38.5,0,4.7,0,0,6778.2,runs/excerpts/eco1/signoff_46_release.txt
S47,release bars of release 2.0 (build of S45),23.6,0,4.4,0,0,6760.1,runs/excerpts/compact/signoff_47_release.txt
S48,release bars of release 3.0 (build of S45),31.8,0,5.9,0,0,6814.2,runs/excerpts/fast/signoff_48_release.txt
E9,ECO GDS (ECO 3 on E7),33.8,0,5.5,1 in whole route,0,not measured,runs/eco3.rst
E10,ECO GDS (ECO 3 on E8; release 2.0),14.8,0,4.0,1 in whole route,0,not measured,runs/eco3.rst
F8,GDS (fast flow with ECO 3; release 3.0),33.8,0,not measured,2 in whole route,0,not measured,runs/eco3.rst
F9,GDS (F8 with placement density 0.60; probe in a copy),19.3,not measured,not measured,10 in whole route,not measured,not measured,runs/eco3.rst
F10,GDS (F8 with global placement padding 1; probe in a copy),13.4,not measured,not measured,1 in whole route,not measured,not measured,runs/eco3.rst
E11,ECO GDS (E9 with new-cell padding 2),33.5,0,5.5,0 in whole route,0,not measured,runs/eco3.rst
E12,ECO GDS (E10 with new-cell padding 2),not measured,not measured,not measured,8 in whole route,not measured,not measured,runs/eco3.rst
E13,ECO GDS (ECO 3 on F7 with new-cell padding 2),24.7,0,5.7,0 in whole route,0,not measured,runs/eco3.rst
E14,ECO GDS (E11 with eight new flip-flops a clock leaf; release 1.1),33.5,0,5.5,0 in whole route,0,not measured,runs/eco3.rst
E15,ECO GDS (E10 with eight new flip-flops a clock leaf),not measured,not measured,not measured,11 in whole route,not measured,not measured,runs/eco3.rst
E16,ECO GDS (E13 with eight new flip-flops a clock leaf),-125.4,not measured,7.6,0 in whole route,0,not measured,runs/eco3.rst
E17,ECO GDS (ECO 3 on F7 with eight new flip-flops a clock leaf),-52.3,not measured,7.6,1 in whole route,0,not measured,runs/eco3.rst
E18,ECO GDS (ECO 3 on F7; in a copy),24.8,0,7.1,0 in whole route,0,not measured,runs/eco3.rst
S49,timing power and IR checks of E9 (--only),40.8,0,4.7,not checked,not checked,not measured,runs/eco3.rst
S50,timing power and IR checks of E10 (--only),23.6,0,4.0,not checked,not checked,not measured,runs/eco3.rst
S51,timing power and IR checks of F8 (--only),26.0,0,6.3,not checked,not checked,not measured,runs/eco3.rst
S52,timing power and IR checks of E11 (--only; clock slew 60.4 ps over),40.4,0,4.7,not checked,not checked,not measured,runs/eco3.rst
S53,timing power and IR checks of E13 (--only; clock slew 76.0 ps over),31.7,0,5.7,not checked,not checked,not measured,runs/eco3.rst
S54,timing power and IR checks of E14 (--only),40.6,0,4.7,not checked,not checked,not measured,runs/eco3.rst
S55,timing and clock checks of E18 (--only; clock slew 73.8 ps over),31.7,0,5.9,not checked,not checked,not measured,runs/eco3.rst
E19,ECO GDS (E14 with a tie cell on each undriven net),not measured,not measured,not measured,0 in whole route,0,not measured,runs/eco3.rst
E20,ECO GDS (E10 with a tie cell on each undriven net),not measured,not measured,not measured,12 in whole route,0,not measured,runs/eco3.rst
E21,ECO GDS (E14 with one tie cell for each 20 um square; release 1.1),33.8,0,5.5,1 in whole route,0,not measured,runs/eco3.rst
E22,ECO GDS (E10 with one tie cell for each 20 um square; release 2.0),14.8,0,4.1,13 in whole route,0,not measured,runs/eco3.rst
E23,ECO GDS (E21 with removed registers' cones kept out of the match),33.8,0,5.5,3 in whole route,0,not measured,runs/eco3.rst
E24,ECO GDS (E22 with removed registers' cones kept out of the match),14.8,0,4.1,2 in whole route,0,not measured,runs/eco3.rst
S60,timing power IR and structure checks of E21 (--only),40.7,0,4.7,not checked,not checked,not measured,runs/eco3.rst
S61,timing power IR and structure checks of E22 (--only),23.6,0,4.1,not checked,not checked,not measured,runs/eco3.rst
S62,clean recorded sign-off of all four releases with ECO 3 (figures of release 1.1; 2.0 and 3.0 in their excerpts),40.7,0,4.7,1 in whole route,0,6857.5,runs/excerpts/eco1/signoff_62.txt
S63,release bars of release 1.1 (build of S62),40.7,0,4.7,1 in whole route,0,6857.5,runs/excerpts/eco1/signoff_63_release.txt
S64,release bars of release 2.0 (build of S62),23.6,0,4.1,13 in whole route,0,6837.9,runs/excerpts/compact/signoff_64_release.txt
S65,release bars of release 3.0 (build of S62),26.0,0,6.3,2 in whole route,0,6895.4,runs/excerpts/fast/signoff_65_release.txt
E25,ECO edit (ECO 3 on E8 with cells across a macro placed again and hard channel mouths; stopped),not measured,not measured,not measured,not run,not run,not measured,runs/eco3_route.rst
E26,ECO GDS (E21 with the rules of E25),not measured,not measured,not measured,13 in whole route,0,not measured,runs/eco3_route.rst
E27,ECO GDS (E25 run to the end),not measured,not measured,not measured,39 in whole route,0,not measured,runs/eco3_route.rst
E28,ECO GDS (E21 with the ties placed last),not measured,not measured,not measured,1 in whole route,0,not measured,runs/eco3_route.rst
E29,ECO GDS (E22 with the ties placed last),not measured,not measured,not measured,7 in whole route,0,not measured,runs/eco3_route.rst
E30,ECO GDS (E28 with the new cells in their regions; release 1.1),34.2,0,5.5,0 in whole route,0,not measured,runs/eco3_route.rst
E31,ECO GDS (E29 with the new cells in their regions),not measured,not measured,not measured,5 in whole route,0,not measured,runs/eco3_route.rst
E32,ECO GDS (E31 with padding 2 and eight new flip-flops a clock leaf),not measured,not measured,not measured,3 in whole route,0,not measured,runs/eco3_route.rst
E33,ECO GDS (E32 with padding 3; release 2.0),14.8,0,5.1,2 in whole route,0,not measured,runs/eco3_route.rst
F14,GDS (fast flow with a south band room of 5 um; release 3.0),5.9,0,not measured,0 in whole route,0,not measured,runs/eco3_route.rst
S66,timing and clock checks of F14 in a copy of the tree (--only),18.2,0,9.9,not checked,not checked,not measured,runs/eco3_route.rst
S67,timing power IR structure frozen and goals checks of E30 (--only),40.1,0,4.7,not checked,not checked,not measured,runs/eco3_route.rst
S68,timing power IR structure frozen and goals checks of E33 (--only),23.6,0,4.4,not checked,not checked,not measured,runs/eco3_route.rst
S69,timing power IR structure and crossings checks of F14 (--only),18.2,0,9.9,not checked,not checked,not measured,runs/eco3_route.rst
S70,clean recorded sign-off at 8698738; stopped after release 1.1 (rebuilt failed on the stale committed views),40.1,0,4.7,0 in whole route,0,not measured,runs/eco3_route.rst
S71,clean recorded sign-off of all four releases with E30 E33 and F14 (figures of release 1.1; 2.0 and 3.0 in their excerpts),40.1,0,4.7,0 in whole route,0,6856.3,runs/excerpts/eco1/signoff_71.txt
S72,release bars of release 1.1 (build of S71),40.1,0,4.7,0 in whole route,0,6856.3,runs/excerpts/eco1/signoff_72_release.txt
S73,release bars of release 2.0 (build of S71),23.6,0,4.4,2 in whole route,0,6836.8,runs/excerpts/compact/signoff_73_release.txt
S74,release bars of release 3.0 (build of S71),18.2,0,9.9,0 in whole route,0,6922.7,runs/excerpts/fast/signoff_74_release.txt
