run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
cluster_place_01,2026-12-23,prf_cluster,place func,-128.6,-125417,-6.9,,,,bc8535e,chain budgets held OCV uncertainty and setup inside 150 ps; repair took xp cells
cluster_place_02,2026-12-23,prf_cluster,place func,-68.8,-7538,-7.0,,,6058,a804884,raw-delay chain budgets; layout dont-use as synthesis; repair closes reachable ends
cluster_test_01,2026-12-23,prf_cluster,place shift,-2850.8,-11184,-34.3,,,6058,a804884,flush to res_valid through 8750 ps in and 4030 ps out
cluster_test_02,2026-12-23,prf_cluster,place shift,-8.5,-161,-34.3,,,6058,8f8cb04,test budgets from the tester strobe and the stagger
top_place_01,2026-12-23,hunza_prf,place func,-19.4,-19,-9.6,,,103346,0ccae0f,mbist_done AND across the die over a 555 ps budget
top_place_02,2026-12-23,hunza_prf,place func,30.5,0,-9.0,,,102660,7e25b04,BIST status 400 ps at the top and 850 ps at the partition
cluster_vt_01,2026-12-23,prf_cluster,place func,-69.5,-7556,-7.0,,,6058,9911ebc,SLVT 38.5% to 30.9% of placed cells by threshold recovery
top_place_03,2026-12-23,hunza_prf,place func,-141.5,-757,-6.4,,,103336,9911ebc,partition view gave rst_n the test bypass as a 1040 ps setup arc
cluster_rtl0ce_func,2026-12-23,prf_cluster,place func,-69.5,-7556,-7.0,,,6058,ef2b3c7,RTL 0ce27fe; chain input to gather registers and address chain drive
top_rtl0ce_func,2026-12-23,hunza_prf,place func,-12.4,-45,-11.1,,,103336,ef2b3c7,RTL 0ce27fe; free vector allocate-and-clear loop
cluster_final_func,2026-12-23,prf_cluster,place func,-26.7,-2048,-7.0,,,6301,3baeab1,RTL bdc6a6a; chain input to gather registers and address chain drive
cluster_final_shift,2026-12-23,prf_cluster,place shift,-12.0,-989,-33.4,,,6301,3baeab1,chain outputs and feedthroughs; hold before the clock tree
cluster_final_capture,2026-12-23,prf_cluster,place capture,-12.0,-989,-33.4,,,6301,3baeab1,as shift
cluster_final_bist,2026-12-23,prf_cluster,place bist,-26.7,-2048,-7.0,,,6301,3baeab1,as func
top_final_func,2026-12-23,hunza_prf,place func,-6.0,-14,-10.3,,,105956,3baeab1,free vector to lean register; partitions by their slow views
top_final_shift,2026-12-23,hunza_prf,place shift,807.5,0,-10.3,,,105956,3baeab1,
top_final_capture,2026-12-23,hunza_prf,place capture,807.5,0,-10.3,,,105956,3baeab1,
top_final_bist,2026-12-23,hunza_prf,place bist,-6.0,-14,-10.3,,,105956,3baeab1,as func
cluster_cts_01,2026-12-24,prf_cluster,cts func,-302.5,-670196,1.1,,,,8c96ce4,macro clock pins shared leaves: macros 150 ps late; feedthrough counted the reference latency
cluster_cts_02,2026-12-24,prf_cluster,cts func,-48.2,-20559,-13.9,,,,28b902a,feedthrough on chain_clk; a sibling buffer per macro: skew 15.9 ps
cluster_groute_01,2026-12-24,prf_cluster,groute func,,,,48643,,,8c96ce4,1150 chain wires over macro rows and 0.62 density: 39% of the die over capacity
cluster_groute_04,2026-12-24,prf_cluster,groute func,-76.1,-65423,7.6,0,,,1d354bb,800 chain wires over rows; bands half full; routability driven at 0.35
cluster_route_01,2026-12-24,prf_cluster,route func,-109.0,-45495,-10.7,0,0,6616,4fd61ee,first routed partition; chain paths miss their row budgets; no repair after routing
cluster_route_02,2026-12-24,prf_cluster,route func,-64.3,-45185,-7.3,0,0,6616,cc391c7,repair after routing; SLVT tree in clusters of 30; FF hold on flush to res_valid
cluster_signoff_01,2026-12-24,prf_cluster,signoff,-90.9,-18762,-12.6,0,0,6616,e004436,first whole sign-off; chain budgets; IR 12.4% with the kit's macro view and 2.18% at 1.0 mW a macro
cluster_signoff_02,2026-12-24,prf_cluster,signoff slack,-67.4,-15851,1.3,0,0,6616,cc391c7,second route: func hold met at every corner; bist -120.1 to u_mbist.fail_q; shift removal -71.6
cluster_ir_shift_01,2026-12-24,prf_cluster,signoff ir shift,,,,0,0,6616,1a83ef6,shift variant: 6.14 mW and 0.50% drop against 0.4%
cluster_relative_synth,2026-12-24,prf_cluster,synth,-142.6,-3276,,,,5313,9d8dd94,chain fields from the partition: 12285 cells; chain ends 97 to 150 ps; worst is the write slot index before repair
cluster_relative_floorplan,2026-12-24,prf_cluster,floorplan,,,,,,5389,2ef164a,chain pins in pair order; 800 at macro-row heights; 59.18 x 198.18 um
top_route_01,2026-12-24,hunza_prf,route,,,,1,10234,,e408d1e,ports beside the partitions' pins and the M5 obstruction over them: violations at the south edges
top_route_02,2026-12-24,hunza_prf,route,,,,1,9370,,e408d1e,working tree: partitions on a 10.8 um grid: ports under the pins; violations at the same pins
top_route_03,2026-12-24,hunza_prf,route,45.7,0,29.7,0,0,,3030545,M5 obstruction above the pins; FF hold +2.5 ps
top_signoff_01,2026-12-24,hunza_prf,signoff,55.4,0,-230.2,0,0,,e51bbfe,scan-mode input hold and removal; crossings of rst_n; port buffers; drop 1.50% without partition power
cluster_grid_01,2026-12-24,prf_cluster,signoff ir,,,,0,0,,4c7edfb,old RTL; M6 over the macros as pins: 2.17%
cluster_grid_02,2026-12-24,prf_cluster,signoff ir,-86.6,-70805,14.0,0,0,,4c7edfb,old RTL; macro M5 every 1.08 um and core M6 across macro rows: 0.57%
cluster_freeze_synth,2026-12-24,prf_cluster,synth,,,,,,5395,4012a28,frozen RTL: 12328 cells in 1649.2 um2 with 3745.3 um2 of macros; 59.18 x 198.18 um at 46.0%
cluster_freeze_route,2026-12-24,prf_cluster,route,-59.4,-25665,7.6,1,0,6154,4012a28,global route -72.2 ps; own address registers to chain pair 0 at the far edge; FF hold +1.8 ps
cluster_ir_shift_02,2026-12-24,prf_cluster,signoff ir shift,,,,1,0,6154,607e6bc,frozen RTL; macro M5 grid: 5.79 mW and 0.051% drop against 0.4%
cluster_signoff_03,2026-12-24,prf_cluster,signoff,-55.4,-4968,0.3,1,0,6154,607e6bc,make signoff: slack (chain ends) and port buffers open; drop 0.392% func and 0.051% shift; crossings and exceptions pass
top_signoff_02,2026-12-24,hunza_prf,signoff,74.6,0,-262.6,0,0,6385,607e6bc,make signoff: shift and capture hold at partition scan inputs; 840 unconstrained chain inputs; drop 1.02% VDD 1.93% VSS
top_ir_shift_02,2026-12-24,hunza_prf,signoff ir shift,,,,0,0,6385,607e6bc,48.8 mW with partitions at 5.79 mW; 0.22% drop
flat_02,2026-12-24,hunza_prf,flat timing,-245.3,-10533,-490.5,,,,607e6bc,data chain -47.3 ps at SS; shift hold -490.5 ps; func FF passes
layout_eco_01,2026-12-24,hunza_prf,eco shift,,,46.5,,,,d638d4c,trial: test-clock trees and routed test-mode ECO; shift hold -109.2 ps before the ECO; functional repair after set_mode func untimed (new mode without scene)
layout_eco_02,2026-12-24,hunza_prf,final,6.8,0,35.7,,,,d638d4c,trial: ECO split into 9_eco and 10_finish; shift hold -111.9 ps before the ECO and +35.8 ps after
layout_eco_02p,2026-12-24,prf_cluster,final,-59.9,-17703,11.6,,0,,d638d4c,trial: east address register to its chain pair at the far corner; shift hold -10.8 to +8.2 ps by the ECO
layout_eco_03,2026-12-24,prf_cluster,cts,-36.7,-9852,8.5,,,,caa0f70,trial not committed: clock_tree_synthesis -useful_skew 50 changed nothing
layout_eco_04,2026-12-24,prf_cluster,route,-59.9,-17912,11.6,,0,,caa0f70,trial not committed: repair_clock_tree -useful_skew 50 round undone (setup -82.2 ps)
layout_eco_05,2026-12-24,prf_cluster,groute,-90.6,-56547,14.5,,,,caa0f70,trial not committed: a buffer at every port; stopped at detailed routing
layout_eco_06,2026-12-24,prf_cluster,final,-47.0,-22572,15.6,,0,,ef7f3c9,trial: address registers at their pins and every end repaired; with the 20 ps chain minimum delay that the sdc check refused
layout_eco_07,2026-12-24,prf_cluster,final,-44.3,-20601,6.2,,0,,c44ea0d,build: address registers at their pins; chain minimum delays 0 as the limits hold
layout_eco_07t,2026-12-24,hunza_prf,final,12.4,0,39.0,,0,,c44ea0d,build: test-clock trees and routed ECO; shift hold -71.8 ps before the ECO and +39.2 ps after; route gate 80 ps
layout_check_01,2026-12-24,hunza_prf,signoff timing,,,-0.95,,,,c44ea0d,timing group only, stopped at 30 min: slack OPEN (2 FF hold ends in shift and capture), electrical parasitics corners pass
layout_check_02,2026-12-24,prf_cluster,signoff timing,-38.5,,-9.8,,,,c44ea0d,timing group: setup -38.5 ps at SS; hold FF -8.5 ps func and -9.8 ps shift at the gather; slew 408 ps on the clock mux A2; port buffers open
layout_check_03,2026-12-24,hunza_prf,signoff timing,8.0,0,9.9,,,,d6a4ce5,timing group: every slack item passes in every mode and corner; electrical passes
flat_03,2026-12-24,hunza_prf,flat timing,-238.7,-24404,-18.9,,,,472975b,layout d6a4ce5; worst is each partition's last scan flop to scan_out in func and bist (views without wires); data chain -58.8 ps at SS; shift hold +0.7 ps at SS and -18.9 ps at FF on ren_* outputs
flat_03_view,2026-12-24,hunza_prf,timing view trial,-316.2,,-91.0,,,,472975b,trial not committed: partition views with their extraction read back; the top's own timing reads -316.2 ps on scan_out[23] at SS (+172.6 ps with the committed view) and shift hold -91.0 ps at FF
read_cycle_01,2026-12-24,prf_cluster,global route func,-25.7,-4976,6.1,0,,6116,2b87339,five-cycle read RTL with the four-cycle chain budgets; gather capture -27 ps (102 ends) read data launch -24 ps (460) address feedthrough -21 ps (156) read address capture -19 ps (33) pair 3 capture -16 ps (21)
read_cycle_02,2026-12-24,prf_cluster,global route func,-6.9,-36,16.1,0,,,dae277e,chain budgets derived again (address 150/90/100/170 ps; data 190/150/100/190 ps); 5 ends under 0; no port buffers yet
grid_margin_01p,2026-12-24,prf_cluster,ir estimate func,,,,,,,4ecfc77,routed layout with its grid rebuilt: VDD 0.42% to 0.30% and VSS 0.29% at 25.08 mW; core straps 0.27 um from the macros
grid_margin_01g,2026-12-24,prf_cluster,groute func,-41.5,-24577,3.8,0,,,4ecfc77,new grid from the floorplan: 6325 tracks over 115% against 5795; M5 every 1.8 um gave 10454 and -78.8 ps; every 1.35 um overflowed on M4
grid_margin_01s,2026-12-24,prf_cluster,signoff ir func,,,,,,,4ecfc77,power and ir groups on the routed layout with the new grid: 24.65 mW; VDD 0.315% and VSS 0.318% at clkbuf_0__03292_
grid_margin_01ss,2026-12-24,prf_cluster,signoff ir shift,,,,,,,4ecfc77,shift variant: 5.70 mW; VDD 0.054% and VSS 0.040%
grid_margin_01t,2026-12-24,hunza_prf,ir estimate func,,,,,,,e720ef3,centred bumps and M8 and M9 mesh of 2.0 um every 10 um: VSS 1.93% to 1.02% and VDD 1.01% to 0.80% at 215.9 mW
grid_margin_01te,2026-12-24,hunza_prf,ir estimate shift,,,,,,,e720ef3,shift at 48.9 mW: VSS 0.45% to 0.19% and VDD 0.22% to 0.15%
grid_margin_01ts,2026-12-24,hunza_prf,signoff ir shift,,,,,,,e720ef3,power and ir groups on the routed layout with the new grid and bumps: 48.93 mW; VDD 0.154% and VSS 0.183%; the functional run counted the partitions at 0 mW and confirms nothing
flow_ports_01a,2026-12-24,prf_cluster,groute,-77.9,-86992,-3.2,1,,,553d33d,trial: BUFx6f at input and BUFx4f at output pins fixed there; stopped in detailed route
flow_ports_01b,2026-12-24,prf_cluster,groute,,,,544,,,553d33d,trial: inverting gates at ports and data-chain gates midway; placed -19.2 ps; global route failed on congestion
flow_ports_01c,2026-12-24,prf_cluster,groute,-86.2,-61062,-1.8,1,,,553d33d,trial: inverting gates at ports and cells at the pins crowding macro corners; detailed route stopped at 43 violations
flow_ports_01d,2026-12-24,prf_cluster,groute,-92.7,-63983,1.3,3,,,553d33d,trial: port cells placed before global placement
flow_ports_01,2026-12-24,prf_cluster,final,-52.9,-35424,8.8,1,0,6691,6fd2423,build: a cell on every switching port; mode nets repaired; constraints after the wires; FF setup -2.2 ps on a data hop; groute -39.8 ps
flow_check_01,2026-12-24,prf_cluster,signoff timing,-53.0,,6.1,,,,6fd2423,timing group sessions without the verdict: hold met in every mode and corner; chain hop -45.4 ps shift SS; slew 290 ps at most
levels_01_view,2026-12-24,prf_cluster,timing view,,,,,,,6e0f8f9,views with the extraction read back: clk to scan_out[2] 624.3 ps against 626.8 ps in the partition's own timing at SS; latest register clock 281.1 against 276.2 ps (old view 173.9)
levels_01_top,2026-12-24,hunza_prf,finish func,-134.7,-15434.5,12.0,2,0,,fcde824,top built on the new views and split budgets: res_data[506] -134.7 ps at SS with 356 ps in the top; scan_in -85.0 ps through 16 hold buffers; 518 max slew pins
levels_01,2026-12-24,hunza_prf,flat timing,-153.6,-28956,-193.1,,,,fcde824,func SS -153.6 ps on res_data (flat_03 -238.7 on scan_out); data chain -15.2 ps; port skew 37.7 ps passes; shift hold -193.1 ps at SS on ren_* with test-clock trees at 422.8 ps skew
levels_01_signoff,2026-12-24,hunza_prf,signoff timing,-85.0,,,,,,fcde824,timing group on the new views: output setup -85.0 ps on res_data[506] and setup -74.7 ps on scan_in[21] at SS in func and bist; every hold item passes; slew fails on 494 pins at SS (scan_out[2] 666 ps)
flow_check_01,2026-12-24,prf_cluster,signoff timing,-53.0,,6.1,,,,6fd2423,timing group: port_buffers slew and hold pass (their pending rows to remove); setup -53.0 ps SS; chain hop -45.4 ps SS and -2.5 ps FF
closure_03_base,2026-12-24,hunza_prf,groute,-36.2,-260.9,8.3,8,,,3a75360,clean make signoff: one 30 x 20 um spot of the top region 92 to 100% full after repair; detailed route at 74 violations after 46 min; stopped
closure_03a,2026-12-24,prf_cluster,finish,0.3,0,7.9,,,,94d70d7,trial: threshold recovery after the routed repairs without clock cells and registers; SLVT 37.9% to 28.7% (3585 swaps)
closure_03b,2026-12-24,hunza_prf,route,6.3,0,11.2,0,21,,00314a6,trial: repaired netlist spread again; fullest bin 100% to 61%; global route without overflow; detailed route 80 s with 21 M7 end-of-line violations on VDD and VSS only
closure_03c,2026-12-24,hunza_prf,finish,-310.8,-1765.6,12.9,0,21,,00314a6,trial: test-mode ECO padded scan_in of groups 1 to 3 against the clock's port edge (-303.8 ps before it); functional setup then missed on scan_in[22]
closure_03d,2026-12-24,hunza_prf,finish,3.6,0,11.4,0,21,,6eb8d34,trial: groups 1 to 3 counted from their first partition's test_clk pin; shift hold +11.5 ps at FF before the ECO
release_1_0_cluster,2026-12-25,prf_cluster,signoff,2.1,,4.0,,0,12157,dbf7a90,release 1.0: SIGNOFF OPEN (goals; record); 27 passed; SLVT 28.8%; drop 0.380% VDD and 0.350% VSS; 27.64 mW
release_1_0_cluster_shift,2026-12-25,prf_cluster,signoff ir shift,,,,,,,dbf7a90,release 1.0: 6.59 mW; drop 0.048% VDD and 0.047% VSS
release_1_0_top,2026-12-25,hunza_prf,signoff,-15.7,-623.9,13.8,,2,129667,dbf7a90,release 1.0: SIGNOFF FAIL (drc V7.M7.EN.1 on M7 slivers; slack iss_src2 into partitions); LVS clean; drop 0.927% VDD and 1.107% VSS; 237.3 mW
release_1_0_top_shift,2026-12-25,hunza_prf,signoff ir shift,,,,,,,dbf7a90,release 1.0: 49.06 mW; drop 0.172% VDD and 0.209% VSS
release_1_0_flat,2026-12-25,hunza_prf,flat timing,-135.5,-31294.4,-188.0,,,,dbf7a90,release 1.0: func SS -29.7 ps at top outputs; shift SS setup rst_n into partition 2 and hold -188.0 ps on ren_*; chains +133.9 ps setup and +44.8 ps hold
closure_04a,2026-12-25,hunza_prf,route,1.8,0,12.2,0,,,10137b3,trial: M7 pairs in the partition channels (no M7 piece narrower than a strap in the floorplan); partition clk pins aligned after the tree only; routed partitions 2 to 17 ps early at SS
closure_04b,2026-12-25,hunza_prf,groute,,,,,,,191c9fd,trial: alignment on the global routes' estimate put the partitions 30 ps early where extraction read 2 to 17; stopped
closure_04c,2026-12-25,hunza_prf,signoff timing,11.6,0,15.0,,0,,191c9fd,trial: alignment after the tree and on extracted wires (adding only); sign-off DRC without V7.M7.EN.1 in 265 windows; clocks 20 of 20; flat func +2.2 ps SS and +8.8 ps FF
closure_04d,2026-12-25,hunza_prf,signoff timing,10.3,0,7.1,,,,191c9fd,trial: test clocks aligned at SS on trees over placement buffers (89 buffers); flat shift +28.3 ps SS and -7.9 ps hold FF; flat func -2.8 ps
closure_04e,2026-12-25,hunza_prf,finish,-118.1,-7651.3,15.1,,,,191c9fd,trial: reset bound at 200 ps met; SS-only test alignment left the top's registers about 95 ps late at FF; test ECO put 1519 hold buffers and padded res_data
closure_04f,2026-12-25,hunza_prf,signoff timing,7.7,0,3.5,,,,191c9fd,trial: test nets kept from the placement's repairs; counts on both corners; top's tree 54 ps earlier after global route; flat func -25.6 ps with partitions 32 to 44 ps late
closure_04g,2026-12-25,hunza_prf,signoff timing,4.9,0,8.6,,,,191c9fd,trial: routed alignment also removes buffers (8); flat func +3.2 ps and BIST -3.4 ps at SS; shift and capture pass at SS and FF
closure_04h,2026-12-25,hunza_prf,signoff timing,13.4,0,10.9,,,,6238efb,trial: top setup margin 15 ps; flat func and BIST -6.2 ps at SS on res_valid[7]; shift and capture pass
release_1_1_cluster,2026-12-25,prf_cluster,signoff,2.1,,4.0,,0,12157,f94b255,release 1.1: SIGNOFF OPEN (goals; record); 27 passed; same database as release 1.0; drop 0.380% VDD and 0.350% VSS; 27.64 mW
release_1_1_cluster_shift,2026-12-25,prf_cluster,signoff ir shift,,,,,,,f94b255,release 1.1: 6.59 mW; drop 0.048% VDD and 0.047% VSS
release_1_1_top,2026-12-25,hunza_prf,signoff,13.4,0,10.9,,0,129667,f94b255,release 1.1: SIGNOFF OPEN (levels; record); 28 passed; slack and DRC pass; LVS clean; drop 0.876% VDD and 1.068% VSS; 236.3 mW
release_1_1_top_shift,2026-12-25,hunza_prf,signoff ir shift,,,,,,,f94b255,release 1.1: 48.97 mW; drop 0.167% VDD and 0.186% VSS
release_1_1_flat,2026-12-25,hunza_prf,flat timing,-6.2,,8.8,,,,f94b255,release 1.1: func and BIST SS -6.2 ps on res_valid[7] (top path; reference register in partition 2); shift and capture pass at SS and FF; chains +144.3 ps setup and +45.5 ps hold
closure_05a,2026-12-25,hunza_prf,flat timing probe,-6.2,,,,,,f94b255,res_valid[7] at SS: flat -6.2 ps (partition reference); flat with the top's reference +18.7; layout tool top alone +16.9; sign-off timer top alone +36.4 (reference's late arrival; no pessimism removal)
closure_05b,2026-12-25,hunza_prf,signoff timing and flat,18.0,0,9.1,,,104165,7e05d63,25 ps port_setup_margin on every port: sign-off slack electrical clocks pass; flat setup SS +15.1 func +18.6 BIST; flat hold FF +8.8; chains +114.3 and +39.8
closure_05c,2026-12-25,hunza_prf,signoff timing and flat,,,,,,104109,,margin on the ports of the top's registers only: sign-off slack and electrical pass; flat setup SS +9.8 func +14.6 BIST; flat hold FF +2.0 (rst_n in shift and capture); dropped
release_1_2_cluster,2026-12-25,prf_cluster,signoff,2.1,,4.0,,0,12157,7e05d63,release 1.2: SIGNOFF OPEN (goals; record); 27 passed; same database as release 1.1; drop 0.380% VDD and 0.350% VSS; 27.64 mW
release_1_2_cluster_shift,2026-12-25,prf_cluster,signoff ir shift,,,,,,,7e05d63,release 1.2: 6.59 mW; drop 0.048% VDD and 0.047% VSS
release_1_2_top,2026-12-25,hunza_prf,signoff,18.0,0,9.1,,0,129667,7e05d63,release 1.2: SIGNOFF OPEN (levels; record); 28 passed; LVS clean; drop 0.854% VDD and 1.124% VSS; 236.6 mW; SLVT 1.9%
release_1_2_top_shift,2026-12-25,hunza_prf,signoff ir shift,,,,,,,7e05d63,release 1.2: 49.04 mW; drop 0.167% VDD and 0.201% VSS
release_1_2_flat,2026-12-25,hunza_prf,flat timing,15.1,,8.8,,,,7e05d63,release 1.2: every mode passes at SS and FF; func SS +15.1 ps (res_ready[2] into partition 2); chains +114.3 ps setup and +39.8 ps hold
placed_cells_01,2026-12-25,both,placed cells by origin,,,,,,,7e05d63,release 1.2 database: 23119 partition and 57917 top cells in classes; 242869 in the block against about 170000; no change
flow_scripts_01,2026-12-25,prf_cluster,final,3.5,0.0,7.9,,,,d4dcc93,floorplan and ECO decisions by flow/*.py: every stage's DEF and final.v equal to release 1.2's; threshold repair kept 51 of 98 proposed; layout report at SS (setup) and FF (hold)
flow_scripts_01_top,2026-12-25,hunza_prf,final,-8.0,-235.3,10.3,,,,d4dcc93,the same on release 1.2's netlist and partition views: every DEF equal; threshold repair kept 352 of 733 proposed; layout report with the 25 ps port margin as in release 1.2
pins_01a,2026-12-25,hunza_prf,finish,-2.4,-10.5,15.7,1,0,129667,9543692,trial: dec_ ren_ ret_ slot by slot with the valid bits in their slots; ret_flush to u_rename +22.6 ps at SS against +55.6 in release 1.2 (queue control placed at the west end of the region)
pins_01b,2026-12-25,hunza_prf,finish,-3.9,-79.6,13.2,2,0,129667,b13c984,slot by slot with each interface's valid bits beside its ready; ret_flush +118.0 ps; worst paths the unmoved cluster ports; partition pins identical to release 1.2
pins_01b_signoff,2026-12-25,hunza_prf,signoff timing,0.3,,10.5,,,,b13c984,timing groups only: every item passes; func SS +0.3 ps on the 200 ps rst_n bound (seven hold buffers on its trunk against one); cluster ports +19.3 ps; dec_ ren_ ret_ at least +65.7 ps setup and +10.5 ps hold
record_1_3_cluster,2026-12-25,prf_cluster,signoff record,2.1,,4.0,,0,12157,4887d45,record run on the release 1.2 build: SIGNOFF PASS; 20 figures into runs/signoff.csv
record_1_3_top,2026-12-25,hunza_prf,signoff record,18.0,,9.1,,0,129667,e6ab0f7,record run on the release 1.2 build: 21 figures recorded; FAIL on gatesim (stuck-at-zero macro path; fixed in 376d97f) and levels (partition run older than the bank assertions)
release_1_3_cluster,2026-12-25,prf_cluster,signoff,2.1,0,4.0,,0,12157,376d97f,release 1.3 under the release bars: SIGNOFF PASS 29 passed; drop 0.380%; 27.64 mW; mutants 29/30 and 19/20
release_1_3_top,2026-12-25,hunza_prf,signoff,18.0,0,9.1,,0,129667,376d97f,release 1.3 under the release bars: SIGNOFF PASS 30 passed; drop 1.124%; 236.6 mW; layouts equal to release 1.2
release_1_3_flat,2026-12-25,hunza_prf,flat timing,15.1,,8.8,,,,376d97f,release 1.3: every mode passes at SS and FF; the same lines as release 1.2
release_1_4_trial,2026-12-25,hunza_prf,signoff record trial,0.3,,10.5,,0,129667,4df1755,top of release 1.4's layout: every item passes but levels (partition run from another build); recorded figures move within the record
release_1_4_cluster,2026-12-25,prf_cluster,signoff,2.1,0,4.0,,0,12157,cf9ec9e,release 1.4 under the release bars: SIGNOFF PASS 29 passed; the partition of release 1.3
release_1_4_top,2026-12-25,hunza_prf,signoff,0.3,0,10.5,,0,129667,cf9ec9e,release 1.4 under the release bars: SIGNOFF PASS 30 passed; pins from the pin table; drop 1.108%; 236.9 mW; SLVT 2.9%
release_1_4_flat,2026-12-25,hunza_prf,flat timing,15.5,,8.8,,,,cf9ec9e,release 1.4: every mode passes at SS and FF; chains +98.8 ps setup and +42.8 ps hold
flat_typical_01,2026-12-25,hunza_prf,flat timing TT,157.1,,14.3,,,,6286209,release 1.4 layouts: func and bist pass at TT; chains +366.0 ps setup and +65.7 ps hold
bist_power_01_cluster,2026-12-25,prf_cluster,power bist,,,,,,,f89fdb5,release 1.4 layouts: 26.41 mW; drop 0.387% VDD and 0.363% VSS against 0.4%
bist_power_01_top,2026-12-25,hunza_prf,power bist,,,,,,,f89fdb5,release 1.4 layouts: 217.5 mW; drop 0.652% VDD and 0.846% VSS against 2.0%
ties_01,2026-12-25,prf_cluster,signoff electrical and timing,4.2,0,7.6,,,12157,23bbd0a,shared tie cells: 26 in the partition (1065 before); 63 at the top at placement (2410 before)
ties_01_top,2026-12-25,hunza_prf,place func,0.0,0.0,,,,103167,23bbd0a,shared tie cells: 63 at placement (2410 before); views of the ties_01 partition
recovery_01b,2026-12-25,hunza_prf,signoff slack trial,27.3,,8.3,,,129667,a886586,release 1.4 partition; the top's crosstalk repairs off and test-mode hold kept off the reset trunk: 40829 placed cells
recovery_01c,2026-12-25,hunza_prf,signoff slack trial,5.7,,13.1,,,129667,a886586,160 um wire bound at both levels and chain repeaters; res_ready into the partitions binds
recovery_01d,2026-12-25,hunza_prf,signoff slack trial,8.7,,11.5,,,129667,9da6133,no wire bound in the partition and shared tie cells: 38222 placed cells; res_ready and iss_src1 into partitions 0 and 1 bind
release_1_5_cluster,2026-12-26,prf_cluster,signoff,4.2,0,7.6,,0,12157,15c9482,release 1.5 under the release bars: SIGNOFF PASS 29 passed; 21609 placed cells; 27.37 mW
release_1_5_top,2026-12-26,hunza_prf,signoff,8.7,0,11.5,,0,129667,15c9482,release 1.5 under the release bars: SIGNOFF PASS 30 passed (rerun after the disk filled); 38222 placed cells; 231.05 mW; make signoff failed on flat timing's reading warnings
release_1_6_top,2026-12-26,hunza_prf,signoff,8.7,0,11.5,,0,129667,826bcc7,release 1.6 under the release bars: SIGNOFF PASS 30 passed; layouts of release 1.5; capture, BIST power and TT flat steps pass; make signoff failed on flat timing's reading warnings
flat_fix_01,2026-12-26,hunza_prf,flat timing,16.0,,7.7,,,,0951521,release 1.6 build with tie-driven shared nets checked as such: every session passes at SS FF and TT; chains +187.8 ps setup and +48.4 ps hold
