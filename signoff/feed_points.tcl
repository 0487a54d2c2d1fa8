# Static-drop feed points for cso.toml: tclsh signoff/feed_points.tcl build/cso/2_floorplan.def

set bump_pitch 50.0
set pad_size 16.0
set top_layer M9

# Die and the top straps of each supply net, from the floorplan DEF
set handle [open [lindex $argv 0]]
set units 1000.0
set net ""
set straps [dict create VDD {} VSS {}]
while {[gets $handle line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
    set units [expr {double($value)}]
  } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die_width [expr {($x1 - $x0) / $units}]
    set die_height [expr {($y1 - $y0) / $units}]
  } elseif {[regexp {^\s*- (\S+)} $line -> name]} {
    set net $name
  } elseif {[dict exists $straps $net] && [regexp "(?:ROUTED|NEW) $top_layer (\\d+) .*STRIPE \\( (\\d+) (\\d+) \\) \\( (\\S+) (\\d+) \\)" \
      $line -> width x ya x_end yb]} {
    dict lappend straps $net [list [expr {$x / $units}] [expr {$width / $units}] [expr {$ya / $units}] [expr {$yb / $units}]]
  }
}
close $handle

# Bumps sit on a 25 um lattice centred on the die. VDD takes the sites
# with both indices even and VSS those with both odd, so each net has a
# square array at the bump pitch and the two are staggered by half of it.
set step [expr {$bump_pitch / 2.0}]
set columns [expr {int(floor(($die_width - $pad_size) / $step))}]
set rows [expr {int(floor(($die_height - $pad_size) / $step))}]
set x_first [expr {($die_width - $columns * $step) / 2.0}]
set y_first [expr {($die_height - $rows * $step) / 2.0}]

# Each pad feeds every strap of its net that lies wholly under it, with a
# point every strap width along the strap, so the points cover the strap's
# part under the pad.
set half [expr {$pad_size / 2.0}]
foreach {net parity} {VDD 0 VSS 1} {
  set points {}
  set bumps 0
  for {set i $parity} {$i <= $columns} {incr i 2} {
    for {set j $parity} {$j <= $rows} {incr j 2} {
      set bump_x [expr {$x_first + $i * $step}]
      set bump_y [expr {$y_first + $j * $step}]
      incr bumps
      foreach strap [dict get $straps $net] {
        lassign $strap x width y_low y_high
        if {$x - $width / 2.0 < $bump_x - $half || $x + $width / 2.0 > $bump_x + $half} {
          continue
        }
        set count [expr {int(round($pad_size / $width))}]
        for {set k 0} {$k < $count} {incr k} {
          set y [expr {$bump_y - $half + ($k + 0.5) * $pad_size / $count}]
          if {$y >= $y_low && $y <= $y_high} {
            lappend points [format {["%s", %.3f, %.3f]} $top_layer $x $y]
          }
        }
      }
    }
  }
  puts "# $net: $bumps bumps, [llength $points] points"
  puts "sources.$net = \["
  for {set k 0} {$k < [llength $points]} {incr k 4} {
    puts "  [join [lrange $points $k [expr {$k + 3}]] {, }],"
  }
  puts "\]"
}
