# Nokoue-PNC shift mode

set mode shift
source [file join [file dirname [file normalize [info script]]] nokoue_pnc.tcl]
