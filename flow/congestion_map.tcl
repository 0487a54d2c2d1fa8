# Routing congestion of a placed DEF, as the viewer's heat map in CSV

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Units for the wire settings come from one Liberty file
read_liberty [lindex $slow_libs 0]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
global_route -allow_congestion

# The heat map has data only in a session with the viewer running
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
