# A layout with spares made faulty in one of four ways, chosen by SPARE_FAULT

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in $::env(CHECK_DEF)"
  }
  return $inst
}

# Steps of the stitched chains, from the chain list
proc chain_flop {chain step} {
  set list [open $::env(SCAN_CHAINS)]
  while {[gets $list line] >= 0} {
    lassign [split $line] number position name
    if {$number == $chain && $position == $step} {
      close $list
      return [inst_named $name]
    }
  }
  close $list
  error "no step $step on chain $chain in $::env(SCAN_CHAINS)"
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
}

switch $::env(SPARE_FAULT) {
  removed {
    # Every spare cell and tie net taken out
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    foreach net [$block getNets] {
      if {[string match spare_* [$net getName]]} {
        odb::dbNet_destroy $net
      }
    }
  }
  incomplete {
    # One group without its XOR gate
    odb::dbInst_destroy [inst_named spare_north_g5_xor20]
  }
  wiring {
    # A spare gate reading scan_en, and a spare flop driving a net
    move_pin [inst_named spare_south_g2_nand20] B [[$block findBTerm scan_en] getNet]
    move_pin [inst_named spare_store_g1_flop0] QN [odb::dbNet_create $block spare_fault_output]
  }
  scan {
    # A spare flop stitched into chain 3 ahead of step 100
    set spare [inst_named spare_north_g0_flop0]
    set next [chain_flop 3 100]
    move_pin $spare SI [[$next findITerm SI] getNet]
    set link [odb::dbNet_create $block spare_fault_link]
    move_pin $spare QN $link
    move_pin $next SI $link

    # Step 200 of chain 5 taken out of the chain, its SI and SE left open as
    # a spare's would look
    set lost [chain_flop 5 200]
    move_pin [chain_flop 5 201] SI [[$lost findITerm SI] getNet]
    move_pin $lost SI NULL
    move_pin $lost SE NULL
    puts "spare_faults: [$spare getName] ahead of [$next getName] on chain 3, [$lost getName] on no chain"
  }
  default {
    error "unknown fault $::env(SPARE_FAULT)"
  }
}

write_def $::env(CASE_DEF)
