# Revision C1: the metal-only ECO on revision C's routed database, with its settings

source [file join [file dirname [info script]] cso_revc.tcl]
