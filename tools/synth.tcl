# gatesyn tools/synth.tcl, with the settings in the environment:
#   SYNTH_TOP, SYNTH_OUT (folder), SYNTH_SDC, SYNTH_FILES, SYNTH_BLACKBOXES, SYNTH_BOX_LIBS
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out

set_thread_count 8

# slow corner, three thresholds
foreach vt {R L SL} {
  read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}

# macros and hardened blocks last, since the first library sets the units
read_liberty $lib_dir/fakeregfile_64x64.lib
foreach lib [split [string trim [expr {[info exists ::env(SYNTH_BOX_LIBS)] ? $::env(SYNTH_BOX_LIBS) : ""}]]] {
  if {$lib ne ""} { read_liberty $lib }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_64x64.lef

# scan flops are swapped in after the floorplan; DFFHQx4 has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF*_ASAP7*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# leakier thresholds cost more, to keep SLVT well under a third of the cells
if {[info exists ::env(SYNTH_LEAK_PRICE)]} {
  set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
}

# registers stay as written, in their own polarity, so that the netlist checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box [split [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]] {
  if {$box ne ""} { read_rtl -blackbox $box }
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium
write_netlist $out/synth.v

report_results > $out/synth_results.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_paths.rpt

# logic cells, buffers and ties aside
set logic 0
set slvt 0
set all 0
foreach cell [get_cells *] {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  incr all
  if {[string match *_SL $master]} { incr slvt }
  if {[regexp {^(BUF|HB|TIE)} $master]} continue
  incr logic
}
set report [open $out/synth_counts.rpt w]
puts $report "cells $all"
puts $report "logic_cells $logic"
puts $report "slvt_cells $slvt"
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($all, 1)}]]
close $report
