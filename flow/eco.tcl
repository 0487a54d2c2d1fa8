# Revision B: timing ECO on revision A's routed database

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set start_db $::env(START_DB)
set timing_corners {slow fast}
set ::clock_tree_built 1
source $flow_dir/setup.tcl
read_modes

set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
set_wire_rc -clock -layer $clock_wire_layer

# The repair on extracted wires comes with the layout tool's options
source $::env(ECO_OPTIONS)

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

source $flow_dir/reset_edits.tcl

# Revision A's layout under revision B's constraints
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(START_SPEF)
}
set stage 7_eco_start
source $flow_dir/report.tcl
source $flow_dir/eco_paths.tcl

# Start state, by instance
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# Exits to the eastern third of the north edge, spread as revision A spreads
# them over the middle third and in the same order
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set third [expr {$die_width / 3.0}]
set low [expr {2 * $third + 1.0}]
set high [expr {$die_width - 1.0}]

set exits {}
foreach bus {rx_out_data rx_out_sideband} {
  set found {}
  foreach term [$block getBTerms] {
    if {[regexp "^${bus}\\\[(\[0-9\]+)\\\]$" [$term getName] -> index]} {
      lappend found [list $index [$term getName]]
    }
  }
  foreach entry [lsort -integer -index 0 $found] {
    lappend exits [lindex $entry 1]
  }
}

suppress_message PPL 70
set step [expr {($high - $low) / double([llength $exits])}]
set moved_nets {}
for {set i 0} {$i < [llength $exits]} {incr i} {
  set port [lindex $exits $i]
  set along [expr {$low + ($i + 0.5) * $step}]
  place_pin -pin_name $port -layer [lindex $pin_layers_north_south [expr {$i % 2}]] \
    -location [list $along $die_height] -force_to_die_boundary
  lappend moved_nets [[$block findBTerm $port] getNet]
}
puts "eco: [llength $exits] exits placed from [format %.1f $low] to [format %.1f $high] um"

# Each exit's port buffer, and the gate that feeds it where there is one,
# goes under its new pin. Left where they were, they would hang 75 um of
# wire on every exit.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core [$block getCoreArea]
set top_row [expr {[microns [$core yMax]] - $row_height}]
set moved {}
foreach net $moved_nets {
  set box [[lindex [$net getBTerms] 0] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set buffer [$iterm getInst]
    set here [list $buffer]
    foreach input [$buffer getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      foreach source [[$input getNet] getITerms] {
        set gate [$source getInst]
        if {[$source isOutputSignal] && ![[$gate getMaster] isSequential] && [llength [[$input getNet] getITerms]] == 2} {
          lappend here $gate
        }
      }
    }
    foreach inst $here {
      $inst setLocation [to_dbu [expr {$x - [microns [[$inst getMaster] getWidth]] / 2.0}]] [to_dbu $top_row]
      lappend moved $inst
    }
  }
}
set moved [lsort -unique $moved]
puts "eco: [llength $moved] port buffers and gates moved under the exits"

# A buffer whose loads have all moved follows them to their middle. The
# sideband gates have one each for every eight exits.
set followers {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    if {[lsearch -exact $moved $buffer] >= 0 || [lsearch -exact $followers $buffer] >= 0 || [llength [inputs_of $buffer]] != 1} {
      continue
    }
    set loads {}
    set away 0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
        if {[lsearch -exact $moved [$load getInst]] < 0} {
          incr away
        }
      }
    }
    if {$away == 0} {
      set x 0
      set y 0
      foreach load $loads {
        lassign [$load getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
      lappend followers $buffer
    }
  }
}
set moved [concat $moved $followers]
puts "eco: [llength $followers] buffers moved to the middle of their loads"

foreach inst [copy_tx_reset_mux eco] {
  lappend moved $inst
}

lappend moved_nets {*}[rx_reset_ahead_of_hold eco]

reset_port_buffers_slvt eco

# Only the moved and new cells may be legalized; the rest stays put
foreach inst [$block getInsts] {
  if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $start $name] 3]
  }
}
check_placement

# Their nets lose their wires and are routed again
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend moved_nets $net
    }
  }
}
set moved_nets [lsort -unique $moved_nets]
foreach net $moved_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $moved_nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
detailed_route -output_drc $reports/7_eco_route_drc.rpt -verbose 1

# Repair on extracted wires: sizes and buffers only, routed and extracted
# again in each round. The setup margin covers the 11 ps by which sign-off's
# extraction at SS read the reset paths slower than the flow's on revision A.
set eco_setup_margin 20
repair_on_extracted_wires $eco_setup_margin $hold_margin

write_db $results/5_route.odb
write_def $results/5_route.def

filler_placement $fill_cells
global_connect
check_placement

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $fill_cells $results/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $results/6_final.spef
}
set stage 6_final
source $flow_dir/report.tcl
source $flow_dir/eco_paths.tcl
