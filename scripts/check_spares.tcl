# Spare cell check and list

# Run as: openroad -exit -no_init scripts/check_spares.tcl
# with SPARES_ODB (a database after flow/spares.tcl) and SPARES_LIST (the list to write) in the
# environment.

# Count a fault and go on
set failures 0
proc fail {message} {
    incr ::failures
    puts "check_spares: FAIL $message"
}

# Stop on a fault that leaves nothing to check
proc stop {message} {
    fail $message
    if {[info exists ::env(SPARES_LIST)] && $::env(SPARES_LIST) ne ""} {
        file delete -force $::env(SPARES_LIST)
    }
    exit 1
}

# Check the inputs
foreach variable {SPARES_ODB SPARES_LIST} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        stop "$variable is not set"
    }
}
file delete -force $::env(SPARES_LIST)
if {![file isfile $::env(SPARES_ODB)]} {
    stop "no database $::env(SPARES_ODB)"
}

# Read the cluster sites, gate table, version and TAP path from the flow script
# Only the top-level commands that build these are evaluated, in a safe interpreter, since the
# rest of the script edits the database.
set spares_script [file join [file dirname [file dirname [file normalize [info script]]]] flow spares.tcl]
if {![file isfile $spares_script]} {
    stop "no flow script $spares_script"
}
set definitions [interp create -safe]
set handle [open $spares_script]
set command ""
foreach line [split [read $handle] \n] {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
        continue
    }
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    set command [string trim $command]
    if {[regexp {^set (spare_sites|spare_gates|version|tap) } $command]
        || ([string match "foreach *" $command] && [string match "*lappend spare_sites *" $command])} {
        if {[catch {$definitions eval $command} message]} {
            stop "could not evaluate a definition of $spares_script: $message"
        }
    }
    set command ""
}
close $handle
foreach name {spare_sites spare_gates version tap} {
    if {![$definitions eval [list info exists $name]]} {
        stop "$spares_script defines no $name"
    }
    set $name [$definitions eval [list set $name]]
}
interp delete $definitions
set clusters [llength $spare_sites]
if {$clusters == 0 || [llength $spare_gates] == 0 || [llength $spare_gates] % 5 != 0} {
    stop "unexpected spare_sites or spare_gates in $spares_script"
}

# Tie cells per cluster
# The cluster loop of flow/spares.tcl fixes these in its code rather than in a table.
set tielo_count 5
set tiehi_count 1
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set version_bits {28 29 30 31}

puts "check_spares: expecting $clusters clusters and IDCODE version [format 0x%X $version] from $spares_script"

read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find the driver of a net
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Name the driver of a net that is not a tie cell, or return nothing
proc tie_fault {net} {
    set source [driver $net]
    if {$source eq "NULL"} {
        return "has no driver"
    }
    set master [[[$source getInst] getMaster] getName]
    if {$master ni $::tie_masters} {
        return "is driven by [[$source getInst] getName] ($master), not a tie cell"
    }
    return ""
}

# Check that a cell exists with its master and is placed
proc expect_cell {owner name master_name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "$owner is missing $name ($master_name)"
        return NULL
    }
    set found [[$inst getMaster] getName]
    if {$found ne $master_name} {
        fail "$name is a $found, not a $master_name"
    }
    if {![$inst isPlaced]} {
        fail "$name is unplaced"
    }
    return $inst
}

# Check that a cell keeps its dont_touch
proc expect_kept {inst} {
    if {![$inst isDoNotTouch]} {
        fail "[$inst getName] lost its dont_touch"
    }
}

# Check that a tie cell drives a net that keeps its dont_touch
# The net is found from the cell's output, not by name: the final stage renames a net that
# shares its name with a cell (spare_0_tielo_0 becomes spare_0_tielo_0_net).
proc expect_tie_net {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "missing tie cell $name"
        return
    }
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} {
        fail "tie cell $name drives no net"
        return
    }
    if {![$net isDoNotTouch]} {
        fail "tie net [$net getName] of $name lost its dont_touch"
    }
}

# Check that every input of a cell is connected, optionally to a tie net
proc expect_inputs {inst tied} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "$pin is floating"
            continue
        }
        if {[driver $net] eq "NULL"} {
            fail "$pin is on net [$net getName], which has no driver"
            continue
        }
        if {$tied} {
            set fault [tie_fault $net]
            if {$fault ne ""} {
                fail "$pin is on net [$net getName], which $fault"
            }
        }
    }
}

# Check the clusters
set listed {}
set spare_cells 0
set spare_area 0.0
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set cells {}
    for {set k 0} {$k < $tielo_count} {incr k} {
        lappend cells spare_${cluster}_tielo_$k sg13g2_tielo tie
        expect_tie_net spare_${cluster}_tielo_$k
    }
    for {set k 0} {$k < $tiehi_count} {incr k} {
        lappend cells spare_${cluster}_tiehi_$k sg13g2_tiehi tie
    }
    foreach {kind master_name count pins ties_used} $spare_gates {
        for {set n 0} {$n < $count} {incr n} {
            lappend cells spare_${cluster}_${kind}_$n $master_name $kind
        }
    }
    foreach {name master_name kind} $cells {
        dict set expected $name 1
        set inst [expect_cell "cluster $cluster" $name $master_name]
        if {$inst eq "NULL"} {
            continue
        }
        lappend listed $inst
        incr spare_cells
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
        if {$kind eq "tie"} {
            expect_kept $inst
            continue
        }
        expect_inputs $inst 1

        # Spare flops must stay in reset with the clock low, and are not kept
        if {$kind eq "flop"} {
            foreach pin {RESET_B CLK} {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL" && [driver $net] ne "NULL"
                    && [[[[driver $net] getInst] getMaster] getName] ne "sg13g2_tielo"} {
                    fail "$name/$pin is not tied low"
                }
            }
        } else {
            expect_kept $inst
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match "spare_*" [$inst getName]] && ![dict exists $expected [$inst getName]]} {
        fail "unexpected spare cell [$inst getName] ([[$inst getMaster] getName])"
    }
}
puts "check_spares: checked $spare_cells cells in $clusters clusters"

# Check the version decode
foreach {name master_name} {idcode_version_decode_nor sg13g2_nor3_1 idcode_version_decode_and sg13g2_and3_1} {
    set inst [expect_cell "the version decode" $name $master_name]
    if {$inst ne "NULL"} {
        expect_inputs $inst 0
    }
}

# Follow a net through buffers to the D pin of a flop whose name starts with prefix
# Hold repair may put buffers or delay cells between the version mux and its flop.
proc reaches_flop {net prefix depth} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[[$iterm getMTerm] getName] eq "D" && [string equal -length [string length $prefix] $prefix $name]} {
            return 1
        }
        if {$depth > 0 && [$iterm isInputSignal]
            && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                    && [reaches_flop [$output getNet] $prefix [expr {$depth - 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Check the version ties and muxes, and read the version from them
set version_read 0
set version_known 1
foreach bit $version_bits {
    foreach {name master_name} [list idcode_version_tiehi_$bit sg13g2_tiehi idcode_version_tielo_$bit sg13g2_tielo] {
        set inst [expect_cell "version bit $bit" $name $master_name]
        if {$inst ne "NULL"} {
            lappend listed $inst
            expect_kept $inst
        }
        expect_tie_net $name
    }
    set mux [expect_cell "version bit $bit" idcode_version_mux_$bit sg13g2_mux2_1]
    if {$mux eq "NULL"} {
        set version_known 0
        continue
    }
    lappend listed $mux
    expect_kept $mux
    expect_inputs $mux 0
    set select [[$mux findITerm S] getNet]
    if {$select ne "NULL" && [$select getName] ne "idcode_version_select"} {
        fail "idcode_version_mux_$bit/S is on [$select getName], not idcode_version_select"
    }

    # Take the bit from the tie cell on A1
    set tie [[$mux findITerm A1] getNet]
    if {$tie eq "NULL" || [tie_fault $tie] ne ""} {
        fail "idcode_version_mux_$bit/A1 is not on a tie net"
        set version_known 0
    } else {
        if {![$tie isDoNotTouch]} {
            fail "idcode_version_mux_$bit/A1 net [$tie getName] has no dont_touch"
        }
        if {[[[[driver $tie] getInst] getMaster] getName] eq "sg13g2_tiehi"} {
            set version_read [expr {$version_read | (1 << ($bit - 28))}]
        }
    }

    # Follow the output to the IDCODE shift flop
    set capture [[$mux findITerm X] getNet]
    set prefix "$tap/idcode_shift\\\[$bit\\\]"
    if {$capture eq "NULL" || ![reaches_flop $capture $prefix 4]} {
        fail "idcode_version_mux_$bit/X does not reach the D pin of $prefix"
    }
}
if {$version_known} {
    puts "check_spares: IDCODE version [format 0x%X $version_read] read from the version ties"
    if {$version_read != $version} {
        fail "IDCODE version [format 0x%X $version_read] read from the version ties, [format 0x%X $version] expected"
    }
} else {
    fail "IDCODE version could not be read from the version ties"
}

if {$failures > 0} {
    stop "$failures [expr {$failures == 1 ? "fault" : "faults"}] in $::env(SPARES_ODB)"
}

# Write the list
file mkdir [file dirname $::env(SPARES_LIST)]
set handle [open $::env(SPARES_LIST) w]
puts $handle "# instance master x_um y_um orientation"
foreach inst $listed {
    set box [$inst getBBox]
    puts $handle [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [$inst getOrient]]
}
close $handle
puts "check_spares: [llength $listed] cells listed in $::env(SPARES_LIST)"
puts [format "check_spares: PASS %d clusters, %d spare cells, %.0f um2, version 0x%X" \
    $clusters $spare_cells $spare_area $version_read]
