add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails and M5/M6 straps for the top's own cells, M7 over the partitions, M8/M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $strap_pitch -offset 0.513
# The M7 pairs stand at the middle of the 1.46 um between two partitions' halos (the partitions
# stand every 12 pitches, their east edges 1.944 um past a pitch): with none there, the grid filled
# each channel with M7 pieces of its own, cut to 32 nm beside the halo, which broke the end-of-line
# rules (V7.M7.EN.1).
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.16 -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 2.0 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 2.0 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants 45 nm between V6 cuts, and pdngen's default array puts them 34 nm apart
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master -halo $partition_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# bumps
# Each bump feeds the M9 straps of its net under its pad, as points along them, for the sign-off drop
# analysis. On a checkerboard, VDD and VSS alternate in one 50 um array; with offset arrays, each net
# has its own 50 um array and the VSS array sits 25 um off the VDD one in both directions.
set die [[ord::get_db_block] getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net_name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
}

# The array is centred on the die and takes every site whose pad lies inside it. Started half a pitch
# from the west edge, it left 49 um bare at the east edge, over most of the last partition.
set step [expr {$bump_pattern eq "offset" ? $bump_pitch / 2 : $bump_pitch}]
set columns [expr {int(($die_x - $bump_pad) / $step) + 1}]
set rows [expr {int(($die_y - $bump_pad) / $step) + 1}]
set x_first [expr {($die_x - ($columns - 1) * $step) / 2}]
set y_first [expr {($die_y - ($rows - 1) * $step) / 2}]
set bumps {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    if {$bump_pattern eq "offset"} {
      if {$column % 2 != $row % 2} continue
      set net_name [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
    } else {
      set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    }
    lappend bumps [list $net_name [expr {$x_first + $column * $step}] [expr {$y_first + $row * $step}]]
  }
}

set sources [open $build/power_sources.toml w]
puts $sources {[power]}
set half_pad [expr {$bump_pad / 2}]
foreach net_name {VDD VSS} {
  set points {}
  set count 0
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net_name} continue
    incr count
    foreach strap [lsort -unique -real [dict get $straps $net_name]] {
      if {abs($strap - $x) > $half_pad} continue
      foreach offset [list -$half_pad 0 $half_pad] {
        lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
      }
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts "bumps: $count $net_name bumps ($bump_pattern), [llength $points] feed points"
}
close $sources
