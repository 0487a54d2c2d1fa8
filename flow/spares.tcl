# Spare cells on a lattice over every standard-cell region

proc spare_microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Regions: the north region, the south band, and each channel of the macro
# row wide enough for cells. The register files' channel is called store.
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {spare_microns $value}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [spare_microns [$box xMin]] [spare_microns [$box yMin]] [spare_microns [$box xMax]] \
      [spare_microns [$box yMax]] [[$inst getMaster] getName]]
  }
}
set macros [lsort -real -index 0 $macros]
set row_bottom [tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 1}]]
set row_top [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 3}]]
lassign $core_box core_left core_bottom core_right core_top

set regions [list \
  [list north $core_left [expr {$row_top + $macro_halo}] $core_right $core_top] \
  [list south $core_left $core_bottom $core_right [expr {$row_bottom - $macro_halo}]]]
set channel 0
set previous [lindex $macros 0]
foreach macro [lrange $macros 1 end] {
  set left [expr {[lindex $previous 2] + $macro_halo}]
  set right [expr {[lindex $macro 0] - $macro_halo}]
  if {$right - $left > 4.0} {
    if {[lindex $previous 4] eq $store_macro && [lindex $macro 4] eq $store_macro} {
      set name store
    } else {
      set name channel$channel
      incr channel
    }
    lappend regions [list $name $left $row_bottom $right $row_top]
  }
  if {[lindex $macro 2] > [lindex $previous 2]} {
    set previous $macro
  }
}

# Fences, where no other cell may stand
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$region getName] [spare_microns [$box xMin]] [spare_microns [$box yMin]] \
      [spare_microns [$box xMax]] [spare_microns [$box yMax]]]
  }
}

proc in_fence {x y} {
  foreach fence $::fences {
    lassign $fence name left bottom right top
    if {$x > $left - 1.0 && $x < $right + 1.0 && $y > $bottom - 1.0 && $y < $top + 1.0} {
      return $fence
    }
  }
  return {}
}

# A point inside a fence moves to the nearer of the fence's sides that
# stay inside the region
proc step_around {x y region} {
  set fence [in_fence $x $y]
  if {$fence eq {}} {
    return [list $x $y]
  }
  lassign $fence name left bottom right top
  lassign $region region_name region_left region_bottom region_right region_top
  set candidates {}
  foreach {candidate_x candidate_y} [list [expr {$left - 2.0}] $y [expr {$right + 2.0}] $y \
                                          $x [expr {$bottom - 2.0}] $x [expr {$top + 2.0}]] {
    if {$candidate_x > $region_left && $candidate_x < $region_right - 2.0 &&
        $candidate_y > $region_bottom && $candidate_y < $region_top - 0.5} {
      lappend candidates [list [expr {hypot($candidate_x - $x, $candidate_y - $y)}] $candidate_x $candidate_y]
    }
  }
  if {[llength $candidates] == 0} {
    return {}
  }
  return [lrange [lindex [lsort -real -index 0 $candidates] 0] 1 2]
}

set tie_output [[lindex [[[$block getDataBase] findMaster $spare_tie] getMTerms] 0] getName]
foreach mterm [[[$block getDataBase] findMaster $spare_tie] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set tie_output [$mterm getName]
  }
}

# A group's cells start on a small grid around its point, four to a row and
# two rows apart, so that the tie's net doesn't crowd one spot of the rows.
proc spare_cell {master_name name x y} {
  set master [[$::block getDataBase] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name for the spares"
  }
  set inst [odb::dbInst_create $::block $master $name]
  set x [expr {$x + ($::spare_slot % 4 - 1.5) * 1.5}]
  set y [expr {$y + ($::spare_slot / 4 - 1.5) * 0.54}]
  incr ::spare_slot
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Inputs go to the tie; outputs stay open. A flop takes its clock from the
# tree's root net and stays free of dont_touch, since the tree builder stops
# on a dont_touch flop.
proc spare_group_at {prefix x y clock_net with_gates flops} {
  set ::spare_slot 0
  set tie [spare_cell $::spare_tie ${prefix}_tie $x $y]
  # A net may not share the tie's name in the netlist
  set tie_net [odb::dbNet_create $::block ${prefix}_low]
  [$tie findITerm $::tie_output] connect $tie_net
  set cells [list $tie]
  if {$with_gates} {
    foreach {master count} $::spare_group {
      set kind [string tolower [lindex [split $master x] 0]]
      for {set i 0} {$i < $count} {incr i} {
        set gate [spare_cell $master ${prefix}_$kind$i $x $y]
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend cells $gate
      }
    }
  }
  for {set i 0} {$i < $flops} {incr i} {
    set flop [spare_cell $::spare_flop ${prefix}_flop$i $x $y]
    foreach iterm [$flop getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
  }
  set_dont_touch [lmap inst $cells {sta::db_inst_to_sta $inst}]
  return [expr {[llength $cells] + $flops}]
}

set tx_clock_net [[$block findBTerm tx_clk] getNet]
set rx_clock_net [[$block findBTerm rx_clk] getNet]

# The lattice: each region gets as many columns and rows as keep the pitch,
# spaced evenly and half a step in from its edges
set spare_groups 0
set spare_cells 0
foreach region $regions {
  lassign $region name left bottom right top
  set columns [expr {max(1, int(ceil(($right - $left) / $spare_pitch)))}]
  set rows [expr {max(1, int(ceil(($top - $bottom) / $spare_pitch)))}]
  set step_x [expr {($right - $left) / $columns}]
  set step_y [expr {($top - $bottom) / $rows}]
  set groups 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$left + ($column + 0.5) * $step_x}]
      set y [expr {$bottom + ($row + 0.5) * $step_y}]
      set point [step_around $x $y $region]
      if {$point eq {}} {
        continue
      }
      incr spare_cells [spare_group_at spare_${name}_g$groups {*}$point $tx_clock_net 1 1]
      incr groups
    }
  }
  incr spare_groups $groups
  puts "spares: $name [format {%.1f %.1f %.1f %.1f} $left $bottom $right $top], $groups groups"
}

# Rx flops beside each passthrough fence: under the north one, and west of
# the south one, since the lattice steps east around it
foreach fence $fences {
  lassign $fence name left bottom right top
  if {$top >= $core_top - 0.5} {
    set point [list [expr {($left + $right) / 2.0}] [expr {$bottom - 2.0}]]
  } else {
    set point [list [expr {$left - 2.0}] [expr {($bottom + $top) / 2.0}]]
  }
  incr spare_cells [spare_group_at spare_${name}_rx {*}$point $rx_clock_net 0 $spare_rx_flops]
}
puts "spares: $spare_groups groups and [llength $fences] rx pairs, $spare_cells cells"
