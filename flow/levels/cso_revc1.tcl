# Revision C1: revision C's settings, laid out afresh from the fixed sources

source [file join [file dirname [info script]] cso_revc.tcl]
