source flow/load.tcl
load_stage 3_scan
read_sdc constraints/$level/func.sdc
set_layer_parasitics

# a first placement, only to order the chains by location
global_placement -density $place_density -skip_io

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}

# serpentine over bands of the die, so that each link is short
set band [microns 10.0]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $inst]
}
set ordered {}
foreach entry [lsort -command {apply {{a b} {
  set by_row [expr {[lindex $a 0] - [lindex $b 0]}]
  if {$by_row != 0} { return $by_row }
  expr {[lindex $a 1] - [lindex $b 1]}
}}} $keyed] {
  lappend ordered [lindex $entry 2]
}

set length [expr {int(ceil(double([llength $ordered]) / $scan_chains))}]
if {$length > $scan_chain_max} { error "chains of $length flops, over $scan_chain_max" }

# stitch: scan_in[k], then QN to SI along the chain, then scan_out[k]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the port was tied low in the RTL: take it off the tie
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tied
    }
  }
  puts "scan chain $chain: [llength $members] flops"
}

save_stage 4_stitch
