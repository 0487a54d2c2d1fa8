# laypnr commands and options of the revision B ECO, read by flow/eco.tcl

# Repair on the routed layout: laypnr's routed repair extracts, repairs,
# routes and extracts again, round by round, and takes back a round that
# loses. The logic, the registers and the clock trees are frozen, so it
# rebuilds no cone, copies no register, leaves the clock tree alone in its
# last steps, places nothing again and shrinks no cell.
proc repair_on_extracted_wires {setup_margin hold_margin} {
  set_opt_config -keep_logic 1 -copy_registers off
  repair_routed_timing -rounds 4 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
    -repair_args {-skip_remap -skip_last_gasp -skip_placing_again -copy_registers off -few_cells -skip_size_down} \
    -hold_args {-hold_missed_only -skip_placing_again} \
    -design_args [list -slew_margin $::slew_margin]
}
