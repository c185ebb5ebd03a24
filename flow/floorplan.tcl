source flow/load.tcl

read_verilog $build/synth.v
link_design $level
read_sdc constraints/$level/func.sdc

# outline, partitions and macros as the floorplan script sets them
puts [exec python3 flow/floorplan.py $level $build/synth.v $build/floorplan.txt 2>@1]
set plan [dict create place {}]
set handle [open $build/floorplan.txt]
foreach line [split [read $handle] \n] {
  # split keeps the backslashes of escaped names, which list commands would take out
  set fields [split [string trim $line]]
  set kind [lindex $fields 0]
  switch -glob -- $kind {
    "" - #* {}
    place { dict lappend plan place [lrange $fields 1 end] }
    die - core - rows - halo { dict set plan $kind [lrange $fields 1 end] }
    default { error "floorplan file: line not understood: $line" }
  }
}
close $handle

initialize_floorplan -die_area [dict get $plan die] -core_area [dict get $plan core] -site [lindex [dict get $plan rows] 0]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [dict get $plan rows] site rows sites
if {[llength [$block getRows]] != $rows || [[lindex [$block getRows] 0] getSiteCount] != $sites} {
  error "rows: [llength [$block getRows]] of [[lindex [$block getRows] 0] getSiteCount] sites, the floorplan file has $rows of $sites"
}

# Partitions take their location as given, since they stand on the partition grid. place_macro
# moves a macro by less than a track pitch, so that its pins lie on the tracks.
foreach entry [dict get $plan place] {
  lassign $entry name master x y orient snap
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "floorplan file: no $master $name" }
  if {$snap eq "track"} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
  } else {
    $inst setOrient $orient
    $inst setLocation [microns $x] [microns $y]
  }
  $inst setPlacementStatus FIRM
}

# the rows are cut this far around every macro and partition
set macro_halo [lindex [dict get $plan halo] 1]
source flow/taps.tcl
source flow/$level/grid.tcl
source flow/$level/pins.tcl

save_stage 2_floorplan
