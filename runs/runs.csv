run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
synth_1,61ed880-dirty,synth,63.1,0.0,-12.4,,,11906.7,84224,"first full synthesis; netlist timing at SS with ideal clocks and no wires, so slack is an upper bound and hold is before repair; SLVT 0%"
place_a_1,61ed880-dirty,place,5.3,0.0,12.2,,,13382.5,86243,"revision A from synth_1, no scan chains; SS, func.sdc, ideal clocks, placement parasitics; stopped at the picture after the database was written"
place_a_2,61ed880-dirty,place,0.4,0.0,9.8,,,13386.0,86266,"revision A with 16 chains stitched; scan enable left unbuffered on 17934 loads"
place_b_1,61ed880-dirty,place,0.6,0.0,9.7,,,13397.7,86361,"revision B beside place_a_2; 2300 kept pins at revision A's places"
place_a_3,61ed880-dirty,place,-1222.5,-6993748.7,10.4,,,13786.3,87755,"failed: scan_en and test_mode freed for the whole stage, scan enable timed into reg_clk registers"
place_b_2,61ed880-dirty,place,-758.4,-2200511.5,10.7,,,13472.2,86925,"failed beside place_a_3, same cause"
place_a_4,61ed880-dirty,place,0.2,0.0,9.8,,,13819.7,87796,"scan enable freed only for repair_design; repair chained 1525 buffers 79 deep on it (432 um2)"
place_b_3,61ed880-dirty,place,0.6,0.0,9.7,,,13828.1,87883,"beside place_a_4, same scan enable chain"
cts_a_1,256c6b0-dirty,cts,-27.5,-1356.5,-5.7,,,15252.3,103217,"scripted trunk to the sink centroid, SLVT tree, 187 clock groups balanced with 456 delay buffers; clk insertion 310.6 to 372.4 ps (target 350, missed), skew 61.9 ps, port registers within 31.7 ps of the mean; wires estimated from placement; hold worst at FF; 12517 hold buffers"
route_a_1,256c6b0-dirty,global route,-45.1,-2873.5,-11.1,0,,,,"from cts_a_1; 25.3% of the routing resource used; stopped: hold repair inside the router's incremental mode had not ended its first pass after ten minutes"
route_a_2,256c6b0-dirty,global route,0.0,0.0,-11.1,0,,,,"setup repaired on the global routes in 8 minutes (+0.003 ps); stopped: hold repair on the global routes again stuck in its first pass"
route_a_3,256c6b0-dirty,global route,0.0,0.0,,0,,,111459,"failed: hold repaired on placement estimates with the platform's clock wire RC (5438 endpoints, 8237 buffers), then legalization in incremental mode crashed in grt::GlobalRouter::addDirtyNet"
synth_2,ad38849,synth,,,,,,12017.8,86107,"synthesis after the ready inputs were kept at their port registers; 80,621 cells without buffers and ties against the 150,000 allowed; 18,444 flops; LANE_EVALUATORS 32"
route_a_4,256c6b0-dirty,global route,-59.2,-6703.5,-24.7,0,,,103728,"hold repaired on placement estimates with the tree's wire RC (527 endpoints, 506 buffers), legalized outside incremental mode and routed again from the start (25.9%); setup lost 60 ps to the new routes; failed at detailed route on DRT-0509 (-bottom_routing_layer is deprecated)"
place_a_5,ad38849-dirty,place,1.4,0.0,9.5,,,13779.8,88318,"second synthesis; scan enable tree by insert_buffer, 458 leaves, 33 branches, took 14.6 min"
place_b_4,ad38849-dirty,place,3.2,0.0,9.1,,,13769.7,88282,"beside place_a_5; 2300 kept pins at revision A's places"
place_a_6,ad38849-dirty,place,1.4,0.0,9.5,0,,13780.7,88320,"scan enable tree by odb in 7 s, 523 buffers 9 deep; trial global route without overflow; early sign-off 5 groups passed"
place_b_5,ad38849-dirty,place,3.2,0.0,9.1,0,,13769.8,88282,"beside place_a_6; trial global route without overflow; early sign-off 5 groups passed"
route_a_5,256c6b0-dirty,detailed route,-23.3,-104.8,-28.9,0,19,15291.8,103743,"setup repaired again on the second global routes (+0.3 ps there); trunk 126 of 130 um on M6 and 58 of 67 um on M7; 19 markers after 64 iterations: 15 rect-only at the trunk's double-width via stacks, 4 M4 spacing where the stacked raw store macros abut; extracted at SS and FF: clk insertion 301.3 to 382.2 ps, skew 80.9 ps, port registers within 33.7 ps"
final_a_1,256c6b0-dirty,final,-23.3,-104.8,-28.9,0,19,15291.8,103743,"424883 fillers in all three flavours, every supply pin connected; 6_final.odb and .def written before parasitics; GDS streamed by KLayout with the platform's .lyt, fakeram cells left empty"
cts_b_1,256c6b0-dirty,cts,-19.3,-34.2,-1.0,,,15227.6,102804,"same scripts as cts_a_1, trunk rule on M6 and M7 only; 194 groups, 441 delay buffers; clk insertion 324.0 to 387.4 ps (target 350, missed), skew 63.3 ps, port registers within 39.4 ps; wires estimated from placement"
route_b_1,256c6b0-dirty,global route,-2.9,-4.9,-1.7,0,,,,"first routes 26.0%, -65.5 ps; hold 326 endpoints, 329 buffers; second routes 26.5%, -20.8 ps, repaired to -2.9 ps; detailed routing restarted from 5_1_global_route.odb with at most 30 passes"
synth_3,4a33c58,synth,,,,,,12088.5,87074,"one fab_wr_ready register in each pseudo-channel (keep); 18,441 flops; area without the 16 macros (6,271.8 um2)"
place_a_7,4a33c58,place,2.8,0.0,10.6,,,13856.7,89264,"stacked macros 2.16 um apart; 43.9% at the floorplan, 44.7% placed; floorplan check with macro_supplies passes"
place_b_6,4a33c58,place,3.2,0.0,9.2,,,13848.3,89276,"beside place_a_7; 46.8% at the floorplan, 47.6% placed"
cts_a_5,1a13b91,cts,-21.7,-83.6,0.2,,,15372.1,105708,"clk insertion 336.2 to 390.5 ps (cap 350 missed), skew 54.3 ps, port registers within 21.5 ps; 13,433 hold buffers at margin 5; SLVT 2.4%; placement estimate"
cts_b_5,1a13b91,cts,-25.7,-192.0,-1.0,,,15256.8,104244,"clk insertion 314.2 to 383.8 ps (cap 350 missed), skew 69.5 ps, port registers within 36.6 ps; 12,006 hold buffers; SLVT 2.5%; placement estimate"
grt_a_6,1a13b91,global route,0.0,0.0,-5.5,0,,,,"first routes 24.7%, 883,156 um, -33.6 ps; 9,808 hold buffers at a 15 ps margin; second routes 25.9%, 930,653 um, -69.6 ps, repaired to 0.0 ps"
grt_b_2,1a13b91,global route,-19.9,-19.9,-57.1,0,,,,"first routes 26.1%, 881,104 um, -31.0 ps; 10,661 hold buffers; second routes 30.9%, 1,033,577 um (11 extra passes), -290.3 ps, repaired to -19.9 ps; FF hold -57.1 ps"
route_a_6,1a13b91,detailed route,-19.5,-42.6,-13.5,0,0,16094.9,115544,"pin access 15 min, passes 71 min at 7 threads, 17.6 GB; extracted: clk insertion 304.9 to 363.5 ps, skew 58.6 ps, port registers 26.2 ps"
route_b_2,1a13b91,detailed route,-73.5,-1947.3,-68.7,0,0,16042.7,114940,"passes 81 min, 18.1 GB; extracted: clk insertion 305.8 to 448.2 ps, skew 142.5 ps, port registers 72.5 ps; 208 slew violations; a leaf driving four clock gates over 51 fF"
eco_a_1,1a13b91,eco,-8.7,-19.4,2.8,0,0,16113.8,115795,"repair on extracted wires: 515 nets routed again, 0 markers; clk insertion 304.8 to 364.2 ps, skew 59.4 ps, port registers 26.4 ps; flow setup includes test-mode reset bypass paths"
final_a_2,0ee40b6,final,,,,0,0,16113.8,115795,"fillers, every supply pin connected, 502 nets renamed apart from the scan enable tree's buffers; 6_final.gds 167 MB; tests/tree_check.tcl: clk insertion 364.2 ps (missed), skew 59.4 ps, port registers 26.4 ps, SLVT 2.2%, utilization 52.4%"
views_a_1,0ee40b6,views,,,,,,,,"make views-a: LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF, one session a corner, about 3 minutes each"
signoff_a_1,0ee40b6,signoff,-6.1,-12.1,2.8,,2,16113.8,,"whole run on final_a_2: setup -6.1 ps on 2 endpoints; hold +2.8 ps, met in both modes at SS, TT and FF; power 174.8 mW; 31 slew pins at 336 ps; DRC 2 markers (M6.W.3); VSS drop 11.3%; verdict FAIL also from stale pending rows (runs/signoff_a.rst)"
eco_b_1,0ee40b6,eco,,,,,,,,"previous session: stopped in detailed routing on DRT-1231 (a scan enable pin without access point); its rerun with the neighbour rule was ended by the session's stop at 145 markers"
eco_a_2,9a12758,eco,,,,,,,,"extracted the wires in the ECO session after renaming the scan enable nets; extraction dropped the router's patches and the first pass counted 1.6 million markers at 70%; stopped"
eco_b_2,9a12758,eco,,,,,,,,"as eco_a_2: 1.25 million markers at 60% of the first pass; stopped"
eco_a_3,9cb7dc2,eco,0.6,,8.0,,,,,"SPEF read under the renamed names: 31 slew violations seen and repaired, 1 clock gate to SLVT, 250 hold buffers, figures before routing; 19,082 nets routed again by the neighbour rule; stopped after 60 minutes in the second pass on DRT-1231 (u_pc0.u_return_buffer.queue[57][5]/SI)"
eco_b_3,9cb7dc2,eco,-149.0,-7770.2,-56.2,,0,16194.6,116919,"322 slew violations seen (137 nets repaired, 69 cells resized), 8 late clock gates strengthened, setup +0.5 ps and 1,899 hold buffers before routing; 46,622 nets routed again (neighbour rule), 0 markers, 62 minutes of passes, 20.8 GB; after routing clk insertion 292.3 to 459.5 ps, skew 167.1 ps, port registers 62.8 ps; worst setup from fab_rd_ready_pc1 through a hold buffer driving 33.6 fF at a 207 ps slew"
final_b_1,a4b924b,final,,,,,,,,"fillers, every supply pin connected, an empty special wire removed; 6_final.gds written; tests/tree_check.tcl: clk insertion 459.5 ps, skew 167.1 ps, port registers 62.8 ps (missed), SLVT 2.4% of 120,332 cells, utilization 56.0%; tests/pin_compare.tcl against place_a_7 passes"
views_b_1,a4b924b,views,,,,,,,,"views.tcl at SS, TT and FF, one session a corner, on final_b_1"
eco_a_4,307ddf9,eco,-14.1,-31.9,4.9,,0,16120.2,115818,"502 nets renamed, 47 rail crossings fed, both trunk nets re-ruled, 1 clock gate to SLVT, 31 slew violations repaired (24 buffers), 250 hold buffers; 117,824 nets routed again in their guides, 0 markers, 75 minutes of passes at 7 threads, 20.0 GB; after routing clk insertion 302.8 to 361.7 ps, skew 59.0 ps, port registers 26.4 ps; worst setup from fab_rd_ready_pc1 to pc1's skid clock gate enables; hold +17.4 ps at SS, +4.9 ps at FF"
final_a_3,fdfa75c,final,-1.2,-1.7,4.5,,,,119731,"4 skid clock gates swapped to SLVT in place (enable slack -12.0, -10.9, -1.2 and +2.6 ps before); worst setup then in u_pc0.u_candidates; 1 empty special wire removed; 6_final.gds written; tests/tree_check.tcl: utilization 52.4%, SLVT 2.2% of 119,731 cells; tests/pin_compare.tcl against final_b_1 passes; its views and sign-off run were not made before the build folder was lost with its machine"
signoff_b_1,a4b924b,signoff,-159.2,,-56.2,,0,16194.6,,"whole run on final_b_1 at 7 jobs, 58 minutes: FAIL on ir (VDD 3.50%, VSS 3.65% at an east-edge macro) and electrical (102 slew pins up to 731 ps), open on slack and clocks (port registers 62.8 ps at SS); DRC passes; power 176.9 mW, wire 843,586 um (runs/signoff_2.rst)"
synth_4,8f070ce,synth,,,,,,12088.5,87074,"clean checkout on a new machine (the build folder was lost with the old one); same netlist as synth_3 (runs/rebuild_3.rst)"
place_a_8,8f070ce,place,2.8,0.0,10.6,,,13856.7,89264,"repeats place_a_7"
place_b_7,8f070ce,place,3.2,0.0,9.2,,,13848.3,89276,"repeats place_b_6"
cts_a_6,8f070ce,cts,-21.7,-83.6,0.6,,,15371.9,105705,"clk insertion 336.2 to 390.5 ps, skew 54.3 ps, port registers within 21.5 ps; 13,430 hold buffers; three cells fewer than cts_a_5"
cts_b_6,8f070ce,cts,-25.7,-192.0,-1.0,,,15256.8,104244,"repeats cts_b_5; 12,006 hold buffers"
grt_a_7,8f070ce,global route,0.1,0.0,-5.5,0,,,,"first routes 883,183 um, -33.6 ps; 9,808 hold buffers at a 15 ps margin; second routes 930,536 um, -69.7 ps, repaired to +0.1 ps"
grt_b_3,8f070ce,global route,-19.9,-19.9,-57.1,0,,,,"repeats grt_b_2: 10,661 hold buffers at a 15 ps margin; second routes 1,033,579 um after 11 extra passes, -290.3 ps; FF hold -57.1 ps"
grt_b_4,8f070ce-dirty,global route,0.1,0.0,-5.7,0,,,,"probe from cts_b_6 with grt.tcl's hold margin at 5 ps instead of 15: 971 hold buffers instead of 10,661; second routes 920,703 um, 27.3% usage after 7 extra passes (11 in grt_b_3), -23.2 ps, repaired to +0.1 ps; FF hold -5.7 ps; the detoured return buffer clock nets of grt_b_3 are gone"
route_a_7,8f070ce,detailed route,-12.0,-30.5,-13.4,0,0,16094.6,115537,"73 minutes of passes; extracted: clk insertion 305.3 to 365.1 ps, skew 59.8 ps, port registers 25.5 ps"
route_b_3,8f070ce,detailed route,-70.9,-3671.1,-67.9,0,0,16042.7,114940,"86 minutes of passes; extracted: clk insertion 306.0 to 447.4 ps, skew 141.4 ps, port registers 73.2 ps"
eco_a_5,8f070ce,eco,-0.7,-0.7,3.1,,0,16118.1,115797,"as eco_a_4 on route_a_7: 502 nets renamed, 47 rail crossings fed, both trunk nets re-ruled; 15 slew nets repaired (21 buffers), 239 hold buffers, 265 cells changed; 117,817 nets routed again in their guides, 0 markers, 76 minutes of passes, 20.1 GB; clk insertion 303.0 to 364.5 ps, skew 61.6 ps, port registers 27.1 ps; hold +12.9 ps at SS"
final_a_4,3c7ba21,final,5.7,0.0,3.1,,,,119710,"no clock gate to swap; 48 cells of 4 late paths swapped to SLVT in one round, none kept back for hold; 1 empty special wire removed; tests/tree_check.tcl: clk insertion 364.5 ps (missed), skew 61.6 ps, port registers 27.1 ps, SLVT 2.3% of 119,710 cells, utilization 52.4%"
views_a_2,3c7ba21,views,,,,,,,,"make views-a on final_a_4: LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF, one session a corner"
eco_b_4,8f070ce,eco,,,,,,,,"as eco_a_5 on route_b_3: 7 late clock gates strengthened; killed by the kernel for memory in its fourth routing pass, when revision A's sign-off run and a second routing of revision B ran beside it (about 50 GB of 47)"
route_b_4,8f070ce-dirty,detailed route,-32.1,-84.9,-8.3,0,0,15335.6,105249,"route.tcl of 8f070ce on grt_b_4 (hold margin 5 ps at global route), outside build/: 0 markers after 76 minutes of passes, 16.7 GB; extracted: clk insertion 300.8 to 373.8 ps, skew 73.0 ps, port registers 36.0 ps (route_b_3: 447.4, 141.4 and 73.2 ps); 9,691 cells and 707 um2 fewer than route_b_3"
final_a_5,7d6a120,final,5.7,0.0,3.1,,,,,"final stage again on eco_a_5 with the slew driver swap: 48 cells of late paths and 3 drivers of the 102 pins over 300 ps swapped to SLVT; 10 pins left over 320 ps in the flow's timing (one net at FF); views written again"
signoff_a_2,3c7ba21,signoff,5.7,,3.1,,0,16118.1,115797,"whole run on final_a_4 at 7 jobs, 63 minutes: FAIL; timing met in every mode and corner and no DRC marker, but the stale slack and DRC rows of signoff_a_1 failed; slew 16 pins (10 at FF up to 327.8 ps on one net, 6 scan enable pins at SS up to 320.9 ps); VSS 3.48% at the west-edge check-bit macro; size, equiv and gatesim erred without build/synth/penticton_ecc.v (runs/signoff_3.rst)"
signoff_a_3,7d6a120,signoff,5.7,,3.1,,0,16118.1,115797,"whole run on final_a_5 at 7 jobs, 61 minutes: SIGNOFF OPEN, 26 passed, open ir (VSS 3.48%) and electrical (10 pins of one net at FF up to 325.1 ps); power 174.8 mW, wire 739,260 um (runs/signoff_3.rst)"
eco_b_5,d75b90f,eco,-40.4,-277.6,3.6,,0,15528.8,107859,"eco.tcl of d75b90f on route_b_4, outside build/: 18 slew nets repaired (21 buffers), 2,589 hold buffers, 2,618 cells changed; 107,529 nets routed again, 0 markers, 73 minutes of passes, 19.5 GB; after routing setup -40.4 ps at SS from fab_rd_ready_pc0 to the enables of pc0's skid clock gates, hold +11.8 ps (SS) and +3.6 ps (FF); clk insertion 288.8 to 363.5 ps, skew 74.7 ps, port registers 39.0 ps; not finished or signed off"
final_b_2,f62de96,final,5.6,0.0,0.3,,,,,"finish.tcl of f62de96 on eco_b_5, outside build/: 10 clock gates swapped to SLVT (pc0's skid gates from -40.4 ps), 59 cells of 14 late paths and 1 slew driver swapped; 0 pins over the slew limit in the flow's timing; setup +5.6 ps (SS), hold +0.3 ps (FF); 6_final.gds written; no views, own checks or sign-off run"
grt_a_8,dbd5a7a,global route,0.2,0.0,-2.1,0,,,,"rebuild of revision A from cts_a_7 of this build with grt.tcl's 5 ps hold margin: first routes 883,183 um, -33.6 ps; 226 hold buffers (9,808 at 15 ps in grt_a_7); second routes 900,757 um, 25.1% usage, no overflow, -37.7 ps, repaired to +0.2 ps; hold +6.5 ps (SS), -2.1 ps (FF)"
grt_b_5,dbd5a7a,global route,0.1,0.0,-5.7,0,,,,"revision B again from its tree of this build at the 5 ps margin, in build/: 971 hold buffers, second routes 920,703 um, 27.3% usage, no overflow; every figure equal to grt_b_4 (built outside build/)"
route_a_8,dbd5a7a,detailed route,-3.4,-5.2,-16.6,0,0,15396.2,105958,"route.tcl on grt_a_8: 0 markers after 76 minutes of passes, 17.0 GB; extracted: clk insertion 304.7 to 360.8 ps, skew 56.1 ps, port registers 27.3 ps; hold -12.1 ps (SS), -16.6 ps (FF) for the ECO; 9,579 cells fewer than route_a_7"
route_b_5,dbd5a7a,detailed route,-32.1,-84.9,-8.3,0,0,15335.6,105249,"route.tcl on grt_b_5 in build/, beside route_a_8 at 7 threads each: 0 markers; every figure equal to route_b_4"
eco_a_6,4ad839c,eco,-34.8,-93.6,-1.8,,0,15645.5,109317,"eco.tcl of 4ad839c on route_a_8 by make signoff: 47 rail crossings fed, 16 M6 feed straps over the check-bit macros, 11 slew nets repaired (18 buffers), 3,337 hold buffers, 3,357 cells changed; 108,238 nets routed again, 0 markers; 20 pins over slew on the extracted wires, slew round put 4 buffers on 3 nets and left the 20 (net5493, 88 pins behind a BUFx10 SLVT from placement); setup -34.8 ps at pc1's skid clock gate enables; clk insertion 302.0 to 354.9 ps, skew 53.0 ps, port registers 24.9 ps"
eco_b_6,4ad839c,eco,-40.4,-269.3,3.6,,0,15530.6,107866,"eco.tcl of 4ad839c on route_b_5 by make signoff, beside eco_a_6: 45 rail crossings fed, 16 M6 feed straps, 18 slew nets repaired (21 buffers), 2,589 hold buffers; 0 markers; slew round on 20 pins over the limit (scan enable pins of pc1 at SS): 7 cells changed, 12 nets routed again, 0 markers, 0 pins left over; clk insertion 288.8 to 363.6 ps, skew 74.8 ps, port registers 39.0 ps"
final_a_6,bc077b0,final,5.6,0.0,-1.8,,,,,"finish.tcl of bc077b0 on eco_a_6: 8 skid clock gates and 29 cells of 4 late paths to SLVT, 1 slew driver swapped, no cell slowed for hold (6 paths under 2 ps, none with a swappable cell); a new session on the written database and the ECO's SPEF reads setup +5.6 ps (SS), hold -0.7 ps (SS) and -1.8 ps (FF), and 10 pins at SS (up to 324.5 ps) and 19 at FF (up to 340.3 ps) over the slew limit, all C pins on net5493; the stage's own last report read -693.0 ps of setup, which the new session does not repeat (not traced)"
final_b_3,bc077b0,final,5.6,0.0,0.2,,,,,"finish.tcl of bc077b0 on eco_b_6: 10 skid clock gates and 59 cells of 14 late paths to SLVT, no slew driver needed; 0 pins over the slew limit; setup +5.6 ps (SS), hold +7.4 ps (SS) and +0.2 ps (FF) in the stage's report"
signoff_a_4,bc077b0,signoff,5.6,,-1.8,,,15645.0,,"make signoff on final_a_6 at 7 jobs beside signoff_b_2, 74 minutes: SIGNOFF FAIL, 22 passed; ir passes (2.71%, 19.0 mV, after the M6 feed straps), clocks pass; failed: slack (hold -1.8 ps FF, -0.65 ps SS), electrical (19 pins up to 340.3 ps at FF on net5493), lvs (20 M2 shapes missing from the GDS), drc (24,683 V1.M2.EN.2 and 2,300 corner-spacing markers in 84 of 420 windows), routing (20,201 M2 minimum-area shapes and others); the ECO's database lacks the router's M2 patches; power 173.6 mW, wire 723,090 um (runs/signoff_4.rst)"
signoff_b_2,bc077b0,signoff,5.6,,0.2,,,15531.0,,"make signoff on final_b_3 at 7 jobs, 75 minutes: SIGNOFF FAIL, 21 passed; slack, electrical and clocks pass (their rows of signoff_b_1 are stale); ir open (VSS 3.07%, 21.5 mV); lvs (264 M2 shapes missing), drc (24,971 V1.M2.EN.2 and 2,300 corner-spacing markers in 81 of 405 windows) and routing fail as in signoff_a_4; power 173.8 mW, wire 739,940 um (runs/signoff_4.rst)"
slew_b_1,6382853,slew,-40.1,-279.1,2.7,,0,15530.6,107866,"eco_slew.tcl of 6382853 on eco_b_5 (revision B's ECO of the 5 ps margin, outside build/, 14 threads): 20 pins over slew (scan enable pins of pc1 at SS), 7 cells changed, every signal net routed again in its guides, 0 markers after about 45 minutes, 0 pins over the limit after; clk insertion 288.3 to 363.9 ps, skew 75.6 ps, port registers 37.2 ps; its final stage (finish.tcl of 6382853): setup +6.8 ps (SS), hold +1.5 ps (FF), 0 pins over slew, and a GDS with no path joined by KLayout and the M2 patch at (96.3, 28.3) um that final_b_3 lacked; no sign-off run"
eco_a_7,528357f,eco,-34.8,-93.6,-1.8,,0,15644.7,109313,"eco.tcl of 528357f (database written before extraction, no slew round) on route_a_8 by make signoff, beside eco_b_7 at 7 threads each: 47 rail crossings fed, 16 M6 feed straps over the check-bit macros, 11 slew nets repaired (18 buffers), 3,337 hold buffers, 3,357 cells changed; 108,238 nets routed again, 0 markers after 58 minutes of passes, 19.8 GB peak; 20 pins over slew on the extracted wires (net5493); hold -1.8 ps (FF) into pc1's return buffer SRAM g_entry[3]; clk insertion 302.0 to 354.9 ps, skew 53.0 ps, port registers 24.9 ps"
eco_b_7,528357f,eco,-40.4,-277.6,3.6,,0,15528.8,107859,"eco.tcl of 528357f on route_b_5 by make signoff: 45 rail crossings fed, 16 M6 feed straps, 18 slew nets repaired (21 buffers), 2,589 hold buffers, 2,618 cells changed; 107,529 nets routed again, 0 markers after 61 minutes of passes, 19.6 GB peak; 20 pins over slew on the extracted wires (scan enable pins of pc1 at SS); clk insertion 288.8 to 363.5 ps, skew 74.7 ps, port registers 39.0 ps"
slew_a_1,528357f,slew,-28.0,-78.1,-3.5,,0,15645.5,109317,"eco_slew.tcl of 528357f on eco_a_7 by make signoff: repair_design, on wire-load estimates (EST-0027), put 4 buffers on 3 nets and not on net5493; 4 cells changed, 111,593 nets routed again, 0 markers after 59 minutes of passes; 33 pins over the slew or capacitance limit after the round (20 before); hold -3.5 ps (FF); clk insertion 302.1 to 356.1 ps, skew 54.0 ps, port registers 25.6 ps"
slew_b_2,528357f,slew,-40.1,-279.1,2.7,,0,15530.6,107866,"eco_slew.tcl of 528357f on eco_b_7 by make signoff: 7 cells changed, 110,139 nets routed again, 0 markers after 61 minutes of passes, 0 pins over the limit after the round; every figure equal to slew_b_1; clk insertion 288.3 to 363.9 ps, skew 75.6 ps, port registers 37.2 ps"
final_a_7,9061957,final,7.2,0.0,0.3,,,,,"finish.tcl of 9061957 on slew_a_1 (run twice: the script was committed while make was in its ECOs, as in runs/signoff_4.rst): 8 skid clock gates and 19 cells of 3 late paths to SLVT, 2 slew drivers of 74 pins over 300 ps to SLVT, 25 pins left over the slew limit (net5493); hold swap slowed 3 cells, among them pc1's launch flop write_word[254] (SDFHx1 LVT to RVT); setup +7.2 ps (SS), hold +4.8 ps (SS) and +0.3 ps (FF) in the stage's own report; GDS with no path joined by KLayout; tests/tree_check.tcl: clk insertion 356.4 ps (missed), skew 60.6 ps, port registers 27.8 ps, SLVT 2.4% of 113,230 cells, utilization 50.8%"
final_b_4,9061957,final,6.8,0.0,2.5,,,,,"finish.tcl of 9061957 on slew_b_2 (run twice, as final_a_7): 10 skid clock gates and 63 cells of 13 late paths to SLVT, 1 slew driver, 0 pins over the slew limit; hold swap slowed 1 cell; setup +6.8 ps (SS), hold +11.7 ps (SS) and +2.5 ps (FF); tests/tree_check.tcl: clk insertion 364.0 ps (missed), skew 75.7 ps, port registers 31.6 ps, SLVT 2.6% of 111,279 cells, utilization 53.7%"
signoff_a_5,9061957,signoff,7.2,,0.3,,0,15645.0,,"make signoff on final_a_7 at 7 jobs beside signoff_b_3, 62 minutes: SIGNOFF FAIL, 23 passed; slack, lvs, drc and routing now pass and failed only on their stale pending rows (removed); electrical open: 25 pins at FF up to 351.7 ps on net5493; ir passes, clocks pass; power 173.6 mW, wire 722,982 um (runs/signoff_5.rst)"
signoff_b_3,9061957,signoff,6.8,,2.5,,0,15531.0,,"make signoff on final_b_4 at 7 jobs, 58 minutes: SIGNOFF FAIL, 24 passed; lvs, drc and routing now pass and failed only on their stale pending rows (removed); ir open: VSS 3.07% (21.5 mV) at pc1's east-edge check-bit macro; slack, electrical and clocks pass; power 173.8 mW, wire 739,930 um (runs/signoff_5.rst)"
slew_a_2,4f5353e,slew,-30.2,-80.9,-2.8,,0,15646.1,109320,"eco_slew.tcl of 4f5353e on copies of eco_a_7, outside build/, 7 threads: net5493 (87 loads) split over 4 BUFx10 drivers of 21, 22, 22 and 22 loads, repair_design put 4 buffers on 2 other nets; 111,593 nets routed again, 0 markers after 64 minutes of passes, 19.5 GB peak; 0 pins over the slew or capacitance limit after the round (33 in slew_a_1); clk insertion 302.0 to 355.6 ps, skew 53.6 ps; no final stage or sign-off run"
eco_b_8,6d9c6ac,eco,,,,,,,,"trial of eco.tcl of 6d9c6ac on a copy of route_b_5 outside build/: still in detailed route when its session ended; its results did not reach the next session's machine, so it has no figure"
place_a_9,5494127,place,2.8,0.0,10.6,,,13856.7,89264,"clean rebuild on a new machine by make route-a route-b at 7 threads each (all of build/ was gone): repeats place_a_8; the placement stages took 14 minutes"
place_b_8,5494127,place,3.2,0.0,9.2,,,13848.3,89276,"beside place_a_9: repeats place_b_7"
cts_a_8,5494127,cts,-21.7,-83.6,0.6,,,15371.9,105705,"509 delay buffers; clk insertion 336.2 to 390.5 ps, skew 54.3 ps, port registers within 21.5 ps; placement estimate"
cts_b_7,5494127,cts,-25.7,-192.0,-1.0,,,15256.8,104244,"repeats cts_b_6: 445 delay buffers; clk insertion 314.2 to 383.8 ps, skew 69.5 ps, port registers within 36.6 ps"
grt_a_9,5494127,global route,0.2,0.0,-2.1,0,,,,"slack as grt_a_8; second routes 900,710 um (grt_a_8: 900,757)"
grt_b_6,5494127,global route,0.1,0.0,-5.7,0,,,,"repeats grt_b_5: second routes 920,703 um"
route_a_9,5494127,detailed route,-25.2,-25.2,-14.6,0,0,15396.2,105957,"route.tcl on grt_a_9: 0 markers; detailed route 24 minutes on this machine (76 in route_a_8), 17.2 GB; extracted: clk insertion 303.6 to 359.5 ps, skew 55.9 ps, port registers 24.7 ps; setup -25.2 ps where route_a_8 read -3.4 ps on the same global routes"
route_b_6,5494127,detailed route,-30.6,-82.3,-8.2,0,0,15335.6,105249,"route.tcl on grt_b_6 beside route_a_9: 0 markers, detailed route 25 minutes, 16.8 GB; extracted: clk insertion 300.7 to 373.8 ps, skew 73.1 ps, port registers 36.8 ps (route_b_5: -32.1 ps, -84.9 ps, hold -8.3 ps)"
eco_a_8,35786d3,eco,-33.8,-97.1,-6.0,,0,15640.9,109244,"eco.tcl of 35786d3 on route_a_9, beside eco_b_9 at 7 threads each, 35 minutes: 37 slew and 0 capacitance violations on the routed wires; 11 wide nets at 280 ps or more split over 37 driver clones (net5493, 87 loads, 299.0 ps: 4 drivers; net5790, 115 loads, 338.2 ps: 8; 8 scan enable leaves); 16 M6 straps reaching 21.6 um on; 0 hold buffers by pin; 108,237 nets routed again, 0 markers; 0 pins over the slew or capacitance limit on its extracted wires; clk insertion 302.3 to 355.0 ps, skew 52.7 ps, port registers 22.4 ps"
eco_b_9,35786d3,eco,-43.3,-398.4,4.0,,0,15532.1,107899,"eco.tcl of 35786d3 on route_b_6: 11 slew violations on the routed wires; 11 wide nets split over 37 clones; 107,529 nets routed again, 0 markers; 2 pins over a limit on its extracted wires (one 2-load net); clk insertion 287.6 to 361.7 ps, skew 74.2 ps, port registers 37.5 ps"
slew_a_3,35786d3,slew,-33.8,-97.1,-6.0,,0,15640.9,109244,"eco_slew.tcl on eco_a_8: 0 pins over a limit, nothing to repair, the ECO's database copied (the copy kept the source's date, so the views' make ran the stage again; fixed in 6c9bd0e)"
slew_b_3,35786d3,slew,-39.6,-311.7,4.2,,0,15532.4,107903,"eco_slew.tcl on eco_b_9: repair_design on the 2-load net (4 cells), 110,179 nets routed again, 0 markers, 0 pins over a limit after the round; clk insertion 287.8 to 362.4 ps, skew 74.7 ps"
final_a_8,35786d3,final,5.8,0.0,0.5,,,,,"finish.tcl on slew_a_3: 9 clock gates and 40 path cells to SLVT, 3 cells slowed for hold; 0 pins over the slew limit; hold +3.7 ps (SS), +0.5 ps (FF)"
final_b_5,35786d3,final,6.8,0.0,2.1,,,,,"finish.tcl on slew_b_3: 10 clock gates and 76 path cells to SLVT, 2 cells slowed for hold; 0 pins over the slew limit; hold +11.9 ps (SS), +2.1 ps (FF)"
cts_a_9,0e92bc4,cts,-16.8,-51.2,1.7,,,15336.7,105243,"cts.tcl of 0e92bc4 (the tap drives the builder's first stage; both root buffers on the tap's net dropped) on place_a_9, by make in a second work tree beside the final stages of 35786d3: 476 delay buffers, balanced to 343.3 ps (360.9 in cts_a_8); clk insertion 323.6 to 370.4 ps (cts_a_8: 336.2 to 390.5), skew 46.8 ps, port registers 18.4 ps; placement estimate. A trial of the same change outside build/ gave the same figures"
cts_b_8,0e92bc4,cts,-27.4,-201.8,-0.2,,,15287.2,104675,"as cts_a_9 on place_b_8: 420 delay buffers, balanced to 332.4 ps (348.5); clk insertion 299.4 to 366.6 ps (cts_b_7: 314.2 to 383.8), skew 67.3 ps, port registers 35.1 ps"
grt_a_10,0e92bc4,global route,0.1,0.0,-2.4,0,,,,"on cts_a_9: second routes 897,102 um, no overflow"
grt_b_7,0e92bc4,global route,0.5,0.0,-23.9,0,,,,"on cts_b_8: second routes 928,246 um, no overflow; hold -23.9 ps at FF left to the ECO"
route_a_10,0e92bc4,detailed route,-21.8,-35.9,-14.7,0,0,15358.4,105460,"route.tcl on grt_a_10 beside route_b_7, 28 minutes, 17.4 GB: 0 markers; extracted: clk insertion 289.9 to 341.5 ps (route_a_9: 303.6 to 359.5), skew 51.6 ps, port registers 21.0 ps"
route_b_7,0e92bc4,detailed route,-9.5,-39.7,-25.2,0,0,15369.7,105722,"route.tcl on grt_b_7, 29 minutes, 17.0 GB: 0 markers; extracted: clk insertion 288.7 to 372.2 ps (route_b_6: 300.7 to 373.8), mean 319.4 ps (334.6), skew 83.5 ps, port registers 34.3 ps; the 18 sinks after 370 ps sit behind pc1's return gate, whose tree root took 54 ps (flow/probes/clock_path.tcl)"
eco_a_9,3741551,eco,-28.6,-53.8,-0.4,,0,15602.0,108730,"eco.tcl of 3741551 on route_a_10, beside eco_b_10, 47 minutes: no late gate (latest register 341.5 ps); 12 wide nets split over 40 clones; 0 hold buffers by pin; 107,740 nets routed again, 0 markers; 15 pins over a limit on its extracted wires; clk insertion 288.7 to 339.1 ps, skew 50.4 ps, port registers 19.6 ps (eco_a_8: 302.3 to 355.0 ps)"
eco_b_10,3741551,eco,-69.2,-387.2,-28.6,,0,15581.4,108568,"eco.tcl of 3741551 on route_b_7: 5 late clock gates with their drivers and tree roots strengthened; 9 wide nets split over 31 clones; 108,002 nets routed again, 0 markers; 0 pins over a limit; clk insertion 271.2 to 361.4 ps, skew 90.2 ps (plan 80 ps, missed), port registers 37.6 ps; hold -5.6 ps (SS), -28.6 ps (FF). pc1's return gate, moved 4.6 um by legalization, still ends at 361.4 ps while the strengthened skid gate's registers came to a mean of 298.4 ps (flow/probes/gate_spread.tcl on the ECO's database): the rule is reverted"
slew_b_4,3741551,slew,-69.2,-387.2,-28.6,,0,15581.4,108568,"eco_slew.tcl on eco_b_10: 0 pins over a limit, the ECO's database copied"
final_b_6,3741551,final,,,,,,,,"finish.tcl on slew_b_4: 8 clock gates and 61 path cells to SLVT; 389 cells slowed for hold, 14 kept for setup; the stage's own last report read -992.0 ps of setup at SS and hold -24.9 ps at FF (a report after the hold swaps, as in final_a_6, not read again in a new session); not carried on"
slew_a_4,3741551,slew,,,,,,,,"eco_slew.tcl on eco_a_9 (15 pins over a limit): stopped in its routing to free memory for the sign-off of the 35786d3 build; no figure"
signoff_a_6,35786d3,signoff,5.8,,0.5,,0,15640.9,109244,"make signoff SIGNOFF_RECORD=--record on final_a_8 at 7 jobs beside signoff_b_4 and make checks, 31 minutes: SIGNOFF PASS, 28 passed (6 N/A); setup +5.8 ps, hold +0.5 ps (func, FF); electrical 0 pins over (worst 293.1 ps at SS); ir VSS 2.62% (18.3 mV), VDD 2.25%; 0 DRC markers; power 173.6 mW; wire 722,526 um"
signoff_b_4,35786d3,signoff,6.8,,2.1,,0,15532.4,107903,"as signoff_a_6 on final_b_5, 30 minutes: SIGNOFF PASS, 28 passed (6 N/A); setup +6.8 ps, hold +2.1 ps; ir VSS 2.71% (18.9 mV), VDD 2.60%; 0 DRC markers; power 173.8 mW; wire 739,885 um"
eco_a_10,a9ab643,eco,-28.6,-53.8,-0.4,,0,15602.0,108730,"eco.tcl of a9ab643 (late-gate rule of 35786d3 again) on route_a_10 in the second work tree, beside eco_b_11, 45 minutes: no late gate, every figure equal to eco_a_9; clk insertion 288.7 to 339.1 ps, skew 50.4 ps; 15 pins over a limit, left to the slew stage"
eco_b_11,a9ab643,eco,-51.6,-285.9,-27.0,,0,15577.7,108531,"eco.tcl of a9ab643 on route_b_7: pc1's return gate (registers' mean 356.7 ps against 319.4 ps) and its clock driver strengthened; 9 wide nets split over 31 clones; 0 hold endpoints under 8 ps before routing; 108,002 nets routed again, 0 markers, 0 pins over a limit; clk insertion 275.4 to 345.1 ps, skew 69.7 ps, port registers 36.4 ps; hold -27.0 ps at FF after routing"
slew_b_5,a9ab643,slew,-51.6,-285.9,-27.0,,0,15577.7,108531,"eco_slew.tcl on eco_b_11: 0 pins over a limit, the ECO's database copied"
final_b_7,a9ab643,final,5.1,0.0,-22.0,,,,,"finish.tcl on slew_b_5: 9 clock gates and 52 path cells to SLVT, 409 cells slowed for hold (7 kept for setup), 0 pins over the slew limit; its own last report read -1000.6 ps of setup; read again in a new session on the slew stage's SPEF: setup +5.1 ps (SS), hold +4.2 ps (SS) and -22.0 ps (FF) at pc1's write_stage[0].stage_data D pins; tests/tree_check.tcl: clk insertion 275.4 to 345.1 ps (PASS, plan 350 ps), skew 69.7 ps, port registers 38.4 ps, SLVT 2.6% of 111,944 cells; not signed off (hold)"
slew_a_5,a9ab643,slew,-22.5,-42.2,-0.8,,0,15603.9,108737,"eco_slew.tcl on eco_a_10: 15 pins over a limit; net5524 (69 loads) split over 4 drivers (3 clones), 7 cells changed, 111,010 nets routed again, 0 markers, 0 pins over after the round; clk insertion 288.6 to 339.6 ps, skew 50.9 ps"
final_a_9,a9ab643,final,5.0,0.0,1.8,,,,,"finish.tcl on slew_a_5: 6 clock gates and 54 path cells to SLVT, 1 slew driver, 4 cells slowed for hold; 0 pins over the slew limit; hold +2.5 ps (SS), +1.8 ps (FF); tests/tree_check.tcl: clk insertion 282.3 to 339.6 ps (PASS), skew 57.3 ps, port registers 18.5 ps, SLVT 2.5% of 112,650 cells"
signoff_a_7,a9ab643,signoff,5.0,,1.7,,0,15603.9,108737,"signoff run signoff/penticton_ecc.toml -j 12 by hand on final_a_9 in the second work tree (not make signoff; lock N/A there, no lock beside that tree), 25 minutes: SIGNOFF PASS, 28 passed; setup +5.0 ps, hold +1.7 ps; worst slew 283.1 ps; ir VSS 2.62%, VDD 2.25%; clock latency 312.3 ps mean, skew 51.4 ps; 0 DRC markers; power 173.3 mW; wire 717,912 um"
slew_a_6,aac946b,slew,-27.5,-52.7,4.0,,0,15604.2,108742,"eco_slew.tcl of aac946b on eco_a_10 in make signoff (build seeded with the second work tree's stages): 15 pins over a limit, 5 endpoints under 5 ps of hold at FF; net5524 split over 4 drivers, 4 slew buffers, 5 hold buffers from the resizer; 111,010 nets routed again, 0 markers, 0 pins over after; clk insertion 288.3 to 339.8 ps, skew 51.5 ps, port registers 19.7 ps"
slew_b_6,aac946b,slew,-314.7,-3101.6,-0.5,,0,15637.0,109345,"eco_slew.tcl of aac946b on eco_b_11: 480 endpoints under 5 ps of hold at FF; 620 hold buffers from the resizer, some at the fab_wr_data_pc1 ports driving the long wires to pc1's first write stage; 814 cells changed, 109,998 nets routed again, 0 markers; after: 10 pins over a limit, setup -314.7 ps at fab_wr_data_pc1[59] (SS); clk insertion 275.7 to 347.9 ps, skew 72.2 ps"
final_a_10,aac946b,final,9.8,0.0,2.4,,,,,"finish.tcl on slew_a_6: 4 clock gates and 60 path cells to SLVT, 5 cells slowed for hold, 0 pins over the slew limit; hold +2.8 ps (SS), +2.4 ps (FF); tests/tree_check.tcl: clk insertion 285.2 to 339.8 ps (PASS), skew 54.6 ps, port registers 20.9 ps, SLVT 2.5% of 112,655 cells"
final_b_8,aac946b,final,,,,,,,,"finish.tcl on slew_b_6: 9 clock gates and 310 path cells to SLVT, 12 cells slowed for hold, 10 pins over the slew limit; tests/tree_check.tcl: clk insertion 275.7 to 348.0 ps (PASS), skew 72.3 ps, port registers 37.2 ps, SLVT 2.8% of 112,758 cells"
signoff_a_8,aac946b,signoff,9.8,,1.9,,0,15604.2,108742,"make signoff SIGNOFF_RECORD=--record on final_a_10 at 7 jobs beside signoff_b_5 and make checks, 33 minutes: SIGNOFF PASS, 28 passed; setup +9.8 ps (SS), hold +1.9 ps (TT), +2.4 ps (FF); worst slew 287.7 ps; ir VSS 2.62% (18.3 mV), VDD 2.25%; clock latency 313.0 ps, skew 48.6 ps, port skew 22.3 ps, clock slew 41.8 ps; power 173.3 mW; wire 718,072 um"
signoff_b_5,aac946b,signoff,-82.2,,-3.0,,0,15637.0,109345,"as signoff_a_8 on final_b_8: SIGNOFF FAIL, 25 passed; slack (setup -82.2 ps at SS on 10 endpoints from fab_wr_data_pc1, hold -3.0 ps at FF), electrical (10 pins over, worst 420 ps at SS), clocks (slew 60.7 ps at TT at pc0 fab_rd_tag[5], limit 60 ps); ir VSS 2.71%; power 174.7 mW; wire 767,469 um; make checks passed on both revisions"
slew_a_7,64dc810,slew,-27.2,-50.0,2.0,,0,15604.2,108742,"eco_slew.tcl of 64dc810 on eco_a_10: 15 pins over a limit, 5 endpoints under 5 ps of hold at FF, 0 clock sinks over 56 ps; net5524 split over 4 drivers; 5 hold buffers at the endpoints in one round; 111,010 nets routed again, 0 markers, 0 pins over after; clk insertion 288.4 to 339.2 ps, skew 50.7 ps, port registers 19.7 ps"
slew_b_7,64dc810,slew,-56.6,-306.5,3.7,,0,15640.3,109389,"eco_slew.tcl of 64dc810 on eco_b_11: 480 endpoints under 5 ps of hold at FF, 1 clock sink over 56 ps (pc0 fab_rd_tag[5], 64.7 ps) given a leaf buffer; 857 hold buffers at the endpoints in three rounds (481, 307, 69 endpoints); 110,811 nets routed again, 0 markers; after: 0 pins over a limit, 0 clock sinks over 56 ps, hold +3.7 ps (FF); clk insertion 275.8 to 345.3 ps, skew 69.5 ps, port registers 32.9 ps"
final_a_11,64dc810,final,8.3,0.0,2.0,,,,,"finish.tcl on slew_a_7: 4 clock gates and 47 path cells to SLVT, 4 cells slowed for hold, 0 pins over the slew limit; hold +3.3 ps (SS), +2.0 ps (FF); tests/tree_check.tcl: clk insertion 285.3 to 339.2 ps (PASS), skew 53.9 ps, port registers 20.8 ps, SLVT 2.4% of 112,655 cells"
final_b_9,64dc810,final,5.1,0.0,-0.1,,,,,"finish.tcl on slew_b_7: 9 clock gates and 65 path cells to SLVT, 3 cells slowed for hold and 1 kept (a scan flop whose SI pin had 8.3 ps of hold, under the 10 ps guard), 0 pins over the slew limit; hold +4.5 ps (SS), -0.1 ps (FF) at pc1 return_beat[214]/SI; tests/tree_check.tcl: clk insertion 275.8 to 345.0 ps (PASS), skew 69.1 ps, port registers 34.6 ps, SLVT 2.5% of 112,802 cells"
signoff_a_9,64dc810,signoff,8.3,,2.0,,0,15604.2,108742,"make signoff SIGNOFF_RECORD=--record on final_a_11 at 7 jobs beside signoff_b_6 and make checks, 28 minutes: SIGNOFF PASS, 28 passed; setup +8.3 ps (SS), hold +2.0 ps; worst slew 287.1 ps; ir VSS 2.62% (18.3 mV), VDD 2.25%; clock latency 313.0 ps, skew 48.5 ps, port skew 20.8 ps, clock slew 41.0 ps; power 173.3 mW; wire 718,003 um; make checks passed on both revisions"
signoff_b_6,64dc810,signoff,-8.1,,-0.1,,0,15640.3,109389,"as signoff_a_9 on final_b_9: SIGNOFF FAIL on slack alone, 27 passed; setup -8.1 ps at SS at pc1's skid gate 3 and 1 enables from fab_rd_ready_pc1 (2 endpoints, 15.8 ps in all), where the flow read +10.8 ps (its port budget reference picked before the wires were read); hold -0.1 ps at FF at pc1 return_beat[214]/SI in both modes; electrical passes, worst slew 313.0 ps; clocks passes, clock slew 26.8 ps (60.7 ps in signoff_b_5), port skew 34.6 ps; ir VSS 2.71%, VDD 2.60%; power 174.5 mW; wire 756,416 um"
eco_a_11,115f78a,eco,-28.2,-54.4,-2.0,,0,15602.3,108735,"eco.tcl of 115f78a on route_a_10 (the wires read before the constraints) in make signoff: 3,232 hold buffers from the resizer; 40 driver clones for wide nets; 3,277 cells changed, 107,740 nets routed again, 0 markers; 1 pin over a limit after; clk insertion 288.1 to 338.9 ps, skew 50.8 ps, port registers 21.3 ps"
eco_b_12,115f78a,eco,-18.8,-106.9,-21.4,,0,15568.6,108407,"eco.tcl of 115f78a on route_b_7: pc1's return gate strengthened; 2,641 hold buffers from the resizer (2,765 in eco_b_11); 31 driver clones; 2,701 cells changed, 108,002 nets routed again, 0 markers, 0 pins over; clk insertion 276.6 to 345.8 ps, skew 69.2 ps, port registers 36.1 ps; hold -21.4 ps at FF after routing"
slew_a_8,115f78a,slew,-27.7,-52.3,3.2,,0,15604.3,108747,"eco_slew.tcl on eco_a_11: 1 pin over a limit, 6 hold endpoints under 5 ps, 0 slow clock sinks; net5524 split; 6 hold buffers at the endpoints; 111,015 nets routed again, 0 markers; after: 0 pins over, 0 hold endpoints under 0 ps; clk insertion 288.9 to 339.4 ps, skew 50.5 ps"
slew_b_8,115f78a,slew,-22.4,-118.5,3.6,,0,15599.1,108824,"eco_slew.tcl on eco_b_12: 296 hold endpoints under 5 ps (480 in slew_b_7), 1 slow clock sink (pc0 fab_rd_tag[5]) given a leaf buffer; 416 hold buffers at the endpoints in three rounds; 110,687 nets routed again, 0 markers; after: 0 pins over, 0 clock sinks over 56 ps; clk insertion 277.1 to 345.1 ps, skew 67.9 ps, port registers 31.1 ps"
final_a_12,115f78a,final,5.0,0.0,2.2,,,,,"finish.tcl of 802206d/115f78a on slew_a_8: 4 clock gates and 43 path cells to SLVT, 4 cells slowed for hold, 0 kept; hold +3.8 ps (SS), +2.2 ps (FF); tests/tree_check.tcl: clk insertion 285.3 to 339.4 ps (PASS), skew 54.0 ps, port registers 21.7 ps, SLVT 2.4% of 112,660 cells, utilization 50.7%"
final_b_10,115f78a,final,5.8,0.0,2.0,,,,,"finish.tcl on slew_b_8: 8 clock gates and 19 path cells to SLVT, 17 cells slowed for hold, 0 kept; hold +3.0 ps (SS), +2.0 ps (FF); tests/tree_check.tcl: clk insertion 277.1 to 343.7 ps (PASS), skew 66.5 ps, port registers 29.3 ps, SLVT 2.5% of 112,237 cells, utilization 54.0%"
signoff_a_10,115f78a,signoff,5.0,,2.2,,0,15604.3,108747,"make signoff SIGNOFF_RECORD=--record on final_a_12 at 7 jobs beside signoff_b_7 and make checks, 27 minutes: SIGNOFF PASS, 28 passed; setup +5.0 ps (SS), hold +2.9 ps (TT), +2.2 ps (FF); worst slew 291.5 ps; ir VSS 2.62% (18.3 mV), VDD 2.25%; clock latency 313.0 ps, skew 49.4 ps, port skew 21.9 ps, clock slew 41.1 ps; power 173.3 mW; wire 718,008 um; make checks passed on both revisions"
signoff_b_7,115f78a,signoff,5.8,,1.4,,0,15599.1,108824,"as signoff_a_10 on final_b_10, 27 minutes: SIGNOFF PASS, 28 passed; setup +5.8 ps (SS), hold +1.4 ps (TT), +2.0 ps (FF); worst slew 308.6 ps; ir VSS 2.71% (18.9 mV), VDD 2.60%; clock latency 306.5 ps, skew 70.7 ps, port skew 30.3 ps, clock slew 27.5 ps; power 174.1 mW; wire 749,207 um"
synth_5,400e866,synth,,,,,,12088.5,87074,"make signoff from an empty build folder (scripts of 400e866, the head's stage scripts): the same netlist as synth_4 apart from the source paths in its attributes"
place_a_10,400e866,place,2.8,0.0,10.6,,,13856.7,89264,"in make signoff beside place_b_9 at 7 threads: repeats place_a_9; starting utilization 43.9%, placed 44.7%"
place_b_9,400e866,place,3.2,0.0,9.2,,,13848.3,89276,"beside place_a_10: repeats place_b_8; starting utilization 46.8%, placed 47.6%"
cts_a_10,400e866,cts,-16.8,-51.2,1.7,,,15336.7,105243,"476 delay buffers, 12,999 hold buffers; after repair repeats cts_a_9; tree before repair: clk insertion 324.3 to 373.0 ps, skew 48.7 ps, port registers 20.4 ps"
cts_b_9,400e866,cts,-27.4,-201.8,-0.2,,,15287.2,104675,"420 delay buffers, 12,465 hold buffers; after repair repeats cts_b_8; tree before repair: clk insertion 300.8 to 367.3 ps, skew 66.5 ps, port registers 35.8 ps"
grt_a_11,400e866,global route,0.3,0.0,-5.2,0,,,,"on cts_a_10: second routes 897,077 um (grt_a_10: 897,102), no overflow; setup +0.3 ps against +0.1 ps in grt_a_10"
grt_b_8,400e866,global route,0.5,0.0,-23.9,0,,,,"on cts_b_9: repeats grt_b_7, second routes 928,246 um, no overflow"
route_a_11,400e866,detailed route,-6.9,-7.0,-13.6,0,0,15358.8,105465,"route.tcl on grt_a_11: 0 markers; extracted: clk insertion 291.8 to 340.2 ps, skew 48.4 ps, port registers 19.9 ps; setup -6.9 ps against -21.8 ps in route_a_10"
route_b_8,400e866,detailed route,-7.4,-32.8,-24.9,0,0,15369.7,105722,"route.tcl on grt_b_8: 0 markers; extracted: clk insertion 288.2 to 371.6 ps, skew 83.5 ps, port registers 35.1 ps; setup -7.4 ps against -9.5 ps in route_b_7"
eco_a_12,400e866,eco,-22.7,-45.1,-2.1,,0,15601.2,108716,"eco.tcl on route_a_11: 3,205 hold buffers from the resizer; 43 driver clones; 3,253 cells changed, 107,745 nets routed again, 0 markers; 0 pins over a limit after; clk insertion 288.4 to 339.2 ps, skew 50.8 ps, port registers 19.2 ps"
eco_b_13,400e866,eco,-16.5,-84.6,-22.1,,0,15571.5,108450,"eco.tcl on route_b_8: pc1's return gate strengthened; 2,684 hold buffers from the resizer; 31 driver clones; 2,743 cells changed, 108,002 nets routed again, 0 markers; 25 pins over a limit after (eco_b_12: 0); clk insertion 275.9 to 346.3 ps, skew 70.4 ps, port registers 33.7 ps"
slew_a_9,400e866,slew,-18.6,-39.6,5.0,,0,15601.8,108725,"eco_slew.tcl on eco_a_12: 0 pins over, 9 hold endpoints under 5 ps, 0 slow clock sinks; 9 hold buffers at the endpoints in one round; 110,996 nets routed again, 0 markers; after: 0 pins over, 0 hold endpoints under 0 ps; clk insertion 289.6 to 338.9 ps, skew 49.4 ps"
slew_b_9,400e866,slew,-14.6,-64.4,1.8,,0,15607.4,108928,"eco_slew.tcl on eco_b_13: 25 pins over (scan_enable_leaf_182_net split over 4 drivers), 333 hold endpoints under 5 ps, 1 slow clock sink (pc0 fab_rd_tag[5]) given a leaf buffer; 470 hold buffers at the endpoints in four rounds (334, 122, 14, 0); 110,730 nets routed again, 0 markers; after: 0 pins over, 0 clock sinks over 56 ps; clk insertion 276.1 to 346.7 ps, skew 70.6 ps, port registers 32.7 ps"
final_a_13,400e866,final,5.2,0.0,2.3,,,,,"finish.tcl on slew_a_9: 4 clock gates and 56 path cells to SLVT, 7 cells slowed for hold, 0 kept; hold +2.5 ps (SS), +2.3 ps (FF); tests/tree_check.tcl: clk insertion 287.3 to 338.9 ps (PASS), skew 51.6 ps, port registers 21.0 ps, SLVT 2.5% of 112,638 cells, utilization 50.7%"
final_b_11,400e866,final,5.3,0.0,2.2,,,,,"finish.tcl on slew_b_9: 8 clock gates and 52 path cells to SLVT, 9 cells slowed for hold, 0 kept; hold +4.8 ps (SS), +2.2 ps (FF); tests/tree_check.tcl: clk insertion 276.1 to 344.7 ps (PASS), skew 68.6 ps, port registers 30.9 ps, SLVT 2.5% of 112,341 cells, utilization 54.0%"
views_a_3,400e866,views,,,,,,,,"views.tcl of 400e866 (the wires before the constraints) on final_a_13: LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF, one session a corner"
views_b_2,400e866,views,,,,,,,,"as views_a_3 on final_b_11"
signoff_a_11,400e866,signoff,5.2,,1.6,,0,15601.8,108725,"make signoff SIGNOFF_RECORD=--record from an empty build folder, 3 hours 6 minutes in all; signoff run at 7 jobs beside signoff_b_8 and make checks, 25 minutes: SIGNOFF PASS, 28 passed; setup +5.2 ps (SS), hold +1.6 ps (TT), +2.3 ps (FF), +2.5 ps (SS); worst slew 296.8 ps (FF); ir VSS 2.62% (18.3 mV), VDD 2.25%; clock latency 312.9 ps, skew 46.6 ps, port skew 21.4 ps, clock slew 30.9 ps; power 173.3 mW; wire 717,934 um; make checks passed on both revisions"
signoff_b_8,400e866,signoff,5.3,,2.2,,0,15607.4,108928,"as signoff_a_11 on final_b_11, 25 minutes: SIGNOFF PASS, 28 passed; setup +5.3 ps (SS), hold +2.2 ps (FF), +4.3 ps (TT), +4.8 ps (SS); worst slew 293.7 ps (SS); ir VSS 2.71% (18.9 mV), VDD 2.60%; clock latency 307.0 ps, skew 72.1 ps, port skew 30.9 ps, clock slew 28.1 ps; power 174.1 mW; wire 749,371 um"
