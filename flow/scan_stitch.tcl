# Scan chains stitched by placement

# Clock root of a net: back through buffers, inverters and clock gates to a port
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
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
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

lassign $scan_twins plain_prefix scan_prefix
set domains {}
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match "${scan_prefix}*" [[$inst getMaster] getName]] || [string match "spare_*" [$inst getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $unclocked] > 0} {
  error "scan flops with no clock port: [llength $unclocked], such as [lindex $unclocked 0]"
}

# Each domain is cut into bands of equal count from south to north. A chain
# runs east along the lower half of its band and back west along the upper
# half, so that both its ends lie near the scan ports on the west edge.
set chain 0
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach {clock count} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "no scan flops on $clock"
  }
  set flops [lsort -integer -index 2 [dict get $domains $clock]]
  set total [llength $flops]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set order [concat \
      [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $members $half end]]]

    set in_term [$block findBTerm "$scan_in_port\[$chain\]"]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
      $in_term connect $previous
    }
    set step 0
    foreach entry $order {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_$step"]
        $output connect $previous
      }
      puts $chain_file "$chain $step [$flop getName]"
      incr step
    }

    # The chain ends on a data flop with no reset, so the port is gated with
    # scan_mode to keep it low, not unknown, in functional mode.
    set last_box [[lindex $order end 0] getBBox]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate_cell] "scan_out_gate_$chain"]
    $gate setLocation [$last_box xMin] [$last_box yMin]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm $scan_mode_port] getNet]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $gated

    # The scan output was tied low in synthesis; its tie cell goes with it.
    set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
    set tied [$out_term getNet]
    $out_term disconnect
    $out_term connect $gated
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tied
      }
    }
    puts "scan stitch: chain $chain on $clock, [llength $order] flops"
    incr chain
  }
}
close $chain_file
global_connect
