# Scan chain description

# Run as: openroad -exit -no_init scripts/scan_chains.tcl
# with SCAN_ODB (a stitched database) and SCAN_REPORT (the description to write) in the environment.

# Stop on the first fault
proc scan_fail {message} {
    puts "scan_chains: FAIL $message"
    if {[info exists ::env(SCAN_REPORT)]} {
        file delete -force $::env(SCAN_REPORT)
    }
    exit 1
}

# Check the inputs
foreach variable {SCAN_ODB SCAN_REPORT} {
    if {![info exists ::env($variable)]} {
        scan_fail "$variable is not set"
    }
}
if {![file exists $::env(SCAN_ODB)]} {
    scan_fail "no database $::env(SCAN_ODB)"
}

# Find the core-side net of a pad
proc pad_net {block port pin} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        scan_fail "no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set pad [$iterm getInst]
        if {[string match "sg13g2_IOPad*" [[$pad getMaster] getName]]} {
            set net [[$pad findITerm $pin] getNet]
            if {$net eq "NULL"} {
                scan_fail "pad [$pad getName] has no $pin net"
            }
            return [list $net "[$pad getName]/$pin"]
        }
    }
    scan_fail "no pad on port $port"
}

# Find the driver of a net
proc driver {net} {
    set name [$net getName]
    if {![info exists ::drivers($name)]} {
        set ::drivers($name) NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set ::drivers($name) $iterm
                break
            }
        }
    }
    return $::drivers($name)
}

# Recognise a buffer or delay cell
proc is_buffer {master} {
    foreach pattern {sg13g2_buf_* sg13g2_dlygate* sg13g2_dlyb*} {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# Trace a pin back through buffers
proc source_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    while {$net ne "NULL"} {
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            return $net
        }
        set cell [$iterm getInst]
        if {![is_buffer [[$cell getMaster] getName]]} {
            return $net
        }
        set net [[$cell findITerm A] getNet]
    }
    return NULL
}

# Trace a clock to its root
proc clock_root {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        scan_fail "clock pin $pin of [$inst getName] is open"
    }
    set leaf [$net getName]
    if {[info exists ::clock_roots($leaf)]} {
        return $::clock_roots($leaf)
    }
    while {1} {
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            scan_fail "clock net [$net getName] of [$inst getName] has no driver"
        }
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[string match "sg13g2_IOPad*" $master] || [string match "sg13g2_mux2*" $master]} {
            set ::clock_roots($leaf) [$cell getName]
            return [$cell getName]
        } elseif {[string match "sg13g2_*lgcp*" $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[is_buffer $master] || [string match "sg13g2_clkbuf*" $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            scan_fail "clock of [$inst getName] passes $master [$cell getName]"
        }
    }
}

# Find the scan pins a net reaches
proc scan_loads {net} {
    set pins {}
    set nets [list $net]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match "sg13g2_sdf*" $master] && $pin eq "SCD"} {
                lappend pins $iterm
            } elseif {[string match "sg13g2_dllrq*" $master] && $pin eq "D"} {
                lappend pins $iterm
            } elseif {[is_buffer $master] && $pin eq "A"} {
                set output [[$cell findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                    lappend queue $output
                }
            }
        }
    }
    return [list $pins $nets]
}

# Collect the input cone of an output pad
proc output_cone {net depth} {
    set pins {}
    set iterm [driver $net]
    if {$iterm eq "NULL" || $depth == 0} {
        return $pins
    }
    set cell [$iterm getInst]
    set master [$cell getMaster]
    if {[string match "sg13g2_IOPad*" [$master getName]] || [$master isSequential]} {
        return $pins
    }
    # Step through buffers and the output lag without counting them
    set next [expr {[is_buffer [$master getName]] ? $depth : $depth - 1}]
    foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pins $input
            lappend pins {*}[output_cone [$input getNet] $next]
        }
    }
    return $pins
}

# Read the database
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set chains 8

# Count the scan cells
set scan_flops 0
set lockup_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_sdf*" $master]} {
        incr scan_flops
    } elseif {[string match "sg13g2_dllrq*" $master]} {
        incr lockup_cells
    }
}
puts "scan_chains: $scan_flops scan flops and $lockup_cells lockup latches in [$block getName]"
if {$scan_flops == 0} {
    scan_fail "no scan flop in $::env(SCAN_ODB)"
}
lassign [pad_net $block scan_en p2c] scan_enable

# Trace each chain from its scan input
set visited [dict create]
set lines {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [pad_net $block "adc_main_data\[$chain\]" p2c] net scan_in_pin
    lassign [pad_net $block "out_data\[$chain\]" c2p] output_net
    set cone [output_cone $output_net 6]
    set length 0
    set lockups {}
    set entries {}
    set last_tree ""
    set last_name "the scan input"
    set scan_out_pin ""
    while {1} {
        lassign [scan_loads $net] pins nets
        if {[llength $pins] > 1} {
            scan_fail "chain $chain forks after $last_name into [llength $pins] scan pins"
        }

        # Find the scan output
        if {[llength $pins] == 0} {
            foreach iterm $cone {
                if {[$iterm getNet] in $nets} {
                    set scan_out_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
            }
            if {$scan_out_pin eq ""} {
                scan_fail "chain $chain is broken after $last_name (position $length)"
            }
            break
        }

        set inst [[lindex $pins 0] getInst]
        set name [$inst getName]
        if {[dict exists $visited $name]} {
            scan_fail "chain $chain loops back to $name after position $length"
        }
        dict set visited $name $chain

        # Check a lockup latch against the tree that launches into it
        if {[string match "sg13g2_dllrq*" [[$inst getMaster] getName]]} {
            set tree [clock_root $inst GATE_N]
            if {$tree ne $last_tree} {
                scan_fail "lockup $name of chain $chain opens on $tree, not on $last_tree"
            }
            set reset [driver [[$inst findITerm RESET_B] getNet]]
            if {$reset eq "NULL" || [[[$reset getInst] getMaster] getName] ne "sg13g2_tiehi"} {
                scan_fail "lockup $name of chain $chain has no tied-high reset"
            }
            lappend lockups $length
            lappend entries [list - lockup $tree $name]
            set last_tree ""
        } else {
            set tree [clock_root $inst CLK]
            if {$last_tree ne "" && $tree ne $last_tree} {
                scan_fail "chain $chain moves from $last_tree to $tree at $name without a lockup latch"
            }
            if {[source_net $inst SCE] ne $scan_enable} {
                scan_fail "scan enable of $name does not come from the scan_en pad"
            }
            incr length
            lappend entries [list $length flop $tree $name]
            set last_tree $tree
        }
        set last_name $name

        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            scan_fail "chain $chain is broken at the open output of $name"
        }
    }
    if {[string match "*/stage1*" $last_name]} {
        scan_fail "chain $chain ends on the synchroniser first stage $last_name"
    }

    set lockup_text [expr {[llength $lockups] > 0 ? "after [join $lockups {, }]" : "none"}]
    puts "scan_chains: chain $chain from adc_main_data\[$chain\] to out_data\[$chain\] through $scan_out_pin, $length flops, lockups $lockup_text"
    lappend lines "chain $chain scan_in adc_main_data\[$chain\] $scan_in_pin scan_out out_data\[$chain\] $scan_out_pin length $length lockups $lockup_text"
    foreach entry $entries {
        lappend lines "$chain [join $entry { }]"
    }
    lappend lengths $length
}

# Check coverage and balance
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set stitched [tcl::mathop::+ {*}$lengths]
set chained_lockups [expr {[dict size $visited] - $stitched}]
puts "scan_chains: $stitched of $scan_flops scan flops and $chained_lockups of $lockup_cells lockup latches on chains, lengths $shortest to $longest"
if {$stitched != $scan_flops} {
    scan_fail "[expr {$scan_flops - $stitched}] scan flops on no chain"
}
if {$chained_lockups != $lockup_cells} {
    scan_fail "[expr {$lockup_cells - $chained_lockups}] lockup latches on no chain"
}
if {$longest - $shortest > 1} {
    scan_fail "chain lengths differ by [expr {$longest - $shortest}]"
}

# Write the description
set handle [open $::env(SCAN_REPORT) w]
puts $handle "# Scan chains of [$block getName]"
puts $handle "# chain position kind clock instance"
foreach line $lines {
    puts $handle $line
}
close $handle
puts "scan_chains: PASS, description in $::env(SCAN_REPORT)"
