# laypnr options for the layout scripts, read by flow/setup.tcl

# Without a bound the tree builder spends skew on timing
set clock_tree_options [list -max_skew $clock_max_skew]

# Hold repair otherwise pads ends that already meet the margin, which took
# 2,400 buffers at global route for 75 ends within 5 ps
set hold_repair_options {-hold_missed_only}

# A level may let timing repair buy each picosecond with more area, where
# the repair's own price stops it short of the margin
if {[info exists repair_area_per_period]} {
  set_opt_config -area_per_period $repair_area_per_period
}

# Hold on the routed layout, for a level that asks for it: the routed repair
# extracts, mends hold, routes and extracts again round by round, and takes
# back a round that loses. The last routing's violations go to the report.
proc repair_routed_hold {setup_margin hold_margin drc_report} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
    -repair_args {-skip_remap -skip_last_gasp -few_cells} \
    -hold_args $::hold_repair_options \
    -design_args [list -slew_margin $::slew_margin] \
    -route_args [list -output_drc $drc_report -verbose 1]
}
