# Scan chain stitching

# Find the core-side net of a pad
proc scan_pad_net {block port pin} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set pad [$iterm getInst]
        if {[string match "sg13g2_IOPad*" [[$pad getMaster] getName]]} {
            set net [[$pad findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "scan_stitch: pad [$pad getName] has no $pin net"
            }
            return $net
        }
    }
    error "scan_stitch: no pad on port $port"
}

# Find the driver of a net
proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Trace a clock to its root
proc scan_clock_root {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [info exists ::scan_clock_roots([$net getName])]} {
        return $::scan_clock_roots([$net getName])
    }
    set leaf $net
    set inverted 0
    while {$net ne "NULL"} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            error "scan_stitch: clock net [$net getName] of [$inst getName] has no driver"
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match "sg13g2_IOPad*" $master] || [string match "sg13g2_mux2*" $master]} {
            set ::scan_clock_roots([$leaf getName]) [list [$cell getName] $inverted]
            return $::scan_clock_roots([$leaf getName])
        } elseif {[string match "sg13g2_*lgcp*" $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[string match "sg13g2_buf*" $master] || [string match "sg13g2_clkbuf*" $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match "sg13g2_inv*" $master]} {
            set inverted [expr {!$inverted}]
            set net [[$cell findITerm A] getNet]
        } else {
            error "scan_stitch: clock of [$inst getName] passes $master [$cell getName]"
        }
    }
    error "scan_stitch: clock pin $pin of [$inst getName] is open"
}

# Order flops as a serpentine over columns, from west to east or back
# A column width of sqrt(3 W H / n) balances the vertical runs of the
# columns against the sideways steps inside them.
proc scan_serpentine {flops direction} {
    set xs {}
    set ys {}
    foreach flop $flops {
        lappend xs [lindex $flop 1]
        lappend ys [lindex $flop 2]
    }
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set width [expr {max(1, $x_max - $x_min)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set column_width [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $flops]))}]

    set keyed {}
    foreach flop $flops {
        lassign $flop name x y
        if {$direction eq "east"} {
            set column [expr {int(($x - $x_min) / $column_width)}]
        } else {
            set column [expr {int(($x_max - $x) / $column_width)}]
        }
        set rank [expr {$column % 2 == 0 ? $y : -$y}]
        lappend keyed [list $column $rank $name]
    }

    set order {}
    foreach item [lsort -integer -index 1 $keyed] {
        lappend order $item
    }
    set order [lsort -integer -index 0 $order]
    return [lmap item $order {lindex $item 2}]
}

# Keep a synchroniser first stage off the end of a segment
proc scan_end_off_stage1 {order} {
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
        if {![string match "*/stage1*" [lindex $order $i]]} {
            break
        }
    }
    if {$i < 0} {
        error "scan_stitch: segment holds synchroniser first stages only"
    }
    if {$i == $last} {
        return $order
    }
    set name [lindex $order $i]
    return [concat [lreplace $order $i $i] [list $name]]
}

# Find the scan output tie
proc scan_output_tie {net depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL" || $depth == 0} {
        return {}
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {$master eq "sg13g2_tielo"} {
        return [list $net]
    }
    if {[string match "sg13g2_IOPad*" $master] || [[$cell getMaster] isSequential]} {
        return {}
    }
    set found {}
    foreach iterm [$cell getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
            lappend found {*}[scan_output_tie $input [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $found]
}

# Join a new cell to the supplies of its neighbour
proc scan_supply {block from to} {
    foreach iterm [$to getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
            set pin [[$iterm getMTerm] getName]
            $iterm connect [[$from findITerm $pin] getNet]
        }
    }
}

set block [ord::get_db_block]
set db [ord::get_db]
set chains 8

# Find the test pins
set scan_enable [scan_pad_net $block scan_en p2c]
set core_root [[scan_driver [scan_pad_net $block clk_core p2c]] getInst]
set tck_root [[scan_driver [scan_pad_net $block jtag_tck p2c]] getInst]
set scan_inputs {}
set scan_outputs {}
for {set i 0} {$i < $chains} {incr i} {
    lappend scan_inputs [scan_pad_net $block "adc_main_data\[$i\]" p2c]
    set ties [scan_output_tie [scan_pad_net $block "out_data\[$i\]" c2p] 6]
    if {[llength $ties] != 1} {
        error "scan_stitch: out_data\[$i\] has [llength $ties] scan output ties in front of it"
    }
    lappend scan_outputs [lindex $ties 0]
}
puts "scan_stitch: scan enable [$scan_enable getName], core clock root [$core_root getName]"

# Sort the scan flops by clock tree
set core_flops {}
set side_flops {}
set side_root ""
set excluded {}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
        continue
    }
    lassign [scan_clock_root $inst CLK] root inverted
    lassign [$inst getLocation] x y
    if {$root eq [$tck_root getName] || [string match "u_core/u_jtag_tap/*" [$inst getName]]} {
        lappend excluded $inst
    } elseif {$inverted} {
        error "scan_stitch: [$inst getName] is clocked on the falling edge"
    } elseif {$root eq [$core_root getName]} {
        lappend core_flops [list [$inst getName] $x $y]
    } elseif {$side_root eq "" || $root eq $side_root} {
        set side_root $root
        lappend side_flops [list [$inst getName] $x $y]
    } else {
        error "scan_stitch: [$inst getName] is clocked from a third tree at $root"
    }
}
puts "scan_stitch: [llength $core_flops] flops on the core tree, [llength $side_flops] behind $side_root, [llength $excluded] on the TCK tree"

# Return the TAP flops to plain flops
# The TAP and boundary-scan register stay off the chains, so their scan twins go back.
foreach inst $excluded {
    set name [$inst getName]
    set plain [$db findMaster [string map {sg13g2_sdf sg13g2_df} [[$inst getMaster] getName]]]
    if {$plain eq "NULL"} {
        error "scan_stitch: no plain twin of [[$inst getMaster] getName]"
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set pins {}
    foreach iterm [$inst getITerms] {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $plain $name]
    foreach {pin net} $pins {
        if {$pin in {SCD SCE}} {
            continue
        }
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
}

# Cut the flops into bands from south to north
set total [expr {[llength $core_flops] + [llength $side_flops]}]
set lengths {}
for {set band 0} {$band < $chains} {incr band} {
    lappend lengths [expr {$total / $chains + ($band < $total % $chains ? 1 : 0)}]
}
set side_ys [lsort -integer [lmap flop $side_flops {lindex $flop 2}]]
set side_y [lindex $side_ys [expr {[llength $side_ys] / 2}]]
set all_ys [lsort -integer [concat $side_ys [lmap flop $core_flops {lindex $flop 2}]]]
set side_band 0
set edge 0
foreach length $lengths {
    incr edge $length
    if {$side_y <= [lindex $all_ys [expr {$edge - 1}]]} {
        break
    }
    incr side_band
}
if {[llength $side_flops] >= [lindex $lengths $side_band]} {
    error "scan_stitch: [llength $side_flops] flops behind $side_root do not fit one chain"
}

# Give each band the scan input at its height
set pads {}
for {set i 0} {$i < $chains} {incr i} {
    set pad [[scan_driver [lindex $scan_inputs $i]] getInst]
    lappend pads [list $i [lindex [$pad getLocation] 1]]
}
set band_chain [lmap pad [lsort -integer -index 1 $pads] {lindex $pad 0}]

# Order the chains
set core_flops [lsort -integer -index 2 $core_flops]
set start 0
for {set band 0} {$band < $chains} {incr band} {
    set chain [lindex $band_chain $band]
    set count [lindex $lengths $band]
    if {$band == $side_band} {
        set count [expr {$count - [llength $side_flops]}]
    }
    set members [lrange $core_flops $start [expr {$start + $count - 1}]]
    incr start $count
    set order($chain) [scan_end_off_stage1 [scan_serpentine $members east]]
    set head($chain) {}
    if {$band == $side_band} {
        # Run the side segment from east to west, so that it ends beside the start of the core segment
        set head($chain) [scan_end_off_stage1 [scan_serpentine $side_flops west]]
    }
}
if {$start != [llength $core_flops]} {
    error "scan_stitch: $start of [llength $core_flops] core flops ordered"
}

# Stitch the chains
set lockups 0
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set previous [lindex $scan_inputs $chain]
    set lockup_position 0
    set segments [list $head($chain) $order($chain)]
    foreach segment $segments {
        if {[llength $segment] == 0} {
            continue
        }

        # Place a lockup latch behind the side segment
        # The latch opens on the low phase of the launching clock, so that
        # the core tree may arrive late by up to half a shift cycle.
        if {$lockup_position > 0} {
            set launch [$block findInst $last_name]
            set capture [$block findInst [lindex $segment 0]]
            lassign [$launch getLocation] x0 y0
            lassign [$capture getLocation] x1 y1
            set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "u_scan_lockup_$chain"]
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "u_scan_lockup_tie_$chain"]
            set tie_net [odb::dbNet_create $block "scan_lockup_tie_$chain"]
            set latch_net [odb::dbNet_create $block "scan_lockup_$chain"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_net
            scan_supply $block $launch $latch
            scan_supply $block $launch $tie
            $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            $tie setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            $latch setPlacementStatus PLACED
            $tie setPlacementStatus PLACED
            set previous $latch_net
            incr lockups
            puts "scan_stitch: chain $chain lockup after flop $lockup_position ([$launch getName])"
        }

        foreach name $segment {
            set inst [$block findInst $name]
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] connect $scan_enable
            set output [$inst findITerm Q]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "scan_q_$stitched"]
            }
            set previous [$output getNet]
            set last_name $name
            incr stitched
            incr lockup_position
        }
    }

    # Hand the chain end to the output mux in place of its tie
    set tie_net [lindex $scan_outputs $chain]
    set tie [[scan_driver $tie_net] getInst]
    foreach iterm [$tie_net getITerms] {
        if {[$iterm getInst] ne $tie} {
            $iterm disconnect
            $iterm connect $previous
        }
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net

    set chain_length($chain) [expr {[llength $head($chain)] + [llength $order($chain)]}]
    puts "scan_stitch: chain $chain from adc_main_data\[$chain\] to out_data\[$chain\], $chain_length($chain) flops, ends on $last_name"
}

# Check the stitching
set open 0
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
        continue
    }
    incr scan_flops
    if {[[$inst findITerm SCD] getNet] eq "NULL" || [[$inst findITerm SCE] getNet] ne $scan_enable} {
        incr open
    }
}
set shortest [tcl::mathfunc::min {*}[lmap chain [array names chain_length] {set chain_length($chain)}]]
set longest [tcl::mathfunc::max {*}[lmap chain [array names chain_length] {set chain_length($chain)}]]
puts "scan_stitch: $stitched of $scan_flops scan flops stitched, lengths $shortest to $longest, lockup latches: $lockups"
if {$open > 0 || $stitched != $scan_flops || $stitched != $total} {
    error "scan_stitch: $open scan flops left unstitched"
}
if {$longest - $shortest > 1} {
    error "scan_stitch: chain lengths differ by [expr {$longest - $shortest}]"
}
if {$lockups != ([llength $side_flops] > 0 ? 1 : 0)} {
    error "scan_stitch: $lockups lockup latches for one side tree"
}
