source flow/load.tcl
load_stage 2_floorplan

# mux-D scan flops in place of the plain ones
# SDFHx1 to x3 match DFFHQNx1 to x3 in drive and output (QN). No scan flop has an asynchronous
# reset, so the reset synchronizer's flops stay as they are, and so do the synchronizers' stages.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} continue
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} { set excluded 1 }
  }
  if {!$excluded} { lappend plain $inst }
}

foreach inst $plain {
  regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan: [llength $plain] flops swapped"

global_connect
save_stage 3_scan
