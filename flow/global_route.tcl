source flow/load.tcl
load_stage 6_cts
set ::clock_tree_built 1
set_layer_parasitics
set_wire_rc -clock -layer M5
# constraints after the wires, so that the port delays' reference register is picked on them
estimate_parasitics -placement
read_sdc constraints/$level/func.sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/7_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 7_groute_before_repair

# repair on the global routes
global_route -start_incremental
repair_design -max_wire_length $repair_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/7_groute_congestion.rpt
estimate_parasitics -global_routing
check_placement -verbose

report_stage 7_groute
save_stage 7_groute
