source flow/load.tcl
load_stage final

# fill and taps are physical only and have no Liberty function
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    set name [$cell getName]
    if {[string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} { lappend physical $name }
  }
}
write_verilog -remove_cells $physical $::env(OUT)
