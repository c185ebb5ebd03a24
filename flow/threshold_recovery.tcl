# Setup repair turns cells to SLVT freely, past a third of the cells. flow/threshold_recovery.py
# proposes cells with slack to spare on every pin for LVT, then RVT, the most slack first; a swap
# stays only where the cell keeps the margin after it. The caller names the files in recovery_name
# and sets recovery_keep_clocked on a layout with its clock trees and hold repair.
set keep_clocked [expr {[info exists recovery_keep_clocked] && $recovery_keep_clocked}]

proc cell_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

set block [ord::get_db_block]
set swaps 0
set proposed 0
foreach slower {L R} {
  set cells $build/${recovery_name}_recovery_$slower.cells
  set handle [open $cells w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $handle "[$inst getName] [$master getName] [$inst isDoNotTouch] [$master isSequential] [drives_clock $inst] [cell_slack $inst]"
  }
  close $handle
  set proposals $build/${recovery_name}_recovery_$slower.txt
  puts [exec python3 flow/threshold_recovery.py $level $slower $keep_clocked $cells $proposals 2>@1]

  set handle [open $proposals]
  foreach line [split [read $handle] \n] {
    set fields [split $line]
    switch -glob -- [lindex $fields 0] {
      "" - #* {}
      margin { set recovery_margin [lindex $fields 1] }
      swap {
        lassign $fields - name from to
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} { error "threshold recovery: no $from $name" }
        incr proposed
        set original [$inst getMaster]
        $inst swapMaster [[ord::get_db] findMaster $to]
        if {[cell_slack $inst] < $recovery_margin} {
          $inst swapMaster $original
        } else {
          incr swaps
        }
      }
      default { error "threshold recovery: line not understood: $line" }
    }
  }
  close $handle
}
puts "threshold recovery: $swaps cells to a slower threshold, of $proposed proposed"
