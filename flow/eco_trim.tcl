# Final trims on the routed database

# Run through the flow's run target with ECO_INPUT (the second ECO pass's database, with its SDC
# beside it), ECO_SPEF_SLOW and ECO_SPEF_FAST (that database's extracted parasitics), ECO_OUTPUT
# and ECO_SCRIPTS. Release 1.1's first sign-off of a second pass's database (signoff-9) found
# faults that neither ECO pass saw: hold at ADC capture inputs in shift and capture, and slew at
# three pins of history bank 1 on nets that the second pass had routed again. Here the second
# pass's own extraction is read, and each hold endpoint or macro input still short of its goal
# gets a cell of its own, placed on the free sites nearest its pin and routed, while every other
# cell stays where it is and every other wire as it was.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Drop the paths that only the implementation view has
source [file join [file dirname [file normalize [info script]]] view_exceptions.tcl]

# Read the second pass's extraction, the slow corner raised for the metal fill as in the ECO
set trim_fill_factor 1.12
set trim_spef_slow [file rootname $::env(ECO_SPEF_SLOW)]_fill.spef
puts [exec python3 $::env(ECO_SCRIPTS)/spef_scale.py $::env(ECO_SPEF_SLOW) $trim_spef_slow $trim_fill_factor]
read_spef -corner slow $trim_spef_slow
read_spef -corner fast $::env(ECO_SPEF_FAST)
set_propagated_clock [all_clocks]
puts [format "eco_trim: before, slow setup WNS %.3f ns, fast hold WNS %.3f ns, slow hold WNS %.3f ns" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min] [worst_slack -corner slow -min]]

# Hold floor of the trim
# The goal is 0.05 ns of hold at every corner. On signoff-9's final database this view read
# the ADC capture inputs' hold 0.02 to 0.03 ns below sign-off's shift and capture modes, so
# the view's 0.06 ns floor keeps the goal.
set trim_hold_floor 0.06

# Input pads over the slew limit
# A pad's core-side output (p2c) may have 1.2 ns of slew, and the ECO gives a pad no buffer
# beside its driver, since the driver stands in the ring. Route 10's sign-off read 1.35 ns at
# spi_sck's p2c, whose net runs 600 um to its synchroniser and another 1,000 um to a boundary
# scan gate. Such a net keeps its loads near the nearest one, and a sg13g2_buf_4 beside that
# load takes the loads more than 200 um from it. Sign-off read 0.9 times this view's slew at
# those pins, so the view's own limit keeps it. The split makes the near loads earlier: on the
# first layout with it, sign-off read spi_cs_n's synchroniser input at -0.027 ns of hold at the
# fast corner in shift and capture, where this view had read +0.09 ns before the split. So each
# hold endpoint through a split pad within 0.25 ns of the hold floor joins the hold endpoints.
set trim_pad_slew 1.20
set trim_pad_speedup 0.25
set trim_pad_reach 200
set trim_pad_splits {}
set trim_pad_hold_text ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]
            || [[$iterm getMTerm] getName] ne "p2c"} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/p2c"]
        if {[llength $pin] != 1} {
            error "eco_trim: no timer pin for [$inst getName]/p2c"
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $trim_pad_slew} {
            continue
        }
        set net [$iterm getNet]
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        if {[llength [get_property $pin clocks]] > 0} {
            puts "eco_trim: pad [$inst getName] at $slew ns drives a clock, left"
            continue
        }
        lassign [$iterm getAvgXY] ok pad_x pad_y
        set nearest {}
        foreach load $loads {
            lassign [$load getAvgXY] ok x y
            set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $x $y]
            }
        }
        lassign $nearest distance anchor_x anchor_y
        set far {}
        foreach load $loads {
            lassign [$load getAvgXY] ok x y
            if {abs($x - $anchor_x) + abs($y - $anchor_y) > $trim_pad_reach * $dbu} {
                lappend far $load
            }
        }
        if {[llength $far] == 0} {
            error "eco_trim: pad [$inst getName] at $slew ns has no load beyond $trim_pad_reach um of its nearest"
        }
        lappend trim_pad_splits [list $net $far $anchor_x $anchor_y]
        append trim_pad_hold_text [sta::redirect_string_begin]
        report_checks -path_delay min -corner fast -through $pin \
            -slack_max [expr {$trim_hold_floor + $trim_pad_speedup}] -format end \
            -group_path_count 100 -endpoint_path_count 1
        append trim_pad_hold_text [sta::redirect_string_end]
        puts "eco_trim: pad [$inst getName] at $slew ns, [llength $far] of [llength $loads] loads\
              beyond $trim_pad_reach um of the nearest"
    }
}

# Hold endpoints short of the goal
# A delay cell goes ahead of each endpoint under the floor, or behind a split pad, whose
# setup slack takes it: sg13g2_dlygate4sd2_1 (0.16 to 0.19 ns at the fast corner, 0.36 to 0.43
# ns at the slow corner on a light load) over 0.6 ns, sg13g2_dlygate4sd1_1 (0.12 to 0.15 ns
# and 0.28 to 0.35 ns) over 0.45 ns; an endpoint more than 0.10 ns short takes
# sg13g2_dlygate4sd3_1 (0.29 to 0.32 ns and 0.66 to 0.73 ns) where its setup slack is over 1.0 ns.
set trim_hold_pins {}
set text [sta::redirect_string_begin]
foreach corner {fast slow} {
    report_checks -path_delay min -corner $corner -slack_max $trim_hold_floor -format end \
        -group_path_count 500 -endpoint_path_count 1
}
set text [sta::redirect_string_end]
set seen {}
foreach line [split "$text\n$trim_pad_hold_text" "\n"] {
    if {![regexp {^(\S+) \((\S+)\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> name cell slack]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_full_name $pin] in $seen} {
        continue
    }
    lappend seen [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [catch {$iterm getInst}]} {
        puts "eco_trim: hold endpoint $name at $slack ns has no cell pin, left"
        continue
    }
    set setup [get_property $pin slack_max]
    if {$slack < -0.10 && ($setup eq "INF" || $setup > 1.0)} {
        lappend trim_hold_pins [list $iterm sg13g2_dlygate4sd3_1]
    } elseif {$setup eq "INF" || $setup > 0.6} {
        lappend trim_hold_pins [list $iterm sg13g2_dlygate4sd2_1]
    } elseif {$setup > 0.45} {
        lappend trim_hold_pins [list $iterm sg13g2_dlygate4sd1_1]
    } else {
        puts "eco_trim: hold endpoint $name at $slack ns left, setup slack $setup ns"
        continue
    }
    puts "eco_trim: hold endpoint $name at $slack ns, setup slack $setup ns"
}
if {[llength $trim_hold_pins] > 100} {
    error "eco_trim: [llength $trim_hold_pins] hold endpoints under $trim_hold_floor ns, more than a trim"
}

# Macro inputs over the slew goal
# The macros' limit is 0.595 ns. A pin over 0.50 ns in this view gets a sg13g2_buf_4 beside it.
set trim_macro_slew 0.50
set trim_slew_pins {}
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
            error "eco_trim: no timer pin for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $trim_macro_slew} {
            lappend trim_slew_pins $iterm
            puts "eco_trim: macro input [get_full_name $pin] at $slew ns"
        }
    }
}

# Macro inputs near the antenna limit
# The router's antenna check (check_antennas) counts the routed metal outside a macro, but not
# the macro's own wire from its pin to its gates, which the macro's LEF gives as
# ANTENNAPARTIALMETALAREA and the GDS holds. The strict check of the GDS (make antenna) counts
# both. On route 12's routed database it read 210.3 and 201.7 at two SRAM inputs whose check
# figures, with the LEF's partial area over the gate area added, were 208.7 and 200.4. So each
# SRAM input whose check figure on a layer that no diode or driver joins (required ratio at the
# limit), plus that partial ratio, is over the goal gets a sg13g2_buf_4 beside it: the pin's
# net is then that buffer's short output, and the long wire ends at the buffer's input, which
# the router's check sees in full. A pin whose setup slack would not take the buffer is left and
# reported.
set trim_antenna_limit 200.0
set trim_antenna_goal 180.0
set trim_antenna_setup 0.40
set trim_antenna_pins {}
# The LEF's partial metal area (all layers) and gate area of each macro input
set trim_partials [dict create]
foreach lef $::env(ADDITIONAL_LEFS) {
    set handle [open $lef]
    set macro ""
    set pin ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            continue
        }
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            dict set trim_partials $macro $pin {0.0 0.0}
            continue
        }
        if {[regexp {^\s*ANTENNAPARTIALMETALAREA\s+([0-9.eE+-]+)} $line -> area]} {
            lassign [dict get $trim_partials $macro $pin] partial gate
            dict set trim_partials $macro $pin [list [expr {$partial + $area}] $gate]
        } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
            lassign [dict get $trim_partials $macro $pin] partial gate
            dict set trim_partials $macro $pin [list $partial [expr {max($gate, $area)}]]
        }
    }
    close $handle
}
if {[dict size $trim_partials] == 0} {
    error "eco_trim: no macro pins read from ADDITIONAL_LEFS"
}
# Macro input pins with their figure over the goal, from the check's full report
proc antenna_estimates {report_file goal} {
    global block trim_partials trim_antenna_limit
    set found [dict create]
    set handle [open $report_file]
    set iterm ""
    set partial_ratio 0.0
    set cumulative ""
    set pins 0
    while {[gets $handle line] >= 0} {
        if {[string match "Net: *" $line]} {
            set iterm ""
            continue
        }
        if {[regexp {^  Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin_name master]} {
            set iterm ""
            if {![dict exists $trim_partials $master]} {
                continue
            }
            set slash [string last / $pin_name]
            set mterm [string range $pin_name [expr {$slash + 1}] end]
            if {![dict exists $trim_partials $master $mterm]} {
                error "eco_trim: no LEF antenna figures for $master $mterm"
            }
            lassign [dict get $trim_partials $master $mterm] partial gate
            if {$gate <= 0} {
                error "eco_trim: no LEF gate area for $master $mterm"
            }
            set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "eco_trim: the antenna report names $pin_name, which is not in the database"
            }
            set iterm [$inst findITerm $mterm]
            set partial_ratio [expr {$partial / $gate}]
            set layer ""
            set cumulative ""
            incr pins
            continue
        }
        if {$iterm eq ""} {
            continue
        }
        if {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
            set cumulative ""
        } elseif {[regexp {^\s+Cumulative area ratio:\s+([0-9.]+)} $line -> cumulative]} {
        } elseif {[regexp {^\s+Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]} {
            if {$cumulative ne "" && $required > 0 && $required <= $trim_antenna_limit} {
                set figure [expr {$cumulative + $partial_ratio}]
                if {$figure > $goal && (![dict exists $found $iterm]
                                        || $figure > [lindex [dict get $found $iterm] 0])} {
                    dict set found $iterm [list $figure $cumulative $partial_ratio $layer]
                }
            }
            set cumulative ""
        }
    }
    close $handle
    if {$pins == 0} {
        error "eco_trim: the antenna report $report_file names no macro input"
    }
    return [list $pins $found]
}
set trim_antenna_report $::env(REPORTS_DIR)/eco_trim_antennas_before.rpt
file delete -force $trim_antenna_report
check_antennas -verbose -report_file $trim_antenna_report
lassign [antenna_estimates $trim_antenna_report $trim_antenna_goal] trim_antenna_read trim_antenna_found
set trim_antenna_left 0
dict for {iterm record} $trim_antenna_found {
    lassign $record figure cumulative partial_ratio layer
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$iterm in $trim_slew_pins} {
        puts [format "eco_trim: antenna %s %.1f (%.1f routed on %s, %.1f inside), buffered for slew" \
            $name $figure $cumulative $layer $partial_ratio]
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        set pin {}
        foreach candidate [get_pins -quiet -of_objects [get_nets -quiet [[$iterm getNet] getName]]] {
            if {[sta::sta_to_db_pin $candidate] eq $iterm} {
                set pin $candidate
            }
        }
    }
    if {[llength $pin] != 1} {
        error "eco_trim: no timer pin for $name"
    }
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup < $trim_antenna_setup} {
        puts [format "eco_trim: antenna MISS %s %.1f (%.1f routed on %s, %.1f inside) left, setup slack %s ns" \
            $name $figure $cumulative $layer $partial_ratio $setup]
        incr trim_antenna_left
        continue
    }
    lappend trim_antenna_pins $iterm
    puts [format "eco_trim: antenna %s %.1f (%.1f routed on %s, %.1f inside), setup slack %s ns" \
        $name $figure $cumulative $layer $partial_ratio $setup]
}
puts "eco_trim: $trim_antenna_read macro inputs read in the antenna report, [llength $trim_antenna_pins]\
      over $trim_antenna_goal to buffer, $trim_antenna_left left"

puts "eco_trim: [llength $trim_hold_pins] hold endpoints, [llength $trim_slew_pins] macro inputs for slew,\
      [llength $trim_antenna_pins] for antennas and [llength $trim_pad_splits] pads to trim"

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
if {!$holds_inverted && [llength $trim_hold_pins] == 0 && [llength $trim_slew_pins] == 0
    && [llength $trim_antenna_pins] == 0 && [llength $trim_pad_splits] == 0} {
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

# Place a cell on the free sites nearest a point, within 100 um and 10 rows unless given a reach
# It goes straight onto free sites, so that no other cell moves. Where decap fills every site
# in reach, the decap on the nearest sites makes way.
proc place_near {inst x y {reach_um 100} {row_limit 10}} {
    global dbu trim_rows trim_row_height trim_decap_removed
    set width [[$inst getMaster] getWidth]
    set reach [expr {$reach_um * $dbu}]
    foreach decap_free {0 1} {
        set best {}
        dict for {row_y entry} $trim_rows {
            if {abs($row_y - $y) > $row_limit * $trim_row_height} {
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
        error "eco_trim: no free or decap sites within $reach_um um and $row_limit rows for [$inst getName]"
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
foreach record $trim_hold_pins {
    lassign $record iterm master_name
    put_ahead $iterm $master_name trim_hold_$index
    incr index
}

# Drive the macro pins from beside them
set index 0
foreach iterm $trim_slew_pins {
    put_ahead $iterm sg13g2_buf_4 trim_drive_$index
    incr index
}

# Drive the macro inputs near the antenna limit from beside them
set index 0
foreach iterm $trim_antenna_pins {
    put_ahead $iterm sg13g2_buf_4 trim_antenna_$index
    incr index
}

# Split the pads' far loads onto a buffer beside the nearest
set index 0
foreach record $trim_pad_splits {
    lassign $record net far anchor_x anchor_y
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set inst [odb::dbInst_create $block $master trim_pad_$index]
    set new_net [odb::dbNet_create $block trim_pad_${index}_net]
    place_near $inst $anchor_x $anchor_y
    foreach load $far {
        if {[$load getNet] eq $net} {
            $load disconnect
            $load connect $new_net
        }
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new_net
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr index
}

# Put a diode beside each block pin and block-driven gate that the tree, the repairs and the
# ECO left without one, clock pins included (flow/block_diodes.tcl)
source $::env(FLOW_DIR)/block_diodes.tcl
set index 0
set trim_diode_misses 0
set trim_diode_far 0
foreach target [block_diode_targets 1] {
    lassign $target kind iterm net x y
    set name block_diode_trim_$index
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set inst [block_diode_create $net $name]
    # Beside a pad whose core edge the macros or the output logic fill, the nearest free site
    # can lie beyond 100 um and ten rows. There a diode that the net already has within 250 um
    # stands; otherwise the diode goes on the nearest site within 250 um and 60 rows. Either
    # is reported.
    if {[catch {place_near $inst $x $y} message] == 0} {
        set message ""
    } else {
        set far_um ""
        foreach point [block_diode_points $net] {
            lassign $point dx dy
            set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
            if {$distance <= 250.0 && ($far_um eq "" || $distance < $far_um)} {
                set far_um $distance
            }
        }
        if {$far_um ne ""} {
            odb::dbInst_destroy $inst
            puts [format "eco_trim: FAR diode beside %s: none within 100 um and 10 rows, the net's diode at %.2f um stands" \
                $pin_name $far_um]
            incr trim_diode_far
            continue
        }
        if {[catch {place_near $inst $x $y 250 60} message] == 0} {
            puts "eco_trim: FAR diode beside $pin_name: none within 100 um and 10 rows, one placed within 250 um"
            incr trim_diode_far
            set message ""
        }
    }
    if {$message ne ""} {
        odb::dbInst_destroy $inst
        puts "eco_trim: MISS no diode beside $pin_name: $message"
        incr trim_diode_misses
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr index
}
puts "eco_trim: $index diodes added beside block pins and gates, $trim_diode_far pins with the nearest beyond 100 um, $trim_diode_misses without a site"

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
# Antenna repair, first to a margin below the limit
# The strict check of the GDS read core gates up to 0.9 above the router's check: on route 12's
# routed database a buffer input at 200.0 in the check read 200.5, and a register input at 199.7
# read 200.6. Up to three rounds repair to 5% below the limit (190), then up to three more to
# the limit itself.
# repair_antennas can return true without inserting a diode, so a round that adds none ends
# the loop instead of routing again.
proc trim_antenna_diodes {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::block_diode_master} {
            incr count
        }
    }
    return $count
}
set trim_antenna_margin 5
for {set round 0} {$round < 3} {incr round} {
    set diodes_before [trim_antenna_diodes]
    set found [repair_antennas -ratio_margin $trim_antenna_margin]
    set diodes_added [expr {[trim_antenna_diodes] - $diodes_before}]
    puts "eco_trim: antenna round [expr {$round + 1}] with a margin of $trim_antenna_margin%, $diodes_added diodes"
    if {!$found || $diodes_added == 0} {
        break
    }
    file delete -force $::env(REPORTS_DIR)/eco_trim_route_drc.rpt
    detailed_route {*}$route_args
}
puts "eco_trim: $round antenna rounds with a margin of $trim_antenna_margin%"
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    file delete -force $::env(REPORTS_DIR)/eco_trim_route_drc.rpt
    detailed_route {*}$route_args
}
if {[check_antennas]} {
    puts "eco_trim: antenna MISS the router's check still finds violations after the repair rounds"
}
# What the router's check, with the macros' own wire added, gives for the macro inputs now: a
# forecast of the strict check, which alone judges the GDS
set trim_antenna_report $::env(REPORTS_DIR)/eco_trim_antennas_after.rpt
file delete -force $trim_antenna_report
check_antennas -verbose -report_file $trim_antenna_report
lassign [antenna_estimates $trim_antenna_report $trim_antenna_goal] trim_antenna_read trim_antenna_found
set trim_antenna_over 0
dict for {iterm record} $trim_antenna_found {
    lassign $record figure cumulative partial_ratio layer
    puts [format "eco_trim: antenna after routing %s %.1f (%.1f routed on %s, %.1f inside)" \
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $figure $cumulative $layer $partial_ratio]
    if {$figure > $trim_antenna_limit} {
        incr trim_antenna_over
    }
}
puts "eco_trim: after routing, [dict size $trim_antenna_found] of $trim_antenna_read macro inputs over\
      $trim_antenna_goal and $trim_antenna_over over $trim_antenna_limit in the router's check with\
      the macros' own wire"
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
