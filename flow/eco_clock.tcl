# Core clock balance on extracted wires

# Sourced by the ECO (unless ECO_CLOCK_BALANCE is 0) after its last repair, on the extracted
# parasitics of the nets that the repair left alone, so that the nets changed here are routed
# again with the repair's. The ECO's second pass balances again on the first pass's own
# extraction and repairs setup and hold around the moved clock.
#
# The tree stage balances each tap and clock gate to its latest tap on placement estimates.
# Route 7's routed database, read on its extracted wires at the slow corner against that
# estimate (runs/clock-3.rst): the trunk and the top of the tree came out 0.19 to 0.27 ns
# earlier than estimated, while the branches whose wires go round lane 2's memory came out as
# estimated or later (the wire from the southeast quadrant's node to its two-region node: 0.277
# ns estimated, 0.484 ns extracted). The latest sinks (lane 2 behind tap 6,0 and 6,1) then
# stood at 3.592 ns and the earliest at 2.949 ns. Here each balance point's latest sink is
# read on the extracted wires: a point over the target loses delay buffers from its balance
# chain, a point well under it gains some, and a late sink with no balance delay above it has
# its leaf buffer fed one tree level higher. The TCK groups, balanced by the tree stage in the
# same way, only lose delay buffers: on release 1.1's routed database before the ECO their
# registers stood at 3.406 to 3.588 ns.

# Target for the latest core clock sink at the slow corner (ns); the limit is 3.5 ns
# The target is the latest that every point can reach by taking out its own balance delay
# (eco_clock_floor), or 3.40 ns if that is later. Route 8's tree ended near the 3.40 ns
# ceiling, so a fixed target only took delay out. Clock tree attempt 3 ends near 3.0 ns on
# global-route parasitics (runs/clock-4.rst), and a fixed 3.40 ns would have padded every early
# branch up to it, adding buffers, clock power and hold risk.
set ::eco_clock_ceiling 3.40
set ::eco_clock_target $::eco_clock_ceiling
# Lead of the macro taps over the target (ns)
# A macro's clock leads its registers so that the read path, which binds (release 1.1's route 9:
# -0.160 ns on a history bank's read data before the ECO), gains time. The skew limit of 0.6 ns
# counts the macros' clock pins too: signoff-10 kept every macro at its routed arrival and
# lifted the registers to 3.40 ns, leaving the main delay memory at 2.520 ns against registers
# at 3.462 ns (0.942 ns). A macro tap earlier than the target less this lead gains delay up to
# it, which leaves 0.40 ns of lead and room for the registers' band and spread under 0.6 ns.
# The count of buffers is rounded to the nearest: signoff-11 rounded it down and left the lane
# memories at 2.807 ns and the history banks at 2.861 ns against registers up to 3.487 ns.
set ::eco_clock_macro_lead 0.40
# A point whose latest sink is earlier than the target by more than this gains delay
# Within a point the sinks spread by up to 0.27 ns on route 9's routed database (a gate root's
# 368 registers at 2.685 to 2.952 ns), which comes on top of this band in the skew.
set ::eco_clock_band 0.20
# Delay of one balance buffer on its short chain wire at the slow corner (route 7: 0.104 to
# 0.139 ns a sg13g2_buf_2), used where a chain gives no measure of its own
set ::eco_clock_stage 0.11
set ::eco_clock_master sg13g2_buf_2
set ::eco_clock_corner slow

# Latest core clock insertion at a pin at the target corner (ns), or -1e9 when none reaches it
# The insertion counts from the edge that launched it, as in the tree stage and the project's
# insertion check.
proc eco_clock_arrival {pin {target_clock clk_core}} {
    set latest -1e9
    foreach vertex [$pin vertices] {
        set iterator [$vertex path_iterator rise max]
        while {[$iterator has_next]} {
            set path [$iterator next]
            set tag [$path tag]
            if {![regexp {^\d+ (\S+) [\^v]max (\S+) ([\^v]) \(clock} $tag -> point clock edge]} {
                continue
            }
            if {$clock ne $target_clock || ![string match "$::eco_clock_corner*" $point]} {
                continue
            }
            lassign [sta::Clock_waveform [get_clocks $clock]] rise_time fall_time
            set edge_time [expr {$edge eq "^" ? $rise_time : $fall_time}]
            set latest [expr {max($latest, ([$path arrival] - $edge_time) * 1e9)}]
        }
        $iterator finish
    }
    return $latest
}

# The timer's pin of a database pin
# By name first. In release 1.1's first build the name lookup missed one register's clock pin
# after the ECO's repairs (get_pins and get_cells both returned nothing for lane 0's
# scaled_chain[21], whose cell and place were unchanged, while a wildcard search and its net's
# pins still listed it), so a miss is looked up among the pins of the pin's net, matched by
# database object; a pin found by neither stops the ECO.
proc eco_clock_pin {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] == 1} {
        return $pin
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        foreach candidate [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
            if {[sta::sta_to_db_pin $candidate] eq $iterm} {
                incr ::eco_clock_pins_by_net
                return $candidate
            }
        }
    }
    error "eco_clock: the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set ::eco_clock_pins_by_net 0

proc eco_clock_is_delay {inst} {
    return [regexp {_delay_\d+$} [$inst getName]]
}

# Register and macro clock pins below an instance's output, through buffers and clock gates
proc eco_clock_sinks_below {inst} {
    set sinks {}
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isPad]} {
                continue
            }
            set pin [eco_clock_pin $iterm]
            set gate [string match *lgcp* [$master getName]]
            if {!$gate && ([get_property $pin is_register_clock] || ([$master isBlock] && [get_property $pin is_clock]))} {
                lappend sinks $pin
                continue
            }
            if {[$master isBlock]} {
                continue
            }
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $sinks
}

# The balance delays straight ahead of an input pin, nearest first
proc eco_clock_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![eco_clock_is_delay [$driver getInst]] || [llength [$net getITerms]] != 2} {
            break
        }
        set inst [$driver getInst]
        lappend chain $inst
        set net "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set net [$input getNet]
            }
        }
    }
    return $chain
}

# Take a balance buffer out of its chain: its loads move to its input net
# The resizer's remove_buffers stops with GRT-0703 inside the ECO's incremental global route,
# and a net destroyed here leaves the parasitics estimator inconsistent for the resizer's next
# command (EST-0104, both on route 7's routed database). So the loads move here and the
# bypassed buffer, with no load left, is deleted with its net after the last repair
# (eco_clock_drop).
set ::eco_clock_bypassed {}
proc eco_clock_remove {inst} {
    set input_net "NULL"
    set output_net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output_net [$iterm getNet]
        }
    }
    if {$input_net eq "NULL" || $output_net eq "NULL"} {
        error "eco_clock: [$inst getName] has no input or output net"
    }
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    lappend ::eco_clock_bypassed [$inst getName]
}

# Put one balance buffer straight ahead of an input pin, where the pin stands
# Made in the database directly, as the bypass is: a resizer command after a direct edit stops
# with EST-0104. Legalization moves it to a free site.
proc eco_clock_add {input} {
    global block
    set master [[ord::get_db] findMaster $::eco_clock_master]
    if {$master eq "NULL"} {
        error "eco_clock: no master $::eco_clock_master"
    }
    set suffix 0
    while {[$block findInst eco_clock_delay_$suffix] ne "NULL"} {
        incr suffix
    }
    set name eco_clock_delay_$suffix
    set inst [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    set old_net [$input getNet]
    lassign [$input getAvgXY] ok x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $input disconnect
    [$inst findITerm A] connect $old_net
    [$inst findITerm X] connect $new_net
    $input connect $new_net
}

# Delete the bypassed balance buffers and their nets
proc eco_clock_drop {} {
    global block
    set dropped 0
    foreach name $::eco_clock_bypassed {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_clock: bypassed buffer $name is missing"
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                if {[$iterm isOutputSignal]} {
                    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
                        error "eco_clock: bypassed buffer $name still drives [$net getName]"
                    }
                    lappend nets $net
                }
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            odb::dbNet_destroy $net
        }
        incr dropped
    }
    puts "eco_clock: $dropped bypassed balance buffers deleted"
}

# The balance points: the input of each tap's last buffer and each clock gate's clock pin
# The macro taps gain delay only up to their lead below the target (eco_clock_macro_lead). The
# output leaf's feed is a point too (kind output): the leaf clocks the output registers and the
# forwarded clock's mux together, so delay ahead of it moves both and keeps their relation.
# Signoff-11 left it at its tree-stage delay while the taps rose, and the output registers then
# stood at 2.738 ns, the earliest core sinks, 0.75 ns before the latest. The ADC
# clock mux's test input is a point too (kind adc): the tree stage balances the ADC registers'
# test arrivals to its taps' target through it, so the ECO moves it with the taps. Signoff-10
# left it alone while the taps rose by about 0.35 ns, and the ADC capture registers then stood
# 0.521 ns before the mean of the port registers in capture mode (limit 0.5 ns).
proc eco_clock_points {} {
    global block
    set points {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set kind ""
        if {[string match *lgcp* $master]} {
            set kind gate
            set input [$inst findITerm CLK]
        } elseif {[regexp {^clock_(tap|macro|gate)_\d+_\d+_\d+$} $name -> what]} {
            set last 1
            set output [$inst findITerm X]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal] && [regexp {^clock_(tap|macro|gate)_\d+_\d+_\d+$} [[$load getInst] getName]]} {
                    set last 0
                }
            }
            if {!$last} {
                continue
            }
            set kind [expr {$what eq "macro" ? "macro" : "tap"}]
            set input [$inst findITerm A]
        } else {
            continue
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        lappend points [list $kind $inst $input]
    }

    # The ADC clock mux: the cell that the ADC clock pad's net and the core tree both reach
    # Its input from the core tree is the point. The flow's constraints leave test_mode free
    # once the tree is built, so the core clock's arrivals at the ADC registers through this
    # input are timed.
    set adc_pad [$block findInst u_pad_adc_clk]
    if {$adc_pad eq "NULL" || [$adc_pad findITerm p2c] eq "NULL" || [[$adc_pad findITerm p2c] getNet] eq "NULL"} {
        error "eco_clock: the ADC clock pad u_pad_adc_clk drives no net"
    }
    set adc_net [[$adc_pad findITerm p2c] getNet]
    set adc_points 0
    foreach load [$adc_net getITerms] {
        set mux [$load getInst]
        if {![$load isInputSignal] || ![string match *mux2* [[$mux getMaster] getName]]} {
            continue
        }
        foreach other [$mux getITerms] {
            set pin_name [[$other getMTerm] getName]
            if {[$other isInputSignal] && $pin_name ne "S" && $other ne $load && [$other getNet] ne "NULL"} {
                lappend points [list adc $mux $other]
                incr adc_points
            }
        }
    }
    if {$adc_points != 1} {
        error "eco_clock: $adc_points ADC clock mux test inputs found, one expected"
    }

    # The output leaf's feed: the buffer that drives the output leaves, whose input is the point
    set leaf [$block findInst clock_output_leaf_0]
    if {$leaf eq "NULL" || [$leaf findITerm A] eq "NULL" || [[$leaf findITerm A] getNet] eq "NULL"} {
        error "eco_clock: the output leaf clock_output_leaf_0 is missing or unconnected"
    }
    set feed [[[$leaf findITerm A] getNet] getFirstOutput]
    if {$feed eq "NULL" || [[$feed getInst] findITerm A] eq "NULL" || ![string match clock_output_* [[$feed getInst] getName]]} {
        error "eco_clock: the output leaves have no clock_output feed buffer"
    }
    lappend points [list output [$feed getInst] [[$feed getInst] findITerm A]]

    # The TCK groups: the last balance buffer ahead of each group of TAP and boundary registers
    # Its input is the point, so that the buffer itself can go too.
    foreach inst [$block getInsts] {
        if {![regexp {^tck_leaf_\d+_delay_\d+$} [$inst getName]]} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set last 1
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [eco_clock_is_delay [$load getInst]]} {
                set last 0
            }
        }
        if {$last} {
            lappend points [list tck $inst [$inst findITerm A]]
        }
    }
    return $points
}

# One pass over the points, taps before clock gates; a clock gate below a tap changed in this
# pass waits for the next pass
proc eco_clock_pass {pass} {
    global block
    # Search the whole design, since a pin's paths are filled only by a full search
    worst_slack -max
    set removed 0
    set added 0
    set changed_sinks [dict create]
    set latest_all -1e9
    set earliest_all 1e9
    foreach kind {tap adc output macro gate tck} {
        set clock [expr {$kind eq "tck" ? "clk_tck" : "clk_core"}]
        foreach point [eco_clock_points] {
            lassign $point point_kind inst input
            if {$point_kind ne $kind} {
                continue
            }
            set sinks [eco_clock_sinks_below $inst]
            set arrivals {}
            set waits 0
            foreach pin $sinks {
                if {[dict exists $changed_sinks [get_full_name $pin]]} {
                    set waits 1
                }
                set arrival [eco_clock_arrival $pin $clock]
                if {$arrival > -1e8} {
                    lappend arrivals $arrival
                }
            }
            if {[llength $arrivals] == 0 || $waits} {
                continue
            }
            set latest [tcl::mathfunc::max {*}$arrivals]
            set earliest [tcl::mathfunc::min {*}$arrivals]
            set chain [eco_clock_chain $input]
            if {$kind eq "tck"} {
                set chain [linsert $chain 0 $inst]
            }
            set stage $::eco_clock_stage
            if {[llength $chain] > 0} {
                set first [lindex $chain end]
                foreach iterm [$first getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        set chain_start [eco_clock_arrival [eco_clock_pin $iterm] $clock]
                    }
                }
                set chain_end [eco_clock_arrival [eco_clock_pin $input] $clock]
                if {$kind eq "tck"} {
                    set chain_end [eco_clock_arrival [eco_clock_pin [$inst findITerm X]] $clock]
                }
                if {$chain_start > -1e8 && $chain_end > $chain_start} {
                    set stage [expr {($chain_end - $chain_start) / [llength $chain]}]
                }
            }
            set count 0
            if {$latest > $::eco_clock_target} {
                set count [expr {-min([llength $chain], int(ceil(($latest - $::eco_clock_target) / $stage)))}]
            } elseif {$kind eq "macro"} {
                set count [expr {max(0, int(round(($::eco_clock_target - $::eco_clock_macro_lead - $latest) / $stage)))}]
            } elseif {$latest < $::eco_clock_target - $::eco_clock_band && $kind ne "tck"} {
                set count [expr {int(floor(($::eco_clock_target - $latest) / $stage))}]
            }
            if {$count == 0} {
                continue
            }
            if {$count < 0} {
                foreach delay [lrange $chain 0 [expr {-$count - 1}]] {
                    eco_clock_remove $delay
                }
                incr removed [expr {-$count}]
            } else {
                for {set index 0} {$index < $count} {incr index} {
                    eco_clock_add $input
                }
                incr added $count
            }
            foreach pin $sinks {
                dict set changed_sinks [get_full_name $pin] 1
            }
            puts [format "eco_clock: pass %d, %s %s latest %.3f earliest %.3f ns, %+d delay buffers (stage %.3f ns)" \
                $pass $kind [$inst getName] $latest $earliest $count $stage]
        }
    }
    return [list $removed $added]
}

# Feed a late sink's leaf buffer one tree level higher
# A sink over the target with no balance delay above it to take away sits behind a leaf whose
# wire runs long (route 7: a frac_programmed register behind a 361 fF leaf net along lane 2's
# memory, 0.456 ns for the net and its leaf buffer). Its buffer's input moves to the net that
# feeds the buffer's driver, which takes that driver's delay and its long net off the path.
proc eco_clock_lift {} {
    global block
    set lifted 0
    set lifted_leaves [dict create]
    worst_slack -max
    foreach point [eco_clock_points] {
        lassign $point kind inst input
        if {$kind ne "gate" && $kind ne "tap"} {
            continue
        }
        foreach pin [eco_clock_sinks_below $inst] {
            if {[eco_clock_arrival $pin] <= $::eco_clock_target + 0.02} {
                continue
            }
            # The sink's leaf buffer, its driver and the driver's input net
            set iterm [sta::sta_to_db_pin $pin]
            set leaf [[[$iterm getNet] getFirstOutput] getInst]
            set leaf_input [$leaf findITerm A]
            if {$leaf_input eq "NULL" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
                continue
            }
            set driver [[[$leaf_input getNet] getFirstOutput] getInst]
            set driver_input [$driver findITerm A]
            if {$driver_input eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]
                || [eco_clock_is_delay $driver] || [dict exists $lifted_leaves [$leaf getName]]} {
                continue
            }
            set upper [$driver_input getNet]
            if {[llength [$upper getITerms]] > 8} {
                continue
            }
            puts [format "eco_clock: sink %s at %.3f ns, leaf %s fed from %s's input net %s" \
                [get_full_name $pin] [eco_clock_arrival $pin] [$leaf getName] [$driver getName] [$upper getName]]
            $leaf_input disconnect
            $leaf_input connect $upper
            dict set lifted_leaves [$leaf getName] 1
            incr lifted
            break
        }
    }
    return $lifted
}

# The latest that the core clock's register sinks can be brought to by taking balance delay out
# For each tap and gate point: its latest sink less the balance delay straight ahead of it. The
# largest of these is the earliest common target that no point misses for want of delay to take
# out. Route 9's routed database (attempt 3's tree) read 2.436 to 3.301 ns at the slow corner,
# its latest sinks behind 0.511 ns of balance delay: balancing to the latest sink as it stood
# would have padded every early branch up to 3.3 ns.
proc eco_clock_floor {} {
    worst_slack -max
    set latest_all -1e9
    set floor -1e9
    foreach point [eco_clock_points] {
        lassign $point kind inst input
        if {$kind ne "tap" && $kind ne "gate"} {
            continue
        }
        set latest -1e9
        foreach pin [eco_clock_sinks_below $inst] {
            set arrival [eco_clock_arrival $pin clk_core]
            if {$arrival > $latest} {
                set latest $arrival
            }
        }
        if {$latest < -1e8} {
            continue
        }
        set removable 0.0
        set chain [eco_clock_chain $input]
        if {[llength $chain] > 0} {
            set first [lindex $chain end]
            set chain_start -1e9
            foreach iterm [$first getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set chain_start [eco_clock_arrival [eco_clock_pin $iterm] clk_core]
                }
            }
            set chain_end [eco_clock_arrival [eco_clock_pin $input] clk_core]
            if {$chain_start > -1e8 && $chain_end > $chain_start} {
                set removable [expr {$chain_end - $chain_start}]
            }
        }
        set latest_all [expr {max($latest_all, $latest)}]
        set floor [expr {max($floor, $latest - $removable)}]
    }
    return [list $latest_all $floor]
}

proc eco_clock_balance {} {
    lassign [eco_clock_floor] latest floor
    if {$latest < -1e8 || $floor < -1e8} {
        error "eco_clock: no core clock sink reached below the balance points"
    }
    set ::eco_clock_target [expr {min($::eco_clock_ceiling, $floor)}]
    puts [format "eco_clock: latest register sink %.3f ns, %.3f ns with the balance delay ahead of each point out, target %.3f ns" \
        $latest $floor $::eco_clock_target]
    for {set pass 1} {$pass <= 3} {incr pass} {
        lassign [eco_clock_pass $pass] removed added
        puts "eco_clock: pass $pass, $removed balance delays removed, $added added"
        if {$removed == 0 && $added == 0} {
            break
        }
    }
    set lifted [eco_clock_lift]
    puts "eco_clock: $lifted leaf buffers fed one level higher"
    puts "eco_clock: $::eco_clock_pins_by_net pins found through their nets, not by name"
}
