# hunza_prf, scan shift mode (ps, fF)

# test clocks, one for each stagger group: group 0 is the top with partitions 0 and 1, group g
# partitions 2g and 2g+1; their rising edges are 2.5 ns apart, group 0 first
set period 10000
set stagger 2500
for {set group 0} {$group < 4} {incr group} {
  set rise [expr {$group * $stagger}]
  create_clock -name test_clk_g$group -period $period -waveform [list $rise [expr {$rise + $period / 2}]] \
    [get_ports test_clk_g$group]
}
set_clock_uncertainty -setup 30 [get_clocks test_clk_g*]
set_clock_uncertainty -hold 8 [get_clocks test_clk_g*]

# mode
# test_mode high selects the test clocks at every clock mux and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en high: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# mbist_en low: the BIST controllers stay idle
set_case_analysis 0 [get_ports mbist_en]

# clk is held low while the tester clocks the test; the partitions' views, which cannot see their
# clock muxes, would otherwise time their registers against an unclocked pin
set_case_analysis 0 [get_ports clk]

# constant tags and address pairs
# Bits 8 to 6 of each partition's res_tag are its cluster_id, tied here. Input pair j of partition c's
# east address chain carries the address of cluster c - 1 - j, and of the west chain that of cluster
# c + 1 + j; for a cluster outside 0 to 7 the pair comes through the feedthroughs from the end
# partition's inputs, which are tied to zero here (pair 7 is not read). The partitions' views cannot
# see these constants, so they are named.
set tags {}
set idle_addresses {}
foreach partition [get_cells -filter "ref_name == prf_cluster" *] {
  regexp {\[(\d+)\]} [get_full_name $partition] -> cluster
  foreach pin [get_pins -of_objects $partition] {
    set name [get_property $pin lib_pin_name]
    if {[regexp {^res_tag\[([678])\]$} $name -> bit]} { dict lappend tags [expr {($cluster >> ($bit - 6)) & 1}] $pin }
    if {[regexp {^xbar_(e|w)_addr_in\[(\d+)\]$} $name -> side bit]} {
      set pair [expr {$bit / 20}]
      set source [expr {$side eq "e" ? $cluster - 1 - $pair : $cluster + 1 + $pair}]
      if {$pair < 7 && ($source < 0 || $source > 7)} { lappend idle_addresses $pin }
    }
  }
}
dict for {value pins} $tags { set_case_analysis $value $pins }
if {[llength $idle_addresses]} { set_case_analysis 0 $idle_addresses }

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
for {set group 0} {$group < 4} {incr group} {
  set group_outside($group) [at_mean_arrival test_clk_g$group]
}
# Groups 1 to 3 clock no register of the top, only partitions, whose registers the views hide, so the
# mean arrival finds no register and the ports would count from the clock's edge at its port. The
# group's registers are clocked after the partition's test_clk pin, so that pin is the nearest
# reference the top can see; against it an input must still hold through the partition's own
# insertion delay, which its view's hold arcs carry.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  for {set group 1} {$group < 4} {incr group} {
    if {[lsearch -exact $group_outside($group) -reference_pin] < 0} {
      set group_outside($group) [list -clock test_clk_g$group \
        -reference_pin [get_pins [format {g_cluster\[%d\].u_cluster/test_clk} [expr {2 * $group}]]]]
    }
  }
}

# scan ports: the tester's 4 ns against the group of each chain; a chain that runs through
# partition c is in group c / 2, one of the top's own in group 0
proc chain_partition {port} {
  set nets [get_nets -quiet [get_full_name $port]]
  set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
  for {set hop 0} {$hop < 32 && [llength $nets]} {incr hop} {
    set following {}
    foreach pin [get_pins -of_objects $nets -filter "direction == $direction"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {$master eq "prf_cluster"} { return $cell }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set across [expr {$direction eq "input" ? "output" : "input"}]
        lappend following {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == $across"]]
      }
    }
    set nets $following
  }
  return ""
}
set tester 4000
foreach port [get_ports {scan_in* scan_out*}] {
  set group 0
  set partition [chain_partition $port]
  if {$partition ne "" && [regexp {\[(\d+)\]} [get_full_name $partition] -> cluster]} {
    set group [expr {$cluster / 2}]
  }
  if {[string match scan_in* [get_full_name $port]]} {
    set_input_delay {*}$group_outside($group) -max $tester $port
    set_input_delay {*}$group_outside($group) -min 0 $port
  } else {
    set_output_delay {*}$group_outside($group) -max $tester $port
    set_output_delay {*}$group_outside($group) -min 0 $port
  }
}

# functional inputs: the tester's 4 ns against the group that reads them; the bits of cluster c in a
# per-cluster field belong to partition c, in group c / 2
# The tester changes them 1 ns after that group's edge at the earliest. A group of partitions alone
# has no register at the top, so its reference is a partition's clock pin, and the register behind
# it clocks 200 to 300 ps later, inside the partition.
set tester_hold 1000
set cluster_fields {iss_valid 1 iss_src1 9 iss_src2 9 iss_dst_en 1 iss_dst 6 iss_fn 4 iss_imm 32
                    iss_use_imm 1 iss_uid 16 ld_valid 1 ld_dst 6 ld_data 64 res_ready 1}
foreach port [all_inputs] {
  if {![regexp {^(\w+)\[(\d+)\]$} [get_full_name $port] -> field bit]} continue
  if {![dict exists $cluster_fields $field]} continue
  set group [expr {$bit / [dict get $cluster_fields $field] / 2}]
  set_input_delay {*}$group_outside($group) -max $tester $port
  set_input_delay {*}$group_outside($group) -min $tester_hold $port
}
set top_inputs [get_ports {dec_* ren_ready ret_*} -filter "direction == input"]
set_input_delay {*}$group_outside(0) -max $tester $top_inputs
set_input_delay {*}$group_outside(0) -min $tester_hold $top_inputs

# functional outputs: strobed 1 ns before group 0's edge, after every group's edge and after every
# path that group 0 starts
set strobe 1000
set functional_outputs [get_ports {dec_ready ren_* iss_ready* ld_ready* res_* ret_ready mbist_*} -filter "direction == output"]
set_output_delay {*}$group_outside(0) -max $strobe $functional_outputs
set_output_delay {*}$group_outside(0) -min 0 $functional_outputs

# the reset acts directly in test mode; it comes 1 ns after group 0's edge, to settle in every
# partition before group 1's edge
set_input_delay {*}$group_outside(0) -max 1000 [get_ports rst_n]
set_input_delay {*}$group_outside(0) -min 0 [get_ports rst_n]
