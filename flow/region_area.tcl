# Standard-cell area and utilization by floorplan region of a layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(REGIONS_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc um2 {value} {
  return [expr {$value / double($::dbu) / $::dbu}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc clip {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

proc overlap {a b} {
  set both [clip $a $b]
  if {$both eq {}} {
    return 0
  }
  lassign $both x0 y0 x1 y1
  return [expr {wide($x1 - $x0) * ($y1 - $y0)}]
}

# Area of a box covered by a set of boxes that may touch or overlap
proc covered {box shapes} {
  set pieces {}
  foreach shape $shapes {
    set piece [clip $box $shape]
    if {$piece ne {}} {
      lappend pieces $piece
    }
  }
  set xs [lsort -integer -unique [concat {*}[lmap piece $pieces {list [lindex $piece 0] [lindex $piece 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap piece $pieces {list [lindex $piece 1] [lindex $piece 3]}]]]
  set area 0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        if {$x0 >= $px0 && $x1 <= $px1 && $y0 >= $py0 && $y1 <= $py1} {
          incr area [expr {wide($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

# Macros west to east, and their keep-outs
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $found]] {lindex $entry 2}]
}

set buffers [macros_of $buffer_macro]
set stores [macros_of $store_macro]
if {[llength $buffers] != 8 || [llength $stores] != 4} {
  error "expected 8 $buffer_macro and 4 $store_macro, found [llength $buffers] and [llength $stores]"
}
foreach inst [concat $buffers $stores] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
    error "[$inst getName] is not placed"
  }
}

set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [concat $buffers $stores] {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}

# Edges of the core, the row and the register files
lassign [box_of [$block getCoreArea]] core_left core_bottom core_right core_top
set buffer_boxes [lmap inst $buffers {box_of [$inst getBBox]}]
set store_boxes [lmap inst $stores {box_of [$inst getBBox]}]
set all_boxes [concat $buffer_boxes $store_boxes]
set row_bottom [expr {[tcl::mathfunc::min {*}[lmap box $all_boxes {lindex $box 1}]] - $halo}]
set row_top [expr {[tcl::mathfunc::max {*}[lmap box $all_boxes {lindex $box 3}]] + $halo}]
set store_left [tcl::mathfunc::min {*}[lmap box $store_boxes {lindex $box 0}]]
set store_right [tcl::mathfunc::max {*}[lmap box $store_boxes {lindex $box 2}]]
set store_top [expr {[tcl::mathfunc::max {*}[lmap box $store_boxes {lindex $box 3}]] + $halo}]
if {[lindex $buffer_boxes 7 2] > $store_left} {
  error "the register files are not east of the buffer row"
}

# Fences, as the placer saw them
set fences {}
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    lappend fences [list [$region getName] [box_of $boundary]]
  }
}

# Regions that tile the core. The fences are cut out of the region that
# holds them and counted on their own.
set regions {}
proc region {name box} {
  lappend ::regions [list $name $box]
}

region "north region" [list $core_left $row_top $core_right $core_top]
region "west end" [list $core_left $row_bottom [lindex $buffer_boxes 0 0] $row_top]
for {set pair 0} {$pair < 4} {incr pair} {
  set left [lindex $buffer_boxes [expr {2 * $pair}]]
  set right [lindex $buffer_boxes [expr {2 * $pair + 1}]]
  region "pair channel $pair" [list [lindex $left 0] $row_bottom [lindex $right 2] $row_top]
  set next_left [expr {$pair < 3 ? [lindex $buffer_boxes [expr {2 * $pair + 2}] 0] : $store_left}]
  region "gap after pair $pair" [list [lindex $right 2] $row_bottom $next_left $row_top]
}
region "register files' channel" [list $store_left $row_bottom $store_right $store_top]
region "above the register files" [list $store_left $store_top $store_right $row_top]
region "east strip" [list $store_right $row_bottom $core_right $row_top]
region "south band" [list $core_left $core_bottom $core_right $row_bottom]
foreach fence $fences {
  region "fence [lindex $fence 0]" [lindex $fence 1]
}

set holes {}
foreach entry $regions {
  lassign $entry name box
  set cut {}
  if {![string match "fence *" $name]} {
    foreach fence $fences {
      set piece [clip $box [lindex $fence 1]]
      if {$piece ne {}} {
        lappend cut $piece
      }
    }
  }
  dict set holes $name $cut
}

# Standard cells by region: area split by overlap, counts by the cell's
# centre. Fill is left out, and taps are counted apart.
set totals {}
foreach entry $regions {
  dict set totals [lindex $entry 0] {cells 0 registers 0 hold 0 area 0 taps 0}
}
dict set totals "whole core" {cells 0 registers 0 hold 0 area 0 taps 0}

# A register's unit is its first two levels of hierarchy where the second
# is an instance (u_backend.u_insert), else its first. Units of fewer than
# 16 registers, such as clock gates, are counted with their parent.
proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] .]
  if {[llength $parts] == 1} {
    return top
  }
  set unit [lindex $parts 0]
  if {[llength $parts] > 2 && [string match u_* [lindex $parts 1]]} {
    append unit . [lindex $parts 1]
  }
  return $unit
}

set unit_registers {}
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $kinds $master_name]} {
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_SPACER"} {
      set kind skip
    } elseif {$master_name eq $tap_cell || [$master getType] eq "CORE_WELLTAP"} {
      set kind tap
    } elseif {[$master isSequential]} {
      set kind register
    } elseif {$master_name in $hold_cells} {
      set kind hold
    } else {
      set kind cell
    }
    dict set kinds $master_name $kind
  }
  set kind [dict get $kinds $master_name]
  if {$kind eq "skip" || ![$inst isPlaced]} {
    continue
  }
  set cell_box [box_of [$inst getBBox]]
  lassign $cell_box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set field [expr {$kind eq "tap" ? "taps" : "area"}]
  set cell_area [expr {wide($x1 - $x0) * ($y1 - $y0)}]
  dict update totals "whole core" whole {
    dict incr whole $field $cell_area
  }
  foreach entry $regions {
    lassign $entry name box
    set share [overlap $cell_box $box]
    if {$share == 0} {
      continue
    }
    foreach hole [dict get $holes $name] {
      set share [expr {$share - [overlap $cell_box $hole]}]
    }
    lassign $box bx0 by0 bx1 by1
    set inside [expr {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1}]
    foreach hole [dict get $holes $name] {
      lassign $hole hx0 hy0 hx1 hy1
      if {$x >= $hx0 && $x < $hx1 && $y >= $hy0 && $y < $hy1} {
        set inside 0
      }
    }
    dict with totals $name {
      incr $field $share
      if {$inside && $kind ne "tap"} {
        incr cells
        if {$kind eq "register"} {
          incr registers
        } elseif {$kind eq "hold"} {
          incr hold
        }
      }
    }
    if {$inside && $kind eq "register"} {
      dict incr unit_registers [list $name [unit_of [$inst getName]]]
    }
  }
  if {$kind ne "tap"} {
    dict with totals "whole core" {
      incr cells
      if {$kind eq "register"} {
        incr registers
      } elseif {$kind eq "hold"} {
        incr hold
      }
    }
  }
}

# Free area of each region: its box less the keep-outs and the fences in
# it. With the fences the regions must tile the core.
set core_box [list $core_left $core_bottom $core_right $core_top]
set free_total 0
set rows {}
foreach entry $regions {
  lassign $entry name box
  lassign $box x0 y0 x1 y1
  set free [expr {wide($x1 - $x0) * ($y1 - $y0) - [covered $box [concat $keepouts [dict get $holes $name]]]}]
  incr free_total $free
  lappend rows [list $name [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] $free [dict get $totals $name]]
}
set core_free [expr {wide($core_right - $core_left) * ($core_top - $core_bottom) - [covered $core_box $keepouts]}]
lappend rows [list "whole core" [um [expr {$core_right - $core_left}]] [um [expr {$core_top - $core_bottom}]] \
  $core_free [dict get $totals "whole core"]]
if {abs([um2 [expr {$free_total - $core_free}]]) > 0.01} {
  error "regions cover [format %.2f [um2 $free_total]] um2 of a free core of [format %.2f [um2 $core_free]] um2"
}

# Table
set out [open $::env(REGIONS_REPORT) w]
set format "%-26s %8s %8s %10s %7s %6s %5s %11s %7s %6s"
set header [format $format Region "W (um)" "H (um)" "Free (um2)" Cells Regs Hold "Cells (um2)" "Taps" "Util"]
foreach channel [list stdout $out] {
  puts $channel "regions: [file tail $::env(REGIONS_DEF)], die [format %.3f [um [[$block getDieArea] dx]]] x [format %.3f [um [[$block getDieArea] dy]]] um"
  puts $channel $header
  puts $channel [string repeat - [string length $header]]
}
foreach row $rows {
  lassign $row name width height free counts
  set used [expr {[dict get $counts area] + [dict get $counts taps]}]
  set utilization [expr {$free > 0 ? [format %.1f%% [expr {100.0 * $used / $free}]] : "-"}]
  set line [format $format $name [format %.3f $width] [format %.3f $height] [format %.1f [um2 $free]] \
    [dict get $counts cells] [dict get $counts registers] [dict get $counts hold] \
    [format %.1f [um2 [dict get $counts area]]] [format %.1f [um2 [dict get $counts taps]]] $utilization]
  foreach channel [list stdout $out] {
    if {$name eq "whole core"} {
      puts $channel [string repeat - [string length $header]]
    }
    puts $channel $line
  }
}

# Registers of each unit by region
set unit_sizes {}
dict for {key count} $unit_registers {
  dict incr unit_sizes [lindex $key 1] $count
}
set merged {}
dict for {key count} $unit_registers {
  lassign $key name unit
  if {[dict get $unit_sizes $unit] < 16 && [string first . $unit] > 0} {
    set unit [lindex [split $unit .] 0]
  }
  dict incr merged [list $name $unit] $count
}
set unit_registers $merged
set units [lsort -unique [lmap key [dict keys $unit_registers] {lindex $key 1}]]
set labels [lmap unit $units {regsub {^u_} [lindex [split $unit .] end] {}}]
set line [format "%-26s" "Registers by unit"]
foreach label $labels {
  append line [format " %[expr {max(6, [string length $label])}]s" $label]
}
set rule [string repeat - [string length $line]]
foreach channel [list stdout $out] {
  puts $channel ""
  puts $channel $line
  puts $channel $rule
}
foreach entry $regions {
  set name [lindex $entry 0]
  set line [format "%-26s" $name]
  foreach unit $units label $labels {
    set count 0
    if {[dict exists $unit_registers [list $name $unit]]} {
      set count [dict get $unit_registers [list $name $unit]]
    }
    append line [format " %[expr {max(6, [string length $label])}]s" $count]
  }
  foreach channel [list stdout $out] {
    puts $channel $line
  }
}
close $out
