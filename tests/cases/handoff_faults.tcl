# Hand-off views with one fault each, written from the built views, that the hand-off check must find

set moved_pin {tx_in_data[5]}
set pin_shift 1.0
set arc_pin tx_out_valid
set arc_clock tx_clk
set arc_shift 2.0

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# LEF: every shape of one signal pin moved east along the north edge
set lef [read_text $::env(CASE_LEF_IN)]
set start [string first "\n  PIN $moved_pin\n" $lef]
set end [string first "\n  END $moved_pin\n" $lef $start]
if {$start < 0 || $end < 0} {
  error "no pin $moved_pin in $::env(CASE_LEF_IN)"
}
set pin [string range $lef $start $end]
set rects [regexp -all -inline {RECT +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) *;} $pin]
if {[llength $rects] == 0} {
  error "$moved_pin has no RECT"
}
foreach {rect x1 y1 x2 y2} $rects {
  set moved [format "RECT %.3f %s %.3f %s ;" [expr {$x1 + $pin_shift}] $y1 [expr {$x2 + $pin_shift}] $y2]
  set pin [string map [list $rect $moved] $pin]
}
set lef [string replace $lef $start $end $pin]
write_text $::env(CASE_LEF_OUT) "# Written by tests/cases/handoff_faults.tcl: $moved_pin moved $pin_shift um east\n$lef"
puts "handoff_faults: $moved_pin moved $pin_shift um east in $::env(CASE_LEF_OUT)"

# Liberty: the clock-to-output arc of one pin made later, in its late and
# early groups alike
set lib [read_text $::env(CASE_LIB_IN)]
set pin_at [string first "pin(\"$arc_pin\") \{" $lib]
if {$pin_at < 0} {
  error "no pin $arc_pin in $::env(CASE_LIB_IN)"
}
set pin_end [string first "pin(\"" $lib [expr {$pin_at + 1}]]
set groups 0
set at $pin_at
while {[set arc_at [string first "related_pin : \"$arc_clock\";" $lib $at]] >= 0 && $arc_at < $pin_end} {
  foreach table {cell_rise cell_fall} {
    set table_at [string first "$table\(" $lib $arc_at]
    set first [string first "values(" $lib $table_at]
    set last [string first ");" $lib $first]
    set values [string range $lib $first $last]
    set moved [regsub -all {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $values {[format %.5f [expr {\0 + $arc_shift}]]}]
    set moved [subst -novariables -nobackslashes $moved]
    set lib [string replace $lib $first $last $moved]
    set pin_end [expr {$pin_end + [string length $moved] - [string length $values]}]
  }
  set at [expr {$arc_at + 1}]
  incr groups
}
if {$groups == 0} {
  error "no arc from $arc_clock to $arc_pin in $::env(CASE_LIB_IN)"
}
write_text $::env(CASE_LIB_OUT) "/* Written by tests/cases/handoff_faults.tcl: $arc_clock to $arc_pin $arc_shift ps later */\n$lib"
puts "handoff_faults: $arc_clock to $arc_pin $arc_shift ps later in $groups groups of $::env(CASE_LIB_OUT)"
