# Functional ECO on a routed database: the patched synthesis's new gates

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
source $::env(ECO_OPTIONS)

# Names from the netlist, escaped as the database holds them
proc find_inst {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no instance $name in the start database"
}

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match HB* $name]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

# A net of the plan: new, an existing cell's output, or an input port. A
# port's own net only reaches its buffer, so logic joins the buffer's output.
proc plan_net {ref} {
  lassign $ref kind name pin
  if {$kind eq "new"} {
    return [$::block findNet $name]
  }
  if {$kind eq "inst"} {
    set net [[[find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "eco: $name/$pin drives no net"
    }
    return $net
  }
  if {$kind eq "port"} {
    set net [[$::block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      return [output_net [[lindex $loads 0] getInst]]
    }
    return $net
  }
  error "eco: the plan names $ref, which the stage does not take"
}

proc save_stage {name} {
  write_db $::results/$name.odb
}

# Start timing, under this level's constraints
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(START_SPEF)
}
set stage 7_eco_start
source $flow_dir/report.tcl
source $flow_dir/eco_endpoints.tcl

set start {}
set dead_before {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[drives_nothing $inst]} {
    lappend dead_before [$inst getName]
  }
}

# Fill comes out now and goes back at the end, each start filler in its
# place where the site is still free, so that untouched rows keep their
# fill by name.
set start_fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend start_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# New cells and nets
source $::env(ECO_PLAN)
foreach name $plan_nets {
  odb::dbNet_create $block $name
}
set added {}
foreach cell $plan_cells {
  lassign $cell name master_name outputs inputs
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $outputs {
    [$inst findITerm $pin] connect [$block findNet $net_name]
  }
  foreach {pin ref} $inputs {
    [$inst findITerm $pin] connect [plan_net $ref]
  }
  lappend added $inst
}
puts "eco: [llength $added] cells and [llength $plan_nets] nets added"

# Each replaced net hands all its loads to its new net, so the released
# logic behind it stays and its own driver falls away
set touched_nets {}
foreach move $plan_moves {
  lassign $move inst_name pin to
  set old_net [[[find_inst $inst_name] findITerm $pin] getNet]
  set new_net [plan_net $to]
  set loads [lmap iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength [$old_net getBTerms]] > 0} {
    error "eco: [$old_net getName] drives a port, which the stage does not move"
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  lappend touched_nets $old_net $new_net
  puts "eco: [llength $loads] loads of [$old_net getName] moved to [$new_net getName]"
}

# Cells that now drive nothing go, round by round
set removed {}
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[lsearch -exact $dead_before [$inst getName]] >= 0} {
      continue
    }
    if {[drives_nothing $inst]} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    lappend removed [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched_nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
}
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  if {![catch {$net getName}] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] start cells removed, none of them driving a load"
set handle [open $reports/7_eco_removed.txt w]
puts $handle [join [lsort $removed] \n]
close $handle
save_stage 7_1_patch

# Each new cell starts at the middle of the placed cells it joins, taken in
# rounds until every one has a place. Then every new cell moves to the mean
# of its nets' centres, twenty times over, which draws chains of new gates
# straight between their fixed ends. Only the new cells are legalized.
proc net_centre {net inst} {
  set x 0
  set y 0
  set count 0
  foreach other [$net getITerms] {
    set neighbour [$other getInst]
    if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
      lassign [$neighbour getLocation] neighbour_x neighbour_y
      set x [expr {$x + $neighbour_x}]
      set y [expr {$y + $neighbour_y}]
      incr count
    }
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / double($count)}] [expr {$y / double($count)}]]
}

proc move_to_nets {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set centre [net_centre $net $inst]
    if {$centre ne {}} {
      set x [expr {$x + [lindex $centre 0]}]
      set y [expr {$y + [lindex $centre 1]}]
      incr count
    }
  }
  if {$count == 0} {
    return 0
  }
  $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
  $inst setPlacementStatus PLACED
  return 1
}

set unplaced $added
while {[llength $unplaced] > 0} {
  set waiting [lmap inst $unplaced {
    if {[move_to_nets $inst]} continue
    set inst
  }]
  if {[llength $waiting] == [llength $unplaced]} {
    error "eco: [llength $waiting] new cells join no placed cell"
  }
  set unplaced $waiting
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    move_to_nets $inst
  }
}

foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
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
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched_nets [$iterm getNet]
    }
  }
}
save_stage 7_2_place

# Touched nets lose their wires and are routed again
set touched_nets [lsort -unique [lmap net $touched_nets {
  if {[catch {$net getName}]} continue
  set net
}]]
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched_nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
detailed_route -output_drc $reports/7_eco_route_drc.rpt -verbose 1
save_stage 7_3_route

# Repair on extracted wires, with revision B's margins
set eco_setup_margin 20
repair_after_patch $eco_setup_margin $hold_margin
save_stage 7_4_repair
write_db $results/5_route.odb
write_def $results/5_route.def

# Fill back. A start filler returns where no new, moved or resized cell
# covers its sites, and new fillers close the gaps that are left.
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] start_master start_location
    if {$start_master eq [$master getName] && $start_location eq [$inst getLocation]} {
      continue
    }
  }
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x [expr {$x + [$master getWidth]}]]
}
set restored 0
set displaced {}
foreach entry $start_fill {
  lassign $entry name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    lappend displaced $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement
puts "eco: [expr {$restored}] start fillers back, [llength $displaced] displaced"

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
source $flow_dir/eco_endpoints.tcl
