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
set passthrough_relay_density 0

# Placement
set place_density 0.62

# Passthrough exits in the north edge's middle third, and the second stage
# from the die's middle to the middle of its eastern third
set rx_out_third middle
set passthrough_out_span {{1 2} {5 6}}

# Hold margins at the clock tree and at routing, in ps
set hold_margin 5
set route_hold_margin 10
set routed_hold_margin 0

# No reset path edits, spares or decap
set reset_path_edits 0
set spare_group {}
set spare_rx_flops 0
set decap_cells {}
set fill_cells {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
