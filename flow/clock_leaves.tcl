# Split the long leaf nets of the TCK tree
#
# The TAP's 170 registers are spread thinly over the core, so the tree builder's deepest level
# still ends in nets that reach registers up to 1 mm apart (route 2: 320 ps of clock slew at
# the typical corner on 30 of them, against 150 ps). Each leaf net of the TCK tree whose
# registers span more than clock_leaf_span um is split: its registers are grouped, each group
# no wider than clock_leaf_span in x and y and of at most clock_leaf_group registers, and a
# buffer at the group's centre drives the group. The long wire then ends on a buffer input,
# and every register's clock pin sits on a short net. Called from cts_repair.tcl before the
# tree is balanced; detailed placement afterwards legalizes the buffers.

set ::clock_leaf_span 120.0
set ::clock_leaf_group 8
set ::clock_leaf_cell sg13g2_buf_8

proc clock_leaf_um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Register clock pins and other loads of a net
proc clock_leaf_loads {net} {
    set registers {}
    set others {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && [[$iterm getMTerm] getSigType] ne "RESET"} {
            lappend registers $iterm
        } else {
            lappend others $iterm
        }
    }
    return [list $registers $others]
}

# Nets of the tree below a net, through buffers and inverters
proc clock_leaf_tree_nets {root} {
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [$master isPad]} {
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && $next ni $nets} {
                    lappend nets $next
                    lappend queue $next
                }
            }
        }
    }
    return $nets
}

proc split_clock_leaves {root {span_limit {}} {prefix clock_leaf}} {
    if {$span_limit eq ""} {
        set span_limit $::clock_leaf_span
    }
    set split 0
    set added 0
    foreach net [clock_leaf_tree_nets $root] {
        if {[string match clock_output_leaf_* [$net getName]]} {
            continue
        }
        lassign [clock_leaf_loads $net] registers others
        if {[llength $registers] == 0} {
            continue
        }
        set points {}
        foreach iterm $registers {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                error "clock_leaves: no location for a pin of [[$iterm getInst] getName]"
            }
            lappend points [list [clock_leaf_um $x] [clock_leaf_um $y] $iterm]
        }
        # The driver counts into the span: route 5's tree builder left leaf buffers of the
        # SPI latch gate's copies 175 to 210 um left of their seven registers each, all of them
        # within 100 um of one another, and those nets gave 260 ps of clock slew at the typical
        # corner (sign-off run on route 5, u_spi_regs/freq[76]).
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] ok x y
                if {$ok} {
                    lappend xs [clock_leaf_um $x]
                    lappend ys [clock_leaf_um $y]
                }
            }
        }
        set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        if {$span <= $span_limit} {
            continue
        }

        # Group greedily from the left: a seed takes the nearest registers within the span
        set remaining [lsort -real -index 0 $points]
        set groups {}
        while {[llength $remaining] > 0} {
            lassign [lindex $remaining 0] seed_x seed_y
            set near {}
            set far {}
            foreach point $remaining {
                lassign $point x y
                if {$x - $seed_x <= $span_limit && abs($y - $seed_y) <= $span_limit / 2} {
                    lappend near [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $point]
                } else {
                    lappend far $point
                }
            }
            set near [lsort -real -index 0 $near]
            set group {}
            foreach entry [lrange $near 0 [expr {$::clock_leaf_group - 1}]] {
                lappend group [lindex $entry 1]
            }
            foreach entry [lrange $near $::clock_leaf_group end] {
                lappend far [lindex $entry 1]
            }
            lappend groups $group
            set remaining [lsort -real -index 0 $far]
        }

        # One buffer for each group, at its centre
        set net_name [$net getName]
        set index 0
        foreach group $groups {
            set sx 0.0
            set sy 0.0
            set pins {}
            foreach point $group {
                lassign $point x y iterm
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
            set cx [format %.2f [expr {$sx / [llength $group]}]]
            set cy [format %.2f [expr {$sy / [llength $group]}]]
            insert_buffer -buffer_cell $::clock_leaf_cell -load_pins $pins -location [list $cx $cy] \
                -buffer_name "${prefix}_${split}_$index" -net_name "${prefix}_${split}_${index}_net"
            incr index
            incr added
        }
        puts [format "clock_leaves: %s, %d registers over %.0f um, %d groups" $net_name [llength $registers] $span [llength $groups]]
        incr split
    }
    puts "clock_leaves: $split leaf nets below [$root getName] split, $added buffers added"
    return $added
}

# Split clock nets that drive more than eight pins
# The tree builder gave one root buffer sixteen loads (route 4), against the kit's fanout limit
# of 8. The loads of such a net are sorted along x and cut into groups of at most eight, each
# driven by a buffer at its centre, so that every load gains the same one stage.
proc split_clock_fanout {root {limit 8}} {
    set added 0
    foreach net [clock_leaf_tree_nets $root] {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] ok x y
                lappend loads [list [clock_leaf_um $x] [clock_leaf_um $y] $iterm]
            }
        }
        if {[llength $loads] <= $limit} {
            continue
        }
        set loads [lsort -real -index 0 $loads]
        set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
        set size [expr {int(ceil(double([llength $loads]) / $groups))}]
        set net_name [$net getName]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set group [lrange $loads $first [expr {$first + $size - 1}]]
            set sx 0.0
            set sy 0.0
            set pins {}
            foreach load $group {
                lassign $load x y iterm
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
            set cx [format %.2f [expr {$sx / [llength $group]}]]
            set cy [format %.2f [expr {$sy / [llength $group]}]]
            insert_buffer -buffer_cell $::clock_leaf_cell -load_pins $pins -location [list $cx $cy] \
                -buffer_name clock_fanout_$added -net_name clock_fanout_${added}_net
            incr added
        }
        puts "clock_leaves: $net_name drove [llength $loads] pins, now $groups buffers"
    }
    return $added
}
