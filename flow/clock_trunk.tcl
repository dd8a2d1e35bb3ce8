# Core clock trunk and taps

# Trunk settings
# A buf_16 stage took 0.12 to 0.19 ns while its 500 um of wire added little, so the trunk's six
# stages and the distribution's two or three per branch were most of the insertion (route 5
# at the tree: pad 0.44 ns, trunk 0.98 ns). Repeaters now stand 1,000 um apart.
set ::clock_trunk_master sg13g2_buf_16
set ::clock_trunk_spacing 1000.0
set ::clock_regions 8
set ::clock_leaf_master sg13g2_buf_8

set ::clock_block [ord::get_db_block]
set ::clock_dbu [$::clock_block getDbUnitsPerMicron]

# Convert between microns and database units
proc to_dbu {value} {
    return [expr {round($value * $::clock_dbu)}]
}

proc to_um {value} {
    return [expr {double($value) / $::clock_dbu}]
}

# Find the test_mode pad's core-side pin from its port
# Placement repair buffers the pad's net, so the pin is found from the pad, never from the net
# that reaches the ADC clock mux.
proc test_mode_pin {} {
    set bterm [$::clock_block findBTerm test_mode]
    if {$bterm eq "NULL"} {
        error "clock_trunk: no test_mode port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set pad [$iterm getInst]
        if {![[$pad getMaster] isPad]} {
            continue
        }
        set p2c [$pad findITerm p2c]
        if {$p2c ne "NULL"} {
            return [get_pins "[$pad getName]/p2c"]
        }
    }
    error "clock_trunk: no pad behind the test_mode port"
}

# Find the pad that a clock's port enters through, and the net behind it
proc clock_pad_net {clock} {
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set bterm [$::clock_block findBTerm [get_full_name $port]]
    foreach iterm [[$bterm getNet] getITerms] {
        set pad [$iterm getInst]
        foreach output [$pad getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                return [list $pad [$output getNet]]
            }
        }
    }
    error "clock_trunk: no pad drives a net for $clock"
}

# Tell whether an instance pin is a clock input in Liberty
proc is_clock_input {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
        return 0
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] == 0} {
        return 0
    }
    return [expr {[get_property $pin is_clock] || [get_property $pin is_register_clock]}]
}

# Return an instance's first input or output pin
proc first_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
    return NULL
}

# Keep a point off the macros and hard blockages
# A point inside an obstruction moves to the nearest of its edges, 10 um beyond it.
proc free_point {x y} {
    set margin 10.0
    for {set round 0} {$round < 4} {incr round} {
        set moved 0
        foreach box $::clock_obstructions {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
                set choices [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
                    [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]]
                set best {}
                set best_distance 1e9
                foreach choice $choices {
                    lassign $choice cx cy
                    if {$cx < $::clock_core_x0 || $cx > $::clock_core_x1 || $cy < $::clock_core_y0 || $cy > $::clock_core_y1} {
                        continue
                    }
                    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best $choice
                    }
                }
                lassign $best x y
                set moved 1
            }
        }
        if {!$moved} {
            break
        }
    }
    return [list $x $y]
}

# Place a clock buffer that drives a new net
proc place_clock_buffer {name master x y input_net} {
    lassign [free_point $x $y] x y
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $::clock_block $cell $name]
    set width [$cell getWidth]
    set height [$cell getHeight]
    $inst setLocation [expr {[to_dbu $x] - $width / 2}] [expr {[to_dbu $y] - $height / 2}]
    $inst setPlacementStatus PLACED
    set output_net [odb::dbNet_create $::clock_block ${name}_net]
    $output_net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output_net
        }
    }
    lappend ::clock_trunk_nets $output_net
    return $output_net
}

# Run repeaters along a path of corner points, the last one at its end
proc buffer_path {name input_net points} {
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set count [expr {max(1, int(ceil($length / $::clock_trunk_spacing)))}]
    set step [expr {$length / $count}]
    set net $input_net
    for {set index 1} {$index <= $count} {incr index} {
        set target [expr {$index * $step}]
        set walked 0.0
        foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
            lassign $a ax ay
            lassign $b bx by
            set segment [expr {abs($bx - $ax) + abs($by - $ay)}]
            if {$walked + $segment >= $target - 1e-6} {
                set fraction [expr {$segment > 0 ? ($target - $walked) / $segment : 0.0}]
                set x [expr {$ax + ($bx - $ax) * $fraction}]
                set y [expr {$ay + ($by - $ay) * $fraction}]
                break
            }
            set walked [expr {$walked + $segment}]
        }
        set net [place_clock_buffer ${name}_$index $::clock_trunk_master $x $y $net]
    }
    return $net
}

# Collect the core outline and obstructions
set core [$::clock_block getCoreArea]
set ::clock_core_x0 [to_um [$core xMin]]
set ::clock_core_y0 [to_um [$core yMin]]
set ::clock_core_x1 [to_um [$core xMax]]
set ::clock_core_y1 [to_um [$core yMax]]
set ::clock_obstructions {}
foreach inst [$::clock_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::clock_obstructions [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    }
}
foreach blockage [$::clock_block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend ::clock_obstructions [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    }
}
set ::clock_trunk_nets {}

# Return the centroid of a list of pins
proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        set sum_x [expr {$sum_x + [to_um $x]}]
        set sum_y [expr {$sum_y + [to_um $y]}]
    }
    set count [expr {max(1, [llength $iterms])}]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Clone the clock gates whose registers spread widely or are many
# The SPI register file's write-latch gate clocked 151 registers over 580 x 820 um, and the
# tree below it was the latest of the core clock (route 4). Quadrant copies still left up to
# 134 registers, or 55 over 576 um, below one gate, and the four or five tree stages there set
# the tree's target (route 8). A gate's registers are therefore halved along their longer side
# until each group is compact, and each group but the one nearest the gate gets a copy at its
# centre that shares the gate's clock, enable and test enable.
set ::clock_gate_span 150.0
set ::clock_gate_group 32
set ::clock_gate_min_group 8

# Halve a list of loads until every group is compact
proc split_gate_loads {loads} {
    set groups {}
    set queue [list $loads]
    while {[llength $queue] > 0} {
        set group [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set xs [lsort -real [lmap load $group {lindex $load 0}]]
        set ys [lsort -real [lmap load $group {lindex $load 1}]]
        set width [expr {[lindex $xs end] - [lindex $xs 0]}]
        set height [expr {[lindex $ys end] - [lindex $ys 0]}]
        set compact [expr {max($width, $height) <= $::clock_gate_span && [llength $group] <= $::clock_gate_group}]
        if {$compact || [llength $group] < 2 * $::clock_gate_min_group} {
            lappend groups $group
            continue
        }
        set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $group]
        set half [expr {[llength $sorted] / 2}]
        lappend queue [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    return $groups
}

foreach gate [$::clock_block getInsts] {
    if {![string match *lgcp* [[$gate getMaster] getName]]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [lrange [$iterm getAvgXY] 1 2] x y
            lappend loads [list [to_um $x] [to_um $y] $iterm]
        }
    }
    set groups [split_gate_loads $loads]
    if {[llength $groups] < 2} {
        continue
    }
    set xs [lsort -real [lmap load $loads {lindex $load 0}]]
    set ys [lsort -real [lmap load $loads {lindex $load 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]

    # Keep the group nearest the gate on it
    lassign [lrange [[$gate findITerm GCLK] getAvgXY] 1 2] gate_x gate_y
    set gate_x [to_um $gate_x]
    set gate_y [to_um $gate_y]
    set nearest 0
    set nearest_distance 1e9
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [centroid [lmap load [lindex $groups $index] {lindex $load 2}]] group_x group_y
        set distance [expr {abs($group_x - $gate_x) + abs($group_y - $gate_y)}]
        if {$distance < $nearest_distance} {
            set nearest $index
            set nearest_distance $distance
        }
    }

    # Move each other group to a copy at its centre
    set copies 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        if {$index == $nearest} {
            continue
        }
        set group [lmap load [lindex $groups $index] {lindex $load 2}]
        lassign [centroid $group] copy_x copy_y
        set name [$gate getName]_copy_$copies
        set copy [odb::dbInst_create $::clock_block [$gate getMaster] $name]
        set copy_width [[$gate getMaster] getWidth]
        $copy setLocation [expr {[to_dbu $copy_x] - $copy_width / 2}] [to_dbu $copy_y]
        $copy setPlacementStatus PLACED
        foreach iterm [$gate getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
        set copy_net [odb::dbNet_create $::clock_block ${name}_gclk]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $copy_net
        }
        incr copies
    }
    puts [format "clock_trunk: %s clocks %d registers over %.0f x %.0f um, %d copies" \
        [$gate getName] [llength $loads] $width $height $copies]
}

# Find the core clock pad, its sinks and the two clock muxes on its net
set root_net [lindex [clock_pad_net clk_core] 1]
set adc_pad_net [lindex [clock_pad_net clk_adc] 1]
set sinks {}
set adc_mux_pin NULL
set out_mux_pin NULL
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    if {[is_clock_input $iterm]} {
        lappend sinks $iterm
        continue
    }
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] eq $adc_pad_net} {
            set adc_mux_pin $iterm
        }
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            foreach load [[$other getNet] getITerms] {
                if {[[[$load getInst] getMaster] isPad]} {
                    set out_mux_pin $iterm
                }
            }
        }
    }
}
if {$adc_mux_pin eq "NULL" || $out_mux_pin eq "NULL"} {
    error "clock_trunk: the ADC or output clock mux is not on [$root_net getName]"
}
puts "clock_trunk: [$root_net getName] has [llength $sinks] sinks"

# Find the output registers, launched by clk_core toward the output bus pads
set output_registers {}
foreach port [get_ports {out_data[*] out_frame out_valid}] {
    foreach path_end [find_timing_paths -from [get_clocks clk_core] -to $port -path_delay max] {
        set register [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
        if {$register ni $output_registers} {
            lappend output_registers $register
        }
    }
}
puts "clock_trunk: [llength $output_registers] output registers"

# Route the trunk down the east edge, then west below the north band to the centre
# The north band's macros and the blockage east of them reach the core top, so the trunk runs
# in the free strip along the east core edge and turns below the lowest of them.
set strip_x [expr {$::clock_core_x1 - 20.0}]
set band_y $::clock_core_y1
foreach box $::clock_obstructions {
    lassign $box x0 y0 x1 y1
    if {$y1 > $::clock_core_y1 - 5.0} {
        set band_y [expr {min($band_y, $y0)}]
        if {$x1 < $::clock_core_x1 - 1.0 && $x1 > $::clock_core_x1 - 100.0} {
            set strip_x [expr {($x1 + $::clock_core_x1) / 2.0}]
        }
    }
}
set turn_y [expr {$band_y - 15.0}]
set centre_x [expr {($::clock_core_x0 + $::clock_core_x1) / 2.0}]
set centre_y [expr {($::clock_core_y0 + $::clock_core_y1) / 2.0}]
set entry_y [expr {$::clock_core_y1 - 5.0}]
set entry_net [place_clock_buffer clock_trunk_0 $::clock_trunk_master $strip_x $entry_y $root_net]
set centre_net [buffer_path clock_trunk $entry_net [list [list $strip_x $entry_y] [list $strip_x $turn_y] \
    [list $centre_x $turn_y] [list $centre_x $centre_y]]]
puts [format "clock_trunk: trunk from (%.0f, %.0f) turns at (%.0f, %.0f) to (%.0f, %.0f)" \
    $strip_x $entry_y $strip_x $turn_y $centre_x $centre_y]

# Assign the sinks to regions, clock gates and macros apart, and the output registers to their
# own leaf. A macro's clock pins need no tree of their own, so they get a tap apart that the
# balance after the tree can delay to the registers'.
set region_width [expr {($::clock_core_x1 - $::clock_core_x0) / $::clock_regions}]
set region_height [expr {($::clock_core_y1 - $::clock_core_y0) / $::clock_regions}]
array unset ::clock_region_sinks
set leaf_sinks {}
foreach iterm $sinks {
    if {[string map {\\ {}} [[$iterm getInst] getName]] in $output_registers} {
        lappend leaf_sinks $iterm
        continue
    }
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set column [expr {min($::clock_regions - 1, max(0, int(([to_um $x] - $::clock_core_x0) / $region_width)))}]
    set row [expr {min($::clock_regions - 1, max(0, int(([to_um $y] - $::clock_core_y0) / $region_height)))}]
    set master [[$iterm getInst] getMaster]
    set kind tap
    if {[string match *lgcp* [$master getName]]} {
        set kind gate
    } elseif {[$master isBlock]} {
        set kind macro
    }
    lappend ::clock_region_sinks($kind,$column,$row) $iterm
}

# Split a block of regions in four below a node, down to one tap per region and kind
# A tap stands at the centroid of its sinks, so that its local tree stays compact.
proc distribute {node_net node_x node_y column0 row0 size} {
    if {$size == 1} {
        foreach kind {tap macro} {
            if {![info exists ::clock_region_sinks($kind,$column0,$row0)]} {
                continue
            }
            set region_sinks $::clock_region_sinks($kind,$column0,$row0)
            lassign [centroid $region_sinks] tap_x tap_y
            set name clock_${kind}_${column0}_$row0
            set tap_net [buffer_path $name $node_net [list [list $node_x $node_y] [list $tap_x $node_y] [list $tap_x $tap_y]]]
            foreach iterm $region_sinks {
                $iterm disconnect
                $iterm connect $tap_net
            }
            lappend ::clock_tap_nets $tap_net
            lappend ::clock_balance_points [[[$tap_net getFirstOutput] getInst] getName]
            puts [format "clock_trunk: %s %d,%d at (%.0f, %.0f) with %d sinks" $kind $column0 $row0 $tap_x $tap_y [llength $region_sinks]]
        }
        return
    }
    set half [expr {$size / 2}]
    foreach column [list $column0 [expr {$column0 + $half}]] {
        foreach row [list $row0 [expr {$row0 + $half}]] {
            set populated 0
            foreach key [array names ::clock_region_sinks] {
                lassign [split $key ,] kind sink_column sink_row
                if {$kind ne "gate" && $sink_column >= $column && $sink_column < $column + $half && $sink_row >= $row && $sink_row < $row + $half} {
                    set populated 1
                    break
                }
            }
            if {!$populated} {
                continue
            }
            if {$half == 1} {
                distribute $node_net $node_x $node_y $column $row 1
                continue
            }
            set child_x [expr {$::clock_core_x0 + ($column + $half / 2.0) * $::clock_region_width}]
            set child_y [expr {$::clock_core_y0 + ($row + $half / 2.0) * $::clock_region_height}]
            lassign [free_point $child_x $child_y] child_x child_y
            set child_net [buffer_path clock_node_${column}_${row}_$half $node_net \
                [list [list $node_x $node_y] [list $child_x $node_y] [list $child_x $child_y]]]
            distribute $child_net $child_x $child_y $column $row $half
        }
    }
}

set ::clock_region_width $region_width
set ::clock_region_height $region_height
set ::clock_tap_nets {}
set ::clock_balance_points {}
distribute $centre_net $centre_x $centre_y 0 0 $::clock_regions

# Feed the clock gates from the trunk on their own paths
# A gated register sees the gate's delay and its own tree on top of its tap's, so each
# region's clock gates get a tap of their own. The gate roots take the clock at the trunk's
# last repeater, one stage ahead of the centre. Fed from the centre, they gave its net nine
# loads, and the fanout split then delayed every tap, so the gate taps left no earlier than
# the register taps (route 8).
set gate_feed_net [[first_pin [[$centre_net getFirstOutput] getInst] input] getNet]
lassign [lrange [[$gate_feed_net getFirstOutput] getAvgXY] 1 2] feed_x feed_y
lassign [free_point [to_um $feed_x] [to_um $feed_y]] feed_x feed_y
set gate_keys [lsort [array names ::clock_region_sinks gate,*]]
for {set first 0} {$first < [llength $gate_keys]} {incr first 8} {
    set root_index [expr {$first / 8}]
    set gate_root [place_clock_buffer clock_gate_root_$root_index $::clock_trunk_master $feed_x $feed_y $gate_feed_net]
    foreach key [lrange $gate_keys $first [expr {$first + 7}]] {
        lassign [split $key ,] kind column row
        set region_sinks $::clock_region_sinks($key)
        lassign [centroid $region_sinks] tap_x tap_y
        set tap_net [buffer_path clock_gate_${column}_$row $gate_root \
            [list [list $feed_x $feed_y] [list $tap_x $feed_y] [list $tap_x $tap_y]]]
        foreach iterm $region_sinks {
            $iterm disconnect
            $iterm connect $tap_net
        }
        lappend ::clock_tap_nets $tap_net
        lappend ::clock_balance_points [[[$tap_net getFirstOutput] getInst] getName]
        puts [format "clock_trunk: gate tap %d,%d at (%.0f, %.0f) with %d clock gates" $column $row $tap_x $tap_y [llength $region_sinks]]
    }
}

# Clock the output registers and the forwarded clock from one leaf beside the output pads
# The leaf is balanced against the taps after the tree, so out_clk leaves with the output data.
lassign [centroid $leaf_sinks] leaf_x leaf_y
set leaf_feed [buffer_path clock_output_feed $centre_net [list [list $centre_x $centre_y] [list $leaf_x $centre_y] [list $leaf_x $leaf_y]]]
lappend ::clock_balance_points [[[$leaf_feed getFirstOutput] getInst] getName]

# Split the leaf so that no buffer drives more than eight pins
set ::clock_output_leaves {}
set leaf_loads [linsert $leaf_sinks 0 $out_mux_pin]
for {set first 0} {$first < [llength $leaf_loads]} {incr first 8} {
    set index [llength $::clock_output_leaves]
    set leaf_net [place_clock_buffer clock_output_leaf_$index $::clock_leaf_master $leaf_x [expr {$leaf_y + 5.0 * $index}] $leaf_feed]
    foreach iterm [lrange $leaf_loads $first [expr {$first + 7}]] {
        $iterm disconnect
        $iterm connect $leaf_net
    }
    lappend ::clock_output_leaves $leaf_net
}
puts "clock_trunk: [llength $::clock_output_leaves] output leaves for [llength $leaf_sinks] registers and the forwarded clock"

# Feed the ADC clock mux's test input from the centre
# balance_clock_tree delays it so that the ADC registers meet the core's in the test modes.
lassign [lrange [$adc_mux_pin getAvgXY] 1 2] mux_x mux_y
set mux_x [to_um $mux_x]
set mux_y [to_um $mux_y]
set adc_feed [buffer_path clock_adc_feed $centre_net [list [list $centre_x $centre_y] [list $mux_x $centre_y] [list $mux_x $mux_y]]]
$adc_mux_pin disconnect
$adc_mux_pin connect $adc_feed
set ::clock_adc_mux_test $adc_mux_pin

# Give the trunk and distribution double width and spacing
create_ndr -name clock_trunk -spacing *2 -width *2
foreach net $::clock_trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Collect the taps, the TCK pad's net, the ADC mux's output and the nets behind clock gates
set ::clock_tck_net [lindex [clock_pad_net clk_tck] 1]
set tree_nets [concat $::clock_tap_nets [list $::clock_tck_net]]
foreach iterm [$adc_pad_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend tree_nets [[first_pin [$iterm getInst] output] getNet]
    }
}
set queue $tree_nets
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad]} {
            continue
        }
        set inputs 0
        foreach other [$inst getITerms] {
            if {[$other isInputSignal]} {
                incr inputs
            }
        }
        set clock_gate [string match *lgcp* [$master getName]]
        set clock_mux [expr {![is_clock_input $iterm] && $inputs >= 2}]
        if {!$clock_gate && !$clock_mux} {
            continue
        }
        foreach output [$inst getITerms] {
            set gated [$output getNet]
            if {[$output isOutputSignal] && $gated ne "NULL" && [llength [$gated getITerms]] > 2 && $gated ni $tree_nets} {
                lappend tree_nets $gated
                lappend queue $gated
            }
        }
    }
}
set ::clock_tree_net_names {}
foreach net $tree_nets {
    lappend ::clock_tree_net_names [$net getName]
}
puts "clock_trunk: [llength $::clock_trunk_nets] trunk nets, [llength $::clock_tree_net_names] nets for the tree builder"

# Build the tree below the taps only
# CTS_ARGS replaces the flow's own options, so the kit's cluster size and buffer distance are
# repeated here; without them the fanout limit of 8 breaks.
set ::env(CTS_ARGS) [list -clk_nets [join $::clock_tree_net_names] \
    -sink_clustering_enable \
    -sink_clustering_size 8 -distance_between_buffers 100 -repair_clock_nets]

# Find the register and macro clock pins below a net, through buffers and clock gates
proc clock_sinks_below {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isPad]} {
                continue
            }
            set clock_gate [string match *lgcp* [$master getName]]
            if {[is_clock_input $iterm] && !$clock_gate} {
                lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $sinks
}

# Find the clock gates below a net, through buffers
proc clock_gates_below {net} {
    set gates {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$master isCore]} {
                continue
            }
            if {[string match *lgcp* [$master getName]]} {
                lappend gates $iterm
            } elseif {![is_clock_input $iterm]} {
                set output [first_pin $inst output]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $gates
}

# Return the latest clock insertion over a list of pins
# The insertion counts from the clock edge that launched it, so a register clocked on the
# falling edge through an inverter counts from that edge. Arrivals and waveforms are in seconds.
proc latest_arrival {pins} {
    set latest -1e9
    foreach pin $pins {
        foreach vertex [$pin vertices] {
            set iterator [$vertex path_iterator rise max]
            while {[$iterator has_next]} {
                set path [$iterator next]
                if {![regexp {^\d+ \S+ [\^v]max (\S+) ([\^v]) \(clock} [$path tag] -> clock edge]} {
                    continue
                }
                lassign [sta::Clock_waveform [get_clocks $clock]] rise_time fall_time
                set edge_time [expr {$edge eq "^" ? $rise_time : $fall_time}]
                set latest [expr {max($latest, ([$path arrival] - $edge_time) * 1e9)}]
            }
            $iterator finish
        }
    }
    return $latest
}

# Return an instance pin's clock arrival
proc iterm_arrival {iterm} {
    return [latest_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# Put a chain of buffers ahead of instance pins on one net, at their centroid
proc delay_before {iterms count name} {
    lassign [centroid $iterms] x y
    set net [[lindex $iterms 0] getNet]
    for {set index 0} {$index < $count} {incr index} {
        set suffix 0
        while {[$::clock_block findInst ${name}_$suffix] ne "NULL"} {
            incr suffix
        }
        set net [place_clock_buffer ${name}_$suffix $::clock_delay_master $x $y $net]
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Delay each early group of sinks toward a target
# A group is a name, the pins to delay ahead of, its sinks and an offset added to their latest
# arrival. A buffer's delay depends on where it stands, so each pass fills what the last one
# left, and no group is pushed past the target. Without a target the latest group sets it.
set ::clock_delay_master sg13g2_buf_2
proc balance_groups {label groups {target {}}} {
    set stages [dict create]
    set previous [dict create]
    for {set pass 1} {$pass <= 5} {incr pass} {
        # Search the whole design, since a pin's paths are filled only by a full search
        worst_slack -max
        set latest {}
        foreach group $groups {
            lassign $group name input sinks offset
            set arrival [expr {[latest_arrival $sinks] + $offset}]
            lappend latest [list $name $input $arrival]
            if {[dict exists $previous $name]} {
                lassign [dict get $previous $name] old_arrival count
                dict set stages $name [expr {max(0.05, ($arrival - $old_arrival) / $count)}]
                dict unset previous $name
            }
        }
        set arrivals [lmap item $latest {lindex $item 2}]
        if {$target eq ""} {
            set target [tcl::mathfunc::max {*}$arrivals]
        }

        # Estimate a buffer's delay from the last pass, so that no group passes the target
        set inserted 0
        foreach item $latest {
            lassign $item name input arrival
            set stage [expr {[dict exists $stages $name] ? [dict get $stages $name] : 0.2}]
            set count [expr {int(floor(($target - $arrival) / $stage))}]
            if {$count > 0} {
                delay_before $input $count ${name}_delay
                dict set previous $name [list $arrival $count]
                incr inserted $count
            }
        }
        puts [format "clock_trunk: %s pass %d, %d groups at %.3f to %.3f ns against %.3f ns, %d delay buffers" \
            $label $pass [llength $groups] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target $inserted]
        if {$inserted == 0} {
            break
        }
        estimate_parasitics -placement
    }
    return $target
}

# Clock the macros ahead of the registers
# A macro's address and data inputs need 0.78 ns of hold at the slow corner, and their setup
# has about 5 ns to spare, while its read path gains from an early clock. On route 4 the macro
# taps were balanced to the registers' and bank 2's address missed hold by 0.087 ns once
# extracted, with the macro's clock pin 0.48 ns after the address register's. The macro taps
# now aim this much ahead of the target.
set ::clock_macro_lead 0.15

# Balance the tree
# Called after clock tree synthesis, ahead of timing repair. Each tap, the output leaf and the
# ADC mux's test input are delayed to the latest tap, and then each clock gate to the same
# target.
proc balance_clock_tree {} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # Collect the taps
    set groups {}
    set clock_gates {}
    foreach name $::clock_balance_points {
        set inst [$::clock_block findInst $name]
        set sinks [clock_sinks_below [[first_pin $inst output] getNet]]
        set offset [expr {[string match clock_macro_* $name] ? $::clock_macro_lead : 0.0}]
        lappend groups [list [$inst getName] [first_pin $inst input] $sinks $offset]
        lappend clock_gates {*}[clock_gates_below [[first_pin $inst output] getNet]]
    }

    # Balance the ADC registers through the mux's test input
    # The functional input sees the ADC pad's slow edge, so a latency measured from there ran
    # 0.7 ns longer than from the test input, and the ADC registers arrived that much early in
    # shift and capture (route 1). The select is held at 1 while the taps are balanced, so that
    # the ADC registers' own test arrivals are balanced.
    set adc_mux [$::clock_adc_mux_test getInst]
    set select [get_pins "[$adc_mux getName]/S"]
    set test_mode [test_mode_pin]
    unset_case_analysis $test_mode
    set_case_analysis 1 $select
    set adc_sinks [clock_sinks_below [[first_pin $adc_mux output] getNet]]
    puts "clock_trunk: [llength $adc_sinks] ADC registers balanced through the mux's test input"
    lappend groups [list clock_adc [list $::clock_adc_mux_test] $adc_sinks 0.0]
    set target [balance_groups taps $groups]
    unset_case_analysis $select
    set_case_analysis 0 $test_mode

    # Balance the clock gates to the same target
    set groups {}
    foreach iterm $clock_gates {
        set inst [$iterm getInst]
        set name clock_gate_[llength $groups]
        lappend groups [list $name $iterm [clock_sinks_below [[$inst findITerm GCLK] getNet]] 0.0]
    }
    balance_groups "clock gates" $groups $target

    detailed_placement
    estimate_parasitics -placement
}
