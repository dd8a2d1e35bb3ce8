# Final trims on the routed database

# Run through the flow's run target with ECO_INPUT (the second ECO pass's database, with its SDC
# beside it), ECO_OUTPUT and ECO_SCRIPTS. Release 1.1's sign-off of the second pass's database
# found three faults that neither ECO pass sees. Each gets a cell of its own here, placed on the
# free sites nearest its pin and routed, and every other wire stays as it was.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold endpoints and macro pins that sign-off failed
# Each list names what the sign-off of this build's second ECO pass found and neither ECO pass
# mends; it is empty until such a sign-off names something. Release 1.1's first build
# (signoff-9) listed four ADC capture inputs at up to -0.039 ns of hold in shift and capture at
# the fast corner, and three address and data pins of history bank 1 at 0.819 ns of slew
# against the macros' 0.595 ns; the ECO now repairs both (flow/eco.tcl).
set trim_hold_pins {}
set trim_slew_pins {}

# Find the version decode's instruction bit 0
# flow/spares.tcl puts an inverter (idcode_version_decode_inv_0) behind a bit whose register
# holds it inverted. A database made before that correction reads the register's Q directly:
# that register resets to 1 and synthesis maps it onto a reset-only flop that holds the bit
# inverted, so the decode selected the version ties in Capture-DR with instruction 0000 instead
# of IDCODE (0001), and equivalence failed on idcode_shift[31:28]. An inverter then goes ahead
# of the decode's input here.
set decode [$block findInst idcode_version_decode_and]
if {$decode eq "NULL"} {
    error "eco_trim: no version decode idcode_version_decode_and"
}
set decode_input [$decode findITerm B]
set bit_net [$decode_input getNet]
if {$bit_net eq "NULL" || [$bit_net getFirstOutput] eq "NULL"} {
    error "eco_trim: the decode's input B has no driver"
}
set driver [[$bit_net getFirstOutput] getInst]
set driver_name [$driver getName]
if {$driver_name eq "idcode_version_decode_inv_0"} {
    set register [[[$driver findITerm A] getNet] getFirstOutput]
    if {$register eq "NULL" || ![string match {u_core/u_jtag_tap/instruction\\\[0\\\]$_*} [[$register getInst] getName]]} {
        error "eco_trim: the decode's inverter is not fed by instruction bit 0"
    }
    set holds_inverted 0
    puts "eco_trim: instruction bit 0 reaches the decode through idcode_version_decode_inv_0"
} else {
    set register $driver
    set register_name $driver_name
    if {![string match {u_core/u_jtag_tap/instruction\\\[0\\\]$_*} $register_name]} {
        error "eco_trim: the decode's input B comes from $register_name, not instruction bit 0"
    }
    if {![regexp {\$_DFFE?_[NP][NP]([01])} $register_name -> reset_value]} {
        error "eco_trim: no reset value in the register name $register_name"
    }
    set register_master [$register getMaster]
    set holds_inverted [expr {$reset_value == 1 && [$register_master findMTerm RESET_B] ne "NULL"
                              && [$register_master findMTerm SET_B] eq "NULL"}]
    puts "eco_trim: instruction bit 0 is $register_name ([$register_master getName]), reset value\
          $reset_value, [expr {$holds_inverted ? "held inverted" : "held true"}]"
}

# Nothing to trim: the database passes through unchanged
if {!$holds_inverted && [llength $trim_hold_pins] == 0 && [llength $trim_slew_pins] == 0} {
    puts "eco_trim: nothing to trim, the database passes through unchanged"
    write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
    puts "eco_trim: wrote $::env(ECO_OUTPUT).odb"
    return
}

# Take out the fill and open the incremental global route
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        lappend fill $inst
    }
}
foreach inst $fill {
    odb::dbInst_destroy $inst
}
puts "eco_trim: removed [llength $fill] fill cells"

# Keep the incremental global route off Metal5 over the macros, as the ECO does
# A first run without it left seven Metal5 shorts that 58 detailed route iterations kept.
set inset [expr {10 * $dbu}]
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set_global_routing_region_adjustment [list \
            [expr {double([$box xMin] + $inset) / $dbu}] [expr {double([$box yMin] + $inset) / $dbu}] \
            [expr {double([$box xMax] - $inset) / $dbu}] [expr {double([$box yMax] - $inset) / $dbu}]] \
            -layer Metal5 -adjustment 1.0
        incr macros
    }
}
if {$macros == 0} {
    error "eco_trim: no macro found to close to the incremental global route"
}
global_route -start_incremental

# Index the rows' occupied spans
set trim_rows [dict create]
set trim_row_height 0
set trim_row_origin 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set trim_row_height [$box dy]
    if {[dict exists $trim_rows [$box yMin]]} {
        lassign [dict get $trim_rows [$box yMin]] rows spans
        dict set trim_rows [$box yMin] [list [linsert $rows end $row] {}]
    } else {
        dict set trim_rows [$box yMin] [list [list $row] {}]
    }
}
set trim_row_origin [tcl::mathfunc::min {*}[dict keys $trim_rows]]
proc occupy {inst} {
    global trim_rows trim_row_height trim_row_origin
    set box [$inst getBBox]
    set decap [expr {[string match sg13g2_decap_* [[$inst getMaster] getName]] ? $inst : ""}]
    set first [expr {([$box yMin] - $trim_row_origin) / $trim_row_height}]
    set last [expr {([$box yMax] - 1 - $trim_row_origin) / $trim_row_height}]
    for {set index $first} {$index <= $last} {incr index} {
        set key [expr {$trim_row_origin + $index * $trim_row_height}]
        if {[dict exists $trim_rows $key]} {
            lassign [dict get $trim_rows $key] rows spans
            lappend spans [list [$box xMin] [$box xMax] $decap]
            dict set trim_rows $key [list $rows $spans]
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        occupy $inst
    }
}
set trim_decap_removed 0

# Place a cell on the free sites nearest a point, within 100 um and 10 rows
# It goes straight onto free sites, so that no other cell moves. Where decap fills every site
# in reach, the decap on the nearest sites makes way.
proc place_near {inst x y} {
    global dbu trim_rows trim_row_height trim_decap_removed
    set width [[$inst getMaster] getWidth]
    set reach [expr {100 * $dbu}]
    foreach decap_free {0 1} {
        set best {}
        dict for {row_y entry} $trim_rows {
            if {abs($row_y - $y) > 10 * $trim_row_height} {
                continue
            }
            lassign $entry rows spans
            set near {}
            foreach span $spans {
                if {[lindex $span 1] > $x - $reach - $width && [lindex $span 0] < $x + $reach + $width
                    && !($decap_free && [lindex $span 2] ne "")} {
                    lappend near $span
                }
            }
            foreach row $rows {
                set row_box [$row getBBox]
                set site [[$row getSite] getWidth]
                set origin [$row_box xMin]
                set first [expr {$origin + max(0, ($x - $reach - $origin) / $site) * $site}]
                for {set candidate $first} {$candidate <= $x + $reach} {incr candidate $site} {
                    if {$candidate + $width > [$row_box xMax]} {
                        break
                    }
                    set distance [expr {abs($candidate - $x) + abs($row_y - $y)}]
                    if {$best ne "" && $distance >= [lindex $best 0]} {
                        continue
                    }
                    set free 1
                    foreach span $near {
                        if {[lindex $span 0] < $candidate + $width && [lindex $span 1] > $candidate} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        set best [list $distance $candidate $row_y [$row getOrient]]
                    }
                }
            }
        }
        if {$best ne ""} {
            break
        }
    }
    if {$best eq ""} {
        error "eco_trim: no free or decap sites within 100 um and 10 rows for [$inst getName]"
    }
    lassign $best distance placed_x placed_y orient

    # Take out the decap on the chosen sites
    lassign [dict get $trim_rows $placed_y] rows spans
    set kept {}
    foreach span $spans {
        lassign $span low high decap
        if {$decap ne "" && $low < $placed_x + $width && $high > $placed_x} {
            odb::dbInst_destroy $decap
            incr trim_decap_removed
        } else {
            lappend kept $span
        }
    }
    dict set trim_rows $placed_y [list $rows $kept]

    $inst setOrient $orient
    $inst setLocation $placed_x $placed_y
    $inst setPlacementStatus PLACED
    occupy $inst
    puts [format "eco_trim: %s (%s) placed at (%.2f, %.2f) um, %.2f um from its pin" [$inst getName] \
        [[$inst getMaster] getName] [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}] \
        [expr {double($distance) / $dbu}]]
}

# Put a cell ahead of an input pin: the pin's net drives the cell, and the cell the pin alone
proc put_ahead {iterm master_name name} {
    global block
    set old_net [$iterm getNet]
    if {$old_net eq "NULL"} {
        error "eco_trim: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is floating"
    }
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    lassign [$iterm getAvgXY] ok x y
    place_near $inst $x $y
    $iterm disconnect
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $old_net
        } elseif {[$pin isOutputSignal]} {
            $pin connect $new_net
        }
    }
    $iterm connect $new_net
    if {[$old_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$old_net getWire]
    }
    return [list $inst $new_net]
}

# Correct the version decode
if {$holds_inverted} {
    lassign [put_ahead $decode_input sg13g2_inv_1 idcode_version_decode_inv] inverter true_net
}

# Delay the hold endpoints
set index 0
foreach {cell pin} $trim_hold_pins {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        error "eco_trim: no hold endpoint $cell"
    }
    put_ahead [$inst findITerm $pin] sg13g2_dlygate4sd1_1 trim_hold_$index
    incr index
}

# Drive the macro pins from beside them
set index 0
foreach {cell pin} $trim_slew_pins {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        error "eco_trim: no macro $cell"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_trim: no pin $pin on $cell"
    }
    put_ahead $iterm sg13g2_buf_4 trim_drive_$index
    incr index
}

puts "eco_trim: $trim_decap_removed decap cells made way"

# Route the double-width clock nets again from scratch, as the ECO does
# A first trial of this stage kept their wires, and detailed routing stalled at 1,541 Metal1
# and Metal2 spacing markers.
set ndr_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr ndr_nets
    }
}
puts "eco_trim: $ndr_nets double-width clock nets to be routed again"

# Route the changed nets
global_route -end_incremental -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_trim_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
file delete -force $::env(REPORTS_DIR)/eco_trim_route_drc.rpt
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    file delete -force $::env(REPORTS_DIR)/eco_trim_route_drc.rpt
    detailed_route {*}$route_args
}
source $::env(ECO_SCRIPTS)/router_markers.tcl
set markers [router_markers $::env(REPORTS_DIR)/eco_trim_route_drc.rpt]
if {$markers > 0} {
    error "eco_trim: the router left $markers markers ($::env(REPORTS_DIR)/eco_trim_route_drc.rpt)"
}
puts "eco_trim: the router left no marker"

# Fill again, connect the supplies, then keep the decode's inverter
# global_connect skips a dont_touch cell: signoff-9 kept the inverter before it, and sign-off's
# IR drop run stopped on its open supply pins.
filler_placement $::env(FILL_CELLS)
global_connect
if {$holds_inverted} {
    $inverter setDoNotTouch 1
    $true_net setDoNotTouch 1
}
check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
puts "eco_trim: wrote $::env(ECO_OUTPUT).odb"
