source flow/load.tcl

read_verilog $build/synth.v
link_design $level
read_sdc constraints/$level/func.sdc

source flow/$level/outline.tcl
source flow/taps.tcl
source flow/$level/grid.tcl
source flow/$level/pins.tcl

save_stage 2_floorplan
