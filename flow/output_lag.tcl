# Output bus data lag

# Lag settings
# The forwarded clock and the output registers share one leaf, and the pads' rise and fall into
# 5 pF differ, so two delay cells (0.64 ns at the fast corner) hold the data back for hold.
set lag_master sg13g2_dlygate4sd3_1
set lag_cells 2

set lag_block [ord::get_db_block]
set lag_dbu [$lag_block getDbUnitsPerMicron]
set lag_core [$lag_block getCoreArea]

# Find the pads of the output bus, from their ports
set lag_pads {}
foreach port [get_ports {out_data[*] out_frame out_valid}] {
    set bterm [$lag_block findBTerm [get_full_name $port]]
    foreach iterm [[$bterm getNet] getITerms] {
        set pad [$iterm getInst]
        if {[[$pad getMaster] isPad] && [$pad findITerm c2p] ne "NULL"} {
            lappend lag_pads $pad
        }
    }
}
if {[llength $lag_pads] != 10} {
    error "output_lag: found [llength $lag_pads] output bus pads, expected 10"
}

# Insert the chain in front of each pad's core-side pin, inside the core edge
# The cells are placed here, not by timing repair, which is unreliable where a clock is the data.
set lag_inserted {}
foreach pad $lag_pads {
    set c2p [$pad findITerm c2p]
    lassign [lrange [$c2p getAvgXY] 1 2] x y
    set x [expr {min($x, [$lag_core xMax] - 5 * $lag_dbu)}]
    set x [expr {max($x, [$lag_core xMin] + 5 * $lag_dbu)}]
    set y [expr {min(max($y, [$lag_core yMin] + 5 * $lag_dbu), [$lag_core yMax] - 5 * $lag_dbu)}]
    set pin [get_pins [$pad getName]/c2p]
    for {set index 0} {$index < $lag_cells} {incr index} {
        set buffer [insert_buffer -load_pins $pin -buffer_cell $lag_master \
            -location [list [expr {double($x) / $lag_dbu}] [expr {double($y) / $lag_dbu}]] \
            -buffer_name output_lag -net_name output_lag_net]
        lappend lag_inserted $buffer
    }
}

# Tie the new cells to the supplies before they are held
# global_connect leaves a dont_touch instance alone, so the final report's call would miss them.
global_connect

# Keep timing repair from removing or resizing the lag
set_dont_touch $lag_inserted
puts "output_lag: [llength $lag_inserted] $lag_master cells ahead of [llength $lag_pads] output pads"
