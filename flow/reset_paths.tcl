# Reset paths that revision B's budgets tighten, at the slow corner

proc report_reset_paths {stage} {
  set corner {}
  if {[info exists ::timing_corners]} {
    set corner {-corner slow}
  }
  set report [open $::reports/${stage}_reset_paths.rpt w]
  set summary {}
  foreach {from to} {tx_rst_n tx_out_valid tx_rst_n tx_out_abort rx_rst_n rx_out_sideband*} {
    set ends [list -from [get_ports $from] -to [get_ports $to]]
    set path [lindex [find_timing_paths {*}$ends -path_delay max {*}$corner] 0]
    lappend summary "$from to $to [format %.1f [get_property $path slack]]"
    with_output_to_variable text [list report_checks {*}$ends -path_delay max {*}$corner \
      -format full_clock_expanded -fields {capacitance slew fanout} -digits 1]
    puts $report $text
  }
  close $report
  puts "reset paths at $stage: [join $summary {, }] ps"
}
