# the floorplan as it stands, for flow/pins.py, which places the pins from flow/pin_order.csv under
# the partitions' own pins and in the top region
set unpinned $build/2_floorplan_unpinned.def
set pin_file $build/2_floorplan_pins.txt
write_def $unpinned
exec python3 flow/pins.py $level $unpinned $pin_file \
  --lef $platform/lef/asap7_tech_1x_201209.lef build/prf_cluster/prf_cluster.lef >@ stdout 2>@ stderr

# each pin as one rectangle on the south edge, centred on its track
set block [ord::get_db_block]
set die [$block getDieArea]
set pins [open $pin_file]
while {[gets $pins line] >= 0} {
  lassign $line name layer_name edge position width depth
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $edge ne "south"} { error "no port $name on the south edge" }
  foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] \
    [expr {$position - $width / 2}] [$die yMin] [expr {$position + $width / 2}] [expr {[$die yMin] + $depth}]
  $bpin setPlacementStatus FIRM
}
close $pins
