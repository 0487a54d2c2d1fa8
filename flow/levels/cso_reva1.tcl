# Revision A1: the functional ECO on revision A's routed database, with its settings

source [file join [file dirname [info script]] cso.tcl]
