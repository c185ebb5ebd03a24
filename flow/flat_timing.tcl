set mode $::env(MODE)
set corner $::env(CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/flat"}]
set trial [expr {[info exists ::env(TRIAL)] && $::env(TRIAL) eq "1"}]
file mkdir $out
source tools/layout_hooks.tcl

# report, misses and the one-line summary
set lines {}
set misses {}
set sections {}
set figures {}

proc say {text} {
  lappend ::lines $text
}

proc miss {text} {
  lappend ::misses $text
  say "MISS $text"
}

proc section {name} {
  lappend ::sections $name
  say ""
  say $name
}

# A run that stops early leaves sections out, so only a run without misses must have them all.
proc finish {} {
  if {![llength $::misses]} {
    foreach name {inputs link parasitics constraints slack "worst paths" chains "port registers"} {
      if {$name ni $::sections} { miss "the report has no $name section" }
    }
  }
  set verdict [expr {[llength $::misses] ? "FAIL, [llength $::misses] misses" : "PASS"}]
  if {$::trial} { set verdict "trial $verdict" }
  say ""
  say "result: $verdict"
  set summary "$::mode $::corner:"
  foreach {key label} {setup setup hold hold chain_setup "chain setup" chain_hold "chain hold" skew "port skew"} {
    if {[dict exists $::figures $key]} { append summary " $label [dict get $::figures $key]," }
  }
  set summary "$summary $verdict"
  if {[llength $::misses]} { append summary ", first: [lindex $::misses 0]" }
  set file [open $::out/flat_${::mode}_${::corner}.rpt w]
  puts $file [join $::lines \n]
  close $file
  set file [open $::out/flat_${::mode}_${::corner}.sum w]
  puts $file $summary
  close $file
  puts $summary
  exit [expr {[llength $::misses] > 0}]
}

# a reading step, whose errors and warnings are misses
proc attempt {step body} {
  if {[catch {uplevel 1 [list with_output_to_variable ::printed $body]} message]} {
    miss "$step: $message"
    return 0
  }
  foreach line [split $::printed \n] {
    if {[regexp {WARNING|ERROR} $line]} { miss "$step: [string trim $line]" }
  }
  return 1
}

proc ps {value} {
  format %.1f $value
}

# partition index of a pin or cell, or top
proc level_of {name} {
  dict for {prefix index} $::partition_prefix {
    if {[string first $prefix $name] == 0} { return $index }
  }
  return top
}

# the levels that a path crosses, from launch to capture, each with the time spent in it from the
# startpoint on, so without the launch clock and its clock-to-output delay; the wire into a level
# counts with that level
proc crossing {end} {
  set crossed {}
  set level ""
  foreach point [get_property $end points] {
    set time [get_property $point arrival]
    set here [level_of [get_full_name [get_property $point pin]]]
    if {$level eq ""} { set from $time }
    if {$here ne $level} {
      if {$level ne ""} {
        lappend crossed "$level [ps [expr {$last - $from}]]"
        set from $last
      }
      set level $here
    }
    set last $time
  }
  lappend crossed "$level [ps [expr {$last - $from}]]"
  return $crossed
}

proc route {end} {
  join [lmap share [crossing $end] { lindex $share 0 }] " > "
}

proc ends {end} {
  return "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
}

# inputs
set partition_run $::env(PARTITION_RUN)
set top_run $::env(TOP_RUN)
set partition_netlist [expr {[info exists ::env(PARTITION_NETLIST)] ? $::env(PARTITION_NETLIST) : "$partition_run/layout/final.v"}]
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$top_run/layout/final.v"}]
set partition_spef $partition_run/parasitics/$corner_tag.spef
set top_spef $top_run/parasitics/$corner_tag.spef

say "hunza_prf flat timing, $mode mode, $corner corner ($corner_tag)"
section inputs
say "partition netlist    $partition_netlist"
say "partition parasitics $partition_spef, one read for each copy"
say "top netlist          $top_netlist"
say "top parasitics       $top_spef"
say "constraints          constraints/hunza_prf/$mode.sdc"
say "Liberty              ASAP7 $corner_tag cells (RVT, LVT, SLVT); fakeregfile_64x64 has a typical view only,"
say "                     read at every corner with a 10% derate, so figures on macro paths are estimates"
foreach file [list $partition_netlist $partition_spef $top_netlist] {
  if {![file readable $file]} { miss "cannot read $file" }
}
set top_parasitics [file readable $top_spef]
if {!$top_parasitics} {
  if {$trial} {
    say "trial: $top_spef is missing, so the top's nets have no parasitics"
  } else {
    miss "cannot read $top_spef"
  }
}
if {[llength $misses]} finish

# libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner_tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner_tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner_tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner_tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
}

# the macro has a typical view only, read at every corner
read_liberty $lib_dir/fakeregfile_64x64.lib

# link
# No LEF is read, so the design is linked from Liberty alone and keeps its module hierarchy. The
# partitions' ports then stay as hierarchical pins, which the top's constraints name.
section link
attempt "read the partition netlist" { read_verilog $partition_netlist }
attempt "read the top netlist" { read_verilog $top_netlist }
if {[catch {link_design -hier hunza_prf} linked] || !$linked} {
  miss "hunza_prf does not link: $linked"
  finish
}

set partitions {}
set partition_prefix {}
for {set index 0} {$index < 8} {incr index} {
  set name "g_cluster\[$index\].u_cluster"
  set cell [get_cells -quiet $name]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    miss "$name is not linked to the partition netlist"
    continue
  }
  lappend partitions $cell
  dict set partition_prefix $name/ $index
}
say "[llength $partitions] of 8 copies of prf_cluster linked"

set physical 0
set unlinked 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
  if {![llength [get_pins -quiet -of_objects $cell]]} {
    incr physical
    continue
  }
  incr unlinked
  if {$unlinked <= 20} { miss "[get_full_name $cell] ([get_property $cell ref_name]) has no timing model" }
}
if {$unlinked > 20} { miss "[expr {$unlinked - 20}] more cells have no timing model" }
say "[llength [get_cells -hierarchical *]] cells, $unlinked with no timing model, $physical physical cells without pins"
if {[llength $partitions] != 8} finish

# parasitics
section parasitics
# Where the top ties many input pins of an end partition to one shared tie net, each copy's
# parasitics name that net once for every pin, and the reader sums the entries, with one warning
# (STA-3280) each, over the message limit at the end partitions. A net that only a tie cell drives
# carries no timing. So the warning is silenced while the parasitics are read, and every top net
# that meets two or more pins of one copy must be driven by a tie cell alone, or it is a miss.
proc tie_driven {net} {
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} { return 1 }
  }
  return 0
}
set shared_tie_nets 0
foreach cell $partitions {
  set pins_of [dict create]
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} { dict lappend pins_of [get_full_name $net] $pin }
  }
  dict for {name pins} $pins_of {
    if {[llength $pins] < 2} continue
    if {[tie_driven [get_nets $name]]} {
      incr shared_tie_nets
    } else {
      miss "net $name meets [llength $pins] pins of [get_full_name $cell] and is not driven by a tie cell alone"
    }
  }
}
say "note: $shared_tie_nets top nets meet several pins of one copy, each driven by a tie cell"

# The constant cluster_id straps come with a capacitor between two of their own nodes (STA-3493),
# which the reader counts at both; on a tie-driven net that is a note, on any other net a miss.
suppress_message STA 3280
set constant_notes 0
foreach cell $partitions {
  set step "parasitics of [get_full_name $cell]"
  if {[catch {with_output_to_variable ::printed { read_spef -path [get_full_name $cell] $partition_spef }} message]} {
    miss "$step: $message"
    continue
  }
  foreach line [split $::printed \n] {
    if {![regexp {WARNING|ERROR} $line]} continue
    set net {}
    if {[regexp {STA-3493\].* two nodes of net (\S+) and} $line -> name]} {
      set pin [get_pins -quiet -of_objects $cell -filter "name == $name"]
      if {[llength $pin]} { set net [get_nets -quiet -of_objects $pin] }
    }
    if {[llength $net] && [tie_driven $net]} {
      incr constant_notes
    } else {
      miss "$step: [string trim $line]"
    }
  }
}
unsuppress_message STA 3280
if {$constant_notes} { say "note: $constant_notes reading warnings on nets that only tie cells drive" }
if {$top_parasitics} {
  attempt "parasitics of the top" { read_spef $top_spef }
}

# The first delay calculation tells where the parts of a net that crosses a partition's port are
# joined by no resistor. That is expected only without the top's parasitics, and leaves out the wire
# resistance between the parts.
with_output_to_variable joined { worst_slack -max }
foreach line [split $joined \n] {
  if {![regexp {WARNING} $line]} continue
  if {[unjoined_net_warning $line] && !$trial} {
    miss [string trim $line]
  } else {
    say "note: [string trim $line]"
  }
}
if {!$top_parasitics} {
  say "trial: nets that cross a partition's port keep the partitions' parts alone, joined by their"
  say "capacitance, so the wire resistance of these nets is not counted"
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listing ""
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partly]} {
    set listing [expr {$partly eq "" ? "whole" : "partial"}]
    say [string trim $line]
  } elseif {$listing eq "whole" && [string trim $line] ne ""} {
    lappend unannotated [string trim $line]
  }
}
set loaded 0
foreach name $unannotated {
  if {$trial && [level_of [string map {\\ {}} $name]] eq "top"} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} { set driver [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
  incr loaded
  if {$loaded <= 20} { miss "$name drives a net with no parasitics" }
}
if {$loaded > 20} { miss "[expr {$loaded - 20}] more drivers have loads and no parasitics" }
if {$trial} { say "trial: drivers in the top without parasitics are not judged" }

# constraints
# The layouts have their clock trees, so the constraints take the port budgets from propagated clocks.
section constraints
set clock_tree_built 1
if {![attempt "constraints/hunza_prf/$mode.sdc" { read_sdc constraints/hunza_prf/$mode.sdc }]} finish
set_propagated_clock [all_clocks]

# The top's constraints hold no macro, so they lack the partition's derate on the typical-only macro view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# case settings on the partitions' pins must name pins of the flat netlist and hold there
write_sdc $out/flat_${mode}_${corner}.sdc
set file [open $out/flat_${mode}_${corner}.sdc]
set written [read $file]
close $file
set settings {}
foreach line [split $written \n] {
  if {![regexp {^set_case_analysis (\S+) \[get_pins \{(.+)\}\]$} $line -> value names]
      && ![regexp {^set_case_analysis (\S+) \[get_pins (\S+)\]$} $line -> value names]} continue
  foreach name $names {
    set index [level_of $name]
    if {$index eq "top"} continue
    dict incr settings $index
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      miss "case analysis on $name, which is not in the flat netlist"
      continue
    }
    with_output_to_variable constant { report_constant $pin }
    if {![regexp {\s([01X])\M} [lindex [split $constant \n] 0] -> held] || $held ne $value} {
      miss "case analysis $value on $name does not hold in the flat netlist"
    }
  }
}
for {set index 0} {$index < 8} {incr index} {
  set count [expr {[dict exists $settings $index] ? [dict get $settings $index] : 0}]
  if {!$count} { miss "the constraints set no case on the pins of partition $index" }
  say "partition $index: $count case settings on its pins, resolved and held"
}

# setup and hold
section slack
foreach {delay check} {max setup min hold} {
  set worst [worst_slack -$delay]
  if {$worst > 1e20} {
    miss "no $check check is timed"
    continue
  }
  dict set figures $check "[ps $worst] ps"
  say "worst $check slack [ps $worst] ps, total negative [ps [total_negative_slack -$delay]] ps"
  if {$worst < 0} { miss "$check slack [ps $worst] ps" }
}

# worst paths
# Endpoints under 0 are counted by kind, the names of start and end without their indices, so that
# a cause shared by many ports or bits shows as one row.
section "worst paths"
foreach {delay check} {max setup min hold} {
  set failing [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set kinds {}
  foreach end $failing {
    regsub -all {\[\d+\]} [ends $end] {[*]} kind
    dict incr kinds $kind
  }
  say "$check, [llength $failing] endpoints under 0[expr {[llength $failing] ? ", by kind:" : ""}]"
  set ranked [lsort -integer -decreasing -index 1 [lmap {kind count} $kinds { list $kind $count }]]
  foreach entry [lrange $ranked 0 15] {
    lassign $entry kind count
    say [format "  %6d  %s" $count $kind]
  }
  set ranked [lsort -real -index 0 [lmap end [find_timing_paths -path_delay $delay -group_path_count 5 \
    -endpoint_path_count 1 -sort_by_slack] { list [get_property $end slack] $end }]]
  if {![llength $ranked]} continue
  say "$check, worst endpoints:"
  foreach entry [lrange $ranked 0 4] {
    lassign $entry slack end
    say [format "  %8s ps  %s  %s" [ps $slack] [route $end] [ends $end]]
  }
  set worst [lindex $ranked 0 1]
  say "  time in each level on the worst: [join [crossing $worst] {, }] ps"
  if {[dict exists $figures $check]} { dict set figures $check "[dict get $figures $check] ([route $worst])" }
}

# chains across the partitions
section chains
set chain_pins {}
foreach pin [get_pins -of_objects $partitions] {
  set port [get_property $pin lib_pin_name]
  if {[string match xbar_*_addr_* $port]} { dict lappend chain_pins address $pin }
  if {[string match xbar_*_data_* $port]} { dict lappend chain_pins data $pin }
}
say "Each path is listed with the partitions that it crosses, by cluster index, from launch to capture."
foreach chain {address data} {
  foreach {delay check} {max setup min hold} {
    # a search frees the paths of the one before it, so the count comes first
    set failing [llength [find_timing_paths -path_delay $delay -through [dict get $chain_pins $chain] \
      -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    set ends [find_timing_paths -path_delay $delay -through [dict get $chain_pins $chain] \
      -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
    if {![llength $ranked]} {
      miss "no $chain chain path is timed for $check"
      continue
    }
    say "$chain chain $check, $failing endpoints under 0:"
    foreach entry [lrange $ranked 0 4] {
      lassign $entry slack end
      say [format "  %8s ps  %s  %s" [ps $slack] [route $end] [ends $end]]
    }
    say "  time in each level on the worst: [join [crossing [lindex $ranked 0 1]] {, }] ps"
    set worst [lindex $ranked 0 0]
    set key chain_$check
    if {![dict exists $figures $key] || $worst < [lindex [dict get $figures $key] 0]} {
      dict set figures $key "[ps $worst] ps"
    }
    if {$worst < 0} { miss "$chain chain $check slack [ps $worst] ps" }
  }
}

# port registers of both levels
# Each register's clock arrival is taken midway between its early and late arrival, so that the
# derates do not count as skew. Clock gates and macros are no registers here, as in sign-off.
section "port registers"
proc latency {pin clock} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} { return "" }
  expr {($early + $late) / 2 - [lindex [$clock waveform] 0] * 1e12}
}

set arrivals {}
set pairs {}
set crossing [get_pins -of_objects $partitions]
foreach delay {max min} {
  foreach end [find_timing_paths -path_delay $delay -through $crossing -group_path_count 100000 -endpoint_path_count 1] {
    if {![$end is_check]} continue
    set source_clock [get_property $end startpoint_clock]
    if {$source_clock in {"" NULL}} continue
    set start [get_property $end startpoint]
    if {[$start is_top_level_port]} continue
    set launch $start
    if {![get_property $start is_register_clock]} {
      set pins [[$end path] pins]
      set launch [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
      if {$launch eq "" || ![get_property $launch is_register_clock]} continue
    }
    set capture [[$end target_clk_path] pin]
    set gates 0
    foreach cell [list [$launch instance] [$capture instance]] {
      incr gates [expr {[get_property $cell is_clock_gate] || [get_property $cell is_memory]}]
    }
    if {$gates} continue
    set launch_clock [get_name $source_clock]
    set capture_clock [get_name [$end target_clk]]
    set launch_time [latency $launch $source_clock]
    set capture_time [latency $capture [$end target_clk]]
    if {$launch_time eq "" || $capture_time eq ""} continue
    set launch_name [get_full_name $launch]
    set capture_name [get_full_name $capture]
    dict set arrivals $launch_clock $launch_name $launch_time
    dict set arrivals $capture_clock $capture_name $capture_time
    dict set pairs [list $launch_name $capture_name] [expr {$launch_time - $capture_time}]
  }
}

# Clock arrival by level. The constraints take their reference from the mean over every register,
# macros included, since no LEF names them here, where sign-off leaves macros out.
say "mean clock arrival at the registers, and at those of each level without macros:"
foreach clock [all_clocks] {
  set levels {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set time [latency $pin $clock]
    if {$time eq "" || [get_property [$pin instance] is_clock_gate]} continue
    if {[get_property [$pin instance] is_memory]} {
      lappend macros $time
    } else {
      dict lappend levels [level_of [get_full_name $pin]] $time
    }
  }
  if {![dict size $levels]} continue
  set all [concat {*}[dict values $levels]]
  set line "  [get_name $clock]: [ps [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]] ps over [llength $all] registers"
  if {[llength $macros]} {
    set with [concat $all $macros]
    append line " ([ps [expr {[tcl::mathop::+ {*}$with] / [llength $with]}]] ps with the [llength $macros] macros)"
  }
  set shares {}
  foreach level [lsort [dict keys $levels]] {
    set times [dict get $levels $level]
    lappend shares "$level [ps [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]"
  }
  say "$line; [join $shares {, }] ps"
}

# The window is the specification's port-register limit as the sign-off timing rules give it for
# ASAP7: within 5% of the period, and at least 30 ps, of the mean arrival.
if {![dict size $arrivals]} { miss "no register-to-register path across a partition's port is timed" }
set closest_to_edge -1
dict for {clock registers} $arrivals {
  set period [get_property [get_clocks $clock] period]
  set window [expr {max(0.05 * $period, 30.0)}]
  set times [dict values $registers]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set levels {partition 0 top 0}
  set over 0
  set offsets {}
  dict for {pin time} $registers {
    dict incr levels [expr {[level_of $pin] eq "top" ? "top" : "partition"}]
    set offset [expr {$time - $mean}]
    lappend offsets [list [expr {abs($offset)}] $offset $pin]
    if {abs($offset) > $window} { incr over }
    if {abs($offset) / $window > $closest_to_edge} {
      set closest_to_edge [expr {abs($offset) / $window}]
      dict set figures skew "[ps [expr {abs($offset)}]] ps (window [ps $window] ps)"
    }
  }
  say "$clock: [llength $times] port registers ([dict get $levels partition] in partitions, [dict get $levels top] in the top),\
    mean arrival [ps $mean] ps, window [ps $window] ps, $over outside"
  foreach entry [lrange [lsort -real -decreasing -index 0 $offsets] 0 4] {
    lassign $entry size offset pin
    say [format "  %8s ps from the mean  %s" [ps $offset] $pin]
  }
  if {$over} { miss "$over of [llength $times] port registers of $clock lie outside the [ps $window] ps window about the mean" }
}

say "launch against capture arrival, the largest for each pair of levels (launch later is positive):"
set level_pairs {}
dict for {names skew} $pairs {
  lassign $names launch capture
  set key "[level_of $launch] > [level_of $capture]"
  if {![dict exists $level_pairs $key] || abs($skew) > abs([lindex [dict get $level_pairs $key] 0])} {
    dict set level_pairs $key [list $skew $launch $capture]
  }
}
set ranked [lsort -real -decreasing -index 0 [lmap {key entry} $level_pairs { list [expr {abs([lindex $entry 0])}] $key {*}$entry }]]
foreach entry [lrange $ranked 0 9] {
  lassign $entry size key skew launch capture
  say [format "  %8s ps  %-9s %s -> %s" [ps $skew] $key $launch $capture]
}

# worst paths in full
say ""
with_output_to_variable paths {
  report_checks -path_delay max -digits 1 -fields {cap slew}
  report_checks -path_delay min -digits 1
}
say $paths

finish
