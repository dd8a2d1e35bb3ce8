# Timing repair after the clock tree

# Split the TCK tree's long leaf nets, then balance the tree and lag the output bus
source $::env(FLOW_DIR)/clock_leaves.tcl
split_clock_leaves $::clock_tck_net
balance_clock_tree
source $::env(FLOW_DIR)/output_lag.tcl

# Read the constraints again with the tree built, so that the clocks are propagated and the
# forwarded clock loses its estimated latency. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(NOKOUE_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners
puts [format "cts_repair: before repair, slow setup WNS %.3f ns, fast hold WNS %.3f ns" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement -max_displacement {1000 200}
check_placement -verbose
puts [format "cts_repair: after repair, slow setup WNS %.3f ns, fast hold WNS %.3f ns" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
