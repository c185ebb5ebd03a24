set level $::env(LEVEL)
set stage $::env(STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_64x64.lef
if {$level eq "hunza_prf"} { read_lef build/prf_cluster/prf_cluster.lef }
read_def build/$level/$stage.def

# supplies are left out, and so are the layers in HIDE
set options {}
foreach control [concat {Nets/Power Nets/Ground} [expr {[info exists ::env(HIDE)] ? $::env(HIDE) : ""}]] {
  lappend options -display_option [list $control false]
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.05}]
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "build/$level/$stage.png"}]
save_image -resolution $resolution {*}$options $image
if {[info exists ::env(DETAIL)]} {
  save_image -resolution 0.02 -area $::env(DETAIL) build/$level/${stage}_detail.png
}
