# Placed design and layout settings against the floorplan and scan targets

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl
source $root/tests/layout_regions.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set third [expr {$die_width / 3.0}]

# Outline
set aspect [expr {$die_width / $die_height}]
result outline [expr {[near $aspect $aspect_target $aspect_tolerance] && $die_width > $die_height}] \
  "die [format %.2f $die_width] x [format %.2f $die_height] um, aspect [format %.3f $aspect], target $aspect_target with the long edges north and south"
set die_area [expr {$die_width * $die_height}]
result outline_area [expr {$die_area <= $die_area_max}] \
  "die area [format %.1f $die_area] um2, at most $die_area_max"

# Macros, numbered by the indices in their names
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set key {}
    foreach index [regexp -all -inline {\[([0-9]+)\\?\]} [$inst getName]] {
      if {[string is integer -strict $index]} {
        lappend key [format %04d $index]
      }
    }
    lappend found [list [join $key .] $inst]
  }
  return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}

set buffers [macros_of $buffer_macro]
set stores [macros_of $store_macro]
result macro_count [expr {[llength $buffers] == 8 && [llength $stores] == 4}] \
  "[llength $buffers] $buffer_macro and [llength $stores] $store_macro"
if {[llength $buffers] != 8 || [llength $stores] != 4} {
  puts "check_floorplan: $passed passed, [incr failed] failed"
  exit 1
}

set faults {}
foreach inst [concat $buffers $stores] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] is [$inst getPlacementStatus]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] leaves the core"
  }
}
result macro_fixed [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults "; "] : "all fixed inside the core"}]

# Facing pairs: the left macro of each pair mirrored, pins toward the channel
set faults {}
foreach inst $buffers m {0 1 2 3 4 5 6 7} {
  set want [expr {$m % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $want} {
    lappend faults "column $m is [$inst getOrient], not $want"
  }
}
foreach inst $stores index {0 1 2 3} want {MY R0 MY R0} {
  if {[$inst getOrient] ne $want} {
    lappend faults "register file $index is [$inst getOrient], not $want"
  }
}
result macro_orientation [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults "; "] : "four facing pairs and a facing store pair"}]

# Column order, channels and gaps
set faults {}
set row_bottom [um [[[lindex $buffers 0] getBBox] yMin]]
for {set m 0} {$m < 8} {incr m} {
  set box [[lindex $buffers $m] getBBox]
  if {![near [um [$box yMin]] $row_bottom 0.01]} {
    lappend faults "column $m is off the row"
  }
  if {$m > 0} {
    set space [expr {[um [$box xMin]] - [um [[[lindex $buffers [expr {$m - 1}]] getBBox] xMax]]}]
    set want [expr {$m % 2 ? $pair_channel : $pair_gap}]
    if {![near $space $want 0.1]} {
      lappend faults "[format %.2f $space] um west of column $m, not $want"
    }
  }
}
set store_boxes [lmap inst $stores {$inst getBBox}]
lassign $store_boxes bank0_left bank0_right bank1_left bank1_right
set store_space [expr {[um [$bank0_left xMin]] - [um [[[lindex $buffers 7] getBBox] xMax]]}]
if {$store_space < 0} {
  lappend faults "the register files are not east of the buffer row"
} elseif {![near $store_space $pair_gap 0.1]} {
  lappend faults "[format %.2f $store_space] um between column 7 and the register files, not $pair_gap"
}
if {![near [um [$bank0_right xMin]] [expr {[um [$bank0_left xMax]] + $store_channel}] 0.1]} {
  lappend faults "the register file channel is not $store_channel um"
}
if {[$bank1_left yMin] <= [$bank0_left yMax] || [$bank1_right yMin] <= [$bank0_right yMax] \
    || [$bank0_left xMin] != [$bank1_left xMin] || [$bank0_right xMin] != [$bank1_right xMin]} {
  lappend faults "bank 0 is not under bank 1 in two columns"
}
set band [expr {$row_bottom - $core_bottom}]
if {![near $band $south_band 0.3]} {
  lappend faults "south band [format %.2f $band] um, not $south_band"
}
result macro_row [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults "; "] : "columns 0 to 7 west to east, channels $pair_channel um, gaps $pair_gap um, band [format %.2f $band] um"}]

# Keep-outs: no row and no cell within the halo of a macro
set keepouts {}
foreach inst [concat $buffers $stores] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu) - 1}]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc overlaps {box keepouts} {
  lassign $box x1 y1 x2 y2
  foreach keepout $keepouts {
    lassign $keepout a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
      return 1
    }
  }
  return 0
}
set faults {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepouts]} {
    lappend faults "row [$row getName]"
  }
}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
  if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepouts]} {
    lappend faults [$inst getName]
  }
}
result keepout [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] rows or cells inside a halo, such as [lindex $faults 0]" : "no row or cell within $macro_halo um of a macro"}]

# Taps in every row, channels included, none further than the reach
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set faults {}
set worst 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set xs {}
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x <= [$box xMax]} {
        lappend xs $x
      }
    }
  }
  if {[llength $xs] == 0} {
    lappend faults "[$row getName] has no tap"
    continue
  }
  set xs [lsort -integer $xs]
  set reach [expr {max([lindex $xs 0] - [$box xMin], [$box xMax] - [lindex $xs end])}]
  foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
    set reach [expr {max($reach, ($b - $a) / 2)}]
  }
  set worst [expr {max($worst, [um $reach])}]
  if {[um $reach] > $tap_reach} {
    lappend faults "[$row getName] reaches [format %.1f [um $reach]] um"
  }
}
result taps [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] rows, such as [lindex $faults 0]" : "[llength [$block getRows]] rows, each cell within [format %.1f $worst] um of a tap in its row"}]

# Utilization: cells and taps over the core less the macros and their halos
# Halos of back-to-back macros may overlap, so their overlaps are added back
set halo_boxes {}
foreach inst [concat $buffers $stores] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  lappend halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set free [expr {[um [$core dx]] * [um [$core dy]]}]
foreach halo_box $halo_boxes {
  lassign $halo_box x1 y1 x2 y2
  set free [expr {$free - [um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
}
for {set i 0} {$i < [llength $halo_boxes]} {incr i} {
  lassign [lindex $halo_boxes $i] x1 y1 x2 y2
  for {set j [expr {$i + 1}]} {$j < [llength $halo_boxes]} {incr j} {
    lassign [lindex $halo_boxes $j] a1 b1 a2 b2
    set dx [expr {min($x2, $a2) - max($x1, $a1)}]
    set dy [expr {min($y2, $b2) - max($y1, $b1)}]
    if {$dx > 0 && $dy > 0} {
      set free [expr {$free + [um $dx] * [um $dy]}]
    }
  }
}
set utilization [expr {$cell_area / $free}]
set utilization_text "[format %.1f [expr {100 * $utilization}]]% ($cells cells and taps, [format %.0f $cell_area] of [format %.0f $free] um2)"
if {[info exists ::env(CHECK_ROUTED)]} {
  # The target holds at placement. A routed layout also carries the clock
  # trees and the hold buffers, so its figure is printed, not judged.
  puts "SKIP utilization: $utilization_text on a routed layout, whose target is judged at placement"
} else {
  result utilization [near $utilization $utilization_target $utilization_tolerance] \
    "$utilization_text, target [expr {100 * $utilization_target}] +- [expr {100 * $utilization_tolerance}]"
}

# Pins
proc pin_place {term} {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      return [list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}] $box]
    }
  }
  return {}
}

proc edge_of {box} {
  set die $::die
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

set pins {}
set faults {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $term]
  if {$place eq {}} {
    lappend faults "[$term getName] has no pin"
    continue
  }
  lassign $place layer x y box
  dict set pins [$term getName] [list [edge_of $box] $x $y $layer]
  if {$layer ni {M4 M5 M6 M7}} {
    lappend faults "[$term getName] on $layer"
  }
}
result pin_layers [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults, such as [lindex $faults 0]" : "[dict size $pins] signal pins, all on M4 to M7"}]

proc pins_like {pattern} {
  return [lsort -dictionary [dict keys $::pins $pattern]]
}

proc check_group {name pattern edge low high} {
  set faults {}
  set ports [pins_like $pattern]
  foreach port $ports {
    lassign [dict get $::pins $port] side x y
    set along [expr {$edge in {north south} ? $x : $y}]
    if {$side ne $edge || $along < $low || $along > $high} {
      lappend faults "$port on $side at [format %.2f $along]"
    }
  }
  result $name [expr {[llength $ports] > 0 && [llength $faults] == 0}] \
    [expr {[llength $faults] ? "[llength $faults] of [llength $ports] misplaced, such as [lindex $faults 0]" : "[llength $ports] pins on the $edge edge within [format %.1f $low] to [format %.1f $high] um"}]
}

check_group pins_tx_in {tx_in_*} north 0 $third
check_group pins_tx_out {tx_out_*} south 0 $die_width
# The exit third is the level's, and RX_OUT_THIRD overrides it for a layout
# of another level, such as revision B's ECO on revision A's settings
if {[info exists ::env(RX_OUT_THIRD)]} {
  set rx_out_third $::env(RX_OUT_THIRD)
}
switch $rx_out_third {
  middle {check_group pins_rx_out {rx_out_*} north $third [expr {2 * $third}]}
  east {check_group pins_rx_out {rx_out_*} north [expr {2 * $third}] $die_width}
  default {result pins_rx_out 0 "no exit third '$rx_out_third'"}
}
set macro_top [um [[[lindex $buffers 0] getBBox] yMax]]
foreach pattern {tx_clk rx_clk tx_rst_n rx_rst_n scan_*} {
  check_group "pins_$pattern" $pattern west $macro_top $die_height
}

# Tx out of segment m under column m: from the macro's outer edge to the
# middle of its pair's channel
set faults {}
set segment_span {}
for {set m 0} {$m < 8} {incr m} {
  set box [[lindex $buffers $m] getBBox]
  set pair_box [[lindex $buffers [expr {$m ^ 1}]] getBBox]
  if {$m % 2 == 0} {
    set low [um [$box xMin]]
    set high [expr {([um [$box xMax]] + [um [$pair_box xMin]]) / 2.0}]
  } else {
    set low [expr {([um [$pair_box xMax]] + [um [$box xMin]]) / 2.0}]
    set high [um [$box xMax]]
  }
  set ports {}
  for {set bit [expr {64 * $m}]} {$bit < 64 * $m + 64} {incr bit} {
    lappend ports "tx_out_data\[$bit\]"
  }
  lappend ports "tx_out_sop\[$m\]" "tx_out_eop\[$m\]"
  for {set bit [expr {3 * $m}]} {$bit < 3 * $m + 3} {incr bit} {
    lappend ports "tx_out_empty\[$bit\]"
  }
  set xs {}
  foreach port $ports {
    if {![dict exists $pins $port]} {
      lappend faults "$port missing"
      continue
    }
    set x [lindex [dict get $pins $port] 1]
    lappend xs $x
    if {$x < $low || $x > $high} {
      lappend faults "$port at [format %.2f $x], column $m spans [format %.2f $low] to [format %.2f $high]"
    }
  }
  lappend segment_span [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
result pins_tx_out_columns [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults, such as [lindex $faults 0]" : "each segment's 69 pins under its column"}]

# Rx in in the middle third, between the pins of segments 3 and 4
set low [expr {max($third, [lindex $segment_span 3 1])}]
set high [expr {min(2 * $third, [lindex $segment_span 4 0])}]
check_group pins_rx_in {rx_in_*} south $low $high

# Rx out in Rx in's order
set in_order [lmap port [pins_like {rx_in_*}] {list [string map {rx_in_ rx_out_} $port] [lindex [dict get $pins $port] 1]}]
set out_order [lmap port [pins_like {rx_out_*}] {list $port [lindex [dict get $pins $port] 1]}]
set in_names [lmap entry [lsort -real -index 1 $in_order] {lindex $entry 0}]
set out_names [lmap entry [lsort -real -index 1 $out_order] {lindex $entry 0}]
result pins_rx_order [expr {$in_names eq $out_names}] \
  [expr {$in_names eq $out_names ? "Rx out pins west to east in the order of the Rx in pins" : "Rx out pins out of the order of the Rx in pins"}]

# Connectivity lookups
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inputs_of {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
}

proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set clock_pin [$cell findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
      continue
    }
    set inputs [inputs_of $cell]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Next scan flops on a net, through buffers and inverters. Hold repair can
# string a dozen or more delay cells into a short scan link.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $cell] && $pin eq "SI"} {
          lappend found $cell
        } elseif {[llength [inputs_of $cell]] == 1 && ![[$cell getMaster] isSequential]} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# The driver of a port's net, back through single-input cells
proc source_cell {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isSequential]} {
      return $cell
    }
    set inputs [inputs_of $cell]
    if {[llength $inputs] != 1} {
      return $cell
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# Scan: every flop that can be scanned is, on one chain of its own clock.
# Spare flops are known by their spare_ names alone and stay off the chains.
set scan_flops {}
set spare_flops 0
set synchronizers {}
set plain {}
lassign $scan_twins plain_prefix scan_prefix
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    if {[$master isSequential]} {
      incr spare_flops
    }
  } elseif {[is_scan_flop $inst]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match "${plain_prefix}*" [$master getName]]} {
    lappend plain [$inst getName]
  } elseif {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"} {
    lappend synchronizers $inst
  }
}
result scan_swapped [expr {[llength $plain] == 0}] \
  [expr {[llength $plain] ? "[llength $plain] plain flops have a scan twin, such as [lindex $plain 0]" : "[dict size $scan_flops] scan flops, [llength $synchronizers] other registers"}]

set chain 0
set lengths {}
set chained_spares {}
foreach {clock count} $scan_chains {
  for {set k 0} {$k < $count} {incr k} {
    set faults {}
    set in_term [$block findBTerm "$scan_in_port\[$chain\]"]
    set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
    set length 0
    set last NULL
    if {$in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL"} {
      lappend faults "no scan ports"
    } else {
      set net [$in_term getNet]
      while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} {
          break
        }
        if {[llength $loads] > 1} {
          lappend faults "[llength $loads] flops share a scan input after step $length"
        }
        set flop [lindex $loads 0]
        set name [$flop getName]
        if {[string match spare_* $name]} {
          if {[dict exists $chained_spares $name]} {
            lappend faults "$name is on two chains or a loop"
            break
          }
          dict set chained_spares $name 1
          lappend faults "spare flop $name on the chain after step $length"
        } elseif {[dict get $scan_flops $name]} {
          lappend faults "$name is on two chains or a loop"
          break
        } else {
          dict set scan_flops $name 1
        }
        set root [clock_root [[$flop findITerm CLK] getNet]]
        if {$root ne $clock} {
          lappend faults "$name runs on $root"
        }
        set se_root [clock_root [[$flop findITerm SE] getNet]]
        if {$se_root ne $scan_enable_port} {
          lappend faults "$name has SE from '$se_root'"
        }
        incr length
        set last $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
          break
        }
      }
      set end [source_cell [$out_term getNet]]
      # Through the scan_mode gate at the port
      if {$end ne "NULL" && [string match "scan_out_gate_*" [$end getName]]} {
        set end [source_cell [[$end findITerm A] getNet]]
      }
      if {$end eq "NULL" || $end ne $last} {
        set end_name [expr {$end eq "NULL" ? "nothing" : [$end getName]}]
        lappend faults "$scan_out_port\[$chain\] is driven by $end_name, not the chain's last flop"
      }
      if {$end ne "NULL" && [lsearch -exact $synchronizers $end] >= 0} {
        lappend faults "the chain ends on synchronizer [$end getName]"
      }
    }
    dict lappend lengths $clock $length
    result "scan_chain_$chain" [expr {[llength $faults] == 0 && $length > 0}] \
      [expr {[llength $faults] ? [join [lrange $faults 0 2] "; "] : "$length flops on $clock"}]
    incr chain
  }
}

set loose [lmap {name used} $scan_flops {expr {$used ? [continue] : $name}}]
result scan_coverage [expr {[llength $loose] == 0}] \
  [expr {[llength $loose] ? "[llength $loose] scan flops on no chain, such as [lindex $loose 0]" : "every scan flop on a chain, $spare_flops spare flops skipped"}]

set faults {}
dict for {clock counts} $lengths {
  set low [tcl::mathfunc::min {*}$counts]
  set high [tcl::mathfunc::max {*}$counts]
  if {$high - $low > max(2, 0.02 * $high)} {
    lappend faults "$clock chains run from $low to $high"
  } else {
    lappend faults "$clock chains of $low to $high"
  }
}
result scan_balance [expr {![string match "* run from *" $faults]}] [join $faults "; "]

# Passthrough stages: the exit registers under the north edge within the
# level's span of the die width, the entry ones in the south band
lassign $passthrough_out_span span_low span_high
set exit_low [expr {$die_width * [lindex $span_low 0] / double([lindex $span_low 1])}]
set exit_high [expr {$die_width * [lindex $span_high 0] / double([lindex $span_high 1])}]
set faults {}
set exits 0
foreach port [pins_like {rx_out_*}] {
  set cell [source_cell [[$block findBTerm $port] getNet]]
  if {$cell ne "NULL" && ![[$cell getMaster] isSequential]} {
    set gate $cell
    set cell NULL
    foreach input [inputs_of $gate] {
      set candidate [source_cell [$input getNet]]
      if {$candidate ne "NULL" && [[$candidate getMaster] isSequential] && [lsearch -exact $synchronizers $candidate] < 0} {
        set cell $candidate
      }
    }
  }
  if {$cell eq "NULL"} {
    lappend faults "$port has no register"
    continue
  }
  incr exits
  set box [$cell getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [$box yMin]]
  if {$x < $exit_low - 1 || $x > $exit_high + 1 || $y < $core_top - 20} {
    lappend faults "$port from [$cell getName] at [format {%.1f %.1f} $x $y]"
  }
}
result passthrough_exit [expr {[llength $faults] == 0 && $exits > 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults, such as [lindex $faults 0]" : "$exits exit registers in the north band from [format %.1f $exit_low] to [format %.1f $exit_high] um"}]

set faults {}
set entries 0
# On a routed layout buffers can stand between a pin and its register
foreach port [pins_like {rx_in_*}] {
  set nets [list [[$block findBTerm $port] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$cell getMaster] isSequential]} {
          incr entries
          if {[um [[$cell getBBox] yMax]] > $row_bottom} {
            lappend faults "[$cell getName] above the south band"
          }
        } elseif {[llength [inputs_of $cell]] == 1} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
}
result passthrough_entry [expr {[llength $faults] == 0 && $entries > 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults, such as [lindex $faults 0]" : "$entries entry registers in the south band"}]

# Spare groups: as many in each region as a lattice of the level's pitch
# gives, or none at all where the level has no spares. The spare check looks
# at the groups' contents, wiring and reach.
set spare_groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_g([0-9]+)_} [$inst getName] -> region number]} {
    dict set spare_groups $region $number 1
  }
}
set faults {}
set found {}
if {[llength $spare_group] == 0} {
  dict for {region numbers} $spare_groups {
    lappend faults "[dict size $numbers] groups in $region"
  }
  set detail "the level has no spares and the layout none"
} else {
  foreach region [standard_cell_regions $block $macro_halo $store_macro] {
    set name [lindex $region 0]
    set want [lattice_groups $region $spare_pitch]
    set have [expr {[dict exists $spare_groups $name] ? [dict size [dict get $spare_groups $name]] : 0}]
    lappend found "$name $have"
    if {$have != $want} {
      lappend faults "$name has $have groups, the lattice $want"
    }
  }
  set detail "groups on a $spare_pitch um lattice: [join $found {, }]"
}
result spare_lattice [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults, such as [join [lrange $faults 0 2] {; }]" : $detail}]

# Layers: signals on M1 to M7, M8 and M9 for the supplies alone
set faults {}
if {$signal_layers ne {M1 M7}} {
  lappend faults "signal layers are $signal_layers"
}
if {[lindex $route_layers 1] ni {M5 M6 M7} || [lindex $clock_route_layers 1] ni {M5 M6 M7}} {
  lappend faults "routing reaches [lindex $route_layers 1] and clocks [lindex $clock_route_layers 1]"
}
if {$power_layers ne {M8 M9}} {
  lappend faults "power layers are $power_layers"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]] > 0} {
    lappend faults "signal [$net getName] has special wires"
  }
}
set mesh {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict incr mesh "[$net getName]/[[$shape getTechLayer] getName]"
      }
    }
  }
}
foreach supply [list $power_net $ground_net] {
  foreach layer {M1 M2 M5 M8 M9} {
    if {![dict exists $mesh "$supply/$layer"]} {
      lappend faults "$supply has no wires on $layer"
    }
  }
}
result layers [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 2] "; "] : "signals on M1 to M7, supply rails, M5 straps and an M8 and M9 mesh"}]

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
