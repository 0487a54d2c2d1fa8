# Revision C1: revision C's settings, laid out afresh from the fixed sources

source [file join [file dirname [info script]] cso_revc.tcl]

# The fixed sources give rx_rst_n a port buffer of its own, which drives the
# Rx reset mux 190 um east. Held at BUFx4 with regular threshold, it left
# global route 75 ps short on the path to rx_out_sideband, so repair may
# size it.
set free_reset_buffers rx_rst_n

# Read before the wires, the Tx budget counted from a register whose clock
# came 340.7 ps late on the global routes, 39 ps later than in the previous
# layout, and global route read -33.9 ps to tx_out_valid. Repair on the
# global routes keeps the budgets read before them, since reading them again
# there gave the slew repair eight buffers on rx_rst_n in place of three.
set route_budgets_on_wires 1

# Global route read -21.5 ps on the Tx reset path to tx_out_valid, whose
# budget counts from a tree that the global routes put 27 ps later than in
# the previous layout. Extraction after detailed routing gained 6.6 ps there
# in that layout, so this level enters detailed routing 25 ps short at most.
set route_entry_miss 25
