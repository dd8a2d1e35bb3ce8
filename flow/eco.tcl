# Timing and electrical ECO on the routed design

# This runs after detailed routing and its antenna repair, in the same session. A new session's
# router misread the routed wires at the macro pins (DRT-1010) and, with those nets left to route
# again, started from 693,334 violations.
# The flow drops the other stages' settings before this stage, so the global-route hooks and
# the repair margins are named here.
set ::eco_block [ord::get_db_block]
if {![info exists ::env(GLOBAL_ROUTE_ARGS)]} {
    set ::env(GLOBAL_ROUTE_ARGS) ""
}
source $::env(FLOW_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/global_route_layers.tcl

# Extract the routed wires and read them at both corners
# Repair then works from the wires as routed. Wires that it changes fall back to estimates.
define_process_corner -ext_model_index 0 X
proc eco_read_extracted {name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Report the slack that the ECO works on
proc eco_report {label} {
    puts [format "eco: %s, slow setup WNS %.3f ns TNS %.3f ns, slow hold WNS %.3f ns, fast hold WNS %.3f ns" \
        $label [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
        [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
    puts "eco: $label, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Record each net's pins and their places, to find the nets that the ECO touches
proc eco_net_signatures {} {
    set signatures [dict create]
    foreach net [$::eco_block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/$x/$y/[$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

eco_read_extracted 5_2_eco_before
eco_report "before the ECO"
set before [eco_net_signatures]
set masters [dict create]
foreach inst [$::eco_block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, capacitance, setup and hold
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
eco_report "after repair, before legalization"

# Legalize only the new and resized cells
# Every other cell is locked, so that routed neighbours stay where they are.
set locked {}
foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Drop the wires of every net whose pins changed or moved
set touched 0
dict for {name pins} [eco_net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set wire [[$::eco_block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco: $touched nets rerouted"

# Route again the nets of the router's last violations
# Route 2 ended with one Metal5 short over bank 2 after 64 iterations.
set left 0
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set lines {}
if {[file exists $report]} {
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
}
foreach line $lines {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
        continue
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$::eco_block findNet $name]
        if {$net eq "NULL"} {
            set net [$::eco_block findNet [string map {\\ {}} $name]]
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr left
        }
    }
}
puts "eco: $left nets of the router's last violations rerouted"

# Route the touched nets with the flow's router settings
global_route -end_incremental
detailed_route {*}$::all_args

# Repair antennas on the rerouted nets
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$::all_args
}

# Report the result on fresh extraction
eco_read_extracted 5_2_eco_after
eco_report "after the ECO"
