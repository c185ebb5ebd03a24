# hunza_prf, functional mode (ps, fF)

# core clock, which the partitions take at their own clk pins
set period 1111
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mode
# test_mode low selects clk at every clock mux
set_case_analysis 0 [get_ports test_mode]
# scan_en low: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# mbist_en low: the BIST controllers stay idle
set_case_analysis 0 [get_ports mbist_en]

# the tester holds the test clocks low in this mode; the partitions' views, which cannot see their
# clock muxes, would otherwise time their registers against them
set_case_analysis 0 [get_ports test_clk_g*]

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
set outside [at_mean_arrival core_clk]

# The port budgets count from a register near the mean clock arrival: here a register of the top,
# whose clock shares most of the tree with the top's port registers, so that the derates on the
# shared part cancel. With the partitions' netlists in place (flat timing) the reference is a
# partition's register, whose clock leaves the top's tree at its root and arrives later (at SS,
# 442.1 ps late against 430.7 ps): the paths to the top's outputs lose the derates of the tree below
# the root, and the paths from its inputs start later. u_retire.flush_q to res_valid[7] read 23.1 ps
# less flat than in the layout tool with these constraints alone (run closure_05a). The layout flow
# sets port_setup_margin, so that its repairs and threshold recovery keep that much more slack on
# every port path; the budgets themselves are those below, and every reader but the layout takes 0.
set margin [expr {[info exists ::port_setup_margin] ? $::port_setup_margin : 0}]

# decoded operations
set decode [get_ports dec_* -filter "direction == input"]
set_input_delay {*}$outside -max [expr {450 + $margin}] $decode
set_input_delay {*}$outside -min 0 $decode

# renamed operations
set renamed [get_ports ren_* -filter "direction == output"]
set_output_delay {*}$outside -max [expr {560 + $margin}] $renamed
set_output_delay {*}$outside -min 0 $renamed
set_input_delay {*}$outside -max [expr {500 + $margin}] [get_ports ren_ready]
set_input_delay {*}$outside -min 0 [get_ports ren_ready]

# issue ports
set issue [get_ports iss_* -filter "direction == input"]
set_input_delay {*}$outside -max [expr {500 + $margin}] $issue
set_input_delay {*}$outside -min 0 $issue

# load returns
set load [get_ports ld_* -filter "direction == input"]
set_input_delay {*}$outside -max [expr {610 + $margin}] $load
set_input_delay {*}$outside -min 0 $load

# result buses
set result [get_ports res_* -filter "direction == output"]
set_output_delay {*}$outside -max [expr {500 + $margin}] $result
set_output_delay {*}$outside -min 0 $result
set_input_delay {*}$outside -max [expr {500 + $margin}] [get_ports res_ready*]
set_input_delay {*}$outside -min 0 [get_ports res_ready*]

# retirement
set retire [get_ports ret_* -filter "direction == input"]
set_input_delay {*}$outside -max [expr {390 + $margin}] $retire
set_input_delay {*}$outside -min 0 $retire

# ready outputs come from registers, as the renamed operations do
set ready [get_ports {dec_ready iss_ready* ld_ready* ret_ready}]
set_output_delay {*}$outside -max [expr {560 + $margin}] $ready
set_output_delay {*}$outside -min 0 $ready

# memory BIST status changes once, at the end of a run, and is read after it; 400 ps outside leaves
# the AND of the eight partitions' done bits its run across the die
set_output_delay {*}$outside -max [expr {400 + $margin}] [get_ports mbist_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports mbist_* -filter "direction == output"]

# scan ports
# The tester samples no scan port in this mode, so the chip keeps only 100 ps of the cycle
# outside and the rest goes to the port and hold buffers here and the chain ends in the partitions.
set_input_delay {*}$outside -max [expr {100 + $margin}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {100 + $margin}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# reset: asserted at any time, so it is bounded rather than clocked; a fall just after an edge
# must clear every ready output before the next edge, and hold has no meaning for it
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# In shift and capture, partitions 2 and 3 take the reset 1250 ps before group 1's edge, 1.5 ns after
# the tester applies it, so the top has 250 ps for it: 200 ps for the wire and 50 ps for the derates
# on the two groups' test clock trees. The partitions' views leave out the test-mode bypass behind
# the pin, so the bound stands here, where rst_n is not clocked. With the partitions' netlists in
# place the pins are hierarchical and the whole path is timed in the test modes, so it is left out.
set group_1 [get_cells {g_cluster\[2\].u_cluster g_cluster\[3\].u_cluster}]
if {[string is false -strict [get_property [lindex $group_1 0] is_hierarchical]]} {
  set_max_delay -ignore_clock_latency 200 -from [get_ports rst_n] \
    -to [get_pins -of_objects $group_1 -filter "lib_pin_name == rst_n"]
}
