source flow/load.tcl
load_stage 8_route
set ::clock_tree_built 1
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# ECO on the routed design: hold in the test mode
# The routing stage repairs the functional mode alone, and its wires and buffers move the test
# clocks' hold. The test mode's constraints replace the functional ones, with scan_en free so that
# the scan and the functional paths are both timed on the test clocks; the ends that miss are padded
# past the margin by the distance given, and changed nets are routed again. The next stage, in a
# session of its own with the functional constraints alone, mends what that took.
set_mode $test_hold_mode
extract_for_timing {*}$extract_args
read_sdc constraints/$level/$test_hold_mode.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
extract_for_timing {*}$extract_args
report_stage 9_eco_${test_hold_mode}_before
repair_after_routing -extract_args $extract_args -hold_margin $test_hold_margin -hold_beyond $test_hold_beyond
report_stage 9_eco_$test_hold_mode

save_stage 9_eco
