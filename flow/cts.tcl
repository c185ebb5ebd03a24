source flow/load.tcl
load_stage 5_place
read_sdc constraints/$level/func.sdc
set_layer_parasitics
# clock wires are routed on M5 and above, far below the platform's mean clock resistance
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# test clock nets from ports, kept from the functional repairs until they get trees of their own
# In functional mode the test clocks are held low, so the functional stages see them as long
# constant nets; the trees are built in the test mode below.
proc test_clock_nets {} {
  set nets {}
  foreach port $::test_clock_ports {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port for a test clock tree" }
    lappend nets [$bterm getNet]
  }
  return $nets
}
foreach net [test_clock_nets] { $net setDoNotTouch 1 }

# macro clock pins leave the net while the tree is built
# The tree builder gives macros a tree of their own, clocked well before the registers that face
# them. Hung on a leaf of the register tree afterwards, they share its insertion delay instead.
set block [ord::get_db_block]
set macro_pins [dict create]
set macro_nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name $macro_clock_pins {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend macro_pins $inst $iterm
    dict set macro_nets $inst $net
    $iterm disconnect
  }
}

# registers on each macro clock net, to find the leaves later
set net_registers [dict create]
foreach net [lsort -unique [dict values $macro_nets]] {
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { lappend registers $iterm }
  }
  dict set net_registers $net $registers
}

synthesize_clock_tree $clock_max_slew $clock_max_skew \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size \
  -apply_ndr none

# each macro gets a buffer of its own beside the leaf buffer of its nearest register
# A macro clock pin loads a leaf like 50 registers, so sharing a leaf would clock the macro late.
# A sibling of that leaf buffer, on the same parent net, keeps the macro at the registers' depth.
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
dict for {inst pins} $macro_pins {
  set box [[lindex $pins 0] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set nearest ""
  set best 1e30
  foreach register [dict get $net_registers [dict get $macro_nets $inst]] {
    lassign [[$register getInst] getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $register
    }
  }
  set leaf_driver ""
  foreach iterm [[$nearest getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set name [string map {. _ \\ "" [ _ ] _} [$inst getName]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$name]
  set leaf [odb::dbNet_create $block clknet_macro_$name]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  foreach pin $pins { $pin connect $leaf }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_skew

# port budgets follow the tree, so the constraints are read again with it built
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# at the top, each partition's mean register arrival is brought to the top's mean
if {[info exists clock_align_buffer]} {
  source flow/clock_align.tcl
  align_partition_clocks placed
  report_clock_skew
}

repair_design -max_wire_length $repair_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 6_cts

# scan enable and hold in scan shift
# The functional constraints leave the scan paths and the reset synchronizer's release against
# the test clock untimed, and hold scan_en at 0, so that its tree is never repaired for slew. The
# first mode that is set replaces the functional one. With scan_en free, the tree is repaired and
# both the scan and the functional paths are timed on the test clocks; hold repair then pads only
# the ends that miss, to the margin given.
if {[info exists test_hold_guard]} {
  source flow/hold_branches.tcl
  write_critical_nets $build/6_cts_critical_nets.txt $test_hold_guard
}
set_mode $test_hold_mode
estimate_parasitics -placement
read_sdc constraints/$level/$test_hold_mode.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# a tree on each test clock from its port, balanced against its sinks' insertion delays (the
# partitions' views, and the functional tree behind the clock mux); the later functional stages
# leave the tree as built, as they do the functional one
if {[llength $test_clock_ports]} {
  set nets [test_clock_nets]
  foreach net $nets { $net setDoNotTouch 0 }
  synthesize_clock_tree $clock_max_slew $clock_max_skew \
    -clk_nets [lmap net $nets { $net getName }] \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size \
    -apply_ndr none
  # the nets and buffers from each port to the tree's sinks
  set tree_nets 0
  set tree_cells 0
  while {[llength $nets]} {
    set following {}
    foreach net $nets {
      $net setDoNotTouch 1
      incr tree_nets
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        incr tree_cells
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend following [$out getNet] }
        }
      }
    }
    set nets $following
  }
  puts "test clock trees: $tree_nets nets and $tree_cells cells kept as built"
  estimate_parasitics -placement
  if {[info exists test_clock_mux_pin]} {
    source flow/clock_align.tcl
    align_test_clocks
  }
  report_clock_skew
}
repair_design -max_wire_length $repair_wire_length
if {[info exists test_hold_guard]} {
  write_hold_paths $build/6_cts_hold_paths.txt 0
  puts [exec python3 flow/hold_branches.py $level $build/6_cts_critical_nets.txt $build/6_cts_hold_paths.txt \
    $build/6_cts_hold_branches.txt 2>@1]
  set kept_nets [apply_hold_branches $build/6_cts_hold_branches.txt $test_hold_branch_cell]
  global_connect
  estimate_parasitics -placement
}
repair_hold_beyond 0 $test_hold_beyond
if {[info exists test_hold_guard]} { release_hold_branches $kept_nets }
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 6_cts_$test_hold_mode

save_stage 6_cts
