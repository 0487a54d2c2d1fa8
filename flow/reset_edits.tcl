# Revision B's reset path edits, for its ECO and for a fresh placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inputs_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# A reset synchronizer's output mux: forward from its second stage through
# buffers and inverters to the first gate with several inputs. Registers on
# the way are scan chain loads and are passed over, and so are tie cells
# that synthesis named after the stage.
proc sync_mux {synchronizer} {
  foreach inst [$::block getInsts] {
    if {[string match "$synchronizer.second_stage*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      set cell $inst
    }
  }
  while {1} {
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} {
      error "no gate after [$cell getName] on the way from $synchronizer"
    }
    set cell $next
    if {[llength [inputs_of $cell]] > 1} {
      return $cell
    }
  }
}

# Back from an input pin through buffers and inverters: the cell whose input
# is on the target net, or NULL
proc chain_head {iterm target} {
  while {[$iterm getNet] ne "NULL"} {
    if {[$iterm getNet] eq $target} {
      return [$iterm getInst]
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL" || [llength [inputs_of [$driver getInst]]] != 1} {
      return NULL
    }
    set iterm [lindex [inputs_of [$driver getInst]] 0]
  }
  return NULL
}

# Tx reset to the Tx out handshake. The synchronizer's output mux stands
# beside the synchronizer, 40 um from the tx_rst_n pin, so the path to
# tx_out_valid and tx_out_abort runs there and back. A copy of the mux and of
# the inverter ahead of it goes beside the pin's buffer and takes over the
# branch to the handshake pins; the original keeps every other load.
proc copy_tx_reset_mux {tag} {
  set mux [sync_mux u_tx_reset_sync]
  set reset_port_net [[$::block findBTerm tx_rst_n] getNet]
  # Placement's repair may or may not have buffered the pin, so the inverter
  # reads the reset from the pin's buffer or from the pin itself
  foreach iterm [inputs_of $mux] {
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "NULL" && [llength [inputs_of [$driver getInst]]] == 1} {
      set inverter [$driver getInst]
      set inverter_input [lindex [inputs_of $inverter] 0]
      if {[$inverter_input getNet] eq $reset_port_net} {
        set pin_buffer NULL
        set reset_input $iterm
        break
      }
      set source [driver_of [$inverter_input getNet]]
      if {$source eq "NULL"} {
        continue
      }
      set pin_buffer [$source getInst]
      if {[lsearch -exact [lmap load [$reset_port_net getITerms] {$load getInst}] $pin_buffer] >= 0} {
        set reset_input $iterm
        break
      }
    }
  }
  if {![info exists reset_input]} {
    error "no input of [$mux getName] reads tx_rst_n through an inverter"
  }
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux_net [$iterm getNet]
    }
  }

  set valid_buffer [[driver_of [[$::block findBTerm tx_out_valid] getNet]] getInst]
  set valid_gate [[driver_of [[lindex [inputs_of $valid_buffer] 0] getNet]] getInst]
  set branch NULL
  foreach iterm [inputs_of $valid_gate] {
    set head [chain_head $iterm $mux_net]
    if {$head ne "NULL"} {
      set branch $head
    }
  }
  if {$branch eq "NULL"} {
    error "no branch from [$mux getName] to tx_out_valid"
  }

  if {$pin_buffer eq "NULL"} {
    set pin_box [[lindex [[$::block findBTerm tx_rst_n] getBPins] 0] getBBox]
    set near [list [$pin_box xMin] [$pin_box yMin]]
    set beside tx_rst_n
  } else {
    set near [$pin_buffer getLocation]
    set beside [$pin_buffer getName]
  }
  set inverter_copy [odb::dbInst_create $::block [$inverter getMaster] eco_tx_reset_inverter]
  set inverted [odb::dbNet_create $::block eco_tx_reset_inverted]
  [$inverter_copy findITerm [[$inverter_input getMTerm] getName]] connect [$inverter_input getNet]
  foreach iterm [$inverter_copy getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $inverted
    }
  }
  set mux_copy [odb::dbInst_create $::block [$mux getMaster] eco_tx_reset_mux]
  set handshake_reset [odb::dbNet_create $::block eco_tx_reset_handshake]
  foreach iterm [$mux getITerms] {
    set copy_iterm [$mux_copy findITerm [[$iterm getMTerm] getName]]
    if {$iterm eq $reset_input} {
      $copy_iterm connect $inverted
    } elseif {[$iterm isOutputSignal]} {
      $copy_iterm connect $handshake_reset
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      $copy_iterm connect [$iterm getNet]
    }
  }
  foreach iterm [inputs_of $branch] {
    if {[$iterm getNet] eq $mux_net} {
      $iterm disconnect
      $iterm connect $handshake_reset
    }
  }
  foreach inst [list $inverter_copy $mux_copy $branch] {
    $inst setLocation {*}$near
    $inst setPlacementStatus PLACED
  }
  puts "$tag: [$mux getName] and [$inverter getName] copied beside $beside, [$branch getName] moved there"
  return [list $inverter_copy $mux_copy $branch]
}

# Rx reset to the sideband exits. The rx_rst_n net carries a hold cell for
# the synchronizer's reset pins, which scan shift times against rx_clk, and
# the output mux reads the reset after it. The mux's reset inputs move ahead
# of the hold cell, since the path to the exits needs no hold delay.
proc rx_reset_ahead_of_hold {tag {required 1}} {
  set rx_mux [sync_mux u_rx_reset_sync]
  set rx_reset_net [[$::block findBTerm rx_rst_n] getNet]
  set ahead NULL
  set nets {}
  foreach iterm [inputs_of $rx_mux] {
    set net [$iterm getNet]
    while {$net ne "NULL" && $net ne $rx_reset_net} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || [llength [inputs_of [$driver getInst]]] != 1} {
        break
      }
      if {[lsearch -exact $::hold_cells [[[$driver getInst] getMaster] getName]] >= 0} {
        set ahead [[lindex [inputs_of [$driver getInst]] 0] getNet]
      }
      set net [[lindex [inputs_of [$driver getInst]] 0] getNet]
    }
    if {$net eq $rx_reset_net && $ahead ne "NULL"} {
      lappend nets [$iterm getNet] $ahead
      $iterm disconnect
      $iterm connect $ahead
    }
  }
  if {$ahead eq "NULL" && $required} {
    error "no hold cell between rx_rst_n and [$rx_mux getName]"
  }
  if {$ahead eq "NULL"} {
    puts "$tag: [$rx_mux getName] reads rx_rst_n ahead of every hold cell"
    return {}
  }
  puts "$tag: [$rx_mux getName] reads rx_rst_n from [$ahead getName], ahead of the hold cell"
  return $nets
}

# Ports that a reset drops at once get a faster buffer of the same size. The
# port buffers are dont_touch from placement on, so the mark comes off for
# the swap and goes back on.
proc reset_port_buffers_slvt {tag} {
  set reset_ports {tx_out_valid tx_out_abort}
  foreach term [$::block getBTerms] {
    if {[string match "rx_out_sideband*" [$term getName]]} {
      lappend reset_ports [$term getName]
    }
  }
  set faster {}
  foreach port $reset_ports {
    set buffer [[driver_of [[$::block findBTerm $port] getNet]] getInst]
    set name [[$buffer getMaster] getName]
    if {[string match "*_ASAP7_75t_R" $name]} {
      $buffer setDoNotTouch 0
      replace_cell [$buffer getName] [string range $name 0 end-1]SL
      $buffer setDoNotTouch 1
      lappend faster $buffer
    }
  }
  puts "$tag: [llength $faster] port buffers of reset paths made SLVT"
  return $faster
}
