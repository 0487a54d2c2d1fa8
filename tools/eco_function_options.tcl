# laypnr commands of the functional ECO, read by flow/eco_function.tcl
# Repair after the functional ECO. Its new gates may be sized, buffered and
# moved like any new cell, while the start layout's registers and clock
# trees stay as they are.
proc repair_after_patch {setup_margin hold_margin} {
  set_opt_config -keep_logic 1 -copy_registers off
  repair_routed_timing -rounds 6 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
    -repair_args {-skip_placing_again -copy_registers off} \
    -hold_args {-hold_missed_only -skip_placing_again} \
    -design_args [list -slew_margin $::slew_margin]
}
