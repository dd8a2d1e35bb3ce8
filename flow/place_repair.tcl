# Setup repair after placement

# The stock flow repairs only slew, capacitance and fanout at this step, with the smallest
# buffers, so a synchronous clear that reaches a thousand registers arrives through ten weak
# buffer stages (1.2 ns short at the slow corner). A setup repair here sizes those trees before
# detailed placement, as a placement optimization does; hold waits for the clock tree.
puts "place_repair: setup repair after placement"
repair_timing_helper -setup
puts [format "place_repair: slow setup WNS %.3f ns after repair" [worst_slack -corner slow -max]]
