# Post-route repair

# Run through the flow's run target with ECO_INPUT (the routed database in the results
# folder, with its SDC beside it), ECO_SPEF_SLOW and ECO_SPEF_FAST (its extracted parasitics,
# written in sessions of their own) and ECO_OUTPUT. The database is written straight after
# detailed routing: an extraction in this session would drop the router's patches, which is
# how an earlier ECO came out with 28,286 Min_Area and spacing markers.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set block [ord::get_db_block]

# Drop the paths that only the implementation view has
source [file join [file dirname [file normalize [info script]]] view_exceptions.tcl]

# Read the routed parasitics
# Placement estimates first, so that the resizer has a parasitics source for the nets that it
# makes or changes; the extracted parasitics then replace the estimates of every routed net
# (the routed view's slow setup WNS reads the same, -1.683 ns on route 5, with or without the
# estimates underneath). Without a source the resizer judged new nets by wire load models
# (EST-0027) and put a sg13g2_buf_1 on 954 fF in route 5's ECO.
# Take out the fill and set the decap aside
# The decap was placed before detailed routing and goes back where it stood once the repairs
# are done (eco_decap_restore). Deleting decap cells inside the session after the resizer's
# first repair corrupted the database in release 1.1's first build: the next repair left
# registers and gates whose pins the database gave to new hold buffers, and cells that its name
# lookup no longer found (STA-0363, then DRT-0106 on a pin Y of a delay cell). So every deletion
# happens here, before any repair, as the fill's always did.
set eco_fill 0
set eco_decap {}
set eco_spacers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::env(FILL_CELLS)} {
        lappend eco_spacers $inst
        incr eco_fill
    } elseif {[string match sg13g2_decap_* $master]} {
        lappend eco_decap [list [$inst getName] $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        lappend eco_spacers $inst
    }
}
foreach inst $eco_spacers {
    odb::dbInst_destroy $inst
}
unset eco_spacers
puts "eco: removed $eco_fill fill cells and set [llength $eco_decap] decap cells aside"

# Keep the incremental global route off the macros
# Over a macro only Metal5 is free for signals (Metal2 to Metal4 are the macro's own), so two
# nets that cross there meet on one layer, where neither can pass the other. The first detailed
# route untangles them with every wire free; the ECO's router moves only the nets that it routes
# again, and in route 6 and route 7 it left Metal5 shorts over history bank 3 that no reroute
# mended: the read-data net from A_DOUT[47] on the bank's west edge, given a new global route
# across the bank to its repair buffer, met two nets that already crossed it. Metal5 over each
# macro, less 10 um (about one and a half gcells) at each edge, where its pins are reached,, takes no new global
# route here; the nets that the ECO leaves alone keep their wires over the macros.
set eco_dbu [$block getDbUnitsPerMicron]
set eco_inset [expr {10 * $eco_dbu}]
set eco_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set_global_routing_region_adjustment [list \
            [expr {double([$box xMin] + $eco_inset) / $eco_dbu}] [expr {double([$box yMin] + $eco_inset) / $eco_dbu}] \
            [expr {double([$box xMax] - $eco_inset) / $eco_dbu}] [expr {double([$box yMax] - $eco_inset) / $eco_dbu}]] \
            -layer Metal5 -adjustment 1.0
        incr eco_macros
    }
}
if {$eco_macros == 0} {
    error "eco: no macro found to close to the incremental global route"
}
puts "eco: Metal5 over $eco_macros macros closed to the incremental global route"
global_route -start_incremental
estimate_parasitics -placement

# Add the metal fill to the slow view
# The fill is drawn in the GDS only, and extraction never sees it. Release 1.0's final database,
# extracted with the fill's shapes grounded, gained 11.7% of net capacitance and lost 0.32 ns on
# its worst setup path, so setup is repaired on slow parasitics raised by 12%. Hold keeps the
# fast view without fill, which only slows its paths.
set eco_fill_factor 1.12
set eco_spef_slow [file rootname $::env(ECO_SPEF_SLOW)]_fill.spef
puts [exec python3 $::env(ECO_SCRIPTS)/spef_scale.py $::env(ECO_SPEF_SLOW) $eco_spef_slow $eco_fill_factor]
read_spef -corner slow $eco_spef_slow
read_spef -corner fast $::env(ECO_SPEF_FAST)
set_propagated_clock [all_clocks]

proc eco_report {label} {
    puts [format "eco: %s, slow setup WNS %.3f ns TNS %.3f ns, fast hold WNS %.3f ns, slow hold WNS %.3f ns" \
        $label [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
        [worst_slack -corner fast -min] [worst_slack -corner slow -min]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/eco_$label.rpt
    set file [open $::env(REPORTS_DIR)/eco_$label.rpt]
    set pins 0
    foreach line [split [read $file] "\n"] {
        if {[regexp {\(VIOLATED\)} $line]} {
            incr pins
        }
    }
    close $file
    puts "eco: $label, $pins slew, capacitance and fanout violations"
}
eco_report before

# Note each cell's master and place, and each net's pins
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}

# A pin by its reported name, matched exactly: the instance part is escaped for the pattern,
# and a bus bit such as a macro's A_DOUT[31] is found among the instance's pins
proc eco_find_pin {name} {
    set slash [string last / $name]
    set cells [get_cells -quiet [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
    if {[llength $cells] != 1} {
        return {}
    }
    foreach pin [get_pins -quiet -of_objects $cells] {
        if {[get_full_name $pin] eq $name} {
            return [list $pin]
        }
    }
    return {}
}

# Buffer the drivers of nets that still break the slew or capacitance limit on extracted wires
# repair_design plans its buffers on estimated Steiner wires, and left nets whose extracted
# wires are far heavier untouched (route 5's ECO: a sg13g2_xnor2_1 of lane 1's angle driving
# rotator gates 240 um away at 3.2 ns against 2.51 ns). Each such net gets a buffer beside its
# driver that takes all of its loads, a macro's output pin too; a sg13g2_buf_8 drives the
# heaviest such net in route 5 (954 fF) well inside the limits.
proc eco_drive_fix {label} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set report $::env(REPORTS_DIR)/eco_drive_$label.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line all name]} {
            set pins [eco_find_pin $name]
            if {[llength $pins] == 1} {
                set net [get_nets -quiet -of_objects $pins]
                if {[llength $net] == 1 && [get_full_name $net] ni $nets} {
                    lappend nets [get_full_name $net]
                }
            }
        }
    }
    set buffered 0
    foreach name $nets {
        set net [get_nets $name]
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} {
            puts "eco_drive: skip $name, [llength $drivers] drivers"
            continue
        }
        set driver [lindex $drivers 0]
        set cell [get_cells -of_objects $driver]
        set master [sta::sta_to_db_inst $cell]
        if {$master eq "NULL"} {
            puts "eco_drive: skip $name, no database instance for [get_full_name $cell]"
            continue
        }
        set dbmaster [$master getMaster]
        if {[$dbmaster isPad] || [string match "eco_drive_*" [$master getName]]
            || [regexp {clk|clock} $name]} {
            puts "eco_drive: skip $name, driver [$master getName]"
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        if {[llength $loads] == 0} {
            puts "eco_drive: skip $name, no load"
            continue
        }
        set buffer sg13g2_buf_8
        set iterm [sta::sta_to_db_pin $driver]
        lassign [$iterm getAvgXY] ok x y
        insert_buffer -buffer_cell $buffer -load_pins $loads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_drive_${label}_$buffered -net_name eco_drive_${label}_${buffered}_net
        incr buffered
    }
    puts "eco: $label, [llength $nets] nets over a limit, $buffered drivers buffered"
}

# Repair on the extracted wires
# The resizer judges new wires by estimate, so design repair works to 20% inside the limits,
# which left one deskew net at 2.76 ns against 2.51 ns at the default (route 4's ECO trial).
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
repair_design_helper
eco_drive_fix design

# Drive slow macro inputs from beside the macro
# Signoff-9 read 0.819 ns of slew at A_DIN[27] of history bank 1 against the macros' 0.595 ns,
# on a net that the second pass had left within its limit and that its incremental route then
# took round the bank, where Metal5 over the macros is closed. Each macro input with over
# eco_macro_slew ns at a corner in this view gets a sg13g2_buf_4 at the pin, so that the wire
# into the macro is short whichever way its driver's net is routed. The buffer costs about
# 0.15 ns at the slow corner, so a pin needs eco_macro_setup ns of setup slack.
set ::eco_macro_slew 0.40
set ::eco_macro_setup 0.5
proc eco_macro_drive {label} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]
                || [regexp {CLK} [[$iterm getMTerm] getName]]} {
                continue
            }
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[llength $pin] != 1} {
                set pin {}
                foreach candidate [get_pins -quiet -of_objects [get_nets -quiet [[$iterm getNet] getName]]] {
                    if {[sta::sta_to_db_pin $candidate] eq $iterm} {
                        set pin $candidate
                    }
                }
            }
            if {[llength $pin] != 1} {
                error "eco: no timer pin for [$inst getName]/[[$iterm getMTerm] getName]"
            }
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew <= $::eco_macro_slew} {
                continue
            }
            set setup [get_property $pin slack_max]
            if {$setup ne "INF" && $setup <= $::eco_macro_setup} {
                puts "eco_macro: keep [get_full_name $pin], slew $slew ns, setup slack $setup ns"
                continue
            }
            lappend pins [list $pin $iterm $slew]
        }
    }
    set buffered 0
    foreach record $pins {
        lassign $record pin iterm slew
        lassign [$iterm getAvgXY] ok x y
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_macro_${label}_$buffered -net_name eco_macro_${label}_${buffered}_net
        puts "eco_macro: [get_full_name $pin] at $slew ns, driven by eco_macro_${label}_$buffered"
        incr buffered
    }
    puts "eco: $label, $buffered macro inputs over $::eco_macro_slew ns given a buffer at the pin"
}
eco_macro_drive design
# With the placement estimates underneath, repair_timing stopped with GRT-0703 (no route
# segment at a pin) once it removed buffers; without buffer removal and gate cloning it ran
# through and took route 5's slow setup WNS from -1.683 to -0.237 ns in the flow's view (test
# session on route 5, against -0.593 ns with both moves and no estimates).
set ::env(SKIP_BUFFER_REMOVAL) 1
set ::env(SKIP_GATE_CLONING) 1
repair_timing_helper -setup
repair_timing_helper -hold

# Mend the hold endpoints that repair left
# repair_timing -hold stalls on a few endpoints (route 4: a scan input at -0.124 ns in the fast
# corner after 77 buffers). A delay cell goes straight ahead of each such pin where its setup
# slack can take it.
# Route 5's ECO left the output framer's hold at +0.034 ns in the flow's view and sign-off read
# -0.017 ns; after the second ECO on route 5, sign-off read a BIST address into lane 1's macro
# at -0.024 ns with 0.034 ns in the flow's view, a gap of 0.058 ns. Endpoints under 0.1 ns are
# mended. The delay cell adds 0.54 to 0.71 ns at the slow corner on a light load (its Liberty
# table), so a setup slack of 1.0 ns takes it.
# Release 1.1's first build left 22 endpoints under the floor in its second pass, none with
# 1.0 ns of setup slack: the ADC capture inputs, whose registers the implementation view clocks
# both from clk_adc and from clk_core through the ADC clock mux, so that a crossing's 10 ns
# maximum delay (1.03 ns of slack on signoff-9's final database) bounds them there, a path that
# no sign-off mode has. Sign-off then read -0.0075 ns of hold on them in shift and capture.
# Where the setup slack is under 1.0 ns but over 0.6 ns, the mend takes sg13g2_dlygate4sd2_1,
# which adds 0.36 to 0.43 ns at the slow corner and 0.16 to 0.19 ns at the fast corner on the
# same light load (its Liberty tables).
set ::eco_hold_floor 0.1
set ::eco_mend_setup 1.0
set ::eco_mend_setup_short 0.6

# Hold endpoints under the floor at a corner, read from the end-point report
# Release 1.1's first build stopped here with an assertion inside get_property on the path ends
# that find_timing_paths returned after the hold repair, so the endpoints are read from the
# report's text instead.
proc eco_hold_endpoints {corner} {
    set text [sta::redirect_string_begin]
    report_checks -path_delay min -corner $corner -slack_max $::eco_hold_floor -format end \
        -group_path_count 500 -endpoint_path_count 1
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+) \((\S+)\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> name cell]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1} {
            lappend pins $pin
        }
    }
    return $pins
}
set mended 0
set mended_short 0
for {set round 0} {$round < 3} {incr round} {
    set pins {}
    set masters {}
    set candidates 0
    set short 0
    foreach corner {fast slow} {
        foreach pin [eco_hold_endpoints $corner] {
            incr candidates
            if {$pin in $pins} {
                continue
            }
            set setup_slack [get_property $pin slack_max]
            if {$setup_slack > $::eco_mend_setup} {
                lappend pins $pin
                lappend masters sg13g2_dlygate4sd3_1
            } elseif {$setup_slack > $::eco_mend_setup_short} {
                lappend pins $pin
                lappend masters sg13g2_dlygate4sd2_1
                incr short
            }
        }
    }
    puts "eco: hold mend round $round, $candidates endpoints under $::eco_hold_floor ns,\
          [expr {[llength $pins] - $short}] with setup slack over $::eco_mend_setup ns,\
          $short more over $::eco_mend_setup_short ns"
    if {[llength $pins] == 0} {
        break
    }
    set dbu [$block getDbUnitsPerMicron]
    foreach pin $pins mend_master $masters {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [catch {$iterm getInst}]} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        insert_buffer -buffer_cell $mend_master -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name hold_mend_$mended -net_name hold_mend_${mended}_net
        incr mended
        if {$mend_master eq "sg13g2_dlygate4sd2_1"} {
            incr mended_short
        }
    }
}
puts "eco: $mended delay cells ahead of hold endpoints that repair left, $mended_short of them sg13g2_dlygate4sd2_1"


# Move a new or resized cell that the resizer put inside a hard placement blockage to just
# past the blockage's nearest edge inside the core, since legalization searches only 500 sites
# and 100 rows around a cell and the northeast column's blockage is wider than that.
proc move_out_of_blockages {cells} {
    global block
    set core [$block getCoreArea]
    set step [expr {2 * [$block getDbUnitsPerMicron]}]
    set boxes {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set moved 0
    foreach inst $cells {
        set bbox [$inst getBBox]
        set cx [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set cy [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$cx <= $x0 || $cx >= $x1 || $cy <= $y0 || $cy >= $y1} {
                continue
            }
            set width [expr {[$bbox xMax] - [$bbox xMin]}]
            set height [expr {[$bbox yMax] - [$bbox yMin]}]
            set best {}
            foreach {distance x y} [list \
                    [expr {$cx - $x0}] [expr {$x0 - $step - $width}] [$bbox yMin] \
                    [expr {$x1 - $cx}] [expr {$x1 + $step}] [$bbox yMin] \
                    [expr {$cy - $y0}] [$bbox xMin] [expr {$y0 - $step - $height}] \
                    [expr {$y1 - $cy}] [$bbox xMin] [expr {$y1 + $step}]] {
                if {$x < [$core xMin] || $x + $width > [$core xMax] || $y < [$core yMin] || $y + $height > [$core yMax]} {
                    continue
                }
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $x $y]
                }
            }
            if {$best ne ""} {
                lassign $best distance x y
                puts [format "eco: %s moved %.1f um out of a placement blockage" [$inst getName] \
                    [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
                $inst setLocation $x $y
                incr moved
            }
            break
        }
    }
    return $moved
}

# Legalize with every unchanged cell locked, so that only new and resized cells move
proc legalize_changed {} {
    global block before_cells
    set locked {}
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells $name]
            && [dict get $before_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            lappend changed $inst
        }
    }
    move_out_of_blockages $changed
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
legalize_changed
eco_report legalized

# Repair again where legalization moved new cells
# Near the history banks the free sites are few, and route 5's ECO moved a new buffer 257 um.
# The moved cells' nets are estimated again from their new places.
repair_design_helper
eco_drive_fix legalized
repair_timing_helper -setup
repair_timing_helper -hold
legalize_changed
eco_report repaired

# Balance the core clock on the extracted wires
# The tree stage balanced on placement estimates; see flow/eco_clock.tcl. It edits the netlist
# directly, so no resizer command may follow it in this session. ECO_CLOCK_BALANCE=0 leaves it
# out (then the ECO runs the commands of commit 3411880); the environment does not enter the
# stage's content key.
if {![info exists ::env(ECO_CLOCK_BALANCE)] || $::env(ECO_CLOCK_BALANCE) ne "0"} {
    source [file join [file dirname [file normalize [info script]]] eco_clock.tcl]
    eco_clock_balance
    eco_clock_drop
    legalize_changed
    eco_report clock
}

# Put the decap back where no cell stands now
# Only the cells that the repairs added, resized or moved can stand on a decap's sites, so the
# decap beside them stays out and fill takes its place.
proc eco_decap_restore {} {
    global block eco_decap
    set dbu [$block getDbUnitsPerMicron]
    set bucket [expr {10 * $dbu}]
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        set y [$box yMin]
        for {set b [expr {[$box xMin] / $bucket}]} {$b <= ([$box xMax] - 1) / $bucket} {incr b} {
            dict lappend taken $y,$b [list [$box xMin] [$box xMax]]
        }
    }
    set restored 0
    set left_out 0
    foreach record $eco_decap {
        lassign $record name master_name location orient status
        set master [[ord::get_db] findMaster $master_name]
        lassign $location x y
        set x_high [expr {$x + [$master getWidth]}]
        set free 1
        for {set b [expr {$x / $bucket}]} {$free && $b <= ($x_high - 1) / $bucket} {incr b} {
            if {![dict exists $taken $y,$b]} {
                continue
            }
            foreach span [dict get $taken $y,$b] {
                if {[lindex $span 0] < $x_high && [lindex $span 1] > $x} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} {
            incr left_out
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        if {$inst eq "NULL"} {
            error "eco: decap $name could not be put back"
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        incr restored
    }
    set ::eco_decap_removed $left_out
    puts "eco: put back $restored decap cells, left out $left_out where changed cells stand"
}
eco_decap_restore

# Drop the wires of every net whose pins changed, moved or were resized
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires removed"

# Route the double-width clock nets again from scratch
# In route 5's ECO, 517 of the 582 double-width clock nets came out with other wires than they
# went in with, and 30 of them in two or three pieces with 81 Min_Area stubs (sign-off run on
# route 5). Their wires go, so that they are routed whole from their guides
# as in the first detailed route.
set ndr_destroyed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr ndr_destroyed
    }
}
puts "eco: $ndr_destroyed double-width clock nets to be routed again"

# Route the touched nets
# The global route stage leaves its last Metal5 overflows beside the history banks' pin edges to
# detailed routing (flow/global_route_layers.tcl), and the incremental route here counts them
# too: release 1.1's first build, with 75 of them, stopped on GRT-0232. So it takes the same
# allowance, and the marker rounds below stop the ECO on anything that detailed routing leaves.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# The router writes its marker report on every run, empty when clean; an old one goes first, so
# that a report left from an earlier run is never read as this run's.
proc eco_detailed_route {} {
    global route_args
    file delete -force $::env(REPORTS_DIR)/eco_route_drc.rpt
    detailed_route {*}$route_args
}
eco_detailed_route

# Repair antennas on the new wires
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    eco_detailed_route
}

source $::env(ECO_SCRIPTS)/router_markers.tcl

# Route the nets of any marker left again from their guides
# Route 4's ECO trial left one Metal5 short between a history write bit and a repair net. In
# route 6's ECO two Metal5 shorts over history bank 3 outlived the antenna rounds, and routing
# their own nets again, then every net whose pins came within 5 and 15 um, left them (route 7).
# Over a macro the router can only move a net aside on Metal5 when the nets that it meets there
# are free too, so the later rounds free the wires of every net whose pins come within 15 um of
# the macro under the marker (a marker away from the macros frees the nets within 15 um of it).
proc marker_nets {report} {
    set nets {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni $nets} {
                lappend nets $name
            }
        }
    }
    close $file
    return $nets
}
# Marker boxes in database units: {xmin ymin xmax ymax} each
proc marker_boxes {report} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set boxes {}
    set file [open $report]
    set text [read $file]
    close $file
    set number {[-+]?[0-9]+(?:\.[0-9]*)?}
    set pattern "bbox = \\(\\s*($number),\\s*($number)\\s*\\) - \\(\\s*($number),\\s*($number)\\s*\\)"
    foreach {all x1 y1 x2 y2} [regexp -all -inline $pattern $text] {
        lappend boxes [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                           [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    }
    if {[llength $boxes] != [regexp -all -line {^\s*violation type} $text]} {
        error "eco: [llength $boxes] marker boxes read for [regexp -all -line {^\s*violation type} $text] markers in $report"
    }
    return $boxes
}
# Routed signal nets whose pins' box comes within margin (um) of a marker box
proc nets_near {boxes margin} {
    global block
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set m [expr {round($margin * $dbu)}]
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set bb [$net getTermBBox]
        set nx1 [$bb xMin]
        set ny1 [$bb yMin]
        set nx2 [$bb xMax]
        set ny2 [$bb yMax]
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$nx1 <= $x2 + $m && $nx2 >= $x1 - $m && $ny1 <= $y2 + $m && $ny2 >= $y1 - $m} {
                lappend nets [$net getName]
                break
            }
        }
    }
    return $nets
}
# Routed signal nets whose pins' box comes within 15 um of a macro that lies under or within
# 15 um of a marker box; the nets near the markers where no macro is
proc nets_over_macros {boxes} {
    global block
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set m [expr {round(15 * $dbu)}]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set b [$inst getBBox]
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {[$b xMin] <= $x2 + $m && [$b xMax] >= $x1 - $m && [$b yMin] <= $y2 + $m && [$b yMax] >= $y1 - $m} {
                lappend macros [list [expr {[$b xMin] - $m}] [expr {[$b yMin] - $m}] [expr {[$b xMax] + $m}] [expr {[$b yMax] + $m}]]
                puts "eco: marker at macro [$inst getName]"
                break
            }
        }
    }
    if {[llength $macros] == 0} {
        return [nets_near $boxes 15]
    }
    return [nets_near $macros 0]
}
set near_margins {0 macro macro}
for {set round 0} {$round < [llength $near_margins]} {incr round} {
    set report $::env(REPORTS_DIR)/eco_route_drc.rpt
    set nets [marker_nets $report]
    if {[llength $nets] == 0} {
        break
    }
    set margin [lindex $near_margins $round]
    if {$margin eq "macro"} {
        set more [nets_over_macros [marker_boxes $report]]
    } elseif {$margin > 0} {
        set more [nets_near [marker_boxes $report] $margin]
    } else {
        set more {}
    }
    foreach name $more {
        if {$name ni $nets} {
            lappend nets $name
        }
    }
    set destroyed 0
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    if {$margin eq "macro"} {
        set where "over or beside their macro"
    } else {
        set where "within $margin um of them"
    }
    puts "eco: round [expr {$round + 1}], [router_markers $report] markers, routing $destroyed nets $where again"
    eco_detailed_route
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
set markers [router_markers $::env(REPORTS_DIR)/eco_route_drc.rpt]
if {$markers > 0} {
    # Keep the routed database under a name of its own, so that a repair of the markers can start
    # from it without the stage's hour; the stage's own output is not written.
    write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_markers.odb
    error "eco: the router left $markers markers ($::env(REPORTS_DIR)/eco_route_drc.rpt),\
           database kept as $::env(ECO_OUTPUT)_markers.odb"
}
puts "eco: the router left no marker"

# Fill the rows again and write the database before any extraction
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
puts "eco: wrote $::env(ECO_OUTPUT).odb"
