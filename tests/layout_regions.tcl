# Standard-cell regions of a layout, found from its macro row

# Each region as {name left bottom right top} in um: north of the row, the
# south band, and every gap between macros wider than 4 um after the halos.
# The gap between the register files is called store, the others channel0
# and on from the west.
proc standard_cell_regions {block halo store_master} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [[$inst getMaster] getName]]
    }
  }
  if {[llength $macros] == 0} {
    return {}
  }
  set macros [lsort -real -index 0 $macros]
  set row_bottom [tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 1}]]
  set row_top [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 3}]]
  set core_left [expr {[$core xMin] / double($dbu)}]
  set core_right [expr {[$core xMax] / double($dbu)}]

  set regions [list \
    [list north $core_left [expr {$row_top + $halo}] $core_right [expr {[$core yMax] / double($dbu)}]] \
    [list south $core_left [expr {[$core yMin] / double($dbu)}] $core_right [expr {$row_bottom - $halo}]]]

  # Stacked macros share a column, so the gap is taken from the easternmost
  # edge seen so far
  set channel 0
  set previous [lindex $macros 0]
  foreach macro [lrange $macros 1 end] {
    set left [expr {[lindex $previous 2] + $halo}]
    set right [expr {[lindex $macro 0] - $halo}]
    if {$right - $left > 4.0} {
      if {[lindex $previous 4] eq $store_master && [lindex $macro 4] eq $store_master} {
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
  return $regions
}

# The region that holds a point, or an empty string
proc region_at {regions x y} {
  foreach region $regions {
    lassign $region name left bottom right top
    if {$x >= $left - 0.5 && $x <= $right + 0.5 && $y >= $bottom - 0.5 && $y <= $top + 0.5} {
      return $name
    }
  }
  return ""
}

# Groups that a lattice of the given pitch puts on a region
proc lattice_groups {region pitch} {
  lassign $region name left bottom right top
  set columns [expr {max(1, int(ceil(($right - $left) / $pitch)))}]
  set rows [expr {max(1, int(ceil(($top - $bottom) / $pitch)))}]
  return [expr {$columns * $rows}]
}
