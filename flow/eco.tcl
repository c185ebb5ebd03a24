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
if {[info exists test_hold_guard]} {
  source flow/hold_branches.tcl
  extract_for_timing {*}$extract_args
  read_sdc constraints/$level/func.sdc
  set_propagated_clock [all_clocks]
  extract_for_timing {*}$extract_args
  write_critical_nets $build/9_eco_critical_nets.txt $test_hold_guard
}
set_mode $test_hold_mode
extract_for_timing {*}$extract_args
read_sdc constraints/$level/$test_hold_mode.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
extract_for_timing {*}$extract_args
report_stage 9_eco_${test_hold_mode}_before

# hold slack at every end, for flow/eco_hold.py to choose the ends and their targets
set ends $build/9_eco_hold_ends.txt
set handle [open $ends w]
set end_pins [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  set name [get_full_name $endpoint]
  if {[dict exists $end_pins $name]} continue
  dict set end_pins $name $endpoint
  puts $handle "$name [get_property $endpoint slack_min]"
}
close $handle
set pads $build/9_eco_hold.txt
puts [exec python3 flow/eco_hold.py $level $ends $pads 2>@1]

# the routed repair is the layout tool's own, through the hook; its margin and reach come from the list
set handle [open $pads]
set targets {}
foreach line [split [read $handle] \n] {
  set fields [split $line]
  switch -glob -- [lindex $fields 0] {
    "" - #* {}
    repair { lassign $fields - eco_margin eco_beyond }
    pad { lappend targets [lindex $fields 1] [lindex $fields 3] }
    default { error "hold ECO: line not understood: $line" }
  }
}
close $handle
if {[info exists test_hold_guard]} {
  write_hold_paths $build/9_eco_hold_paths.txt $eco_margin
  puts [exec python3 flow/hold_branches.py $level $build/9_eco_critical_nets.txt $build/9_eco_hold_paths.txt \
    $build/9_eco_hold_branches.txt 2>@1]
  set kept_nets [apply_hold_branches $build/9_eco_hold_branches.txt $test_hold_branch_cell]
  global_connect
}
repair_after_routing -extract_args $extract_args -hold_margin $eco_margin -hold_beyond $eco_beyond
if {[info exists test_hold_guard]} { release_hold_branches $kept_nets }
report_stage 9_eco_$test_hold_mode

set reached 0
foreach {name target} $targets {
  if {[get_property [dict get $end_pins $name] slack_min] >= $target} { incr reached }
}
puts "hold ECO: [expr {[llength $targets] / 2}] ends listed, $reached at their target after the repair"

save_stage 9_eco
