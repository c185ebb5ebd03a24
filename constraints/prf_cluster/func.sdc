# prf_cluster, functional mode (ps, fF)

# core clock
set period 1111
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mode
# test_mode low selects clk at the clock mux
set_case_analysis 0 [get_ports test_mode]
# scan_en low: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# mbist_en low: the BIST controller stays idle
set_case_analysis 0 [get_ports mbist_en]

# derates; the macro has a typical view only
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# cluster interface: the top's budgets plus 30 ps for its port buffer and the strip wire
# The result buses get 100 ps in the top instead, for a buffer at the partition's pin and the port
# buffer, since the queue-to-pin path needs about 465 ps of the 611 that the 500 outside leave.
set issue [get_ports {iss_* res_ready} -filter "direction == input"]
set load [get_ports ld_* -filter "direction == input"]
set result [get_ports res_* -filter "direction == output"]
set ready [get_ports {iss_ready ld_ready}]
set_input_delay {*}$outside -max 530 $issue
set_input_delay {*}$outside -max 640 $load
set_input_delay {*}$outside -min 0 [concat $issue $load]
set_output_delay {*}$outside -max 600 $result
set_output_delay {*}$outside -max 590 $ready
set_output_delay {*}$outside -min 0 [concat $result $ready]

# control from the top region: flush leaves a top register and crosses up to four partitions
set_input_delay {*}$outside -max 500 [get_ports flush]
set_input_delay {*}$outside -min 0 [get_ports flush]


# read crossbar chains
# Each chain path is a sum of raw delays over the row (Budgets in the plan). The address chain takes
# 150 ps to leave the launching partition, 90 ps through each partition between, 100 ps across the top
# region and 195 ps from the edge to the capturing register. A data segment takes 190, 150, 100 and
# 190 ps. Each share here adds 5% OCV and the 30 ps uncertainty, and the capturing end 25 ps of setup.
set address_in [expr {$period - round(195 * 1.05) - 30 - 25}]
set address_out [expr {$period - round(150 * 1.05) - 30}]
set address_through [expr {round(90 * 1.05) + 30}]
set data_in [expr {$period - round(190 * 1.05) - 30 - 25}]
set data_out [expr {$period - round(190 * 1.05) - 30}]
set data_through [expr {round(150 * 1.05) + 30}]
set address_inputs [get_ports xbar_*_addr_in*]
set address_outputs [get_ports xbar_*_addr_out*]
set data_inputs [get_ports xbar_*_data_in*]
set data_outputs [get_ports xbar_*_data_out*]
set_input_delay {*}$outside -max $address_in $address_inputs
set_input_delay {*}$outside -max $data_in $data_inputs
set_input_delay {*}$outside -min 0 [get_ports xbar_*_in*]
set_output_delay {*}$outside -max $address_out $address_outputs
set_output_delay {*}$outside -max $data_out $data_outputs
set_output_delay {*}$outside -min 0 [get_ports xbar_*_out*]

# chain feedthroughs
# The timer adds both port delays into the max delay, and the reference register's clock latency
# at the launch end alone. No register of this partition lies on a feedthrough, so it is timed
# on an ideal virtual clock with the same port delays, and its core_clk twin is false.
create_clock -name chain_clk -period $period
set_clock_uncertainty -setup 30 [get_clocks chain_clk]
set_clock_uncertainty -hold 8 [get_clocks chain_clk]
set_input_delay -clock chain_clk -max $address_in -add_delay $address_inputs
set_input_delay -clock chain_clk -max $data_in -add_delay $data_inputs
set_input_delay -clock chain_clk -min 0 -add_delay [get_ports xbar_*_in*]
set_output_delay -clock chain_clk -max $address_out -add_delay $address_outputs
set_output_delay -clock chain_clk -max $data_out -add_delay $data_outputs
set_output_delay -clock chain_clk -min 0 -add_delay [get_ports xbar_*_out*]
# feedthrough bounds: both port delays and the share inside
set_max_delay [expr {$address_in + $address_through + $address_out}] -from $address_inputs -to $address_outputs
set_max_delay [expr {$data_in + $data_through + $data_out}] -from $data_inputs -to $data_outputs
# the feedthrough on core_clk is the path timed on chain_clk above
set_false_path -from [get_clocks core_clk] -through [get_ports xbar_*_in*] -to [get_ports xbar_*_out*]
# chain_clk times the feedthrough alone, and chain paths to or from registers stay on core_clk
set_false_path -from [get_clocks chain_clk] -through [get_ports xbar_*_in*] -to [get_clocks core_clk]
set_false_path -from [get_clocks core_clk] -to [get_clocks chain_clk] -through [get_ports xbar_*_out*]

# memory BIST status changes once, at the end of a run, and is read after it: the top's 400 ps,
# and 450 ps for the run across the top to the AND of the done bits and to the port
set_output_delay {*}$outside -max 850 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_done mbist_fail}]

# scan ports: the chip's 100 ps, and the top's port and hold buffers (600 ps in, 450 ps out)
set_input_delay {*}$outside -max 700 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 550 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# reset: asserted at any time, so it is bounded rather than clocked; a fall just after an edge
# must clear every ready output before the next edge, and hold has no meaning for it
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# cluster_id is a strap tied at the top, settled within the shortest reset (four core_clk cycles)
set_max_delay -ignore_clock_latency [expr {4 * 1111}] -from [get_ports cluster_id*]
set_false_path -hold -from [get_ports cluster_id*]
