# Hand-off views read back against the routed layout and the flow's timing

set root [file dirname [file dirname [file normalize [info script]]]]
set step $::env(CHECK_STEP)

# Timing rows of each mode: name, label, kind, clock, ports and, for the
# reset gates, the ports they drive
set tx_in_ports {tx_in_valid tx_in_data[*] tx_in_sop[*] tx_in_eop[*] tx_in_empty[*] tx_in_desc[*]}
set rx_in_ports {rx_in_data[*] rx_in_sideband[*]}
set tx_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
set rx_chains {14 15}
set tx_scan_in [lmap chain $tx_chains {set chain "scan_in\[$chain\]"}]
set rx_scan_in [lmap chain $rx_chains {set chain "scan_in\[$chain\]"}]
set tx_scan_out [lmap chain $tx_chains {set chain "scan_out\[$chain\]"}]
set rx_scan_out [lmap chain $rx_chains {set chain "scan_out\[$chain\]"}]
set rows(func) [list \
  {tx_out_valid_max "tx_clk to tx_out_valid, max" output_max tx_clk tx_out_valid} \
  {tx_out_valid_min "tx_clk to tx_out_valid, min" output_min tx_clk tx_out_valid} \
  [list tx_in_setup "tx_in setup" input_setup tx_clk $tx_in_ports] \
  [list tx_in_hold "tx_in hold" input_hold tx_clk $tx_in_ports] \
  {tx_out_ready_setup "tx_out_ready setup" input_setup tx_clk tx_out_ready} \
  {tx_out_ready_hold "tx_out_ready hold" input_hold tx_clk tx_out_ready} \
  {rx_out_data_max "rx_clk to rx_out_data, max" output_max rx_clk rx_out_data[*]} \
  {rx_out_data_min "rx_clk to rx_out_data, min" output_min rx_clk rx_out_data[*]} \
  [list rx_in_setup "rx_in setup" input_setup rx_clk $rx_in_ports] \
  [list rx_in_hold "rx_in hold" input_hold rx_clk $rx_in_ports] \
  {tx_rst_n_gate_max "tx_rst_n to tx_out_valid, max" gate_max tx_clk tx_rst_n tx_out_valid} \
  {tx_rst_n_gate_min "tx_rst_n to tx_out_valid, min" gate_min tx_clk tx_rst_n tx_out_valid} \
  {rx_rst_n_gate_max "rx_rst_n to rx_out_sideband, max" gate_max rx_clk rx_rst_n rx_out_sideband[*]} \
  {rx_rst_n_gate_min "rx_rst_n to rx_out_sideband, min" gate_min rx_clk rx_rst_n rx_out_sideband[*]} \
  {tx_rst_n_setup_rise "tx_rst_n setup, rising, against the bound" reset_rise tx_clk tx_rst_n} \
  {tx_rst_n_setup_fall "tx_rst_n setup, falling, against the bound" reset_fall tx_clk tx_rst_n} \
  {rx_rst_n_setup_rise "rx_rst_n setup, rising, against the bound" reset_rise rx_clk rx_rst_n}]
set rows(shift) [list \
  [list tx_scan_in_setup "scan_in\[13:0\] setup, tx_clk" input_setup tx_clk $tx_scan_in] \
  [list tx_scan_in_hold "scan_in\[13:0\] hold, tx_clk" input_hold tx_clk $tx_scan_in] \
  [list rx_scan_in_setup "scan_in\[15:14\] setup, rx_clk" input_setup rx_clk $rx_scan_in] \
  [list rx_scan_in_hold "scan_in\[15:14\] hold, rx_clk" input_hold rx_clk $rx_scan_in] \
  [list tx_scan_out_max "scan_out\[13:0\], max, tx_clk" output_max tx_clk $tx_scan_out] \
  [list tx_scan_out_min "scan_out\[13:0\], min, tx_clk" output_min tx_clk $tx_scan_out] \
  [list rx_scan_out_max "scan_out\[15:14\], max, rx_clk" output_max rx_clk $rx_scan_out] \
  [list rx_scan_out_min "scan_out\[15:14\], min, rx_clk" output_min rx_clk $rx_scan_out]]

set corner_names {slow SS typical TT fast FF}

# Abstract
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
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc box_text {layer box dx dy} {
  return "$layer [um [expr {[$box xMin] - $dx}]] [um [expr {[$box yMin] - $dy}]] [um [expr {[$box xMax] - $dx}]] [um [expr {[$box yMax] - $dy}]]"
}

# Signal pins and supply straps of the abstract against the routed database
proc check_abstract {} {
  global root
  source $root/flow/config.tcl
  read_db $::env(CHECK_DB)
  read_lef -library $::env(CHECK_LEF)
  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $design_name]
  if {$master eq "NULL" || $master eq ""} {
    result abstract 0 "$::env(CHECK_LEF) holds no macro $design_name"
    return
  }

  # Pins by name
  set layout_pins {}
  foreach term [$block getBTerms] {
    dict set layout_pins [$term getName] 1
  }
  set lef_pins {}
  foreach term [$master getMTerms] {
    dict set lef_pins [$term getName] 1
  }
  set missing [lsort [lmap name [dict keys $layout_pins] {
    if {[dict exists $lef_pins $name]} continue
    set name
  }]]
  set extra [lsort [lmap name [dict keys $lef_pins] {
    if {[dict exists $layout_pins $name]} continue
    set name
  }]]
  result pins [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
    "[dict size $lef_pins] in the LEF, [dict size $layout_pins] in the layout, [llength $missing] missing, [llength $extra] extra[expr {[llength $missing] ? ", such as [lindex $missing 0]" : ""}]"

  # Pin shapes and layers, in the die's own coordinates
  set die [$block getDieArea]
  set dx [$die xMin]
  set dy [$die yMin]
  set unlike {}
  set layers {}
  set signal_pins 0
  foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_pins
    set layout_shapes {}
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend layout_shapes [box_text [[$box getTechLayer] getName] $box $dx $dy]
      }
    }
    set lef_shapes {}
    set mterm [$master findMTerm [$term getName]]
    if {$mterm ne "NULL" && $mterm ne ""} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend lef_shapes [box_text [[$box getTechLayer] getName] $box 0 0]
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
    if {[lsort $layout_shapes] ne [lsort $lef_shapes]} {
      lappend unlike "[$term getName] ([join $lef_shapes {, }] against [join $layout_shapes {, }])"
    }
  }
  result pin_shapes [expr {[llength $unlike] == 0}] \
    "$signal_pins signal pins, [llength $unlike] unlike the layout's[expr {[llength $unlike] ? ", such as [lindex $unlike 0]" : ""}]"
  set layers [lsort -dictionary [dict keys $layers]]
  set stray [lmap layer $layers {
    if {$layer in {M4 M5 M6 M7}} continue
    set layer
  }]
  result pin_layers [expr {[llength $layers] > 0 && [llength $stray] == 0}] "signal pins on [join $layers {, }]"

  # Size
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  result size [expr {$width == $die_width && $height == $die_height}] \
    "$width by $height um, die $die_width by $die_height um"

  # Supply straps on M9
  foreach net_name [list $power_net $ground_net] {
    set layout_straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $pin_layer_supply} {
          lappend layout_straps [box_text $pin_layer_supply $box $dx $dy]
        }
      }
    }
    set lef_straps {}
    set other {}
    set mterm [$master findMTerm $net_name]
    if {$mterm ne "NULL" && $mterm ne ""} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          if {$layer eq $pin_layer_supply} {
            lappend lef_straps [box_text $layer $box 0 0]
          } else {
            lappend other $layer
          }
        }
      }
    }
    result supply_$net_name [expr {[llength $lef_straps] > 0 && [lsort $lef_straps] eq [lsort $layout_straps] && [llength $other] == 0}] \
      "[llength $lef_straps] straps on $pin_layer_supply in the LEF, [llength $layout_straps] in the layout[expr {[llength $other] ? ", and shapes on [lsort -unique $other]" : ""}]"
  }
}

# Timing of one mode and corner, either side: the routed block with its SPEF
# and the views' SDC, or the model in a wrapper. Every port delay is 0
# against its clock pin and there is no clock uncertainty. Input checks keep
# the flow's derate, while clock-to-output and gate arcs leave it out, as the
# model does.

# Largest figure over the timing checks inside, leaving out ports and pins
# where a bound ends without a check
proc worst_inside {measure args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1] {
    if {[[$end pin] is_top_level_port] || [$end target_clk] eq "NULL"} {
      continue
    }
    set value [sta::time_sta_ui [$measure $end]]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# Arrival at the named ports, latest or earliest
proc worst_arrival {pick args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1] {
    set value [sta::time_sta_ui [$end data_arrival_time]]
    if {$worst eq "" || ($pick eq "max" ? $value > $worst : $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

proc setup_at_pin {end} {
  expr {[$end data_arrival_time] + [$end margin] - [$end target_clk_delay]}
}

proc hold_at_pin {end} {
  expr {[$end target_clk_delay] + [$end margin] - [$end data_arrival_time]}
}

proc measure {mode side} {
  # Port delays at the clock pins
  set figures {}
  set_clock_uncertainty 0 [all_clocks]
  foreach row $::rows($mode) {
    lassign $row name label kind clock ports
    set ports [get_ports $ports]
    if {[string match output_* $kind]} {
      set_output_delay 0 -clock $clock $ports
    } else {
      set_input_delay 0 -clock $clock $ports
    }
    if {[string match gate_* $kind]} {
      set_output_delay 0 -clock $clock [get_ports [lindex $row 5]]
    }
  }

  # Input checks, with the derate
  foreach row $::rows($mode) {
    lassign $row name label kind clock ports
    set from [get_ports $ports]
    switch $kind {
      input_setup {dict set figures $name [worst_inside setup_at_pin -from $from -path_delay max]}
      input_hold {dict set figures $name [worst_inside hold_at_pin -from $from -path_delay min]}
      reset_rise {dict set figures $name [worst_inside setup_at_pin -rise_from $from -path_delay max]}
      reset_fall {dict set figures $name [worst_inside setup_at_pin -fall_from $from -path_delay max]}
    }
  }

  # Reset gate arcs, without it. The flow's reset bounds and their -hold
  # false paths give way to ordinary paths, since the model's gate arcs
  # carry both edges.
  unset_timing_derate
  if {$side eq "flow" && $mode eq "func"} {
    unset_path_exceptions -from [get_ports {tx_rst_n rx_rst_n}]
  }
  foreach row $::rows($mode) {
    lassign $row name label kind clock ports to
    switch $kind {
      gate_max {dict set figures $name [worst_arrival max -from [get_ports $ports] -to [get_ports $to] -path_delay max]}
      gate_min {dict set figures $name [worst_arrival min -from [get_ports $ports] -to [get_ports $to] -path_delay min]}
    }
  }

  # Clock to output, from the registers alone
  set_false_path -from [all_inputs -no_clocks]
  foreach row $::rows($mode) {
    lassign $row name label kind clock ports
    switch $kind {
      output_max {dict set figures $name [worst_arrival max -from [get_clocks $clock] -to [get_ports $ports] -path_delay max]}
      output_min {dict set figures $name [worst_arrival min -from [get_clocks $clock] -to [get_ports $ports] -path_delay min]}
    }
  }
  return $figures
}

proc write_figures {figures} {
  set file [open $::env(CHECK_FIGURES) w]
  foreach clock [all_clocks] {
    puts $file "period_[get_name $clock] [format %.4f [sta::time_sta_ui [$clock period]]]"
  }
  dict for {name value} $figures {
    puts $file "$name [expr {$value eq "" ? "none" : [format %.4f $value]}]"
  }
  close $file
}

# The routed block at one corner alone, with its SPEF
proc time_flow {} {
  global root
  set flow_dir $root/flow
  source $flow_dir/config.tcl
  set corner $::env(CHECK_CORNER)
  set typical_libs [glob $lib_dir/asap7sc7p5t_SEQ_LVT_TT_nldm_*]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend typical_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*]
    }
  }
  lappend typical_libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib
  set timing_corners [list $corner]
  set start_db $::env(CHECK_DB)
  set ::clock_tree_built 1
  source $flow_dir/setup.tcl
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_SPEF)
  write_figures [measure $::env(CHECK_MODE) flow]
}

# The model as the only cell of a wrapper with the block's ports
proc time_model {} {
  global root
  source $root/flow/config.tcl
  set wrapper [file rootname $::env(CHECK_FIGURES)]_wrapper.v
  set netlist [open $::env(CHECK_NETLIST)]
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|endmodule)} $line]} {
      break
    }
  }
  close $netlist
  if {[llength $declarations] == 0} {
    error "no port declarations in $::env(CHECK_NETLIST)"
  }
  set file [open $wrapper w]
  puts $file "module ${design_name}_wrapper ([join [lmap port $declarations {lindex $port 2}] {, }]);"
  foreach port $declarations {
    lassign $port direction range name
    puts $file "  $direction [string trim "$range $name"];"
  }
  puts $file "  $design_name u_$design_name ([join [lmap port $declarations {set name [lindex $port 2]; set name ".$name\($name\)"}] {, }]);"
  puts $file "endmodule"
  close $file

  read_lef $tech_lef
  read_lef $::env(CHECK_LEF)
  read_liberty $::env(CHECK_LIB)
  read_verilog $wrapper
  link_design ${design_name}_wrapper

  set flow_figures [read_figures $::env(CHECK_FLOW_FIGURES)]
  foreach clock {tx_clk rx_clk} {
    create_clock -name $clock -period [dict get $flow_figures period_$clock] [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_load 4 [all_outputs]
  write_figures [measure $::env(CHECK_MODE) model]
}

proc read_figures {path} {
  set file [open $path]
  set figures {}
  while {[gets $file line] >= 0} {
    lassign $line name value
    if {[llength $line] != 2 || ($value ne "none" && ![string is double -strict $value])} {
      error "$path: unreadable line '$line'"
    }
    dict set figures $name [expr {$value eq "none" ? "" : $value}]
  }
  close $file
  return $figures
}

# Model against flow at each corner, as a table, failing past the tolerance
proc compare {} {
  set mode $::env(CHECK_MODE)
  set tolerance $::env(CHECK_TOLERANCE)
  set corners $::env(CHECK_CORNERS)
  set model_dir $::env(CHECK_MODEL_DIR)
  set flow_dir $::env(CHECK_FLOW_DIR)
  set header [format "%-46s" "Timing (ps), model and flow"]
  foreach corner $corners {
    append header [format "%-20s" [dict get $::corner_names $corner]]
    set model($corner) [read_figures $model_dir/model_${mode}_$corner.txt]
    set flow($corner) [read_figures $flow_dir/flow_${mode}_$corner.txt]
  }
  puts "$::env(CHECK_NAME), $mode mode, tolerance $tolerance ps"
  puts [string trimright $header]
  set faults {}
  set largest 0.0
  set largest_at ""
  foreach row $::rows($mode) {
    lassign $row name label
    set line [format "%-46s" $label]
    foreach corner $corners {
      set pair {}
      foreach side {model flow} {
        set figures [set ${side}($corner)]
        lappend pair [expr {[dict exists $figures $name] ? [dict get $figures $name] : ""}]
      }
      lassign $pair model_value flow_value
      if {$model_value eq "" || $flow_value eq ""} {
        append line [format "%-20s" "[expr {$model_value eq "" ? "none" : [format %.2f $model_value]}], [expr {$flow_value eq "" ? "none" : [format %.2f $flow_value]}]"]
        lappend faults "$label at [dict get $::corner_names $corner]: [expr {$model_value eq "" ? "the model" : "the flow"}] has no path"
        continue
      }
      append line [format "%-20s" "[format %.2f $model_value], [format %.2f $flow_value]"]
      set gap [expr {abs($model_value - $flow_value)}]
      if {$gap > $largest} {
        set largest $gap
        set largest_at "$label at [dict get $::corner_names $corner]"
      }
      if {$gap > $tolerance} {
        lappend faults "$label at [dict get $::corner_names $corner]: model [format %.2f $model_value], flow [format %.2f $flow_value], [format %.2f $gap] ps apart"
      }
    }
    puts [string trimright $line]
  }
  foreach fault $faults {
    puts "FAIL $fault"
  }
  set summary "[llength $::rows($mode)] rows at [join [lmap corner $corners {dict get $::corner_names $corner}] {, }], largest gap [format %.2f $largest] ps ($largest_at)"
  if {[llength $faults]} {
    puts "FAIL timing_$mode: [llength $faults] figures missing or past $tolerance ps; $summary"
    exit 1
  }
  puts "PASS timing_$mode: $summary"
}

set passed 0
set failed 0
switch $step {
  abstract {
    check_abstract
    puts "check_handoff: $::env(CHECK_NAME) abstract, $passed passed, $failed failed"
    if {$failed} {
      exit 1
    }
  }
  flow {time_flow}
  model {time_model}
  compare {compare}
  default {error "unknown step $step"}
}
