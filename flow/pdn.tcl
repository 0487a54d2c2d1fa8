# Power grid: M1 and M2 rails, M5 straps, M8 and M9 mesh

add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid. The M5 straps come every 5.4 um so that each 10 um channel
# between facing macros holds both nets and its rails are fed. M8 and M9
# carry no signals, so their straps are as dense as the 1 um spacing of long
# straps allows.
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer_supply
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $core_strap_layer -width $core_strap_width \
  -pitch $core_strap_pitch -offset [expr {$core_strap_pitch / 4.0}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 4.0}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 4.0}]

# The stock vias of the upper stacks stand closer than the V6 and V8
# spacing rules allow, so their cuts get a wider pitch. A stack from M5 to
# M8 takes its M6 metal as tall as its cut array, and M6 may be at most
# 640 nm tall, so the array is held to five rows (510 nm).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $core_strap_layer]
add_pdn_connect -grid core -layers [list $core_strap_layer M8] -cut_pitch $upper_cut_pitch \
  -max_rows $stack_cut_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $upper_cut_pitch

# The register files draw about six times the current density of the
# buffer macros, so they get their own M5 straps, four of each net over
# each macro.
define_pdn_grid -name store -voltage_domains CORE -macro -cells $store_macro \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid store -layer $core_strap_layer -width $store_strap_width \
  -pitch $store_strap_pitch -offset [expr {$store_strap_pitch / 4.0}]
add_pdn_connect -grid store -layers [list M4 $core_strap_layer]
add_pdn_connect -grid store -layers [list $core_strap_layer M8] -cut_pitch $upper_cut_pitch \
  -max_rows $stack_cut_rows

# Buffer macros: their supply pins run on M4 under the core's M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers [list M4 $core_strap_layer]

pdngen
