# prf_cluster, scan capture mode (ps, fF)

# test clock; at the top level its group's edge is staggered, which this level does not see
set period 10000
create_clock -name test_clk -period $period [get_ports test_clk]
set_clock_uncertainty -setup 30 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# mode
# test_mode high selects test_clk at the clock mux and bypasses the reset synchronizer
set_case_analysis 1 [get_ports test_mode]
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
set outside [at_mean_arrival test_clk]

# ports that the tester drives: its 4 ns against this partition's own group at the top level, plus
# 30 ps for the port buffer and the strip wire
set tester_in 4030
set tester_inputs [get_ports {iss_* ld_* res_ready scan_in*} -filter "direction == input"]
set_input_delay {*}$outside -max $tester_in $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max $tester_in [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# ports that the tester strobes: 1 ns before group 0's edge at the top level, which leaves group 3,
# the last, 1.5 ns after its own edge
set tester_out 8530
set tester_outputs [get_ports {iss_ready ld_ready res_*} -filter "direction == output"]
set_output_delay {*}$outside -max $tester_out $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs

# ports that face the top region and the neighbours
# A neighbour in another stagger group clocks 2.5 ns before or after this partition, so a path
# between them has 2.5 ns at least. Each side takes half of it: 8750 ps outside, 1250 ps inside.
set neighbour 8750
set_input_delay {*}$outside -max $neighbour [get_ports {rst_n flush xbar_*_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n flush xbar_*_in*}]
set_output_delay {*}$outside -max $neighbour [get_ports {mbist_done mbist_fail xbar_*_out*}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_done mbist_fail xbar_*_out*}]

# chain feedthroughs, 90 ps raw for an address and 150 ps for data, with 5% OCV and the uncertainty
# The timer adds both port delays into the max delay, and the reference register's clock latency
# at the launch end alone. No register of this partition lies on a feedthrough, so it is timed
# on an ideal virtual clock with the same port delays, and its test_clk twin is false.
set address_through [expr {round(90 * 1.05) + 30}]
set data_through [expr {round(150 * 1.05) + 30}]
create_clock -name chain_clk -period $period
set_clock_uncertainty -setup 30 [get_clocks chain_clk]
set_clock_uncertainty -hold 8 [get_clocks chain_clk]
set_input_delay -clock chain_clk -max $neighbour -add_delay [get_ports xbar_*_in*]
set_input_delay -clock chain_clk -min 0 -add_delay [get_ports xbar_*_in*]
set_output_delay -clock chain_clk -max $neighbour -add_delay [get_ports xbar_*_out*]
set_output_delay -clock chain_clk -min 0 -add_delay [get_ports xbar_*_out*]
# feedthrough bounds: both port delays and the share inside
set_max_delay [expr {$neighbour + $address_through + $neighbour}] -from [get_ports xbar_*_addr_in*] -to [get_ports xbar_*_addr_out*]
set_max_delay [expr {$neighbour + $data_through + $neighbour}] -from [get_ports xbar_*_data_in*] -to [get_ports xbar_*_data_out*]
# the feedthrough on test_clk is the path timed on chain_clk above
set_false_path -from [get_clocks test_clk] -through [get_ports xbar_*_in*] -to [get_ports xbar_*_out*]
# chain_clk times the feedthrough alone, and chain paths to or from registers stay on test_clk
set_false_path -from [get_clocks chain_clk] -through [get_ports xbar_*_in*] -to [get_clocks test_clk]
set_false_path -from [get_clocks test_clk] -to [get_clocks chain_clk] -through [get_ports xbar_*_out*]

# rst_n gates the ready outputs, and flush the result valid, without a register; at the top both ends
# are timed from group 0, whatever this partition's group, which leaves 7.5 ns between them here
set_max_delay [expr {$neighbour + 7500 + $tester_out}] -from [get_ports {rst_n flush}] -to $tester_outputs

# cluster_id is a strap tied at the top, settled long before a test starts: two periods bound it
set_max_delay -ignore_clock_latency [expr {2 * $period}] -from [get_ports cluster_id*]
set_false_path -hold -from [get_ports cluster_id*]
