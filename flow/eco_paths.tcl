# The paths that revision B's budgets tighten, at the slow corner

set paths [open $reports/${stage}_paths.rpt w]
foreach {from to} {
  tx_rst_n tx_out_valid
  tx_rst_n tx_out_abort
  tx_out_ready {}
  rx_rst_n rx_out_sideband[*]
  {} rx_out_data[*]
} {
  set options [list -path_delay max -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 -corner slow]
  if {$from ne ""} {
    lappend options -from [get_ports $from]
  }
  if {$to ne ""} {
    lappend options -to [get_ports $to]
  }
  with_output_to_variable text [list report_checks {*}$options]
  puts $paths $text
}
close $paths
