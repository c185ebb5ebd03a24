# a buffer or an inverter on each port that switches, placed by its pin
# A buffer costs two stages. Where a two-stage gate (OR2, AND2, AND3) meets ports, it becomes its
# inverting twin and the lost inversion goes to the pin: a gate whose inputs are all ports (the
# address compare and the gather) gets an inverter at each input pin and none more, and a gate that
# alone drives an output port (the data chain) gets an inverter at that pin. A buffer that only
# carries an input port to an output port (a chain address pair moved on unchanged) is the hop's
# one buffer and its repeater, so it stands midway between the two pins. Every other port gets a
# buffer at its pin. Tie outputs, unread inputs and the ports in unbuffered_ports are left.
# The port cells are kept from the repairs, which would otherwise move them, size them away or take
# them out.
set block [ord::get_db_block]
set die [$block getDieArea]
set inverter_master [[ord::get_db] findMaster $port_inverter_cell]
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set through_master [[ord::get_db] findMaster $feedthrough_buffer_cell]
set inset [microns 1.0]

proc pin_center {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# macros with their halo
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [microns $macro_halo]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# inside the core, a micron in from the pin's edge; a pin over a macro gets its cell beside the
# macro's inner side, at the pin's height, rather than in a crowd at the macro's corner
proc by_pin {bterm master} {
  lassign [pin_center $bterm] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set x [expr {min(max($x, [$::die xMin] + $::inset), [$::die xMax] - $::inset - $width)}]
  set y [expr {min(max($y, [$::die yMin] + $::inset), [$::die yMax] - $::inset - $height)}]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} continue
    set x [expr {$x < [$::die xMax] / 2 ? $x1 : $x0 - $width}]
  }
  list $x $y
}

proc is_buffer {inst} {
  regexp {^BUF} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^INV} [[$inst getMaster] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}

# an input port's net, or empty
proc port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

# a tie cell, or a buffer behind one
proc is_tied {net} {
  set inst [driver $net]
  if {$inst eq ""} { return 0 }
  if {[regexp {^TIE} [[$inst getMaster] getName]]} { return 1 }
  expr {[is_buffer $inst] && [is_tied [[$inst findITerm A] getNet]]}
}

# the inverting twin of a two-stage gate, with its inputs or its output inverted
proc twin {inst side} {
  set name [[$inst getMaster] getName]
  set pairs [dict get {inputs {OR2 NAND2 AND2 NOR2} output {OR2 NOR2 OR3 NOR3 AND2 NAND2 AND3 NAND3}} $side]
  dict for {from to} $pairs {
    if {![regexp "^${from}(x.*)\$" $name -> rest]} continue
    foreach size [list $rest x2_ASAP7_75t_SL x1_ASAP7_75t_SL] {
      set master [[ord::get_db] findMaster $to$size]
      if {$master ne "NULL"} { return $master }
    }
  }
  return NULL
}

set placed {}
proc place_cell {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  lappend ::placed $inst
}

# a new cell between the net and the given input pins, or an output port when there are none
proc add_cell {name master net loads port location} {
  set inst [odb::dbInst_create $::block $master $name]
  set out [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  if {$port ne ""} {
    $port disconnect
    $port connect $out
  }
  place_cell $inst $location
  return $inst
}

proc label {bterm} {
  string map {[ _ ] ""} [$bterm getName]
}

set switching {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] in $unbuffered_ports} continue
  lappend switching $bterm
}

# gates whose inputs are all ports: an inverter at each pin
set merged 0
foreach inst [$block getInsts] {
  set pins [inputs $inst]
  if {![llength $pins]} continue
  set ports [lmap pin $pins { port_of [$pin getNet] }]
  set all 1
  foreach port $ports {
    if {$port eq "" || $port ni $switching} { set all 0 }
  }
  if {!$all} continue
  set master [twin $inst inputs]
  if {$master eq "NULL"} continue
  foreach pin $pins port $ports {
    set name port_[label $port]_[string map {. _ \\ "" [ _ ] _ $ _} [$inst getName]]
    add_cell $name $::inverter_master [$pin getNet] [list $pin] "" [by_pin $port $::inverter_master]
  }
  $inst swapMaster $master
  incr merged
}

# gates that alone drive an output port: an inverter at the pin
set inverted 0
foreach bterm $switching {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set inst [driver $net]
  if {$inst eq "" || [llength [$net getBTerms]] != 1 || [llength [loads $net]]} continue
  set master [twin $inst output]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  add_cell port_[label $bterm] $inverter_master $net {} $bterm [by_pin $bterm $inverter_master]
  incr inverted
}

# feedthroughs midway, then a buffer at the pin for every other load of an input
set through 0
set inputs 0
foreach bterm $switching {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  set others {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} continue
    set far ""
    if {[is_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {[llength [$out getBTerms]] == 1 && ![llength [loads $out]]} { set far [lindex [$out getBTerms] 0] }
    }
    if {$far eq ""} {
      lappend others $iterm
      continue
    }
    lassign [pin_center $bterm] x1 y1
    lassign [pin_center $far] x2 y2
    $inst swapMaster $through_master
    place_cell $inst [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    incr through
  }
  if {[llength $others]} {
    add_cell port_[label $bterm] $buffer_master $net $others "" [by_pin $bterm $buffer_master]
    incr inputs
  }
}

# a buffer at the pin of every other output; one that drives the port alone is taken for it
set outputs 0
foreach bterm $switching {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set inst [driver $net]
  if {$inst eq ""} { error "output [$bterm getName] has no driving cell" }
  if {[is_tied $net] || [$inst isDoNotTouch]} continue
  if {[llength [$net getBTerms]] == 1 && ![llength [loads $net]] && ([is_buffer $inst] || [is_inverter $inst])} {
    $inst swapMaster [expr {[is_buffer $inst] ? $buffer_master : $inverter_master}]
    place_cell $inst [by_pin $bterm [$inst getMaster]]
  } else {
    add_cell port_[label $bterm] $buffer_master $net {} $bterm [by_pin $bterm $buffer_master]
  }
  incr outputs
}
puts "port cells: $merged gates of ports alone and $inverted gates to outputs turned inverting, $inputs inputs and $outputs outputs buffered at their pins, $through feedthroughs buffered midway"

# legalized where they were put, then fixed there, since the repairs move cells
detailed_placement
foreach inst $placed { $inst setPlacementStatus FIRM }
