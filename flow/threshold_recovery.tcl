# Setup repair turns cells to SLVT freely, past a third of the cells. Cells with slack to spare on
# every pin go back to LVT, then RVT, where the slack stays above the margin; the worst first kept.
# With recovery_keep_clocked set (on a layout with its clock trees and hold repair), the clock
# network's cells and the registers keep their threshold: a slower clock buffer moves the skew that
# the hold repair was built on, and a slower register needs more hold time at its data pin. Every
# other cell only gets slower, which hold can only gain from.
set recovery_margin $threshold_margin
set keep_clocked [expr {[info exists recovery_keep_clocked] && $recovery_keep_clocked}]
set swaps 0

proc is_clocked {inst} {
  if {[[$inst getMaster] isSequential]} { return 1 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc cell_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

foreach slower {L R} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} continue
    if {$keep_clocked && [is_clocked $inst]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} continue
    if {($slower eq "L" && $vt ne "SL") || ($slower eq "R" && $vt ne "L")} continue
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$slower]
    if {$twin eq "NULL"} continue
    set slack [cell_slack $inst]
    if {$slack > 1e20} continue
    lappend candidates [list $slack $inst $twin]
  }
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst twin
    if {$slack < $recovery_margin} break
    set original [$inst getMaster]
    $inst swapMaster $twin
    if {[cell_slack $inst] < $recovery_margin} {
      $inst swapMaster $original
    } else {
      incr swaps
    }
  }
}
puts "threshold recovery: $swaps cells to a slower threshold"
