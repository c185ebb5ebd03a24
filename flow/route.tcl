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

# Partition clock pins again, on the extracted wires. After the alignment on the placement's estimate
# the routed partitions' means lay from 17 ps before to 44 ps after the top's, since the repairs at
# global route change the top's tree, and the global routes' own estimate was 30 ps off.
if {[info exists clock_align_buffer]} {
  source flow/clock_align.tcl
  extract_for_timing -ext_model_file $platform/rcx_patterns.rules
  align_partition_clocks routed
}

# repair on extracted wires; changed nets are routed again
repair_after_routing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -setup_margin $setup_margin -hold_margin $hold_margin

save_stage 8_route
report_stage 8_route
