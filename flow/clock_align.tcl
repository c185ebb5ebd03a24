# The tree builder balances a partition's clock pin to the latest register of its view, about 35 ps
# after the partition's mean at SS, while both levels count their port budgets from their own mean
# register arrival. Buffers at each partition's clock pin bring its mean to the top's. The test
# clocks' trees are built one group at a time, so the groups and the top's registers behind the
# clock mux are brought to one mean in the test modes as well.

# midway between early and late, as the port budgets take it
proc clock_pin_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock_align: no rising $clock arrival at [get_full_name $pin]: $text"
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  expr {($early + $late) / 2.0 - $rise}
}

# buffers between a clock pin and its net, at the pin
proc insert_clock_buffers {iterm count stage} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_align_buffer]
  if {$master eq "NULL"} { error "clock_align: no master $::clock_align_buffer" }
  set inst [$iterm getInst]
  set tag [string map {. _ \\ "" [ _ ] _} [$inst getName]]_[[$iterm getMTerm] getName]
  set box [$iterm getBBox]
  for {set added 0} {$added < $count} {incr added} {
    set net [$iterm getNet]
    # a test clock's tree is kept as built, and its new parts with it
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set index 0
    while {[$block findInst clkbuf_align_${tag}_$index] ne "NULL"} { incr index }
    set buffer [odb::dbInst_create $block $master clkbuf_align_${tag}_$index]
    set leaf [odb::dbNet_create $block clknet_align_${tag}_$index]
    $leaf setSigType CLOCK
    $iterm disconnect
    if {$stage eq "routed" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    $buffer setLocation [$box xMin] [expr {max([$box yMin] - [microns 2.0], 0)}]
    $buffer setPlacementStatus PLACED
    foreach object [list $net $leaf $buffer] { $object setDoNotTouch $kept }
  }
}

# the alignment buffers that drive a clock pin, nearest the pin first
proc clock_buffers_at {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match clkbuf_align_* [$driver getName]]} break
    lappend found $driver
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

# the alignment buffers nearest a clock pin taken out again, the pin back on the net before them
proc remove_clock_buffers {iterm count stage} {
  foreach buffer [lrange [clock_buffers_at $iterm] 0 [expr {$count - 1}]] {
    set leaf [[$buffer findITerm Y] getNet]
    set net [[$buffer findITerm A] getNet]
    set kept [$net isDoNotTouch]
    foreach object [list $net $leaf $buffer] { $object setDoNotTouch 0 }
    $iterm disconnect
    if {$stage eq "routed" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
    $iterm connect $net
    $net setDoNotTouch $kept
  }
}

# Each sink is {label iterm scripts}, the scripts giving the mean register arrival behind the pin at
# each corner of clock_align_corners. A sink that lies before the target gets the number of buffers
# that leaves the smallest offset at the worse corner, since a buffer and the tree that it stands
# in for scale differently between corners; with no target scripts, the target is the latest sink.
proc align_clock_sinks {stage sinks target_scripts rounds} {
  set block [ord::get_db_block]
  set corners $::clock_align_corners
  # one buffer's delay at each corner, measured on the pins that took buffers; a first round of
  # one buffer a pin measures it
  set step [dict create]
  foreach corner $corners { dict set step $corner 15.0 }
  set measured 0
  set before [dict create]
  set grown [dict create]
  set total 0
  for {set round 0} {$round <= $rounds} {incr round} {
    set arrivals [dict create]
    set steps [dict create]
    foreach sink $sinks {
      lassign $sink label iterm scripts
      foreach corner $corners script $scripts {
        set arrival [uplevel #0 $script]
        if {[dict exists $grown $label]} {
          dict lappend steps $corner [expr {($arrival - [dict get $before $label $corner]) / [dict get $grown $label]}]
        }
        dict set before $label $corner $arrival
        dict set arrivals $corner $label $arrival
      }
    }
    set targets [dict create]
    foreach corner $corners script $target_scripts {
      if {[dict exists $steps $corner]} {
        set delays [dict get $steps $corner]
        dict set step $corner [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
        set measured 1
      }
      set values [dict values [dict get $arrivals $corner]]
      dict set targets $corner [expr {$script eq "" ? [tcl::mathfunc::max {*}$values] : [uplevel #0 $script]}]
    }

    set grown [dict create]
    foreach sink $sinks {
      lassign $sink label iterm scripts
      set offsets [lmap corner $corners { expr {[dict get $targets $corner] - [dict get $arrivals $corner $label]} }]
      puts "clock_align: round $round $label [join [lmap corner $corners offset $offsets {
        format "%s %.1f ps before %.1f ps (%.1f ps a buffer)" $corner $offset [dict get $targets $corner] [dict get $step $corner] }] {, }]"
      # buffers that leave the least offset at the worse corner; on the routed design a sink that
      # lies after the target gives back buffers of the clock tree stage
      set count 0
      set best [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
      set fewest [expr {$stage eq "routed" ? -[llength [clock_buffers_at $iterm]] : 1}]
      for {set trial $fewest} {$trial <= 40} {incr trial} {
        if {!$trial} continue
        set left [tcl::mathfunc::max {*}[lmap corner $corners offset $offsets {
          expr {abs($offset - $trial * [dict get $step $corner])} }]]
        if {$left < $best} {
          set best $left
          set count $trial
        }
      }
      if {$round == $rounds || !$count} continue
      if {!$measured} { set count [expr {$count > 0 ? 1 : -1}] }
      if {![dict size $grown] && $stage eq "routed"} { global_route -start_incremental }
      if {$count > 0} {
        insert_clock_buffers $iterm $count $stage
      } else {
        remove_clock_buffers $iterm [expr {-$count}] $stage
      }
      dict set grown $label $count
      incr total $count
    }
    if {![dict size $grown]} break

    global_connect
    if {$stage eq "routed"} {
      # only the new buffers move, so that the other wires stand
      set locked {}
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match clkbuf_align_* [$inst getName]]} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
      detailed_placement
      foreach inst $locked { $inst setPlacementStatus PLACED }
      global_route -end_incremental
      detailed_route -verbose 0
      extract_for_timing -ext_model_file $::platform/rcx_patterns.rules
    } else {
      detailed_placement
      estimate_parasitics -placement
    }
  }
  puts "clock_align: $total buffers added on [llength $sinks] clock pins"
}

proc partition_instances {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::partition_master} continue
    if {![regexp {\[(\d+)} [$inst getName] -> cluster]} { error "clock_align: no cluster index in [$inst getName]" }
    dict set found $cluster $inst
  }
  if {![dict size $found]} { error "clock_align: no $::partition_master instance" }
  return $found
}

# core clock: each partition's mean to the top's
proc align_partition_clocks {stage} {
  foreach corner $::clock_align_corners {
    source build/$::partition_master/clock_mean_$corner.tcl
    set inside($corner) $partition_clock_mean
  }
  set sinks {}
  dict for {cluster inst} [partition_instances] {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == clk"]
    set scripts [lmap corner $::clock_align_corners {
      format {expr {[clock_pin_arrival %s core_clk %s] + %s}} $pin $corner $inside($corner) }]
    lappend sinks [list [get_full_name $pin] [$inst findITerm clk] $scripts]
  }
  set targets [lmap corner $::clock_align_corners { list mean_clock_arrival core_clk $corner }]
  align_clock_sinks $stage $sinks $targets $::clock_align_rounds
}

# test clocks: every group's partitions and the top's registers, behind the clock mux's test input,
# to the latest of them
proc align_test_clocks {} {
  foreach corner $::clock_align_corners {
    source build/$::partition_master/clock_mean_$corner.tcl
    set inside($corner) $partition_test_clock_mean
  }
  set sinks {}
  dict for {cluster inst} [partition_instances] {
    set clock test_clk_g[expr {$cluster / 2}]
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == test_clk"]
    set scripts [lmap corner $::clock_align_corners {
      format {expr {[clock_pin_arrival %s %s %s] + %s}} $pin $clock $corner $inside($corner) }]
    lappend sinks [list [get_full_name $pin] [$inst findITerm test_clk] $scripts]
  }
  lassign $::test_clock_mux_pin name pin
  set mux [[ord::get_db_block] findInst $name]
  if {$mux eq "NULL"} { error "clock_align: no clock mux $name" }
  set scripts [lmap corner $::clock_align_corners { list mean_clock_arrival test_clk_g0 $corner }]
  lappend sinks [list "$name/$pin" [$mux findITerm $pin] $scripts]
  align_clock_sinks placed $sinks [lmap corner $::clock_align_corners { string cat }] $::clock_align_rounds
}
