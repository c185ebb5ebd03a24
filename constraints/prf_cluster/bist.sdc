# prf_cluster, memory BIST mode at the core clock (ps, fF)

# core clock
set period 1111
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_en]

# derates; the macro has a typical view only
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# cluster interface: the top's budgets plus 30 ps for its port buffer and the strip wire
set issue [get_ports {iss_* res_ready} -filter "direction == input"]
set load [get_ports ld_* -filter "direction == input"]
set result [get_ports res_* -filter "direction == output"]
set ready [get_ports {iss_ready ld_ready}]
set_input_delay {*}$outside -max 530 $issue
set_input_delay {*}$outside -max 640 $load
set_input_delay {*}$outside -min 0 [concat $issue $load]
set_output_delay {*}$outside -max 530 $result
set_output_delay {*}$outside -max 590 $ready
set_output_delay {*}$outside -min 0 [concat $result $ready]

# control from the top region: flush leaves a top register and crosses up to four partitions
set_input_delay {*}$outside -max 500 [get_ports flush]
set_input_delay {*}$outside -min 0 [get_ports flush]


# read crossbar chains
# A chain path from partition 0 to 7 is budgeted as a sum: 150 ps to leave the launching partition,
# 70 ps through each partition between, 50 ps across the top region, 150 ps from the edge to the register.
# Each chain port therefore sees 150 ps inside this partition, and the other side gets period - 150 ps.
set chain_inside 150
set chain_outside [expr {$period - $chain_inside}]
set_input_delay {*}$outside -max $chain_outside [get_ports xbar_*_in*]
set_input_delay {*}$outside -min 0 [get_ports xbar_*_in*]
set_output_delay {*}$outside -max $chain_outside [get_ports xbar_*_out*]
set_output_delay {*}$outside -min 0 [get_ports xbar_*_out*]

# feedthrough from a chain input to its twin output: the timer adds both port delays into a max delay,
# so the bound is the input delay, 70 ps inside, and the output delay
set_max_delay [expr {$chain_outside + 70 + $chain_outside}] -from [get_ports xbar_*_in*] -to [get_ports xbar_*_out*]

# memory BIST status changes once, at the end of a run, and is read after it: half a period
set_output_delay {*}$outside -max 555 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_done mbist_fail}]

# scan ports hold still in this mode: half a period
set_input_delay {*}$outside -max 555 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 555 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# reset: asserted at any time, so it is bounded rather than clocked; a fall just after an edge
# must clear every ready output before the next edge, and hold has no meaning for it
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# cluster_id is a strap tied at the top, settled long before the four-cycle reset ends
set_max_delay -ignore_clock_latency [expr {4 * $period}] -from [get_ports cluster_id*]
set_false_path -hold -from [get_ports cluster_id*]
