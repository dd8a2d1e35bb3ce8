# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_side [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set row_height 3.78
set site_width 0.48

# Find the macros by master and by the unit that owns them
set history {}
set lanes {}
set main_delay ""
set output_buffer ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    switch -glob $master {
        RM_IHPSG13_1P_1024x64* {
            regexp {bank\D*(\d+)} $name -> index
            lappend history [list $index $inst]
        }
        RM_IHPSG13_2P_256x32* {
            if {[string match "*main_align*" $name]} {
                set main_delay $inst
            } else {
                regexp {lane\D*(\d+)} $name -> index
                lappend lanes [list $index $inst]
            }
        }
        RM_IHPSG13_1P_512x32* {
            set output_buffer $inst
        }
    }
}
set history [lmap pair [lsort -integer -index 0 $history] {lindex $pair 1}]
set lanes [lmap pair [lsort -integer -index 0 $lanes] {lindex $pair 1}]
if {[llength $history] != 4 || [llength $lanes] < 3 || $main_delay eq "" || $output_buffer eq ""} {
    error "macros: expected 4 history banks, 3 or more lanes, the main delay and the output buffer"
}
puts "macros: [llength $history] history banks, [llength $lanes] lane memories, main delay, output buffer"

# Report on which side of a placed macro its signal pins lie
proc pin_side {inst} {
    set box [$inst getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 - $center_x}]
        set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0 - $center_y}]
        incr count
    }
    set dx [expr {$sum_x / $count}]
    set dy [expr {$sum_y / $count}]
    if {abs($dx) > abs($dy)} {
        return [expr {$dx > 0 ? "east" : "west"}]
    }
    return [expr {$dy > 0 ? "north" : "south"}]
}

# Place a macro at a lower-left corner with its pins toward a side
proc place_facing {inst x y side} {
    global dbu site_width row_height core_x core_y
    set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
    set y [expr {$core_y + floor(($y - $core_y) / $row_height + 1e-6) * $row_height}]
    foreach orient {R90 R270 MXR90 MYR90 R0 R180 MX MY} {
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        if {[pin_side $inst] eq $side} {
            $inst setPlacementStatus FIRM
            puts [format "macros: %s at (%.2f, %.2f) %s, pins %s" [$inst getName] $x $y $orient $side]
            return
        }
    }
    error "macros: no orientation of [$inst getName] puts its pins $side"
}

# Keep only orientations that stand the macro up
proc standing_size {inst} {
    set master [$inst getMaster]
    return [list [expr {[$master getHeight] / 1000.0}] [expr {[$master getWidth] / 1000.0}]]
}

# North band: history banks standing, pins facing each other across two channels
# Each channel carries the data, address and BIST pins of two banks out to the south; at
# 90 um the first global route overflowed there. Banks 1 and 2 stand back to back, since logic
# that the placer put between them reached its bank's pins only over the bank (global route 4).
# Their n-wells reach their edges, so they stand five sites apart for the 1.8 um of p-well that
# NW.b1 needs between n-wells on different nets (one site gave 1,091 markers on route 1).
set channel 200.0
set back_gap 2.4
lassign [standing_size [lindex $history 0]] bank_width bank_height
set north_y [expr {$core_y + $core_side - $bank_height}]
set x $core_x
foreach inst $history side {east west east west} {
    place_facing $inst $x $north_y $side
    if {$side eq "east"} {
        set x [expr {$x + $bank_width + $channel}]
    } else {
        set x [expr {$x + $bank_width + $back_gap}]
    }
}

# The northeast column of the north band stays free for the clock entry and the north pads.
# A hard placement blockage keeps logic out of it except a strip along the east edge for the
# clock entry, since logic placed there reached the history pins only over bank 3 (global
# route 4).
set entry_strip 40.0
set last_bank [lindex $history end]
set column_x [expr {[[$last_bank getBBox] xMax] / double($dbu) + 10.0}]
set column_y [expr {[[$last_bank getBBox] yMin] / double($dbu)}]
set core_top [expr {$core_y + $core_side}]
set core_right [expr {$core_x + $core_side}]
if {$core_right - $entry_strip > $column_x} {
    odb::dbBlockage_create $block [expr {round($column_x * $dbu)}] [expr {round($column_y * $dbu)}] \
        [expr {round(($core_right - $entry_strip) * $dbu)}] [expr {round($core_top * $dbu)}]
    puts [format "macros: placement blockage over the northeast column, x %.2f to %.2f, y %.2f to %.2f" \
        $column_x [expr {$core_right - $entry_strip}] $column_y $core_top]
}

# South band: main delay at the west end, then the lanes, each facing east into its strip
set strip_pitch [expr {$core_side / (1 + [llength $lanes])}]
set index 0
foreach inst [concat [list $main_delay] $lanes] {
    place_facing $inst [expr {$core_x + $index * $strip_pitch}] $core_y east
    incr index
}

# Middle band: output buffer on the east edge, facing the core
lassign [standing_size $main_delay] lane_width lane_height
set master [$output_buffer getMaster]
set buffer_width [expr {[$master getHeight] / 1000.0}]
set buffer_height [expr {[$master getWidth] / 1000.0}]
set middle_center [expr {$core_y + ($lane_height + $core_side - $bank_height) / 2.0}]
place_facing $output_buffer [expr {$core_x + $core_side - $buffer_width}] [expr {$middle_center - $buffer_height / 2.0}] west
