# Antenna diodes at the hardened blocks
#
# A hardened block's own wire and gates are not in the router's antenna model: an SRAM input's
# wire inside the macro takes up to 41% of the kit's ratio limit of 200, and the strict antenna
# deck (make antenna) counts the macro's metal and gates from the GDS. A driver or diode
# protects a gate only from the metal that joins it, so a gate behind a block's output pin is
# not protected by the block's driver below the layer that joins them. Every input pin of an
# SRAM macro or a pad cell therefore gets a diode (sg13g2_antennanp) beside it, and so does
# every core-cell input that such a block drives.
#
# block_diode_targets lists the pins that lack a diode on their net within block_diode_reach.
# The placement stage puts the diodes in before detailed placement (block_diodes_place); the
# final trim adds any that the tree, the repairs and the ECO left without one, clock pins
# included, on free sites beside the pin.

# The flow sources its hooks inside a procedure, so these live in the global namespace
set ::block_diode_master sg13g2_antennanp
set ::block_diode_reach 40.0

# A net on the clock tree, which the tree builder owns until the final trim
proc block_diode_clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match -nocase "*CLK" [[$iterm getMTerm] getName]]} {
            return 1
        }
    }
    return 0
}

# A hardened block: an SRAM macro or a pad cell
proc block_diode_hard {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isPad]}]
}

# Pin position in database units, brought into the core, which a pad's pins lie outside
proc block_diode_point {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set inset [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    return [list $x $y]
}

# The points of a net's placed diodes, read once per net and search
proc block_diode_points {net} {
    global block_diode_master block_diode_cache
    set id [$net getId]
    if {![dict exists $block_diode_cache $id]} {
        set points {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $block_diode_master && [$inst isPlaced]} {
                lappend points [block_diode_point $iterm]
            }
        }
        dict set block_diode_cache $id $points
    }
    return [dict get $block_diode_cache $id]
}

# Whether a net has a diode within the reach of a point
proc block_diode_near {net x y} {
    global block_diode_reach
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {$block_diode_reach * $dbu}]
    foreach point [block_diode_points $net] {
        lassign $point dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $reach} {
            return 1
        }
    }
    return 0
}

# The pins that need a diode and lack one: {kind iterm net x y}, kind "pin" for a block input
# and "gate" for a core-cell input that a block drives
proc block_diode_targets {with_clocks} {
    global block_diode_master block_diode_cache
    set block_diode_cache [dict create]
    set block [ord::get_db_block]
    set targets {}
    set counts [dict create pin 0 gate 0 clock 0]
    foreach inst [$block getInsts] {
        if {![block_diode_hard $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            # A pad's bond-pad pin (inout, on a port net) and the supplies take none
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}
                || [llength [$net getBTerms]] > 0} {
                continue
            }
            set direction [[$iterm getMTerm] getIoType]
            set input [expr {$direction eq "INPUT"}]
            set output [expr {$direction eq "OUTPUT"}]
            if {!$input && !$output} {
                continue
            }
            if {[block_diode_clock_net $net]} {
                dict incr counts clock
                if {!$with_clocks} {
                    continue
                }
            }
            if {$input} {
                dict incr counts pin
                lassign [block_diode_point $iterm] x y
                if {![block_diode_near $net $x $y]} {
                    lappend targets [list pin $iterm $net $x $y]
                }
                continue
            }
            foreach load [$net getITerms] {
                set load_inst [$load getInst]
                if {$load_inst eq $inst || [[$load getMTerm] getIoType] ne "INPUT" || [block_diode_hard $load_inst]
                    || [[$load_inst getMaster] getName] eq $block_diode_master} {
                    continue
                }
                dict incr counts gate
                lassign [block_diode_point $load] x y
                if {![block_diode_near $net $x $y]} {
                    lappend targets [list gate $load $net $x $y]
                }
            }
        }
    }
    puts [format "block_diodes: %d block input pins and %d gates driven by blocks (%d clock-tree pins %s), %d without a diode within %.0f um" \
        [dict get $counts pin] [dict get $counts gate] [dict get $counts clock] \
        [expr {$with_clocks ? "included" : "left to the final trim"}] [llength $targets] $::block_diode_reach]
    return $targets
}

# Create a diode on a net
proc block_diode_create {net name} {
    global block_diode_master
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $block_diode_master]
    if {$master eq "NULL"} {
        error "block_diodes: no master $block_diode_master"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "block_diodes: could not create $name"
    }
    [$inst findITerm A] connect $net
    return $inst
}

# Placement stage: each diode goes at its pin, stepped out of the block, and detailed placement
# then puts it on the nearest free sites
proc block_diodes_place {} {
    global block_diode_master
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $block_diode_master]
    set width [$master getWidth]
    set height [$master getHeight]
    set clearance [expr {round(12.0 * $dbu)}]
    set core [$block getCoreArea]
    set index 0
    set made [dict create pin 0 gate 0]
    foreach target [block_diode_targets 0] {
        lassign $target kind iterm net x y
        set inst [block_diode_create $net block_diode_$index]
        if {$kind eq "pin" && [[[$iterm getInst] getMaster] isBlock]} {
            # Step out of the macro from the edge nearest the pin, as the tie cells do
            set box [[$iterm getInst] getBBox]
            set gaps [list \
                [list west [expr {$x - [$box xMin]}]] [list east [expr {[$box xMax] - $x}]] \
                [list south [expr {$y - [$box yMin]}]] [list north [expr {[$box yMax] - $y}]]]
            switch [lindex [lsort -integer -index 1 $gaps] 0 0] {
                west  { set x [expr {[$box xMin] - $clearance - $width}]; set y [expr {$y - $height / 2}] }
                east  { set x [expr {[$box xMax] + $clearance}];          set y [expr {$y - $height / 2}] }
                south { set x [expr {$x - $width / 2}];                   set y [expr {[$box yMin] - $clearance - $height}] }
                north { set x [expr {$x - $width / 2}];                   set y [expr {[$box yMax] + $clearance}] }
            }
        }
        # Keep the cell inside the core
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict incr made $kind
        incr index
    }
    puts "block_diodes: placed [dict get $made pin] diodes at block input pins and [dict get $made gate] at gates driven by blocks"
}
