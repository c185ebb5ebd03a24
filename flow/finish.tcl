source flow/load.tcl
load_stage 9_eco
set ::clock_tree_built 1
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# the functional mode after the test-mode ECO, on extracted wires; changed nets are routed again
# The port delays refer to the register nearest the mean clock arrival, which the constraints pick
# as they are read. Read before extraction, they pick it on bare pins, up to 7 ps later at FF than
# on the wires, which sign-off reads first; the wires are extracted again for the port loads.
extract_for_timing {*}$extract_args
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
extract_for_timing {*}$extract_args
report_stage 10_finish_before
repair_after_routing -extract_args $extract_args -setup_margin $setup_margin -hold_margin $hold_margin
source flow/threshold_repair.tcl

# The repairs after placement (clock tree, routing, the test-mode ECO and the one above) turn cells to
# SLVT and add SLVT hold buffers, which took the partition to 37.9% SLVT cells against the 35% target.
# The same recovery as at placement, on extracted wires, leaves the clock network and the registers
# as they are; a swap to another threshold keeps the cell's footprint and pins, so the wires stand.
set recovery_keep_clocked 1
set recovery_name 10_finish
source flow/threshold_recovery.tcl

# ASAP7 has no antenna rules; the check runs so that a kit with rules is seen
check_antennas -report_file $build/10_finish_antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

# Each output port's net takes the port's name, and the net inside its port cell a name of its own.
# Where the port cell was put in front of the port, the inside net kept the port's name, and a reader
# that joins nets by name took the cell's input and output for one net.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} continue
  set inside [$block findNet $name]
  if {$inside ne "NULL"} { $inside rename inside_[string map {[ _ ] _} $name] }
  $net rename $name
}

save_stage 10_finish
write_def $build/final.def
write_db $build/final.odb
write_verilog $build/final.v

# timing on extracted wires, after the database is written
extract_for_timing {*}$extract_args
report_stage 10_finish
write_spef $build/final.spef
