# Setup repair after placement

# The stock flow repairs only slew, capacitance and fanout at this step, with the smallest
# buffers, so a synchronous clear that reaches a thousand registers arrives through ten weak
# buffer stages (1.2 ns short at the slow corner). A setup repair here sizes those trees before
# detailed placement, as a placement optimization does; hold waits for the clock tree.
# The test_mode pad's output
# The implementation view holds test_mode at 0 until the tree is built, and repair_design
# leaves a constant net alone, so the pad's output drove its 24 loads unbuffered (2.4 ns of
# slew at the slow corner against the 1.2 ns limit). The constant is lifted for one more
# design repair, which finds that net and little else after the stock repair.
set test_mode_pin [get_pins u_pad_test_mode/p2c]
if {[llength $test_mode_pin] != 1} {
    error "place_repair: u_pad_test_mode/p2c not found"
}
unset_case_analysis $test_mode_pin
puts "place_repair: design repair with test_mode free"
repair_design_helper
set_case_analysis 0 $test_mode_pin

puts "place_repair: setup repair after placement"
repair_timing_helper -setup
puts [format "place_repair: slow setup WNS %.3f ns after repair" [worst_slack -corner slow -max]]

# Diodes beside the hardened blocks' pins and the gates that they drive (flow/block_diodes.tcl)
source $::env(FLOW_DIR)/block_diodes.tcl
block_diodes_place
