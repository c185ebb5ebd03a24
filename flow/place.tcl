source flow/load.tcl
load_stage 4_stitch
read_sdc constraints/$level/func.sdc
set_layer_parasitics
if {[info exists noise_repair]} { set_noise_repair $noise_repair }

# nets between neighbouring partitions' pins
# The chain ports of neighbouring partitions face each other across a 5.6 um channel. With views
# that carry the partitions' input wires, repair buffers most of these nets, and the channels and
# the strip below them run out of tracks, so they are kept as they are; their slew is for the
# partition to meet. The nets across the top region, between partitions 3 and 4, are repaired.
set block [ord::get_db_block]
set abutting 0
if {[info exists partition_master]} {
  foreach net [$block getNets] {
    set partitions {}
    set other_pins 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $partition_master} { lappend partitions [$inst getBBox] } else { incr other_pins }
    }
    if {[llength $partitions] != 2 || $other_pins || [llength [$net getBTerms]]} continue
    lassign $partitions west east
    set gap [expr {max([$east xMin] - [$west xMax], [$west xMin] - [$east xMax])}]
    if {$gap < [microns 10.0]} {
      $net setDoNotTouch 1
      incr abutting
    } else {
      lappend crossing $net
    }
  }
}
puts "nets between partitions kept unbuffered: $abutting"

# repeaters on the nets across the top region, as flow/chain_repeaters.py plans them from the
# wire and the partition's view
if {[info exists crossing]} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set handle [open $build/5_place_crossing_nets.txt w]
  foreach net $crossing {
    set driver ""
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { set load $iterm }
    }
    set points {}
    foreach iterm [list $driver $load] {
      set box [$iterm getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    puts $handle "net [$net getName] [[$driver getMTerm] getName] [[$load getMTerm] getName] $points"
  }
  close $handle
  puts [exec python3 flow/chain_repeaters.py $level $build/5_place_crossing_nets.txt \
    build/$partition_master/${partition_master}_slow.lib $build/5_place_repeaters.txt 2>@1]
  set handle [open $build/5_place_repeaters.txt]
  foreach line [split [read $handle] \n] {
    set fields [split [string trim $line]]
    if {[lindex $fields 0] ne "net"} continue
    set net [$block findNet [lindex $fields 1]]
    # the farthest first, each new one after the driver
    foreach {y x} [lreverse [lrange $fields 5 end]] {
      insert_buffer -net [$net getName] -buffer_cell $repeater_cell -location [list $x $y] -buffer_name repeater
    }
  }
  close $handle
}

global_placement -timing_driven -routability_driven -density $place_density -skip_io
estimate_parasitics -placement

# registers that drive an output port directly stand at its pin
# The placer weighs a register's one wire to a far pin against its many wires inside and leaves it
# with these; by the pin, the wire that the port budget times is short, and repair buffers the
# inside ones, which have the cycle.
set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set matched 0
  foreach pattern $pin_registers { if {[string match $pattern [$bterm getName]]} { set matched 1 } }
  if {!$matched} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} continue
    set pin [$bterm getBBox]
    set width [[$inst getMaster] getWidth]
    set die [$block getDieArea]
    set inset [microns 1.0]
    set x [expr {[$pin xMin] > [$die xMax] / 2 ? [$die xMax] - $inset - $width : [$die xMin] + $inset}]
    set y [expr {[$pin yMin] > [$die yMax] / 2 ? min([$pin yMin], [$die yMax] - $inset) : max([$pin yMin], $inset)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "registers at their output pins: $moved"
detailed_placement
estimate_parasitics -placement

# a cell at each port; a level that names its port cells places them itself
if {$port_buffers && [info exists port_inverter_cell]} {
  source flow/port_buffers.tcl
  estimate_parasitics -placement
} elseif {$port_buffers} {
  buffer_ports -inputs -outputs
}

# shared tie cells, placed among their loads and kept from the repairs
source flow/ties.tcl
estimate_parasitics -placement

# The test clocks are held at 0 here, and their nets get trees in the test mode after the core
# clock's; data buffers that the repairs put on them would stay in those trees.
foreach port $test_clock_ports {
  [[$block findBTerm $port] getNet] setDoNotTouch 1
}

# electrical repair first (scan_en and other wide nets get their buffer trees here), then setup
repair_design -max_wire_length $repair_wire_length

# the mode ports change only between tests, so every mode holds them constant and the repair
# leaves their nets; with the case analysis lifted, those nets get trees too
if {[info exists mode_ports] && [llength $mode_ports]} {
  unset_case_analysis [get_ports $mode_ports]
  repair_design -max_wire_length $repair_wire_length
  # as the functional constraints hold them
  set_case_analysis 0 [get_ports $mode_ports]
}
repair_timing -setup

# The repairs above place their buffers beside the cells that they drive. Where a level has wide
# fanout trees, such as the top's rename map and free vectors, that packs a spot well past the
# placement density, which global routing then cannot serve. A level that sets place_spread_density
# spreads the repaired netlist again to that density, routes in view, and repairs what the longer
# wires took.
if {[info exists place_spread_density]} {
  global_placement -incremental -routability_driven -density $place_spread_density
  estimate_parasitics -placement
  repair_design -max_wire_length $repair_wire_length
  repair_timing -setup
}
set recovery_name 5_place
source flow/threshold_recovery.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_wns
report_tns
save_stage 5_place
write_verilog $build/5_place.v
