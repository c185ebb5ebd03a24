# the floorplan as it stands, for flow/pins.py: the south pins in the order of flow/pin_order.csv,
# and the chain pins
set unpinned $build/2_floorplan_unpinned.def
set pin_file $build/2_floorplan_pins.txt
write_def $unpinned
exec python3 flow/pins.py $level $unpinned $pin_file \
  --lef $platform/lef/asap7_tech_1x_201209.lef $platform/lef/fakeregfile_64x64.lef >@ stdout 2>@ stderr

# each pin as one rectangle on its edge, centred on its track
set block [ord::get_db_block]
set die [$block getDieArea]
set pins [open $pin_file]
while {[gets $pins line] >= 0} {
  lassign $line name layer_name edge position width depth
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
  set low [expr {$position - $width / 2}]
  set high [expr {$position + $width / 2}]
  switch $edge {
    west  { set box [list [$die xMin] $low [expr {[$die xMin] + $depth}] $high] }
    east  { set box [list [expr {[$die xMax] - $depth}] $low [$die xMax] $high] }
    south { set box [list $low [$die yMin] $high [expr {[$die yMin] + $depth}]] }
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] {*}$box
  $bpin setPlacementStatus FIRM
}
close $pins
