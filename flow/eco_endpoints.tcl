# Setup and hold at the registers that the drop decision reaches, for the
# comparison of start and final layouts

set endpoint_groups {
  "drop flag" {u_ingress.open_drop* u_ingress.slice_drop*}
  "drop counter" {u_backend.u_buffer_read.drop_count* u_backend.u_buffer_read.drop_add*}
  "write pointer" {u_ingress.write_beat*}
  "segment count and store" {u_ingress.open_segments* u_ingress.store_valid*}
  "write-enable staging" {u_backend.u_buffer_write.pending* u_backend.u_buffer_write.slot_* u_backend.u_buffer_write.written*}
}

proc group_slack {path_delay scene cells} {
  set slacks [lmap path [find_timing_paths -path_delay $path_delay -to $cells -group_path_count 1 -scenes $scene] {
    get_property $path slack
  }]
  if {[llength $slacks] == 0} {
    return "no path"
  }
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

set endpoint_report [open $reports/${stage}_endpoints.rpt w]
puts $endpoint_report [format "%-26s %9s %12s %12s" group registers "setup slow" "hold fast"]
foreach {group patterns} $endpoint_groups {
  set cells [get_cells $patterns]
  if {[llength $cells] == 0} {
    error "eco: no register matches $patterns"
  }
  puts $endpoint_report [format "%-26s %9d %12s %12s" $group [llength $cells] \
    [group_slack max slow $cells] [group_slack min fast $cells]]
}
close $endpoint_report

set endpoint_paths [open $reports/${stage}_endpoint_paths.rpt w]
foreach {group patterns} $endpoint_groups {
  puts $endpoint_paths "$group"
  with_output_to_variable text {
    report_checks -path_delay max -to [get_cells $patterns] -scenes slow -format full_clock_expanded \
      -fields {capacitance slew fanout} -digits 1
  }
  puts $endpoint_paths $text
}
close $endpoint_paths
