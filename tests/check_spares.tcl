# Spare cells of a placed or routed layout against the level's spare settings

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl
source $root/tests/layout_regions.tcl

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

proc faults_text {faults good} {
  if {[llength $faults] == 0} {
    return $good
  }
  set count [expr {[llength $faults] == 1 ? "1 fault" : "[llength $faults] faults"}]
  return "$count, such as [join [lrange $faults 0 2] {; }]"
}

if {![info exists ::env(CHECK_DEF)] || ![info exists ::env(SPARE_LIST)]} {
  puts "check_spares: FAIL CHECK_DEF and SPARE_LIST must name the layout and the list to write"
  exit 1
}

# Layout
if {[catch {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  puts "check_spares: FAIL cannot read $::env(CHECK_DEF): $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "check_spares: FAIL $::env(CHECK_DEF) holds no instances"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# Spares by name, and the design's own cells
set spares {}
set design_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    dict set spares [$inst getName] $inst
  } elseif {![[$inst getMaster] isBlock] && ![string match FILLER* $master] && ![string match DECAP* $master] \
              && ![string match TAPCELL* $master]} {
    lappend design_cells $inst
  }
}

# The net that a tie cell drives
proc tie_output {inst} {
  if {$inst in {"" NULL}} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Tied pins of a spare: its input pins on its group's tie net
proc tied_pins {inst} {
  set net [tie_output [$::block findInst [regsub {_[a-z0-9]+$} [$inst getName] {_tie}]]]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && $net ne "NULL" && [$iterm getNet] eq $net} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  return [expr {[llength $pins] ? [join [lsort $pins] ,] : "-"}]
}

# The list for the hand-off views
if {[catch {
  set list [open $::env(SPARE_LIST) w]
  puts $list "# Spare cells of $::env(CHECK_DEF): name, cell, x and y of the lower left corner in um, tied pins"
  foreach name [lsort -dictionary [dict keys $spares]] {
    set inst [dict get $spares $name]
    set box [$inst getBBox]
    puts $list [format "%s %s %.3f %.3f %s" $name [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] \
      [tied_pins $inst]]
  }
  close $list
} message]} {
  puts "check_spares: FAIL cannot write $::env(SPARE_LIST): $message"
  exit 1
}

# A level without spares must have none in its layout
if {[llength $spare_group] == 0} {
  result spare_level [expr {[dict size $spares] == 0}] \
    "level $level has no spares, [dict size $spares] spare cells in the layout"
  if {$failed} {
    puts "check_spares: FAIL level $level has no spares, the layout has [dict size $spares]"
    exit 1
  }
  puts "check_spares: PASS level $level has no spares and the layout none"
  exit 0
}

# The members that every group must hold, by their name's ending
set members [dict create flop0 $spare_flop tie $spare_tie]
foreach {master count} $spare_group {
  set kind [string tolower [lindex [split $master x] 0]]
  for {set i 0} {$i < $count} {incr i} {
    dict set members $kind$i $master
  }
}

# Spares sorted into lattice groups and the Rx pairs beside the fences
set groups {}
set rx_pairs {}
set strays {}
dict for {name inst} $spares {
  if {[regexp {^spare_(.+)_rx_(flop[0-9]+|tie)$} $name -> fence member]} {
    dict set rx_pairs $fence $member $inst
  } elseif {[regexp {^(spare_(.+)_g[0-9]+)_([a-z0-9]+)$} $name -> group region member]} {
    dict set groups $group $member $inst
  } else {
    lappend strays $name
  }
}

# Spare count by type and by region
set by_type {}
dict for {name inst} $spares {
  dict incr by_type [[$inst getMaster] getName]
}
puts "spares_by_type: [join [lmap {master count} [lsort -stride 2 -index 0 $by_type] {list $master $count}] {, }]"

# Group places: the middle of their cells
set places {}
dict for {group cells} $groups {
  set xs [lmap {member inst} $cells {lindex [center $inst] 0}]
  set ys [lmap {member inst} $cells {lindex [center $inst] 1}]
  dict set places $group [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Every region has groups, each named by the region it stands in
set regions [standard_cell_regions $block $macro_halo $store_macro]
set counts {}
foreach region $regions {
  dict set counts [lindex $region 0] {0 0}
}
set faults {}
dict for {group place} $places {
  set where [region_at $regions {*}$place]
  regexp {^spare_(.+)_g[0-9]+$} $group -> named
  if {$where eq ""} {
    lappend faults "$group at [format {%.1f %.1f} {*}$place] is in no region"
    continue
  }
  if {$where ne $named} {
    lappend faults "$group stands in $where"
  }
  lassign [dict get $counts $where] count cells
  dict set counts $where [list [incr count] [expr {$cells + [dict size [dict get $groups $group]]}]]
}
foreach region $regions {
  set name [lindex $region 0]
  if {[lindex [dict get $counts $name] 0] == 0} {
    lappend faults "$name has no group"
  }
}
if {[llength $regions] == 0} {
  lappend faults "no macro row to find the regions from"
}
set by_region [lmap {name count} $counts {format {%s %d groups %d cells} $name {*}$count}]
dict for {fence cells} $rx_pairs {
  lappend by_region "$fence [dict size $cells] cells"
}
puts "spares_by_region: [join $by_region {, }]"
result spare_regions [expr {[llength $faults] == 0}] \
  [faults_text $faults "[dict size $groups] groups in [llength $regions] regions, each region with groups"]

# Every group holds exactly the level's cells, a flop and a tie
set faults {}
foreach name $strays {
  lappend faults "$name belongs to no group"
}
dict for {group cells} $groups {
  dict for {member master} $members {
    if {![dict exists $cells $member]} {
      lappend faults "$group lacks $member"
    } elseif {[[[dict get $cells $member] getMaster] getName] ne $master} {
      lappend faults "${group}_$member is [[[dict get $cells $member] getMaster] getName], not $master"
    }
  }
  dict for {member inst} $cells {
    if {![dict exists $members $member]} {
      lappend faults "${group}_$member is not in the level's group"
    }
  }
}
if {[dict size $groups] == 0} {
  lappend faults "no groups"
}
result spare_groups [expr {[llength $faults] == 0}] \
  [faults_text $faults "every group holds [dict size $members] cells: the level's [expr {[dict size $members] - 2}] gates, a flop and a tie"]

# Neighbouring groups at most the pitch apart
set neighbour_worst 0.0
set faults {}
dict for {group place} $places {
  set nearest Inf
  dict for {other other_place} $places {
    if {$other ne $group} {
      set nearest [expr {min($nearest, hypot([lindex $place 0] - [lindex $other_place 0], [lindex $place 1] - [lindex $other_place 1]))}]
    }
  }
  set neighbour_worst [expr {max($neighbour_worst, $nearest)}]
  if {$nearest > $spare_pitch} {
    lappend faults "$group [format %.1f $nearest] um from its nearest group"
  }
}
if {[dict size $places] < 2} {
  lappend faults "[dict size $places] groups"
}
result spare_pitch [expr {[llength $faults] == 0}] \
  [faults_text $faults "every group within [format %.1f $neighbour_worst] um of its nearest neighbour, pitch $spare_pitch um"]

# Distance from every cell of the design to its nearest group
# Bound: p/sqrt(2), the farthest point from a square lattice of pitch p, plus 3 um for the legalizer's shift of a group
set legalizer_shift 3.0
set reach_bound [expr {$spare_pitch / sqrt(2.0) + $legalizer_shift}]
set group_xs [lmap {group place} $places {lindex $place 0}]
set group_ys [lmap {group place} $places {lindex $place 1}]
set distances {}
set farthest ""
set reach_worst 0.0
foreach inst $design_cells {
  lassign [center $inst] x y
  set nearest Inf
  foreach gx $group_xs gy $group_ys {
    set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
  }
  lappend distances $nearest
  if {$nearest > $reach_worst} {
    set reach_worst $nearest
    set farthest [$inst getName]
  }
}
set distances [lsort -real $distances]
set percentile 0.0
if {[llength $distances] > 0} {
  set percentile [lindex $distances [expr {max(0, int(ceil(0.95 * [llength $distances])) - 1)}]]
}
if {[dict size $places] == 0} {
  result spare_reach 0 "[llength $design_cells] cells and no group"
} else {
  result spare_reach [expr {[llength $design_cells] > 0 && $reach_worst <= $reach_bound}] \
    [format "%d cells within %.1f um of a group (95th percentile %.1f um), farthest %s, bound %.1f um" \
      [llength $design_cells] $reach_worst $percentile $farthest $reach_bound]
}

# The port that a clock net comes from, back through the tree's buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set clock_pin [$cell findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
      continue
    }
    set inputs [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# A spare flop on its clock, with every other input on its tie and its
# outputs open
proc flop_faults {inst clock tie_net} {
  set faults {}
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {$pin eq "CLK"} {
      set root [expr {$net eq "NULL" ? "" : [clock_root $net]}]
      if {$root ne $clock} {
        lappend faults "$name clocked from '$root', not $clock"
      }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || $net ne $tie_net} {
        lappend faults "$name/$pin is not on its tie"
      }
    } elseif {$net ne "NULL"} {
      lappend faults "$name/$pin drives [$net getName]"
    }
  }
  return $faults
}

# Two Rx flops beside each passthrough fence
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$region getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set faults {}
set rx_flops 0
foreach fence $fences {
  lassign $fence name left bottom right top
  set cells [expr {[dict exists $rx_pairs $name] ? [dict get $rx_pairs $name] : {}}]
  for {set i 0} {$i < $spare_rx_flops} {incr i} {
    if {![dict exists $cells flop$i]} {
      lappend faults "no spare_${name}_rx_flop$i"
      continue
    }
    set inst [dict get $cells flop$i]
    if {[[$inst getMaster] getName] ne $spare_flop} {
      lappend faults "[$inst getName] is [[$inst getMaster] getName], not $spare_flop"
    }
    lassign [center $inst] x y
    set gap [expr {hypot(max(0.0, $left - $x, $x - $right), max(0.0, $bottom - $y, $y - $top))}]
    if {$gap > 5.0} {
      lappend faults "[$inst getName] [format %.1f $gap] um from the fence"
    }
    incr rx_flops
  }
  if {![dict exists $cells tie] || [[[dict get $cells tie] getMaster] getName] ne $spare_tie} {
    lappend faults "no $spare_tie spare_${name}_rx_tie"
  }
  dict for {member inst} $cells {
    if {$member ne "tie" && (![regexp {^flop([0-9]+)$} $member -> index] || $index >= $spare_rx_flops)} {
      lappend faults "[$inst getName] is more than the level asks for"
    }
  }
}
foreach fence [dict keys $rx_pairs] {
  if {$fence ni [lmap entry $fences {lindex $entry 0}]} {
    lappend faults "spare_${fence}_rx cells without a fence $fence"
  }
}
if {[llength $fences] == 0} {
  lappend faults "no passthrough fences"
}
result spare_rx [expr {[llength $faults] == 0}] \
  [faults_text $faults "$spare_rx_flops flops and a tie within 5 um of each of [llength $fences] fences"]

# An ECO's list of the spares it wired and the design pins it tied
set used_spares {}
set eco_ties {}
if {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES) ne ""} {
  if {[catch {open $::env(ECO_SPARES)} handle]} {
    puts "check_spares: FAIL cannot read $::env(ECO_SPARES)"
    exit 1
  }
  foreach line [split [read $handle] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      spare { dict set used_spares [lindex $words 1] [lindex $words 2] }
      tie { dict set eco_ties [lindex $words 1] [lindex $words 3] }
      new - move - "" - "#" {}
      default {
        puts "check_spares: FAIL unreadable line in $::env(ECO_SPARES): $line"
        exit 1
      }
    }
  }
  close $handle
}

# Every unused spare gate's inputs on its group's tie, and nothing else on
# the tie but the pins that the ECO tied there
set faults {}
set tied 0
dict for {group cells} $groups {
  set tie_net [tie_output [expr {[dict exists $cells tie] ? [dict get $cells tie] : ""}]]
  if {$tie_net eq "NULL"} {
    lappend faults "$group has no tie net"
    continue
  }
  if {[$tie_net getName] ne "${group}_low"} {
    lappend faults "$group ties to [$tie_net getName]"
  }
  dict for {member inst} $cells {
    if {$member in {tie flop0}} {
      continue
    }
    if {[dict exists $used_spares [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $tie_net} {
          lappend faults "used spare [$inst getName]/[[$iterm getMTerm] getName] is still on its tie"
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        if {[$iterm getNet] ne $tie_net} {
          lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $group's tie"
        } else {
          incr tied
        }
      }
    }
  }
  foreach iterm [$tie_net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $eco_ties $pin] && [dict get $eco_ties $pin] eq [$tie_net getName]} {
      dict set eco_ties $pin found
    } elseif {![string match ${group}_* [[$iterm getInst] getName]]} {
      lappend faults "$pin on $group's tie"
    }
  }
}
dict for {pin net} $eco_ties {
  if {$net ne "found"} {
    lappend faults "$pin is not on $net, as the ECO's list says"
  }
}
dict for {name master} $used_spares {
  if {![dict exists $spares $name] || [[[dict get $spares $name] getMaster] getName] ne $master} {
    lappend faults "the ECO's list names $name ($master), which is no spare of that cell"
  }
}
result spare_ties [expr {[llength $faults] == 0 && [dict size $groups] > 0}] \
  [faults_text $faults "$tied gate inputs on their group's tie, [dict size $eco_ties] design pins tied there by the ECO"]

# Used and unused spares by type
set by_use {}
dict for {name inst} $spares {
  set master [[$inst getMaster] getName]
  set use [expr {[dict exists $used_spares $name] ? "used" : "unused"}]
  dict set by_use $master $use [expr {[dict exists $by_use $master $use] ? [dict get $by_use $master $use] + 1 : 1}]
}
puts "spares_by_use: [join [lmap master [lsort [dict keys $by_use]] {
  format {%s %d used %d unused} $master \
    [expr {[dict exists $by_use $master used] ? [dict get $by_use $master used] : 0}] \
    [expr {[dict exists $by_use $master unused] ? [dict get $by_use $master unused] : 0}]
}] {, }]"

# Spare flops clocked, with D, SI and SE tied and their outputs open
set faults {}
set flops 0
dict for {group cells} $groups {
  if {[dict exists $cells flop0]} {
    incr flops
    set tie_net [tie_output [expr {[dict exists $cells tie] ? [dict get $cells tie] : ""}]]
    lappend faults {*}[flop_faults [dict get $cells flop0] tx_clk $tie_net]
  }
}
dict for {fence cells} $rx_pairs {
  set tie_net [tie_output [expr {[dict exists $cells tie] ? [dict get $cells tie] : ""}]]
  dict for {member inst} $cells {
    if {$member ne "tie"} {
      incr flops
      lappend faults {*}[flop_faults $inst rx_clk $tie_net]
    }
  }
}
result spare_flops [expr {[llength $faults] == 0 && $flops > 0}] \
  [faults_text $faults "$flops flops clocked from their port, D, SI and SE tied, Q open"]

set checks [expr {$passed + $failed}]
if {$failed} {
  puts "check_spares: FAIL $failed of $checks checks"
  exit 1
}
puts [format "check_spares: PASS %d groups and %d Rx flops, %d cells, design cells within %.1f um of a group (95th percentile %.1f um), neighbours within %.1f um" \
  [dict size $groups] $rx_flops [dict size $spares] $reach_worst $percentile $neighbour_worst]
