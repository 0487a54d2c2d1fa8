# Placement of cso: global, scan stitch, repair, detailed

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
# A level with a relay places in two sessions, global placement alone and
# then the rest from its database. Repair after the placer in the same
# session gave up at its first step there (358 ps short), and from the saved
# database it met the margin.
set place_part [expr {[info exists ::env(PLACE_PART)] ? $::env(PLACE_PART) : "all"}]
set start_db [expr {$place_part eq "rest" ? "$results/3_1_global.odb" : "$results/2_floorplan.odb"}]
source $flow_dir/setup.tcl

set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]

# The relay's nets are kept from buffering in placement. Repair strings
# repeaters along a straight line over the macros, and legalizing then drops
# them in the south band or at a channel's edge, far off the route. The
# stitch needs the nets free after global placement, and the later stages'
# hold repair needs them free for the scan inputs that hang on them.
set relay_nets {}
set relay_group [$block findGroup passthrough_relay]
if {$relay_group ne "NULL"} {
  foreach inst [$relay_group getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend relay_nets [sta::db_net_to_sta [$iterm getNet]]
      }
    }
  }
}

# Global placement
if {$place_part ne "rest"} {
  if {[llength $relay_nets] > 0} {
    set_dont_touch $relay_nets
  }
  global_placement -timing_driven -density $place_density -random_seed $place_seed
  if {[llength $relay_nets] > 0} {
    unset_dont_touch $relay_nets
  }
  write_db $results/3_1_global.odb
  if {$place_part eq "global"} {
    exit
  }
}

# Scan chains, then repair and legal places
source $flow_dir/scan_stitch.tcl

# Spares come after the stitch, so that no chain takes their flops
if {[llength $spare_group] > 0} {
  source $flow_dir/spares.tcl
}

# Every port that meets a gate gets a buffer of its own: the reset gates of
# the valids and the sideband, the scan output gates, and the inputs that
# reach logic directly. Repair would take such a buffer out again as one that
# gains nothing, so it is kept from repair. Ports of registers get hold cells
# later, and the clock ports are left to the tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set port_buffers 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$term getName] in $clock_ports} {
    continue
  }
  set gates 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set cell [lindex [get_lib_cells */[$master getName]] 0]
    if {![$master isSequential] && ![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      incr gates
    }
  }
  if {$gates == 0} {
    continue
  }
  # An output's buffer drives the port alone, so that logic inside that reads
  # the same net sees no extra stage
  if {[$term getIoType] eq "OUTPUT"} {
    set where [list -load_pins [get_ports [$term getName]]]
  } else {
    set where [list -net [sta::db_net_to_sta $net]]
  }
  set_dont_touch [insert_buffer -buffer_cell $port_buffer {*}$where -buffer_name port_buffer -net_name port_buffer]
  incr port_buffers
}
puts "place: $port_buffers port buffers"

# Revision B's reset path edits, on the buffered ports
if {$reset_path_edits} {
  source $flow_dir/reset_edits.tcl
  source $flow_dir/reset_paths.tcl
  estimate_parasitics -placement
  report_reset_paths 3_place_unedited
  copy_tx_reset_mux place
  reset_port_buffers_slvt place
}
foreach port $free_reset_buffers {
  set buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  if {![string match "port_buffer*" [$buffer getName]]} {
    error "$port drives [$buffer getName], not its port buffer"
  }
  $buffer setDoNotTouch 0
  puts "place: [$buffer getName] on $port left to repair"
}

if {[llength $relay_nets] > 0} {
  set_dont_touch $relay_nets
}
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair on placed wires
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
improve_placement
check_placement
if {[llength $relay_nets] > 0} {
  unset_dont_touch $relay_nets
}

write_db $results/3_place.odb
write_def $results/3_place.def

# Reports at placement
estimate_parasitics -placement
set stage 3_place
source $flow_dir/report.tcl
if {$reset_path_edits} {
  report_reset_paths 3_place
}

# Congestion: a trial global route, after the database is saved
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt
