# Nokoue-PNC implementation constraints

set mode flow
source [file join $::env(PROJECT_DIR) constraints nokoue_pnc.tcl]
