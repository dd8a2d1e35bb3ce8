# Broken scan chain

# Copy a stitched database with one scan flop's SCD cut, on which scan_chains.tcl must fail
read_db $::env(SCAN_GOOD_ODB)
set block [ord::get_db_block]
set victim NULL
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] ne "NULL"} {
        set victim $inst
        break
    }
}
if {$victim eq "NULL"} {
    error "break_chain: no stitched scan flop"
}
puts "break_chain: cutting SCD of [$victim getName]"
[$victim findITerm SCD] disconnect
write_db $::env(SCAN_BAD_ODB)
