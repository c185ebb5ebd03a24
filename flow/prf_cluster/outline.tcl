set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# area from the netlist: macros by their LEF size, cells by theirs
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($macro_area + $cell_area) / $utilization}]
set core_width [expr {ceil($core_area / $core_height / $width_step) * $width_step}]
puts [format "outline: macros %.1f um2, cells %.1f um2, %.2f x %.2f um at %.1f%%" \
  $macro_area $cell_area $core_width $core_height \
  [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macro array
# Each row holds two facing pairs: the left macro of a pair is mirrored (MY), so both macros' pins
# (all on their left edge in R0) face the pin channel between them. Pairs stand at the outer edges,
# with the gap between them wide enough for rows that take taps.
set by_name [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} { dict set by_name [$inst getName] $inst }
}
set macros [lmap name [lsort -dictionary [dict keys $by_name]] { dict get $by_name $name }]
if {[llength $macros] != $macro_rows * $macro_columns} {
  error "found [llength $macros] $macro_master macros, expected [expr {$macro_rows * $macro_columns}]"
}

set macro_cell [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_cell getWidth] / double($dbu)}]
set macro_height [expr {[$macro_cell getHeight] / double($dbu)}]
set middle_gap [expr {$core_width - 4 * $macro_width - 2 * $pin_channel}]
set columns_x [list 0.0 \
  [expr {$macro_width + $pin_channel}] \
  [expr {2 * $macro_width + $pin_channel + $middle_gap}] \
  [expr {$core_width - $macro_width}]]
set row_pitch [expr {ceil(($macro_height + $macro_band) / 0.27) * 0.27}]
set array_height [expr {($macro_rows - 1) * $row_pitch + $macro_height}]
set array_y [expr {floor(($core_height - $array_height) / 2 / 0.27) * 0.27}]
puts [format "macro array: pin channel %.2f um, middle gap %.2f um, row pitch %.2f um, from y %.2f to %.2f" \
  $pin_channel $middle_gap $row_pitch $array_y [expr {$array_y + $array_height}]]

# read port r stands in row r / 4, column r % 4
set index 0
foreach inst $macros {
  set row [expr {$index / $macro_columns}]
  set column [expr {$index % $macro_columns}]
  # place_macro moves the macro by less than a track pitch, so that its pins lie on the tracks
  set x [lindex $columns_x $column]
  set y [expr {$array_y + $row * $row_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $macro_orients $column]
  $inst setPlacementStatus FIRM
  incr index
}
