set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]

# a pin as one rectangle on the edge, exactly on its track
set pin_length [microns 0.084]
proc put_pin {name layer_name edge position} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
  set layer [$::tech findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  switch $edge {
    west  { set box [list 0 [expr {$position - $half}] $::pin_length [expr {$position + $half}]] }
    east  { set box [list [expr {$::die_width - $::pin_length}] [expr {$position - $half}] $::die_width [expr {$position + $half}]] }
    south { set box [list [expr {$position - $half}] 0 [expr {$position + $half}] $::pin_length] }
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$box
  $bpin setPlacementStatus FIRM
}

# free tracks: the track grid of a layer, less those within spacing of a supply shape near the side edges
proc edge_shapes {layer_name} {
  set shapes {}
  set reach [microns 2.0]
  foreach net [$::block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {[$box xMin] > $reach && [$box xMax] < $::die_width - $reach} continue
        lappend shapes [list [$box yMin] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc free_tracks {layer_name clearance} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  set shapes [edge_shapes $layer_name]
  set free {}
  foreach y [$grid getGridY] {
    set blocked 0
    foreach shape $shapes {
      if {$y > [lindex $shape 0] - $clearance && $y < [lindex $shape 1] + $clearance} { set blocked 1; break }
    }
    if {!$blocked && $y > $clearance && $y < $::die_height - $clearance} { lappend free $y }
  }
  return $free
}

# macro rows as height ranges, with the keep-out
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set box [$inst getBBox]
  lappend rows [list [$box yMin] [$box yMax]]
}
set rows [lsort -unique -integer -index 0 $rows]
set keep [microns $macro_halo]

proc over_macro_row {y rows margin} {
  foreach row $rows {
    if {$y > [lindex $row 0] - $margin && $y < [lindex $row 1] + $margin} { return 1 }
  }
  return 0
}

# places for chain pins: M6 anywhere clear of straps, M4 only away from the macro rows
set m6_clearance [microns [expr {0.04 + 0.016 + $m6_strap_width / 2}]]
set m4_clearance [microns [expr {0.04 + 0.012}]]
set row_slots {}
set other_slots {}
foreach row $rows { lappend row_slots {} }
foreach y [free_tracks M6 $m6_clearance] {
  set index 0
  set placed 0
  foreach row $rows {
    if {$y >= [lindex $row 0] && $y <= [lindex $row 1]} {
      lset row_slots $index [concat [lindex $row_slots $index] [list [list $y M6]]]
      set placed 1
    }
    incr index
  }
  if {!$placed} { lappend other_slots [list $y M6] }
}
foreach y [free_tracks M4 $m4_clearance] {
  if {![over_macro_row $y $rows [expr {$keep + $m4_clearance}]]} { lappend other_slots [list $y M4] }
}

# chain pins of one read port, as west and east twins
proc port_pairs {port} {
  set pairs {}
  set addr_bits 10
  set data_bits 64
  for {set bit 0} {$bit < $addr_bits} {incr bit} {
    set index [expr {$port * $addr_bits + $bit}]
    lappend pairs [list "xbar_e_addr_in\[$index\]" "xbar_e_addr_out\[$index\]"]
    lappend pairs [list "xbar_w_addr_out\[$index\]" "xbar_w_addr_in\[$index\]"]
  }
  for {set bit 0} {$bit < $data_bits} {incr bit} {
    set index [expr {$port * $data_bits + $bit}]
    lappend pairs [list "xbar_e_data_in\[$index\]" "xbar_e_data_out\[$index\]"]
    lappend pairs [list "xbar_w_data_out\[$index\]" "xbar_w_data_in\[$index\]"]
  }
  return $pairs
}

# Read port r is served by the macro in row r / 4, so its chain pins go to the heights nearest that row.
# Each row first takes an even share of the M6 tracks over it (at most the planned total over all macro
# rows), then the nearest free places in the bands and the north and south parts. The inner rows choose
# first, since they have only the bands to draw on.
set ports_per_row [expr {16 / [llength $rows]}]
set row_share [expr {$macro_row_chain_pins / [llength $rows]}]
# The bands between macro rows also carry the bank's own wiring, so chain pins take only a share of
# their tracks; the rest go to the north and south parts.
proc band_of {y rows} {
  for {set index 0} {$index < [llength $rows] - 1} {incr index} {
    if {$y > [lindex $rows $index 1] && $y < [lindex $rows [expr {$index + 1}] 0]} { return $index }
  }
  return -1
}
set band_limit [dict create]
set band_used [dict create]
for {set index 0} {$index < [llength $rows] - 1} {incr index} {
  dict set band_limit $index 0
  dict set band_used $index 0
}
foreach slot $other_slots {
  set band [band_of [lindex $slot 0] $rows]
  if {$band >= 0} { dict incr band_limit $band }
}
dict for {band slots} $band_limit { dict set band_limit $band [expr {int($slots * $band_chain_share)}] }

set used [dict create]
set assignments {}
set macro_height_pins 0
foreach index {1 2 0 3} {
  set row [lindex $rows $index]
  set centre [expr {([lindex $row 0] + [lindex $row 1]) / 2}]
  set pairs {}
  for {set port [expr {$index * $ports_per_row}]} {$port < ($index + 1) * $ports_per_row} {incr port} {
    set pairs [concat $pairs [port_pairs $port]]
  }
  set over [lindex $row_slots $index]
  set take [expr {min($row_share, [llength $over], [llength $pairs])}]
  set chosen {}
  for {set n 0} {$n < $take} {incr n} {
    lappend chosen [lindex $over [expr {int(($n + 0.5) * [llength $over] / $take)}]]
  }
  incr macro_height_pins $take
  set ranked [lsort -command [list apply {{centre a b} {
    expr {abs([lindex $a 0] - $centre) - abs([lindex $b 0] - $centre)}
  }} $centre] $other_slots]
  foreach slot $ranked {
    if {[llength $chosen] >= [llength $pairs]} break
    if {[dict exists $used $slot]} continue
    set band [band_of [lindex $slot 0] $rows]
    if {$band >= 0 && [dict get $band_used $band] >= [dict get $band_limit $band]} continue
    if {$band >= 0} { dict incr band_used $band }
    dict set used $slot 1
    lappend chosen $slot
  }
  if {[llength $chosen] < [llength $pairs]} { error "row $index: [llength $chosen] places for [llength $pairs] chain pins" }
  foreach slot [lsort -integer -index 0 $chosen] pair $pairs {
    lappend assignments [concat $pair $slot]
  }
}
puts "chain pins: [llength $assignments] twins, $macro_height_pins at macro-row heights"

foreach assignment $assignments {
  lassign $assignment west east y layer
  put_pin $west $layer west $y
  put_pin $east $layer east $y
}

# south edge
# Cluster interface pins keep the order of their ports: issue and load return west of the clock,
# results east of it, and the control pins close to the clock at the middle of the edge.
proc bus_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} { lappend names $name }
    }
  }
  return [lsort -dictionary $names]
}

proc ordered_pins {patterns} {
  set names {}
  foreach pattern $patterns { set names [concat $names [bus_pins [list $pattern]]] }
  return $names
}

set west_group [ordered_pins {iss_valid iss_ready iss_src1* iss_src2* iss_dst_en iss_dst* iss_fn* iss_imm* iss_use_imm iss_uid*
  ld_valid ld_ready ld_dst* ld_data* rst_n cluster_id* flush test_mode scan_en scan_in* mbist_en test_clk}]
set east_group [ordered_pins {scan_out* mbist_done mbist_fail
  res_valid res_ready res_dst_en res_tag* res_uid* res_data*}]

set m5_grid [$block findTrackGrid [$tech findLayer M5]]
set m5_shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box yMin] < [microns 2.0]} {
        lappend m5_shapes [list [$box xMin] [$box xMax]]
      }
    }
  }
}
# a strap wider than a track needs 72 nm of space, more than the layer's minimum
set m5_clearance [microns [expr {0.072 + 0.012}]]
set south_free {}
foreach x [$m5_grid getGridX] {
  set blocked 0
  foreach shape $m5_shapes {
    if {$x > [lindex $shape 0] - $m5_clearance && $x < [lindex $shape 1] + $m5_clearance} { set blocked 1; break }
  }
  if {!$blocked} { lappend south_free $x }
}

set middle [expr {$die_width / 2}]
set middle_index 0
foreach x $south_free {
  if {$x >= $middle} break
  incr middle_index
}
set clock_x [lindex $south_free $middle_index]
set step [expr {max(2, int(0.8 * $middle_index / max([llength $west_group], [llength $east_group])))}]
put_pin clk M5 south $clock_x

set index [expr {$middle_index - $step}]
foreach name [lreverse $west_group] {
  put_pin $name M5 south [lindex $south_free $index]
  incr index -$step
}
set index [expr {$middle_index + $step}]
foreach name $east_group {
  put_pin $name M5 south [lindex $south_free $index]
  incr index $step
}
puts "south pins: [llength $west_group] west of clk, [llength $east_group] east, every $step free M5 tracks"
