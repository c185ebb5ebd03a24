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
cluster_final_func,2026-12-23,prf_cluster,place func,-26.7,-2048,-7.0,,,6301,578c8c4,RTL d58dbaa; chain input to gather registers and address chain drive
cluster_final_shift,2026-12-23,prf_cluster,place shift,-12.0,-989,-33.4,,,6301,578c8c4,chain outputs and feedthroughs; hold before the clock tree
cluster_final_capture,2026-12-23,prf_cluster,place capture,-12.0,-989,-33.4,,,6301,578c8c4,as shift
cluster_final_bist,2026-12-23,prf_cluster,place bist,-26.7,-2048,-7.0,,,6301,578c8c4,as func
top_final_func,2026-12-23,hunza_prf,place func,-6.0,-14,-10.3,,,105956,578c8c4,free vector to lean register; partitions by their slow views
top_final_shift,2026-12-23,hunza_prf,place shift,807.5,0,-10.3,,,105956,578c8c4,
top_final_capture,2026-12-23,hunza_prf,place capture,807.5,0,-10.3,,,105956,578c8c4,
top_final_bist,2026-12-23,hunza_prf,place bist,-6.0,-14,-10.3,,,105956,578c8c4,as func
