# Reset pins' setup against the functional SDC's bound, written into a timing model

# Worst setup at a pin for one edge of its data, in ps before the clock edge
# at the clock pin, over the register and macro checks that it reaches. A
# path under -ignore_clock_latency counts no latency at its end. Ports, and
# pins where the bound ends without a check, are left out.
proc worst_pin_setup {port edge} {
  set worst ""
  foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay max \
                 -group_path_count 100000 -endpoint_path_count 1] {
    if {[[$end pin] is_top_level_port] || [$end target_clk] eq "NULL"} {
      continue
    }
    set setup [expr {[$end data_arrival_time] + [$end margin] - [$end target_clk_delay]}]
    if {$worst eq "" || $setup > $worst} {
      set worst $setup
    }
  }
  if {$worst eq ""} {
    return ""
  }
  return [sta::time_sta_ui $worst]
}

# The bound as the SDC sets it, then the ordinary check that the model holds,
# both with the pin's delay at 0 against the clock pin and no uncertainty, as
# the model is written. The shift takes each edge from the second to the
# first. An edge that reaches only a clear pin on its way in has no check.
proc reset_setups {port clock} {
  set_input_delay 0 -clock $clock [get_ports $port]
  set_clock_uncertainty -setup 0 [get_clocks $clock]
  set bounds {}
  foreach edge {rise fall} {
    set bound [worst_pin_setup $port $edge]
    if {$bound ne ""} {
      dict set bounds $edge $bound
    }
  }
  if {[dict size $bounds] == 0} {
    error "no register path from $port"
  }
  unset_path_exceptions -setup -from [get_ports $port]
  set shifts {}
  dict for {edge bound} $bounds {
    set ordinary [worst_pin_setup $port $edge]
    if {$ordinary eq ""} {
      error "no ordinary path from $port on its $edge edge"
    }
    dict set shifts $edge [expr {$bound - $ordinary}]
    puts "handoff: $port $edge setup [format %.2f $bound] ps against the bound, [format %.2f $ordinary] ps as the tool writes it"
  }
  return $shifts
}

# Index just past the brace that closes the group opened at index open
proc group_end {text open} {
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [expr {$index + 1}]
        }
      }
    }
  }
  error "unclosed group at character $open"
}

# Axis variables of a table template, by axis number
proc template_axes {text name} {
  set open [string first "lu_table_template($name) \{" $text]
  if {$open < 0} {
    error "no table template $name"
  }
  set template [string range $text $open [group_end $text [string first "\{" $text $open]]]
  set axes {}
  foreach axis {1 2} {
    if {[regexp "variable_$axis : (\[a-z_\]+);" $template -> variable]} {
      regexp "index_$axis\\(\"(\[^\"\]*)\"\\)" $template -> index
      dict set axes $axis [list $variable [split $index ,]]
    }
  }
  return $axes
}

# A check table with the bound in place of the tool's figures. The bound
# counts no clock latency, so it is the same at every slew of the clock pin:
# every entry takes the figure at zero clock slew and the shift, and keeps
# its dependence on the data pin's own slew.
proc bound_table {statement axes shift} {
  set rows [lmap row [regexp -all -inline {"[^"]*"} $statement] {split [string trim $row \"] ,}]
  set clock_axis 0
  dict for {axis entry} $axes {
    lassign $entry variable index
    if {$variable eq "related_pin_transition"} {
      set clock_axis $axis
      if {[lindex $index 0] != 0} {
        error "the clock slew axis starts at [lindex $index 0], not 0"
      }
    }
  }
  set bound {}
  foreach row $rows {
    if {$clock_axis == 0} {
      set zero $row
    } elseif {$clock_axis == [dict size $axes]} {
      set zero [lrepeat [llength $row] [lindex $row 0]]
    } else {
      set zero [lindex $rows 0]
    }
    lappend bound [join [lmap value $zero {format %.2f [expr {$value + $shift}]}] ,]
  }
  return "values(\"[join $bound "\",\\\n \""]\")"
}

# The setup_rising group of a pin against one clock, with the bound in its rise
# and fall constraint tables
proc bound_setup_group {text port clock shifts} {
  set pin_open [string first "pin(\"$port\") \{" $text]
  if {$pin_open < 0} {
    error "the model has no pin $port"
  }
  set pin_open [string first "\{" $text $pin_open]
  set pin_end [group_end $text $pin_open]
  set found 0
  set at $pin_open
  while {[set timing [string first "timing() \{" $text $at]] >= 0 && $timing < $pin_end} {
    set timing_open [string first "\{" $text $timing]
    set timing_end [group_end $text $timing_open]
    set group [string range $text $timing $timing_end-1]
    set at $timing_end
    if {![regexp "related_pin : \"$clock\";" $group] || ![regexp {timing_type : setup_rising;} $group]} {
      continue
    }
    incr found
    foreach edge {rise fall} {
      set table [string first "${edge}_constraint(" $group]
      if {![dict exists $shifts $edge]} {
        if {$table >= 0} {
          error "$port has a ${edge}_constraint against $clock that no bound replaces"
        }
        continue
      }
      if {$table < 0} {
        error "$port has no ${edge}_constraint against $clock"
      }
      regexp -start $table {_constraint\(([A-Za-z0-9_]+)\)} $group -> template
      set first [string first "values(" $group $table]
      set last [string first ");" $group $first]
      if {[string first "index_" [string range $group $table $first]] >= 0} {
        error "$port has its own table index against $clock"
      }
      set group [string replace $group $first $last \
                   [bound_table [string range $group $first $last] [template_axes $text $template] [dict get $shifts $edge]]]
    }
    set text [string replace $text $timing $timing_end-1 $group]
    set pin_end [expr {$pin_end + [string length $group] - ($timing_end - $timing)}]
    set at [expr {$timing + [string length $group]}]
  }
  if {$found != 1} {
    error "$port has $found setup groups against $clock, not one"
  }
  return $text
}

# shifts: port, clock and edge to the bound less the tool's figure, in ps
proc write_reset_bounds {written out shifts} {
  set file [open $written]
  set text [read $file]
  close $file
  dict for {port by_clock} $shifts {
    dict for {clock edges} $by_clock {
      set text [bound_setup_group $text $port $clock $edges]
    }
  }
  set file [open $out w]
  puts -nonewline $file $text
  close $file
}
