# layout-tool hooks
# The layout scripts in flow/ keep to OpenROAD's commands and call these procedures for the steps
# that only the layout tool's own commands and options give; flow/load.tcl sources this file.

# timing on extracted wires: the extraction goes straight to the timer, where OpenROAD needs
# write_spef and read_spef
proc extract_for_timing {args} {
  extract_parasitics -for_timing {*}$args
}

# setup and hold repair on a routed design, the changed nets routed again
# Options: -extract_args, -setup_margin, -hold_margin and -hold_beyond (ps past the hold margin
# that an end that misses it is padded to).
proc repair_after_routing {args} {
  set options {}
  foreach {name value} $args {
    if {$name eq "-hold_beyond"} {
      lappend options -hold_args [list -hold_beyond $value]
    } else {
      lappend options $name $value
    }
  }
  repair_routed_timing {*}$options
}

# hold repair that pads each end that misses the margin this far past it (ps)
proc repair_hold_beyond {margin beyond} {
  repair_timing -hold -hold_margin $margin -hold_beyond $beyond
}

# clock tree with the slew and skew aims and without copies of clock gates
proc synthesize_clock_tree {max_slew max_skew args} {
  clock_tree_synthesis {*}$args -max_slew $max_slew -max_skew $max_skew -no_gate_clones
}

# the timer's warning that parts of a net meet at a port with no resistor between them
proc unjoined_net_warning {line} {
  string match *STA-3192* $line
}

# The layout tool also buffers nets into and over hardened blocks, and wires that neighbours may
# throw, for crosstalk that no limit here asks for; a level that sets noise_repair 0 leaves that out.
proc set_noise_repair {on} {
  set_signoff_parts -noise_cures $on
}
