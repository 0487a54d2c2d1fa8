# Hand-off views of cso, the abstract LEF or one mode's timing model at one corner

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
set results $::env(RESULTS_DIR)
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)

# Typical corner, with the macros' only view
set typical_libs [glob $lib_dir/asap7sc7p5t_SEQ_LVT_TT_nldm_*]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend typical_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*]
  }
}
lappend typical_libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib

# One corner a session. With several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the chip's top.
if {$view ne "abstract"} {
  set corner $::env(HANDOFF_CORNER)
  set timing_corners [list $corner]
}
set start_db $results/6_final.odb
set ::clock_tree_built 1
source $flow_dir/setup.tcl

if {$view eq "abstract"} {
  # Pins, obstructions and the M9 supply pins
  write_abstract_lef $out
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  puts "handoff: abstract of [llength [$block getBTerms]] pins, die [format %.3f $width] x [format %.3f $height] um"
} elseif {$view eq "shift"} {
  # Scan shift view on the extracted wires
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_SPEF)
  write_timing_model -library_name ${design_name}_shift_$corner -cell_name $design_name $out
  puts "handoff: shift timing view at $corner in $out"
} else {
  # Functional view on the extracted wires. The tool writes each reset pin's
  # setup as an ordinary check, which credits the clock insertion delay, so
  # the block's own bound is put in its place.
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_SPEF)
  set written $results/models/[file tail $out]
  file mkdir [file dirname $written]
  write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $written

  source $flow_dir/reset_bounds.tcl
  set shifts {}
  foreach {port clock} {tx_rst_n tx_clk rx_rst_n rx_clk} {
    dict set shifts $port $clock [reset_setups $port $clock]
  }
  write_reset_bounds $written $out $shifts
  puts "handoff: timing view at $corner in $out"
}
