# Power grid check

# Refuse a supply pin left off the grid
# Only fixed instances (pads and macros) are judged here; the cells are not placed yet.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "pdn: $unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
