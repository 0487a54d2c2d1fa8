# Hand-off views of cso, the abstract LEF or one corner's timing model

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
  set timing_corners [list $view]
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
} else {
  # Timing view on the extracted wires
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_SPEF)
  write_timing_model -library_name ${design_name}_$view -cell_name $design_name $out
  puts "handoff: timing view at $view in $out"
}
