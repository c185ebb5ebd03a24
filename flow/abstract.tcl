source flow/load.tcl
load_stage final
set ::clock_tree_built 1

# The view is timed without the ports' driving cells, which would count into every arc. It serves
# every mode, so the test clock is timed too, through the clock mux that test_mode sets.
read_sdc $build/abstract.sdc
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_groups -asynchronous -group core_clk -group test_clk
# the test clock runs through the same tree: propagated, its latency goes into the view's arcs and
# insertion delay as core_clk's does
set_propagated_clock [get_clocks test_clk]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Beside the synchronizer's flops, rst_n drives only the synchronizer's test-mode bypass, which the
# partition's shift and capture constraints time. In the view the top's functional bound on rst_n
# would take the bypass for a functional path, so the view leaves it out.
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports rst_n]] -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  if {![[[sta::sta_to_db_inst $cell] getMaster] isSequential]} { set_disable_timing $cell }
}
# extracted wires
# The timer takes no extraction until it is written and read back, and a model written before that
# has no wires in its arcs or in its clock insertion delay.
set_layer_parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/abstract_$corner.spef
read_spef $build/abstract_$corner.spef

# The mean clock latency of the registers from each clock pin, midway between early and late, for
# the top's trees: the partition's port budgets count from it (flow/clock_align.tcl).
set file [open $build/clock_mean_$corner.tcl w]
puts $file "# written by flow/abstract.tcl: mean clock latency of the partition's registers, $corner corner (ps)"
puts $file [format "set partition_clock_mean %.2f" [mean_clock_arrival core_clk]]
puts $file [format "set partition_test_clock_mean %.2f" [mean_clock_arrival test_clk]]
close $file

# The obstruction covers each layer whole, the south pins on M5 too, so a top wire that reaches
# such a pin from below meets the obstruction and detours over the partition. On M5 the
# obstruction starts 0.2 um up, above the pins, where no top wire can go but to a pin.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  set file [open $build/$level.lef]
  set lef [read $file]
  close $file
  set obs [string first "\n  OBS" $lef]
  set head [string range $lef 0 $obs-1]
  set tail [string range $lef $obs end]
  if {$obs < 0 || ![regsub {(LAYER M5 ;\s*RECT\s+\S+\s+)\S+} $tail "\\10.2" tail]} { error "no M5 obstruction in $level.lef" }
  set lef $head$tail
  set file [open $build/$level.lef w]
  puts -nonewline $file $lef
  close $file
}
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
