# Nokoue-PNC capture mode

set mode capture
source [file join [file dirname [file normalize [info script]]] nokoue_pnc.tcl]
