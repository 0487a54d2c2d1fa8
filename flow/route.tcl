# Routing of cso: global route, repair, detailed route, fill and final views

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set start_db $results/4_cts.odb
set timing_corners {slow fast}
set ::clock_tree_built 1
source $flow_dir/setup.tcl
read_modes

# Signals stay on M7 and below; M8 and M9 carry the grid alone
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
set_wire_rc -clock -layer $clock_wire_layer

# Global route. Without -allow_congestion an overflow stops the run here.
global_route -congestion_report_file $reports/5_global_congestion.rpt -verbose

# Repair on the global routes. Hold gets a wider margin than at the tree,
# since extraction moved the port paths by up to 8 ps either way. Slew is
# repaired again last, on the cells that timing repair shrank.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options
if {$reset_path_edits} {
  source $flow_dir/reset_edits.tcl
  rx_reset_ahead_of_hold route 0
}
repair_design -slew_margin $slew_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/5_global_congestion.rpt

write_db $results/5_1_global.odb

if {$route_budgets_on_wires} {
  read_modes
}
estimate_parasitics -global_routing
set stage 5_global
source $flow_dir/report.tcl
if {$reset_path_edits} {
  source $flow_dir/reset_paths.tcl
  report_reset_paths 5_global
}

# Detailed routing only on a route whose timing is nearly met; a wider miss
# is mended before the long step, not after it.
set setup_slack [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::format_time [sta::worst_slack_scene $scene max] 1}]]
set hold_slack [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::format_time [sta::worst_slack_scene $scene min] 1}]]
if {$setup_slack < -$route_entry_miss || $hold_slack < -$route_entry_miss} {
  error "global route misses timing by too much to route: setup $setup_slack ps, hold $hold_slack ps"
}

# Decap goes into the rows' gaps before the wires, where the grid's drop
# ranks them, so the densest switching gets it first. Each cell is weighted
# by its width in sites, and the level's share of the free sites is filled.
# Decap carries metal 1 inside, so it keeps a padding of free sites from
# every cell, which the router needs there to reach the pins.
if {[llength $decap_cells] > 0} {
  set free_sites 0
  foreach row [$block getRows] {
    incr free_sites [$row getSiteCount]
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" || [string match "CORE_*" [$master getType]]} {
      incr free_sites [expr {-[$master getWidth] / $site_width}]
    }
  }
  analyze_power_grid -net $power_net -corner slow
  set_placement_padding -global -left $decap_padding -right $decap_padding
  insert_decap -target_cap [expr {$decap_share * $free_sites}] -cells $decap_cells
  set_placement_padding -global -left 0 -right 0
  global_connect
  puts "route: decap for [format %.0f [expr {$decap_share * $free_sites}]] of $free_sites free sites"
}

detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
set violations 0
if {[file exists $reports/5_route_drc.rpt]} {
  set handle [open $reports/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "route: $violations violations left by the router"

# Hold on extracted wires. Extraction read hold at Rx inputs and scan
# inputs up to 14 ps under the global routes' figures, so a level with a
# hold aim repairs again on the routed layout. Only the new hold cells are
# legalized, and only their nets are routed again.
if {$routed_hold_margin > 0} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results/5_route.spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $results/5_route.spef
  }
  set routed_cells {}
  foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [$inst getPlacementStatus]
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $routed_hold_margin {*}$hold_repair_options
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $routed_cells [$inst getName]]} {
      lappend new_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $routed_cells [$inst getName]]} {
      $inst setPlacementStatus [dict get $routed_cells [$inst getName]]
    }
  }
  check_placement
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
  set handle [open $reports/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  puts "route: [llength $new_cells] hold cells on extracted wires, $violations violations left by the router"
}

write_db $results/5_route.odb
write_def $results/5_route.def

# Fill every gap of the rows; the taps stay where the floorplan put them
filler_placement $fill_cells
global_connect
check_placement

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $fill_cells [dict keys $decap_cells]] $results/6_final.v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $results/6_final.spef
}
set stage 6_final
source $flow_dir/report.tcl
if {$reset_path_edits} {
  report_reset_paths 6_final
}
set report [open $reports/6_final.rpt a]
puts $report "router violations: $violations"
close $report
