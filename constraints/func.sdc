# Nokoue-PNC func mode

set mode func
source [file join [file dirname [file normalize [info script]]] nokoue_pnc.tcl]
