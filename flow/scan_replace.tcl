# Scan flop replacement

# Replace every flop by its scan twin before the power grid exists
# The kit's scan_replace fails once the grid is built, so it runs here at floorplan.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# Count the scan flops
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts "scan_replace: $scan_flops scan flops"
if {$scan_flops == 0} {
    error "scan_replace left no scan flop"
}
