# Timing repair after the clock tree

# Split long leaf nets and wide nets of every tree
# A core leaf net is split where its driver and registers span more than 120 um: at 150 um,
# registers only, route 5 kept nets whose driver stood 175 to 210 um from its registers, with
# 260 ps of clock slew at the typical corner against 150 ps.
source $::env(FLOW_DIR)/clock_leaves.tcl
set clock_roots [list [lindex [clock_pad_net clk_core] 1] [lindex [clock_pad_net clk_adc] 1]]
foreach inst [$::clock_block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
        lappend clock_roots [[$inst findITerm GCLK] getNet]
    }
}
foreach root $clock_roots {
    split_clock_leaves $root 120.0 clock_core_leaf
}
split_clock_leaves $::clock_tck_net
foreach root [concat $clock_roots [list $::clock_tck_net]] {
    split_clock_fanout $root
}

# Balance the core and ADC trees, then lag the output bus
balance_clock_tree
source $::env(FLOW_DIR)/output_lag.tcl

# Balance the TCK tree
# Its 170 registers sit at the boundary cells all round the die and in the TAP, and the tree
# builder left them 0.88 ns apart (route 4). Each net that clocks TAP registers is delayed
# toward the latest of them.
set tck_groups {}
foreach net [clock_leaf_tree_nets $::clock_tck_net] {
    set registers [lindex [clock_leaf_loads $net] 0]
    if {[llength $registers] == 0} {
        continue
    }
    set pins [lmap iterm $registers {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    lappend tck_groups [list tck_leaf_[llength $tck_groups] $registers $pins 0.0]
}
balance_groups TCK $tck_groups
global_connect
detailed_placement
estimate_parasitics -placement

# Read the constraints again with the tree built, so that the clocks are propagated and the
# forwarded clock loses its estimated latency. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(NOKOUE_SDC)
estimate_parasitics -placement

# Drop the paths that only the implementation view has
# Left in, they stall hold repair on checks that no mode has. The SDC that this stage writes
# keeps the exceptions for the later stages.
source $::env(FLOW_DIR)/view_exceptions.tcl

# Repair setup and hold at both corners
puts [format "cts_repair: before repair, slow setup WNS %.3f ns, fast hold WNS %.3f ns" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement -max_displacement {1000 200}
check_placement -verbose
puts [format "cts_repair: after repair, slow setup WNS %.3f ns, fast hold WNS %.3f ns" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
