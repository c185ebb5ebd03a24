# outline: a 3:1 die around one row of eight partitions
set aspect 3.0
# a multiple of 8.64 um keeps the partitions' pins on the top's tracks (rows, M4, M5 and M6)
set strip_depth 8.64
set north_margin 1.08
set side_margin 2.0
set partition_channel 1.0
# partition grid: twice the M5 strap pitch and a multiple of the 0.432 um track and site grid
set partition_grid 10.8
set partition_master prf_cluster
set partitions 8
set partition_orient R0
set partition_halo 1.0

# utilization of the whole die, partitions included; the partitions hold 46% themselves
set utilization 0.72
set utilization_tolerance 0.10
set placed_utilization_max 0.85

# taps
set tap_distance 25
set macro_halo 1.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

# power grid: partition straps on M6 meet M7; M8 and M9 carry the mesh from the bumps
set rail_width 0.018
set strap_pitch 5.4
set m5_strap_width 0.12
set m6_strap_width 0.288
set m7_strap_width 0.544
# M7 every 5.4 um, so that both nets cross each M6 supply pin of a partition, the 9.4 um pieces
# over its macros included
set m7_strap_pitch 5.4
# centre of the first (VSS) strap: the pair then spans 3.048 to 4.296 um of each 5.4 um pitch, and
# the channels between the partitions' halos span 2.944 to 4.400 um of it
set m7_strap_offset 3.32
# M8 and M9 at the layers' widest, every 10 um, five pairs to a bump pitch. At 1.6 um every 12.5 um
# the mesh held 1.93% of the 2.0% drop share.
set mesh_width 2.0
set mesh_pitch 10.0

# bumps: one 50 um array over the die, VDD and VSS alternating as on a checkerboard; "offset" gives
# each net its own 50 um array, the two 25 um apart, which doubles the bumps of each net
set bump_pattern checkerboard
set bump_pitch 50.0
set bump_pad 16.0

# pins: the south edge's pins step outward from clk over at most this share of the free M5
# tracks on each side, and stand on every second track at the closest
set south_pin_share 0.9

# placement
set port_buffers 1
set place_density 0.55
# After repair the top's region packed 92 to 100% of the room in one 30 by 20 um spot above the
# south-edge ports (2,182 slew buffers and 845 rebuffers in it), where global routing was left with
# overflow on M2 and detailed routing with violations; the repaired netlist is spread again.
set place_spread_density 0.55
# The layout tool's repairs also buffer nets into and over the partitions, and wires that neighbours
# might throw, for crosstalk that no limit here asks for: at release 1.4 that took 8,835 nets at
# global route and most of the 3,058 long-wire buffers. Sign-off times the extracted wires as they
# are, so the repairs go by the cells' slew and capacitance limits alone.
set noise_repair 0

# repeaters on the nets across the top region between partitions 3 and 4 (flow/chain_repeaters.py):
# M4 and M5 as the platform gives them, 0.0198 kOhm and 0.181 fF a micron; a net gets repeaters where
# its far pin's slew would pass a third of the cells' 320 ps limit (ps)
set repeater_wire_r 0.0198
set repeater_wire_c 0.181
set repeater_slew 107
set repeater_cell BUFx4f_ASAP7_75t_SL

# repair: the longest wire that stays unbuffered, where its own RC step to the far pin (ln 9 r c L^2 / 2,
# with M4 and M5 as the platform gives them, 0.0198 kOhm and 0.181 fF a micron) reaches a third of
# the cells' 320 ps slew limit; the clock nets keep the tree builder's 60 ps (um)
set repair_wire_length 160

# tie cells: at most tie_max_fanout loads on a tie, each within tie_max_distance (um, Manhattan)
# The kit's Liberty gives the tie cells no max_capacitance, no fanout limit and no arc, so neither
# repair nor sign-off bounds a tie net. The partition's bound holds here too. The unused chain
# inputs of partitions 0 and 7 stand 0.147 um apart on the partitions' outer edges and take
# 2.73 fF each in the partition's slow view (0.025 fF for the unread pair 7), so 64 of them span
# 9.4 um and hold at most 175 fF, with about 7.6 fF of wire within 20 um of the tie.
set tie_max_fanout 64
set tie_max_distance 20
# 2,368 chain inputs at 64 a tie, the cluster_id straps and a few scan flops
set tie_cells_max 128

# slack that a cell keeps when threshold recovery turns it from SLVT to LVT or from LVT to RVT (ps)
set threshold_margin 15

# scan: the top's own chains, in group 0
set scan_chains 3
set scan_chain_max 1350
set scan_exclude {*u_reset_sync* *sync*stage*}

# clock tree (ps)
# The partitions' clock pins are sinks whose insertion delay comes from their timing views, so the
# tree clocks them early by the latency inside them and needs no hand-placed macro branches.
set macro_clock_pins {}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 30
set clock_max_slew 60
set clock_max_skew 20
set macro_clock_buffer BUFx8_ASAP7_75t_SL
# Each partition's clock pin is delayed until its mean register arrival meets the top's mean, at
# the slow and fast corners as nearly as one count of buffers allows (flow/clock_align.tcl); in the
# test modes each group's partitions and the top's registers, which take the test clock at the
# clock mux, meet the latest.
set clock_align_buffer BUFx4f_ASAP7_75t_SL
set clock_align_corners {slow fast}
set clock_align_rounds 5
set test_clock_mux_pin {u_clock_mux.u_mux B1}

# repair after the tree and at global route (ps); the top keeps 15 ps of setup in hand for flat
# timing (run closure_04h)
set setup_margin 15
set hold_margin 0
# Flat timing takes its port budgets from a partition's register, whose clock leaves the top's tree
# at the root, so the top's port paths lose the derates of the tree below it: res_valid[7] read
# 23.1 ps less flat than in the layout tool with the top's constraints alone (run closure_05a).
# The functional constraints add this to each port's maximum delay in the layout's sessions, on top
# of setup_margin (run closure_05b).
set port_setup_margin 25

# hold repair in scan shift after the tree: ends that miss are padded this far past zero (ps)
set test_hold_mode shift
set test_hold_beyond 15
# hold margin of the routed test-mode ECO (ps): sign-off read 1 ps less than the ECO at the fast
# corner on the partitions' scan inputs
set test_hold_margin 10
# Test-mode hold padding stays off every net that a functional path with less setup slack than this
# passes, such as the reset trunk to the 200 ps bound into partitions 2 and 3; the ends that miss are
# cut onto a branch of their own below the last such net, and padded there (ps).
set test_hold_guard 50
set test_hold_branch_cell BUFx2_ASAP7_75t_R

# global route: capacity taken off each layer
set route_adjustments {M2 0.1 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0}

# detailed route runs only if global-route setup misses by no more than this (ps)
# The routing stage's fresh global routes read 64 ps worse than the incremental ones of the stage
# before (+3.1 against -60.9 ps with the views of the test clock propagated); the repair on
# extracted wires then has the rest.
set route_setup_limit 80

# fill
set fill_cells {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# test clocks that get a tree of their own in the test mode, from these ports
set test_clock_ports {test_clk_g0 test_clk_g1 test_clk_g2 test_clk_g3}

# output ports whose registers stand at their pins
set pin_registers {}
