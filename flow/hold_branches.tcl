# test-mode hold padding kept off nets that carry setup-critical or bounded ends

# net of each input pin on a path, by the database's names
proc path_steps {path_end} {
  set steps {}
  foreach point [get_property $path_end points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend steps [[$iterm getNet] getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $steps
}

proc write_critical_nets {file guard} {
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max $guard -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    foreach {net pin} [path_steps $path_end] {
      if {![dict exists $worst $net] || [dict get $worst $net] > $slack} { dict set worst $net $slack }
    }
  }
  set handle [open $file w]
  dict for {net slack} $worst { puts $handle "net $net $slack" }
  close $handle
}

proc write_hold_paths {file target} {
  set handle [open $file w]
  foreach path_end [find_timing_paths -path_delay min -slack_max $target -group_path_count 1000000 -endpoint_path_count 1] {
    puts $handle "end [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]"
    foreach {net pin} [path_steps $path_end] { puts $handle "step $net $pin" }
  }
  close $handle
}

# marks the listed nets dont_touch and cuts each branch onto a buffer of its own; returns the
# nets that it marked
proc apply_hold_branches {file buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set marked {}
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  # branches first, since a net under dont_touch takes no new pin
  set lines [concat [lsearch -all -inline $lines branch*] [lsearch -all -inline -not $lines branch*]]
  foreach line $lines {
    set fields [split [string trim $line]]
    switch -glob -- [lindex $fields 0] {
      "" - #* {}
      protect {
        set net [$block findNet [lindex $fields 1]]
        if {$net eq "NULL"} { error "hold branches: no net [lindex $fields 1]" }
        if {![$net isDoNotTouch]} {
          $net setDoNotTouch 1
          lappend marked $net
        }
      }
      branch {
        set net [$block findNet [lindex $fields 1]]
        if {$net eq "NULL"} { error "hold branches: no net [lindex $fields 1]" }
        set index [llength [$block getInsts]]
        while {[$block findInst hold_branch_$index] ne "NULL"} { incr index }
        set buffer [odb::dbInst_create $block $master hold_branch_$index]
        set branch [odb::dbNet_create $block hold_branch_net_$index]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        set xs {}
        set ys {}
        foreach name [lrange $fields 2 end] {
          set iterm [$block findITerm $name]
          if {$iterm eq "NULL" || [$iterm getNet] ne $net} { error "hold branches: no pin $name on [$net getName]" }
          $iterm disconnect
          $iterm connect $branch
          lassign [[$iterm getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
        $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $buffer setPlacementStatus PLACED
      }
      default { error "hold branches: line not understood: $line" }
    }
  }
  return $marked
}

proc release_hold_branches {nets} {
  foreach net $nets { $net setDoNotTouch 0 }
}
