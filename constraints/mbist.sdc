# Nokoue-PNC mbist mode

set mode mbist
source [file join [file dirname [file normalize [info script]]] nokoue_pnc.tcl]
