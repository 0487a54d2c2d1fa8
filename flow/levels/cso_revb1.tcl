# Revision B1: the functional ECO on revision B's routed database, with its settings

source [file join [file dirname [info script]] cso.tcl]

# Revision B moved the exits to the eastern third
set rx_out_third east
