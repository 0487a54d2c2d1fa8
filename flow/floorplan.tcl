# Floorplan of cso: die, macro row, taps, pins and passthrough fences

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/setup.tcl

set db [ord::get_db]
set results $::env(RESULTS_DIR)

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Site of the rows
foreach lib [$db getLibs] {
  set found [$lib findSite $site_name]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Cell area, with the scan flops that replace the plain ones
set cell_area 0.0
set scan_growth 0.0
lassign $scan_twins plain_prefix scan_prefix
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match "${plain_prefix}*" $name]} {
    set twin [$db findMaster [string replace $name 0 [expr {[string length $plain_prefix] - 1}] $scan_prefix]]
    if {$twin ne "NULL"} {
      set twin_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
      set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
  }
}

# Macros by master, numbered by the indices in their instance names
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
  set ordered {}
  foreach entry [lsort -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

set buffers [macros_of $buffer_macro]
set stores [macros_of $store_macro]
if {[llength $buffers] != 8 || [llength $stores] != 4} {
  error "expected 8 $buffer_macro and 4 $store_macro, found [llength $buffers] and [llength $stores]"
}

set buffer_master [[lindex $buffers 0] getMaster]
set store_master [[lindex $stores 0] getMaster]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]
set store_width [microns [$store_master getWidth]]
set store_height [microns [$store_master getHeight]]

# Row width and keep-out
set row_width [expr {$macro_halo + 4 * (2 * $buffer_width + $pair_channel + $pair_gap) \
  + 2 * $store_width + $store_channel + $macro_halo + $row_spare_sites * $site_width}]
set keepout [expr {8 * ($buffer_width + 2 * $macro_halo) * ($buffer_height + 2 * $macro_halo) \
  + 4 * ($store_width + 2 * $macro_halo) * ($store_height + 2 * $macro_halo)}]

# Core from the area at placement. Taps depend on the core, so the size is
# worked out twice, the second time with the taps of the first.
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {[microns [$tap_master getWidth]] * $row_height}]
set placed_area [expr {($cell_area + $scan_growth) * (1.0 + $placement_growth)}]
set taps 0
foreach pass {1 2} {
  set needed [expr {$placed_area + $taps * $tap_area}]
  set core_width [expr {sqrt(($needed / $utilization_target + $keepout) * $aspect_target)}]
  set taps [expr {round($core_width / $aspect_target / $row_height) * (ceil($core_width / $tap_pitch) + 1)}]
}
set area_width $core_width
if {[info exists die_size]} {
  # A level with a fixed outline takes the rows and sites that fit inside
  # it, and its macro row must fit as well
  lassign $die_size fixed_width fixed_height
  set core_width [expr {$fixed_width - 2 * $core_margin}]
  if {$row_width > $core_width} {
    error "macro row [format %.3f $row_width] um is wider than the [format %.3f $core_width] um core"
  }
  set sites [expr {int(floor($core_width / $site_width + 1e-6))}]
  set rows [expr {int(floor(($fixed_height - 2 * $core_margin) / $row_height + 1e-6))}]
} else {
  if {$core_width < $row_width} {
    set core_width $row_width
  }
  set sites [expr {int(ceil($core_width / $site_width))}]
  set rows [expr {int(ceil($core_width / $aspect_target / $row_height))}]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set expected [expr {$needed / ($core_width * $core_height - $keepout)}]

puts "floorplan: cell area [format %.1f $cell_area] um2, scan growth [format %.1f $scan_growth] um2, taps about $taps"
puts "floorplan: width from area [format %.2f $area_width] um, macro row [format %.2f $row_width] um"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, expected utilization [format %.1f [expr {100 * $expected}]]%"
if {$expected < $utilization_target - $utilization_tolerance} {
  puts "floorplan: the macro row sets the width; utilization falls [format %.1f [expr {100 * ($utilization_target - $expected)}]] points short of the target"
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

# Packet buffer: four facing pairs above the south band. The left macro of a
# pair is mirrored so that both pin edges face the pair's channel. Each macro
# is placed from the edge of the one before it as it landed on the tracks.
proc site_x {x} {
  return [expr {$::core_left + [snap [expr {$x - $::core_left}] $::site_width]}]
}

proc east_edge {inst} {
  return [microns [[$inst getBBox] xMax]]
}

set macro_bottom [expr {$core_bottom + [snap $south_band $row_height]}]
set x [expr {$core_left + $macro_halo}]
for {set pair 0} {$pair < 4} {incr pair} {
  set left [lindex $buffers [expr {2 * $pair}]]
  set right [lindex $buffers [expr {2 * $pair + 1}]]
  place_macro -macro_name [$left getName] -location [list [site_x $x] $macro_bottom] -orientation MY
  place_macro -macro_name [$right getName] -location [list [site_x [expr {[east_edge $left] + $pair_channel}]] $macro_bottom] -orientation R0
  set x [expr {[east_edge $right] + $pair_gap}]
}

# Descriptor store at the east end: bank 0 under bank 1, each bank a facing
# pair
set upper_bottom [expr {$macro_bottom + [snap [expr {$store_height + $store_gap}] $row_height]}]
foreach bottom [list $macro_bottom $upper_bottom] bank {0 1} {
  set left [lindex $stores [expr {2 * $bank}]]
  set right [lindex $stores [expr {2 * $bank + 1}]]
  place_macro -macro_name [$left getName] -location [list [site_x $x] $bottom] -orientation MY
  place_macro -macro_name [$right getName] -location [list [site_x [expr {[east_edge $left] + $store_channel}]] $bottom] -orientation R0
}

foreach inst [concat $buffers $stores] {
  $inst setPlacementStatus FIRM
}

# Channel edges as placed, for the Tx out pins
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  set left_box [[lindex $buffers [expr {2 * $pair}]] getBBox]
  set right_box [[lindex $buffers [expr {2 * $pair + 1}]] getBBox]
  lappend channels [list [microns [$left_box xMax]] [microns [$right_box xMin]]]
}
set macro_top [microns [[[lindex $buffers 0] getBBox] yMax]]

# Rows around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Taps in every row piece. Pieces in the channels are under 14 um, where the
# stock tap insertion leaves them empty, so all rows get taps here: evenly
# spaced, no cell further than half the tap pitch from one.
set tap_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set length [microns [expr {[$box xMax] - [$box xMin]}]]
  set count [expr {max(1, int(ceil($length / $tap_pitch)))}]
  set spacing [expr {$length / $count}]
  set sites_in_row [$row getSiteCount]
  for {set i 0} {$i < $count} {incr i} {
    set offset [expr {int(($i + 0.5) * $spacing / $site_width)}]
    set offset [expr {min($offset, $sites_in_row - 2)}]
    set tap [odb::dbInst_create $block $tap_master "TAP_$tap_count"]
    $tap setOrient [$row getOrient]
    $tap setLocation [expr {[$box xMin] + $offset * [$site getWidth]}] [$box yMin]
    $tap setPlacementStatus LOCKED
    incr tap_count
  }
}
puts "floorplan: $tap_count taps"

suppress_message PPL 70

# Pins. A group is spread evenly over its stretch of an edge, alternating
# between the two layers that run across that edge.
proc ports_like {pattern} {
  set found {}
  foreach term [$::block getBTerms] {
    set name [$term getName]
    if {[string match $pattern $name]} {
      set index -1
      regexp {\[([0-9]+)\]$} $name -> index
      lappend found [list [regsub {\[[0-9]+\]$} $name ""] $index $name]
    }
  }
  set names {}
  foreach entry [lsort -index 1 -integer $found] {
    lappend names [lindex $entry 2]
  }
  return $names
}

proc bits {bus first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$bus\[$i\]"
  }
  return $names
}

proc place_pin_group {ports edge low high layers} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {($high - $low) / double($count)}]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$low + ($i + 0.5) * $step}]
    switch $edge {
      north {set location [list $along $::die_height]}
      south {set location [list $along 0]}
      west {set location [list 0 $along]}
      east {set location [list $::die_width $along]}
    }
    place_pin -pin_name [lindex $ports $i] -layer [lindex $layers [expr {$i % [llength $layers]}]] \
      -location $location -force_to_die_boundary
  }
}

set third [expr {$die_width / 3.0}]

# Tx in: western third of the north edge
set tx_in {}
foreach bus {tx_in_data tx_in_sop tx_in_eop tx_in_empty tx_in_desc} {
  lappend tx_in {*}[ports_like "$bus\\\[*"]
}
lappend tx_in tx_in_valid tx_in_ready
place_pin_group $tx_in north 1.0 [expr {$third - 1.0}] $pin_layers_north_south

# Tx out: each segment's pins under its half of its pair's channel
for {set segment 0} {$segment < 8} {incr segment} {
  lassign [lindex $channels [expr {$segment / 2}]] channel_left channel_right
  set middle [expr {($channel_left + $channel_right) / 2.0}]
  set ports [concat [bits tx_out_data [expr {64 * $segment}] [expr {64 * $segment + 63}]] \
    "tx_out_sop\[$segment\]" "tx_out_eop\[$segment\]" \
    [bits tx_out_empty [expr {3 * $segment}] [expr {3 * $segment + 2}]]]
  if {$segment % 2 == 0} {
    place_pin_group $ports south [expr {$channel_left + 0.1}] [expr {$middle - 0.1}] $pin_layers_north_south
  } else {
    place_pin_group $ports south [expr {$middle + 0.1}] [expr {$channel_right - 0.1}] $pin_layers_north_south
  }
}

# Handshake west of segment 0, because tx_rst_n gates tx_out_valid and
# tx_out_abort at once and comes from the west edge
lassign [lindex $channels 0] channel_left channel_right
place_pin_group {tx_out_valid tx_out_ready tx_out_abort} south [expr {$channel_left - 1.0}] [expr {$channel_left - 0.2}] $pin_layers_north_south

# Rx in from beside segment 3 up to segment 4's pins; the counters under
# the descriptor store
lassign [lindex $channels 1] channel_left channel_right
set rx_in_low [expr {$channel_right + 1.0}]
lassign [lindex $channels 2] channel_left channel_right
set rx_in_high [expr {$channel_left - 1.0}]

set rx_order {}
foreach bus {rx_in_data rx_in_sideband} {
  lappend rx_order {*}[ports_like "$bus\\\[*"]
}
place_pin_group $rx_order south [expr {$rx_in_low + 0.2}] $rx_in_high $pin_layers_north_south

set counters [concat [ports_like "tx_out_bad_count\\\[*"] [ports_like "tx_out_drop_count\\\[*"]]
set store_left [microns [[[lindex $stores 0] getBBox] xMin]]
set store_right [microns [[[lindex $stores 1] getBBox] xMax]]
place_pin_group $counters south $store_left $store_right $pin_layers_north_south

# Rx out: middle or eastern third of the north edge, in Rx in's order
set rx_out {}
foreach bus {rx_out_data rx_out_sideband} {
  lappend rx_out {*}[ports_like "$bus\\\[*"]
}
switch $rx_out_third {
  middle {place_pin_group $rx_out north [expr {$third + 1.0}] [expr {2 * $third - 1.0}] $pin_layers_north_south}
  east {place_pin_group $rx_out north [expr {2 * $third + 1.0}] [expr {$die_width - 1.0}] $pin_layers_north_south}
}

# Clocks, resets and scan: west edge above the macro row, from the south
# up. tx_rst_n comes first, nearest the Tx out handshake, and chain k's
# ports stand side by side.
set west {tx_rst_n}
for {set k 0} {$k < 8} {incr k} {
  lappend west "scan_in\[$k\]" "scan_out\[$k\]"
}
lappend west scan_en scan_mode tx_clk rx_clk rx_rst_n
for {set k 8} {$k < 16} {incr k} {
  lappend west "scan_in\[$k\]" "scan_out\[$k\]"
}
place_pin_group $west west [expr {$macro_top + $macro_halo + 2.0}] [expr {$core_top - 2.0}] $pin_layers_west_east

set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: [lrange $unplaced 0 9]"
}

# Scan flops
source $flow_dir/scan_swap.tcl

# Passthrough stages. A register whose D input comes from a port, through
# buffers or inverters at most, is the first stage, the others the second.
proc source_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isSequential]} {
      return register
    }
    set inputs {}
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return logic
    }
    set net [[lindex $inputs 0] getNet]
  }
  return logic
}

set first_stage {}
set second_stage {}
foreach inst [$block getInsts] {
  if {![string match "${passthrough_instance}.*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set data [$inst findITerm D]
  if {$data eq "NULL"} {
    continue
  }
  switch [source_of $data] {
    port {lappend first_stage $inst}
    register {lappend second_stage $inst}
  }
}
puts "floorplan: passthrough stages of [llength $first_stage] and [llength $second_stage] registers"

proc fence {name insts x_low x_high y_low y_high} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [to_dbu $x_low] [to_dbu $y_low] [to_dbu $x_high] [to_dbu $y_high]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "floorplan: fence $name [format {%.2f %.2f %.2f %.2f} $x_low $y_low $x_high $y_high]"
}

proc stage_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# The first stage stays in the south band over the Rx in pins, widened
# evenly if the band is too short for it.
set band_height [expr {$macro_bottom - $macro_halo - $core_bottom}]
set needed [expr {[stage_area $first_stage] / $passthrough_density}]
set widen [expr {max(0.0, ($needed / $band_height - ($rx_in_high - $rx_in_low)) / 2.0)}]
fence passthrough_in $first_stage [expr {$rx_in_low - $widen}] [expr {$rx_in_high + $widen}] \
  $core_bottom [expr {$core_bottom + [snap $band_height $row_height]}]

# The second stage sits under the north edge, across the span that the
# level gives as fractions of the die width. Revision A's runs from the
# middle to the middle of the eastern third, as near to its exits as to B's.
lassign $passthrough_out_span low high
set x_low [expr {$die_width * [lindex $low 0] / double([lindex $low 1])}]
set x_high [expr {$die_width * [lindex $high 0] / double([lindex $high 1])}]
set needed [expr {[stage_area $second_stage] / $passthrough_density}]
set depth [expr {ceil($needed / ($x_high - $x_low) / $row_height) * $row_height}]
fence passthrough_out $second_stage $x_low $x_high [expr {$core_top - $depth}] $core_top

# With the exits far to the east, repair strings the first stage's wires
# east along the south band, which then has more nets than tracks. The
# inverters behind the first stage go in a fence above the macro row, so the
# wires climb over the macros first and turn east where every layer is free.
if {$passthrough_relay_density > 0} {
  set relay {}
  foreach inst $first_stage {
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      foreach load [[$pin getNet] getITerms] {
        set cell [$load getInst]
        set inputs [lmap other [$cell getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
        if {[$load isInputSignal] && ![[$cell getMaster] isSequential] && [llength $inputs] == 1} {
          lappend relay $cell
        }
      }
    }
  }
  set relay [lsort -unique $relay]
  set relay_bottom [expr {$core_bottom + ceil(($macro_top + $macro_halo - $core_bottom) / $row_height - 1e-6) * $row_height}]
  set relay_low [expr {$rx_in_low - $widen}]
  set relay_high [expr {$rx_in_high + $widen}]
  set needed [expr {[stage_area $relay] / $passthrough_relay_density}]
  set depth [expr {ceil($needed / ($relay_high - $relay_low) / $row_height) * $row_height}]
  puts "floorplan: relay of [llength $relay] cells behind the first stage"
  fence passthrough_relay $relay $relay_low $relay_high $relay_bottom [expr {$relay_bottom + $depth}]
}

# Power grid
source $flow_dir/pdn.tcl

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
report_design_area
