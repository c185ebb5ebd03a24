# Setup repair on the routed layout prices area against period, and on a few chain inputs it stops
# short of its margin where hold buffers stand on the path. flow/threshold_repair.py lists the cells
# of each path under the margin, the worst path first, with their swaps to a faster threshold (RVT
# to LVT, LVT to SLVT). A swap stays only where the path's end gains setup and every pin of the cell
# keeps the larger of the level's hold margins (that of the repairs and that of the routed test-mode
# ECO, which covers the gap measured against sign-off). A path is left once its end meets the
# margin. A swap keeps the cell's footprint and pins, so the wires stand.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc hold_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# paths under the margin and their cells, for the script
set block [ord::get_db_block]
set endpoints {}
set paths $build/10_finish_repair_paths.txt
set handle [open $paths w]
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 \
                -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_property $path endpoint]
  puts $handle "path [llength $endpoints] [get_full_name $endpoint] [get_property $endpoint slack_max]"
  lappend endpoints $endpoint
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts $handle "cell $name -"
    } else {
      puts $handle "cell $name [[$inst getMaster] getName] [$inst isDoNotTouch] [[$inst getMaster] isSequential] [drives_clock $inst]"
    }
  }
}
close $handle
set proposals $build/10_finish_repair.txt
puts [exec python3 flow/threshold_repair.py $level $paths $proposals 2>@1]

# each swap tried on the timer, kept or put back
set speedups 0
set proposed 0
set tried 0
set handle [open $proposals]
foreach line [split [read $handle] \n] {
  set fields [split $line]
  switch -glob -- [lindex $fields 0] {
    "" - #* {}
    margin { lassign $fields - speedup_setup speedup_hold }
    path {
      set endpoint [lindex $endpoints [lindex $fields 1]]
      set cell ""
      set path_met 0
    }
    cell {
      if {!$path_met && $cell ne "" && [get_property $endpoint slack_max] >= $speedup_setup} { set path_met 1 }
      set cell [lindex $fields 1]
      set cell_stopped 0
    }
    swap {
      incr proposed
      lassign $fields - name from to
      set inst [$block findInst $name]
      if {$path_met || $cell_stopped || [[$inst getMaster] getName] ne $from} continue
      incr tried
      set before [get_property $endpoint slack_max]
      set original [$inst getMaster]
      $inst swapMaster [[ord::get_db] findMaster $to]
      if {[get_property $endpoint slack_max] > $before && [hold_slack $inst] >= $speedup_hold} {
        incr speedups
      } else {
        $inst swapMaster $original
        set cell_stopped 1
      }
    }
    default { error "threshold repair: line not understood: $line" }
  }
}
close $handle
puts "threshold repair: $speedups swaps to a faster threshold, of $proposed proposed and $tried tried"
