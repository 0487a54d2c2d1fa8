# laypnr options for the layout scripts, read by flow/setup.tcl

# Without a bound the tree builder spends skew on timing
set clock_tree_options [list -max_skew $clock_max_skew]

# Hold repair otherwise pads ends that already meet the margin, which took
# 2,400 buffers at global route for 75 ends within 5 ps
set hold_repair_options {-hold_missed_only}
