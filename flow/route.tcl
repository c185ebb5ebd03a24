source flow/load.tcl
load_stage 7_groute
set ::clock_tree_built 1
set_layer_parasitics
set_wire_rc -clock -layer M5

# the global routes again, which the database does not keep
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route

# detailed routing only from a global route that meets setup
# constraints after the wires, so that the port delays' reference register is picked on them
estimate_parasitics -global_routing
read_sdc constraints/$level/func.sdc
estimate_parasitics -global_routing
set slack [worst_slack -max]
if {$slack < -$route_setup_limit} {
  error [format "setup slack %.1f ps at global route, beyond the %s ps that detailed routing may start from" $slack $route_setup_limit]
}

detailed_route -output_drc $build/8_route_drc.rpt -verbose 1

# repair on extracted wires; changed nets are routed again
repair_after_routing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -setup_margin $setup_margin -hold_margin $hold_margin

save_stage 8_route
report_stage 8_route
