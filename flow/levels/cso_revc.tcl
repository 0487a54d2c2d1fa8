# Revision C: revision A's outline, revision B's pins and budgets, spares and decap

source [file join [file dirname [info script]] cso.tcl]

# Revision A's die, whatever the patched netlist's area
set die_size {225.396 151.2}

# Exits on the north edge's eastern third, the second stage's fence under them
set rx_out_third east
set passthrough_out_span {{2 3} {59 60}}

# The first stage's inverters above the macro row, at a low density since
# repair sizes them up for the long run east
set passthrough_relay_density 0.3

# Revision B's reset path edits, with its 20 ps setup margin. Revision A's
# other paths signed off above 25 ps, so the margin should cost them little.
set reset_path_edits 1
set place_setup_margin 20
set cts_setup_margin 20

# At global route the repair sizes every cell together, and a 20 ps margin
# there took SLVT cells to 26.8% of the design's, over the 25% limit
set route_setup_margin 10

# Sign-off reads hold 4 to 5.5 ps under the flow, and a chip's flat timing
# a few ps under that again. The tree's repair keeps revision A's margin,
# since a wider one there put 2,000 more hold cells round the south fence,
# and routing repairs to the full margin on global routes.
set hold_margin 5
set route_hold_margin 16
set routed_hold_margin 16

# Spare groups at most 30 um apart, and two Rx flops beside each fence
set spare_group {
  INVx2_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2
  AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_R
set spare_pitch 30.0
set spare_rx_flops 2

# Decap by width in sites, in half of the rows' free sites, a site clear of
# every cell
set decap_padding 1
set decap_cells {
  DECAPx10_ASAP7_75t_R 22 DECAPx6_ASAP7_75t_R 14 DECAPx4_ASAP7_75t_R 10
  DECAPx2_ASAP7_75t_R 6 DECAPx1_ASAP7_75t_R 4
}
set decap_share 0.5
