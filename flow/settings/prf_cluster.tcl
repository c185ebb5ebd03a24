# outline: fixed height, width from the synthesized area
set utilization 0.46
set utilization_tolerance 0.01
set placed_utilization_max 0.56
set core_height 198.18
set width_step 0.432

# macro array: four rows of four, facing pairs around a pin channel
set macro_master fakeregfile_64x64
set macro_rows 4
set macro_columns 4
set macro_orients {MY R0 MY R0}
set pin_channel 9.72
set macro_band 8.72
set macro_halo 0.54
set macro_row_chain_pins 800
set band_chain_share 0.5

# taps
set tap_distance 25

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6

# power grid
set rail_width 0.018
set strap_pitch 5.4
set m5_strap_width 0.12
# M5 every 2.7 um, half the M6 pitch, so that the thin M1 and M2 rails run at most 2.7 um to a strap.
# At 1.8 um the drop fell by a third, but the via stacks to the rails took M3 and M4 tracks and global
# route crowded half the die.
set m5_strap_pitch 2.7
set m6_strap_width 0.288
# M5 straps over the macros, every 1.08 um, so that each M4 stripe of a macro meets seven of each net
set macro_m5_pitch 1.08
# The core straps stop 0.27 um from a macro, inside its 0.54 um placement halo. At the halo's width
# they stopped short of the rail just below it, which then fed a row of cells from the next channel.
set macro_grid_halo 0.27

# pins: the south edge's pins step outward from clk over at most this share of the free M5
# tracks on each side, and stand on every second track at the closest
set south_pin_share 0.8

# placement
# a cell at each port that switches; the clocks meet one cell each, and the mode ports are held
# constant in every mode
set port_buffers 1
set port_inverter_cell INVx4_ASAP7_75t_SL
set port_buffer_cell BUFx6f_ASAP7_75t_SL
set feedthrough_buffer_cell BUFx6f_ASAP7_75t_SL
set mode_ports {test_mode scan_en mbist_en}
set unbuffered_ports [concat clk test_clk $mode_ports]
set place_density 0.35

# repair: no bound on the unbuffered wire (0). A wire's own RC step to the far pin (ln 9 r c L^2 / 2,
# with M4 and M5 as the platform gives them, 0.0198 kOhm and 0.181 fF a micron) reaches a third of
# the cells' 320 ps slew limit at 165 um, the top's bound. Here that bound cut 103 nets of the
# 198 um tall partition, res_ready's among them, whose input path in the timing view grew from 245
# to 289 ps and then bound the top (run recovery_01).
set repair_wire_length 0

# tie cells: at most tie_max_fanout loads on a tie, each within tie_max_distance (um, Manhattan)
# The kit's Liberty gives TIEHIx1 and TIELOx1 no max_capacitance, no fanout limit and no arc at any
# corner, so neither repair nor sign-off bounds a tie net. The rule is one tie a macro: its 64
# wmask_in pins of 5.0 fF (the macro's view) stand in a 6.07 um column and hold 320 fF. Within
# 20 um of its tie a group's wire is at most about 40 um, at 0.189 fF/um (M4, the highest of M2 to
# M6 in the kit's RC figures) 7.6 fF, so the worst tie net holds about 328 fF. The kit allows its
# x1 inverter 46.08 fF, which at 5.0 fF a pin would be 8 pins a tie and 128 ties.
set tie_max_fanout 64
set tie_max_distance 20
# sixteen macros' ties and a few for the constant outputs' port cells
set tie_cells_max 64

# slack that a cell keeps when threshold recovery turns it from SLVT to LVT or from LVT to RVT (ps)
set threshold_margin 15

# scan
set scan_chains 3
set scan_chain_max 1350
set scan_exclude {*u_reset_sync* *sync*stage*}

# clock tree (ps)
set macro_clock_pins {wclk rclk}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 30
set clock_max_slew 60
set clock_max_skew 20
set macro_clock_buffer BUFx8_ASAP7_75t_SL

# repair after the tree and at global route (ps)
set setup_margin 5
set hold_margin 8

# hold repair in scan shift after the tree: ends that miss are padded this far past zero (ps)
set test_hold_mode shift
set test_hold_beyond 15
# hold margin of the routed test-mode ECO (ps)
# Its own extraction reads hold at the gather about 6 ps kinder at FF than sign-off's does.
set test_hold_margin 8

# global route: capacity taken off each layer
set route_adjustments {M2 0.1 M3 0.0 M4 0.0 M5 0.0 M6 0.0}

# detailed route runs only if global-route setup misses by no more than this (ps)
# The own address registers reach their chain pairs at the far edge and miss the launch budget by
# up to 107 ps at a fresh global route (72 ps after its repair), which the layout does not recover;
# the flat timing judges the whole chain. The other paths meet.
set route_setup_limit 120

# fill
# each threshold has its own fillers, which match its implant
set fill_cells {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# test clocks that get a tree of their own in the test mode (the partition's runs through its clock mux)
set test_clock_ports {}

# output ports whose registers stand at their pins: the own address pairs of the chains
set pin_registers {xbar_e_addr_out* xbar_w_addr_out* {xbar_?_data_out\[38[4-9]\]} {xbar_?_data_out\[39[0-9]\]} {xbar_?_data_out\[4[0-9][0-9]\]} {xbar_?_data_out\[50[0-9]\]} {xbar_?_data_out\[51[01]\]}}
