# Layout settings for cso, by stage

set design_name cso
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

# Libraries
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $lef_dir/fakeram_256x128.lef $lef_dir/fakeregfile_128x64.lef]

# Flops come in LVT alone, as in synthesis, so that repairs keep them LVT
set slow_libs [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
lappend slow_libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib

# The fast corner, for hold. SIMPLE RVT has two FF files of the same content,
# so we read one.
set fast_libs [glob $lib_dir/asap7sc7p5t_SEQ_LVT_FF_nldm_*]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend fast_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*]] 0]
  }
}
lappend fast_libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL*}

# Floorplan
set site_name asap7sc7p5t

# Macros
set buffer_macro fakeram_256x128
set store_macro fakeregfile_128x64

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_pitch 50.0
set tap_reach 30.0

# Pins
set pin_layers_north_south {M5 M7}
set pin_layers_west_east {M4 M6}

# Passthrough exits on the north edge's middle or eastern third, and the
# second stage's fence between two fractions of the die width
set rx_out_third middle
set passthrough_out_span {{1 2} {5 6}}
set passthrough_relay_density 0

# Passthrough stages
set passthrough_instance u_passthrough

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
set core_strap_layer M5
set core_strap_width 0.12
set core_strap_pitch 5.4
set store_strap_width 0.216
set store_strap_pitch 2.16
set mesh_width 1.6
set mesh_pitch 5.4
set upper_cut_pitch 0.114
set stack_cut_rows 5
set pin_layer_supply M9

# Routing layers
set signal_layers {M1 M7}
set route_layers {M2 M7}
set clock_route_layers {M4 M7}
set power_layers {M8 M9}

# Placement
set place_seed 1
set place_setup_margin 10
set port_buffer BUFx4_ASAP7_75t_R

# Revision B's reset path edits, made at placement by a level that asks for
# them, with their own setup margin
set reset_path_edits 0
set reset_setup_margin 20

# Reset pins whose port buffer repair may size and move. Before the tree the
# reset bounds count from a pin with no latency ahead of it, so placement
# sees the path from rx_rst_n to the sideband exits about 200 ps short.
set free_reset_buffers {}

# Port budgets taken again on the global routes, for the reports, the check
# before detailed routing and the repairs after it. The budgets count from a
# register near the tree's mean arrival, and read before any wires the
# choice can land on a register 40 ps late. Left off, a level rebuilds as
# released.
set route_budgets_on_wires 0

# Spare cells, created after the scan stitch on a lattice of the given pitch
# in um. An empty group makes none.
set spare_group {}
set spare_flop {}
set spare_tie {}
set spare_pitch 30.0
set spare_rx_flops 0

# Clock trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set clock_tree_options {}
set hold_repair_options {}
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_advance 40
set cts_setup_margin 10
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set route_setup_margin 5
set route_hold_margin 10
set slew_margin 20
set route_entry_miss 20
# Fill comes in each threshold flavour, since a gap takes the implant of the
# cells beside it. Decap goes in ahead of detailed routing where a level
# lists it.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set routed_hold_margin 0
set decap_cells {}
set decap_share 0.5
set decap_padding 1

# Scan
set scan_twins {DFFHQNx SDFHx}
set scan_chains {tx_clk 14 rx_clk 2}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_mode_port scan_mode
set scan_out_gate_cell AND2x2_ASAP7_75t_R

# The level that make names, last, so that its settings win
if {[info exists ::env(LEVEL)]} {
  set level $::env(LEVEL)
} else {
  set level $design_name
}
set level_settings [file join [file dirname [info script]] levels $level.tcl]
if {![file exists $level_settings]} {
  error "no layout settings for level $level"
}
source $level_settings
