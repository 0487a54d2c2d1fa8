# Clock trees of cso, scan enable tree and timing repair at both corners

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set start_db $results/3_place.odb
set timing_corners {slow fast}
source $flow_dir/setup.tcl

set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]

# The platform prices clock wires at 51 ohm/um, more than twice what the
# trunks see on M5, and the tree would come out deeper than it needs.
set_wire_rc -clock -layer $clock_wire_layer

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Macro clock pins off the tree. The tree builder would give the twelve
# macros a tree of their own, balanced apart from the flops that feed them.
set macro_pins {}
set macro_sources {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      continue
    }
    dict lappend macro_pins [$inst getName] $iterm
    dict set macro_sources [$inst getName] [$net getName]
    $iterm disconnect
  }
}
puts "clock tree: [dict size $macro_pins] macros taken off the clock"

# Both trees from the west edge pins
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options

# Nets of the free-running trees that reach registers or clock gates, by
# the clock port at their root. Nets behind a clock gate are left out.
set tree_cells [concat $clock_buffers $clock_root_buffer]

proc free_running_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::tree_cells} {
      return ""
    }
    set net [[input_of [$driver getInst]] getNet]
  }
  return [$net getName]
}

set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tree_cells} {
    continue
  }
  set net [[output_of $inst] getNet]
  if {![sta::is_clock [sta::db_to_sta_pin [output_of $inst]]]} {
    continue
  }
  set source [free_running_source $net]
  if {$source eq ""} {
    continue
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
      dict lappend leaves $source $inst
      break
    }
  }
}

# Each macro joins the free-running tree near its clock pins, where it also
# clocks the gates of the staging flops in the macro's channel. The macro
# gets a buffer of its own, since a macro clock pin loads a net as much as
# fifty flops do. That buffer is fed from the level of the tree, above one of
# the four leaves nearest the macro, that brings the macro's clock nearest
# $macro_clock_advance ps before the registers' mean at the slow corner. A
# macro asks 50 ps of hold at its inputs, well over a flop's clock to output
# at the fast corner, and the early clock spares hold buffers there.
estimate_parasitics -placement
set register_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential]} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

dict for {macro iterms} $macro_pins {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $iterms])}]
    set y [expr {$y + $pin_y / double([llength $iterms])}]
  }
  set ranked {}
  foreach leaf [dict get $leaves [dict get $macro_sources $macro]] {
    set box [$leaf getBBox]
    lappend ranked [list [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}] $leaf]
  }
  set nearest [lrange [lsort -real -index 0 $ranked] 0 3]

  set net [[input_of [lindex $nearest 0 1]] getNet]
  foreach iterm $iterms {
    $iterm connect $net
  }
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [lmap iterm $iterms {sta::db_to_sta_pin $iterm}] \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name macro_clock -net_name macro_clock]
  set buffer_input [input_of [sta::sta_to_db_inst $buffer]]
  set macro_pin [sta::db_to_sta_pin [lindex $iterms 0]]

  # Each leaf's branch is climbed until the macro comes early enough. The
  # clock pins' own net stays out of it, since a long branch there would slow
  # the whole tree.
  set tried {}
  set choice ""
  foreach entry $nearest {
    set net [[input_of [lindex $entry 1]] getNet]
    while {[llength [$net getBTerms]] == 0 && $net ni $tried} {
      lappend tried $net
      $buffer_input disconnect
      $buffer_input connect $net
      estimate_parasitics -placement
      set lead [expr {$register_mean - [get_property $macro_pin arrival_max_rise]}]
      if {$choice eq "" || abs($lead - $macro_clock_advance) < $error} {
        set choice $net
        set error [expr {abs($lead - $macro_clock_advance)}]
      }
      if {$lead > $macro_clock_advance} {
        break
      }
      set net [[input_of [[driver_of $net] getInst]] getNet]
    }
  }
  $buffer_input disconnect
  $buffer_input connect $choice
  estimate_parasitics -placement
  set lead [expr {$register_mean - [get_property $macro_pin arrival_max_rise]}]
  puts "clock tree: $macro from [$choice getName] through [get_full_name $buffer], [format %.1f $lead] ps before the registers' mean"
}

# The scan enable tree. Both modes hold scan_en constant, so no repair sees
# its slew, and timing repair shrinks its cells for area (an INVx1 was left
# driving 37 loads at 373 ps). The case analysis is lifted while the tree is
# repaired, and its cells are then kept from repair.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin

set scan_enable_cells {}
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {[$iterm isInputSignal] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      lappend scan_enable_cells $inst
      lappend nets [[output_of $inst] getNet]
    }
  }
}
set_dont_touch [lmap inst $scan_enable_cells {sta::db_inst_to_sta $inst}]
puts "clock tree: scan enable tree of [llength $scan_enable_cells] cells"

# Port budgets count from the mean arrival at the registers, which exists
# only now that the trees are built, so the constraints are read again. Scan
# shift joins as a second mode: its tester resets need removal margin at the
# synchronizers, which the functional mode waives.
set ::clock_tree_built 1
read_modes

# Setup, then hold at the fast corner
repair_timing -setup -setup_margin $cts_setup_margin

# Hold repair may use the kit's delay cells, which the bar on weak cells
# leaves out otherwise. Each stands for two or three small buffers.
set cells_before [llength [$block getInsts]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]

# The Rx reset mux reads ahead of any hold cell that repair put on rx_rst_n
if {$reset_path_edits} {
  source $flow_dir/reset_edits.tcl
  rx_reset_ahead_of_hold cts 0
}
detailed_placement
check_placement

write_db $results/4_cts.odb
write_def $results/4_cts.def

# Reports after the trees
estimate_parasitics -placement
set stage 4_cts
source $flow_dir/report.tcl
