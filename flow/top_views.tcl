source flow/load.tcl
load_stage final
set ::clock_tree_built 1

# As in the partition's views, the ports' driving cells are left out, and the view serves every
# mode: the four group test clocks are timed through the clock muxes that test_mode sets.
# the port budgets as specified, without the layout's extra margin on the top's ports
set ::port_setup_margin 0
read_sdc $::env(VIEW_SDC)
for {set group 0} {$group < 4} {incr group} {
  set rise [expr {$group * 2500}]
  unset_case_analysis [get_ports test_clk_g$group]
  create_clock -name test_clk_g$group -period 10000 -waveform [list $rise [expr {$rise + 5000}]] [get_ports test_clk_g$group]
}
set_clock_groups -asynchronous -group core_clk -group [get_clocks test_clk_g*]
set_propagated_clock [get_clocks test_clk_g*]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# extracted wires, with the partitions as their timing views
set_layer_parasitics
extract_for_timing -ext_model_file $platform/rcx_patterns.rules

set out $::env(VIEW_DIR)
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $out/$level.lef }
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
