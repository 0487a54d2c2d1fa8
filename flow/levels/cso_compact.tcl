# Compact derivative: revision A's design in 90% of its die

# Floorplan. The outline is fixed, 8 bump columns wide and as many rows high
# as the area goal allows, and utilization follows from it.
set die_size {216.5 141.5}
set core_margin 1.08
set utilization_target 0.62
set utilization_tolerance 0.03
set aspect_target 1.5
set aspect_tolerance 0.05
set die_area_max 30670
set placement_growth 0.047

# Macro row. Back-to-back macros stand half a micron apart, inside each
# other's halos, because the gaps hold no cells. A halo of 0.5 um left the
# router 628 violations at the register files' pins, so it stays 1 um.
set south_band 12.0
set pair_channel 11.6
set pair_gap 0.5
set store_channel 11.6
set store_gap 2.0
set macro_halo 1.0
set row_spare_sites 4

# Passthrough fences
set passthrough_density 0.55
set passthrough_relay_density 0

# Placement
set place_density 0.70
