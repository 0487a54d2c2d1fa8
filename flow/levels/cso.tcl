# Revision A: outline from the cell area at 52% utilization

# Floorplan
set utilization_target 0.52
set utilization_tolerance 0.03
set aspect_target 1.5
set aspect_tolerance 0.05
set core_margin 1.08
set die_area_max 34100

# Timing-driven placement and repair add to the synthesized area. The die is
# sized for the area expected at placement, so we carry the growth measured
# on the last full run (9,913 um2 placed from 9,471 um2 with scan flops).
set placement_growth 0.047

# Macro row
set south_band 12.0
set pair_channel 12.0
set pair_gap 2.0
set store_channel 12.0
set store_gap 2.0
set macro_halo 1.0
set row_spare_sites 12

# Passthrough fences
set passthrough_density 0.55

# Placement
set place_density 0.62
