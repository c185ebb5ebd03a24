source flow/load.tcl
set mode $::env(MODE)
load_stage 5_place
# the port budgets as specified, without the layout's extra margin on the top's ports
set ::port_setup_margin 0
read_sdc constraints/$level/$mode.sdc
set_layer_parasitics
estimate_parasitics -placement

set report build/$level/timing_$mode.rpt
set out [open $report w]
puts $out "$level $mode slow corner, placed, ideal clocks"
puts $out "setup_wns [worst_slack -max]"
puts $out "setup_tns [total_negative_slack -max]"
puts $out "hold_wns [worst_slack -min]"
puts $out "hold_tns [total_negative_slack -min]"
close $out
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $report
check_setup -verbose >> $report

# every failing endpoint, one line each
report_checks -path_delay max -format end -slack_max 0 -group_path_count 100000 >> $report
