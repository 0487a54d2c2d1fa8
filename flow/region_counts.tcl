# Cells, hold cells, spares, decap and fill by region of a layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source [file dirname $flow_dir]/tests/layout_regions.tcl

if {[info exists ::env(COUNTS_DB)]} {
  read_db $::env(COUNTS_DB)
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(COUNTS_DEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set regions [standard_cell_regions $block $macro_halo $store_macro]
set fences {}
foreach fence [$block getRegions] {
  foreach box [$fence getBoundaries] {
    lappend fences [list [$fence getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# Fences come first, since the regions around them take in their boxes
proc fence_at {x y} {
  foreach fence $::fences {
    lassign $fence name left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return $name
    }
  }
  return ""
}

proc value_of {table key default} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return $default
}

proc kind_of {inst} {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {[string match "spare_*" $name]} {
    return spare
  } elseif {[string match "DECAP*" $cell]} {
    return decap
  } elseif {[string match "FILLER*" $cell]} {
    return fill
  } elseif {[string match "TAPCELL*" $cell]} {
    return tap
  } elseif {[string match "hold*" $name]} {
    return hold
  }
  return design
}

set kinds {design hold spare decap fill tap}
set table {}
set slvt 0
set design_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set region [fence_at $x $y]
  if {$region eq ""} {
    set region [region_at $regions $x $y]
  }
  if {$region eq ""} {
    set region other
  }
  set kind [kind_of $inst]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict incr table "$region $kind count"
  dict set table "$region $kind area" [expr {[value_of $table "$region $kind area" 0.0] + $area}]
  dict set table "all $kind area" [expr {[value_of $table "all $kind area" 0.0] + $area}]
  dict incr table "all $kind count"
  if {$kind in {design hold}} {
    incr design_cells
    if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
      incr slvt
    }
  }
}

set report [open $::env(COUNTS_REPORT) w]
puts $report [format "%-10s %s" region [join [lmap kind $kinds {format "%16s" $kind}] ""]]
foreach region [concat [lmap region $regions {lindex $region 0}] [lsort -unique [lmap fence $fences {lindex $fence 0}]] other all] {
  set row {}
  foreach kind $kinds {
    set count [value_of $table "$region $kind count" 0]
    set area [value_of $table "$region $kind area" 0.0]
    lappend row [format "%7d %8.1f" $count $area]
  }
  puts $report [format "%-10s %s" $region [join $row ""]]
}

# Utilization counts cells and taps over the core outside the macros and
# their halos, with and without the spares
set core [$block getCoreArea]
set free [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set free [expr {$free - ([$box dx] / double($dbu) + 2 * $macro_halo) * ([$box dy] / double($dbu) + 2 * $macro_halo)}]
  }
}
set used [expr {[value_of $table "all design area" 0.0] + [value_of $table "all hold area" 0.0] \
  + [value_of $table "all tap area" 0.0]}]
set spare_area [value_of $table "all spare area" 0.0]
puts $report [format "utilization: %.1f%% with spares, %.1f%% without, of %.1f um2" \
  [expr {100.0 * ($used + $spare_area) / $free}] [expr {100.0 * $used / $free}] $free]
puts $report [format "SLVT share of the design's own cells: %.1f%% of %d" [expr {100.0 * $slvt / $design_cells}] $design_cells]
close $report
puts "region counts: $::env(COUNTS_REPORT)"
