# shared tie cells as flow/ties.py groups them, from the placed netlist
# The tie cells and their nets are kept from the repairs, which would otherwise give every load a
# tie cell of its own again.
set block [ord::get_db_block]
set tie_loads $build/5_place_ties.txt
set handle [open $tie_loads w]
puts $handle "# tie nets of 5_place, written by flow/ties.tcl"
puts $handle "dbu [[ord::get_db_tech] getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    puts $handle "tie [$net getName] [$inst getName] $master"
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      lassign [$load getAvgXY] found x y
      if {!$found} { error "ties: no shape for [[$load getInst] getName]/[[$load getMTerm] getName]" }
      puts $handle "load [[$load getInst] getName] [[$load getMTerm] getName] $x $y"
    }
    foreach bterm [$net getBTerms] { puts $handle "port [$bterm getName]" }
  }
}
close $handle
puts [exec python3 flow/ties.py $level $tie_loads $build/5_place_ties_plan.txt 2>@1]

set handle [open $build/5_place_ties_plan.txt]
foreach line [split [read $handle] \n] {
  set fields [split $line]
  switch -glob -- [lindex $fields 0] {
    "" - #* {}
    tie {
      lassign $fields - name master x y
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set net [odb::dbNet_create $block ${name}_net]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
      }
      foreach {load pin} [lrange $fields 5 end] {
        set iterm [[$block findInst $load] findITerm $pin]
        $iterm disconnect
        $iterm connect $net
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      $net setDoNotTouch 1
    }
    remove {
      set inst [$block findInst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          if {[llength [$net getITerms]] > 1} { error "ties: [lindex $fields 1] still drives loads" }
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
    }
    default { error "ties: line not understood: $line" }
  }
}
close $handle
detailed_placement
