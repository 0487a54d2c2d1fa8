# The conditions a level was closed with, for the integration notes: the
# clock ports' transition at SS and FF, and the worst hold slack at FF

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
set timing_corners {slow fast}
set ::clock_tree_built 1
set start_db $::env(CHECK_DB)
source $flow_dir/setup.tcl
read_modes
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(CHECK_SPEF)
}

set report [open $::env(CLOSING_REPORT) w]
puts $report [format "%-8s %16s %16s %14s %14s" clock "rise at SS (ps)" "rise at FF (ps)" "hold at FF" "setup at SS"]
foreach clock {tx_clk rx_clk} {
  set port [get_ports $clock]
  set hold [lmap path [find_timing_paths -path_delay min -group_path_count 1 -to [get_clocks $clock] -scenes fast] {
    get_property $path slack
  }]
  set setup [lmap path [find_timing_paths -path_delay max -group_path_count 1 -to [get_clocks $clock] -scenes slow] {
    get_property $path slack
  }]
  puts $report [format "%-8s %16.1f %16.1f %11.1f ps %11.1f ps" $clock [get_property $port slew_max_rise] \
    [get_property $port slew_min_rise] [tcl::mathfunc::min {*}$hold] [tcl::mathfunc::min {*}$setup]]
}
close $report
