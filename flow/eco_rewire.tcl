# ECO on a routed database by rewiring: ties, spare gates and, where the
# mapping asks for them, new cells in free sites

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

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc find_inst {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no instance $name in the start database"
}

proc find_pin {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

# Timing at the read side before and after
set address_pins {u_backend.gen_column*.u_sram.u_macro/addr_in*}
set endpoint_groups [list \
  "macro address" [list pins $address_pins] \
  "read row issued" [list cells u_backend.u_buffer_read.read_row_issued*] \
  "read side registers" [list cells u_backend.u_buffer_read.*]]

proc endpoint_slack {path_delay scene kind pattern} {
  set ends [expr {$kind eq "pins" ? [get_pins $pattern] : [get_cells $pattern]}]
  if {[llength $ends] == 0} {
    error "eco: nothing matches $pattern"
  }
  set slacks [lmap path [find_timing_paths -path_delay $path_delay -to $ends -group_path_count 1 -scenes $scene] {
    get_property $path slack
  }]
  if {[llength $slacks] == 0} {
    return [list [llength $ends] "no path"]
  }
  return [list [llength $ends] [format %.1f [tcl::mathfunc::min {*}$slacks]]]
}

proc endpoint_report {stage} {
  set handle [open $::reports/${stage}_endpoints.rpt w]
  puts $handle [format "%-22s %9s %12s %12s" endpoints count "setup slow" "hold fast"]
  foreach {group end} $::endpoint_groups {
    lassign [endpoint_slack max slow {*}$end] count setup
    lassign [endpoint_slack min fast {*}$end] count hold
    puts $handle [format "%-22s %9d %12s %12s" $group $count $setup $hold]
  }
  close $handle
  with_output_to_variable text {
    report_checks -path_delay max -to [get_pins $::address_pins] -scenes slow -fields {capacitance slew fanout} -digits 1
  }
  set handle [open $::reports/${stage}_address_path.rpt w]
  puts $handle $text
  close $handle
}

foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(START_SPEF)
}
set stage 7_eco_start
source $flow_dir/report.tcl
endpoint_report $stage

# Every cell as it stood, to count what the stage changed
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Spare groups: their places, tie nets and free gates
set group_places {}
set group_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_.+_g[0-9]+)_([a-z0-9]+)$} [$inst getName] -> group member]} {
    dict lappend group_cells $group $inst
  }
}
dict for {group cells} $group_cells {
  set xs [lmap inst $cells {lindex [centre $inst] 0}]
  set ys [lmap inst $cells {lindex [centre $inst] 1}]
  dict set group_places $group [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc nearest_groups {x y} {
  set ranked {}
  dict for {group place} $::group_places {
    lappend ranked [list [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}] $group]
  }
  return [lsort -real -index 0 $ranked]
}

proc is_free {inst group} {
  set tie_net [$::block findNet ${group}_low]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

source $::env(ECO_PLAN)

# New cells need free sites, so fill and decap come out and go back at the
# end, each start filler in its place where the site is still free. With
# the decap cells kept in place, the legalizer found no site within 20 um
# of the new gate's loads.
set start_fill {}
if {[llength $plan_new] > 0} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend start_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
}
global_route -start_incremental
set touched {}
set used {}
set eco_list [open $reports/7_eco_spares.txt w]
puts $eco_list "# kind, pin or spare, cell, net or group, distance from the group in um"

# Ties join the nearest group's tie net
foreach tie $plan_ties {
  lassign $tie inst_name pin level
  if {$level ne "low"} {
    error "eco: the spare groups hold no tie high for $inst_name/$pin"
  }
  set iterm [find_pin $inst_name $pin]
  lassign [nearest_groups {*}[centre [find_inst $inst_name]]] nearest
  lassign $nearest distance group
  set tie_net [$block findNet ${group}_low]
  lappend touched [$iterm getNet] $tie_net
  puts "eco: $inst_name/$pin leaves [[$iterm getNet] getName] for $group's tie, [format %.1f $distance] um away"
  puts $eco_list [format "tie %s/%s %s %s %.1f" $inst_name $pin [[[find_inst $inst_name] getMaster] getName] ${group}_low $distance]
  $iterm disconnect
  $iterm connect $tie_net
}

# Spare gates from the nearest group with one free, placed by the cells
# that drive their inputs
foreach spare $plan_spares {
  lassign $spare name master_name pins
  set xs {}
  set ys {}
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    error "eco: spare $name joins no placed driver"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set chosen ""
  foreach entry [nearest_groups $x $y] {
    lassign $entry distance group
    foreach inst [dict get $group_cells $group] {
      if {[[$inst getMaster] getName] eq $master_name && $inst ni $used && [is_free $inst $group]} {
        set chosen $inst
        break
      }
    }
    if {$chosen ne ""} {
      break
    }
  }
  if {$chosen eq ""} {
    error "eco: no free $master_name among the spares"
  }
  lappend used $chosen
  lappend touched [$block findNet ${group}_low]
  # Spares are kept from repair by dont_touch, which also bars a reconnection
  $chosen setDoNotTouch 0
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    set iterm [$chosen findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    lappend touched $net
  }
  $chosen setDoNotTouch 1
  puts "eco: $name is [$chosen getName], [format %.1f $distance] um from its drivers"
  puts $eco_list [format "spare %s %s %s %.1f" [$chosen getName] $master_name $group $distance]
}

# New cells, wired before the moves so that their loads place them
set added {}
foreach cell $plan_new {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
    lappend touched $net
  }
  lappend added $inst
}

# Moved pins
foreach move $plan_moves {
  lassign $move inst_name pin net_name
  set iterm [find_pin $inst_name $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name for $inst_name/$pin"
  }
  lappend touched [$iterm getNet] $net
  puts "eco: $inst_name/$pin leaves [[$iterm getNet] getName] for $net_name"
  puts $eco_list "move $inst_name/$pin [[[find_inst $inst_name] getMaster] getName] $net_name -"
  $iterm disconnect
  $iterm connect $net
}

# Each new cell goes to the middle of the cells on its nets, and only the
# new cells are legalized
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getInst] getPlacementStatus] ne "NONE"} {
        lassign [[$other getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setPlacementStatus PLACED
}
if {[llength $added] > 0} {
  set statuses {}
  foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
      dict set statuses [$inst getName] PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement
  foreach inst $added {
    lassign [centre $inst] x y
    puts "eco: new [$inst getName] ([[$inst getMaster] getName]) at [format {%.2f %.2f} $x $y]"
    puts $eco_list [format "new %s %s %.2f,%.2f -" [$inst getName] [[$inst getMaster] getName] $x $y]
  }
}
close $eco_list

# Only the touched nets lose their wires
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route again: [join [lsort [lmap net $touched {$net getName}]] {, }]"
set handle [open $reports/7_eco_nets.txt w]
puts $handle [join [lsort [lmap net $touched {$net getName}]] \n]
close $handle
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
detailed_route -output_drc $reports/7_eco_route_drc.rpt -verbose 1
write_db $results/7_1_route.odb

# Fill back. A start filler returns where no new cell covers its sites,
# and new fillers close the gaps that are left.
if {[llength $added] > 0} {
  set rows {}
  foreach inst $added {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
  }
  set displaced 0
  foreach entry $start_fill {
    lassign $entry name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
          set free 0
        }
      }
    }
    if {!$free} {
      incr displaced
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  filler_placement -prefix ECO_FILL_ $fill_cells
  global_connect
  check_placement
  puts "eco: [expr {[llength $start_fill] - $displaced}] start fillers back, $displaced displaced"
}

# No start cell but fill may have changed, and only the plan's cells are new
set changed 0
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $start $name]} {
    incr new_cells
  } elseif {[dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
dict for {name cell} $start {
  if {[$block findInst $name] eq "NULL" && ![[[ord::get_db] findMaster [lindex $cell 0]] isFiller]} {
    incr changed
  }
}
if {$changed || $new_cells != [llength $added]} {
  error "eco: $changed start cells removed, moved or resized, $new_cells cells new where the plan adds [llength $added]"
}
puts "eco: [llength $added] cells added, 0 removed, moved or resized"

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
endpoint_report $stage
