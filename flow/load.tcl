# libraries, settings and procedures shared by every stage
set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source flow/settings/$level.tcl

# steps that OpenROAD's commands do not name, from the tool folder
source tools/layout_hooks.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_64x64.lef
if {$level eq "hunza_prf"} { read_lef build/prf_cluster/prf_cluster.lef }

# one corner a session, the slow one unless CORNER names another; CORNERS loads several for repair
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner_name $corners {
  set corner_tag [dict get {slow SS typical TT fast FF} $corner_name]
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner_name] : {}}]
  foreach vt {R L SL} {
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner_tag}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner_tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner_tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner_tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
  }
  # the macro has a typical view only, so every corner reads it
  read_liberty {*}$corner_option $lib_dir/fakeregfile_64x64.lib
  if {$level eq "hunza_prf"} { read_liberty {*}$corner_option build/prf_cluster/prf_cluster_$corner_name.lib }
}

# as in synthesis: no thin x1p and xp cells, no DFFHQx4, no scan flops but those swapped in
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF*_ASAP7*}

proc load_stage {name} {
  read_db $::build/$name.odb
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc microns {value} {
  expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc set_layer_parasitics {} {
  source $::platform/setRC.tcl
}

proc report_stage {name} {
  set out [open $::build/$name.rpt w]
  foreach corner_name $::corners {
    set option [expr {[llength $::corners] > 1 ? [list -corner $corner_name] : {}}]
    puts $out [format "%s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $corner_name \
      [worst_slack {*}$option -max] [total_negative_slack {*}$option -max] \
      [worst_slack {*}$option -min] [total_negative_slack {*}$option -min]]
  }
  close $out
  report_clock_skew >> $::build/$name.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::build/$name.rpt
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 >> $::build/$name.rpt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $::build/$name.rpt
  report_design_area >> $::build/$name.rpt
}
