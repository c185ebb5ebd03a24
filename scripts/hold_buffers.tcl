# hold cells of one level in one mode and corner, timed as sign-off times them
# scripts/hold_buffers.py sets the HOLD_ variables
suppress_message STA 1212
set handle [open $env(HOLD_LIBS)]
foreach lib [split [string trim [read $handle]] \n] { read_liberty $lib }
close $handle
read_db $env(HOLD_ODB)

# Parasitics go in before the constraints as well as after them, because the port budgets take
# their reference register from the clock arrivals that the SDC asks for, and sign-off picks it on
# the extracted wires.
proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(HOLD_SPEF)] 1]
  read_spef $::env(HOLD_SPEF)
  sta::set_path_divider /
}
read_parasitics

# constraints as sign-off reads them
set ::SIGNOFF_CORNER $env(HOLD_CORNER)
set ::SIGNOFF_MODE $env(HOLD_MODE)
set ::env(SIGNOFF_CORNER) $env(HOLD_CORNER)
set ::env(SIGNOFF_MODE) $env(HOLD_MODE)
set ::clock_tree_built 1
# A latency on a pin is only a wish to the tree builder, and sign-off drops it as well, so the
# clock stays propagated from there on.
rename ::sta::set_clock_latency_cmd ::sta::kept_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
  if {$pin eq "NULL"} { kept_clock_latency_cmd $clock $pin {*}$args }
}
set here [pwd]
cd $env(HOLD_ROOT)
source $env(HOLD_SDC)
cd $here
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

read_parasitics

# times in ps; the timer's own values are in seconds, the properties in the library's unit (ps)
proc ps {value} {
  if {$value eq "" || abs($value) > 1e20} { return "" }
  format %.3f [expr {$value * 1e12}]
}
proc slack {pin side} {
  set value [get_property $pin slack_$side]
  if {$value eq "" || abs($value) > 1e6} { return "" }
  format %.3f $value
}
proc arrival {pin side edge} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
  if {$path eq "NULL"} { return "" }
  ps [$path arrival]
}

set out [open $env(HOLD_OUT) w]

puts $out "# hold cells in $env(HOLD_MODE) at $env(HOLD_CORNER), written by scripts/hold_buffers.tcl"
puts $out "worst\t[ps [sta::worst_slack_cmd min]]\t[ps [sta::worst_slack_cmd max]]"
foreach inst [get_cells -quiet *hold*] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set driver ""
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
    if {![$pin is_top_level_port]} { set driver [get_full_name [$pin instance]] }
  }
  if {$driver eq ""} {
    foreach port [get_ports -quiet -of_objects [get_nets -of_objects $input]] { set driver "port:[get_full_name $port]" }
  }
  set end ""
  if {$env(HOLD_ENDS)} {
    set path [lindex [find_timing_paths -through $output -path_delay min -group_path_count 1] 0]
    if {$path ne ""} { set end [get_full_name [get_property $path endpoint]] }
  }
  puts $out [join [list cell $name $master $driver \
    [arrival $input min rise] [arrival $input min fall] [arrival $output min rise] [arrival $output min fall] \
    [arrival $input max rise] [arrival $input max fall] [arrival $output max rise] [arrival $output max fall] \
    [slack $output min] [slack $output max] $end] \t]
}
close $out
