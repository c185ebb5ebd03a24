# Setup repair on the routed layout prices area against period, and on a few chain inputs it stops
# short of its margin where hold buffers stand on the path. Each cell on a path that keeps less setup
# slack than the margin goes to a faster threshold (RVT to LVT, LVT to SLVT), one cell at a time,
# the path's worst first. A swap stays only where the path's end gains setup and every pin of the
# cell keeps the larger of the level's hold margins (that of the repairs and that of the routed
# test-mode ECO, which covers the gap measured against sign-off); a swap keeps the cell's footprint and pins, so the wires stand. The
# clock network and the registers keep their thresholds, as in flow/threshold_recovery.tcl.
set speedups 0
set speedup_hold [expr {max($hold_margin, $test_hold_margin)}]

proc threshold_repair_fixed {inst} {
  if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential]} { return 1 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc threshold_repair_hold {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

set block [ord::get_db_block]
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 \
                -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_property $path endpoint]
  set done {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {$name in $done} continue
    lappend done $name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [threshold_repair_fixed $inst]} continue
    foreach step {1 2} {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} break
      set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$vt eq "R" ? "L" : "SL"}]]
      if {$twin eq "NULL"} break
      set before [get_property $endpoint slack_max]
      set original [$inst getMaster]
      $inst swapMaster $twin
      if {[get_property $endpoint slack_max] > $before && [threshold_repair_hold $inst] >= $speedup_hold} {
        incr speedups
      } else {
        $inst swapMaster $original
        break
      }
    }
    if {[get_property $endpoint slack_max] >= $setup_margin} break
  }
}
puts "threshold repair: $speedups swaps to a faster threshold"
