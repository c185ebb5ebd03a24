# port cells as flow/port_buffers.py lists them, from the placed netlist
# The port cells are kept from the repairs, which would otherwise move them, size them away or take
# them out.
set block [ord::get_db_block]
write_def $build/5_place_ports.def
set handle [open $build/5_place_order.txt w]
foreach inst [$block getInsts] { puts $handle "instance [$inst getName] [$inst isDoNotTouch]" }
foreach bterm [$block getBTerms] { puts $handle "port [$bterm getName]" }
close $handle
puts [exec python3 flow/port_buffers.py $build/5_place_ports.def $build/5_place_order.txt $build/5_place_ports.txt 2>@1]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "port cells: no instance $name" }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "port cells: no cell $name" }
  return $master
}

set placed {}
proc place_cell {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  lappend ::placed $inst
}

set handle [open $build/5_place_ports.txt]
foreach line [split [read $handle] \n] {
  set fields [split $line]
  switch -glob -- [lindex $fields 0] {
    "" - #* {}
    swap {
      lassign $fields - name master
      [find_inst $name] swapMaster [find_master $master]
    }
    place {
      lassign $fields - name x y
      place_cell [find_inst $name] $x $y
    }
    insert {
      # a new cell between the net and the given input pins, or an output port
      lassign $fields - name master net x y rule port output
      set inst [odb::dbInst_create $block [find_master $master] $name]
      set out [odb::dbNet_create $block ${name}_net]
      [$inst findITerm A] connect [$block findNet $net]
      [$inst findITerm Y] connect $out
      foreach {load pin} [lrange $fields 9 end] {
        set iterm [[find_inst $load] findITerm $pin]
        $iterm disconnect
        $iterm connect $out
      }
      if {$output ne "-"} {
        set bterm [$block findBTerm $output]
        $bterm disconnect
        $bterm connect $out
      }
      place_cell $inst $x $y
    }
    default { error "port cells: line not understood: $line" }
  }
}
close $handle

# legalized where they were put, then fixed there, since the repairs move cells
detailed_placement
foreach inst $placed { $inst setPlacementStatus FIRM }
