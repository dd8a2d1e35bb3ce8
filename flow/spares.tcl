# ECO spare cells and IDCODE version ties

set ::spare_block [ord::get_db_block]
set ::spare_units [$::spare_block getDbUnitsPerMicron]
set ::spare_kept {}

# Create a cell at a point in um
proc spare_cell {master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $::spare_block $master $name]
    if {$inst eq "NULL"} {
        error "spares: could not create $name"
    }
    $inst setLocation [expr {round($x * $::spare_units)}] [expr {round($y * $::spare_units)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Create a kept net driven by a tie cell
proc spare_tie {master_name name x y} {
    set inst [spare_cell $master_name $name $x $y]
    set net [odb::dbNet_create $::spare_block $name]
    [$inst findITerm [expr {$master_name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $net
    lappend ::spare_kept $inst
    return $net
}

# Cluster sites
# Middle band between the lane memories and the history banks, the four lane strips between the
# lane memories, and the two channels between the history banks
set spare_sites {}
foreach y {1200 1420 1640 1860} {
    foreach x {500 830 1160 1490 1820 2150 2450} {
        lappend spare_sites [list $x $y]
    }
}
foreach x {752 1335 1916 2498} {
    foreach y {530 745 960} {
        lappend spare_sites [list $x $y]
    }
}
foreach x {830 1705} {
    foreach y {2060 2300 2540} {
        lappend spare_sites [list $x $y]
    }
}

# Cells of a cluster
# Each tie cell drives at most eight inputs, the kit's fanout limit. Spare flops are held in
# reset with the clock low, and join a clock only by a metal change. They get no dont_touch,
# since the tree builder stops on a dont_touch flop (ODB-0370).
set spare_gates {
    nand2 sg13g2_nand2_1 4 {A B} 0
    nor2 sg13g2_nor2_1 4 {A B} 1
    inv sg13g2_inv_1 4 {A} 2
    buf sg13g2_buf_2 2 {A} 2
    mux2 sg13g2_mux2_1 2 {A0 A1 S} 3
    flop sg13g2_dfrbpq_1 2 {D CLK RESET_B} {3 2 4}
}
set spare_count 0
set spare_area 0.0
set cluster 0
foreach site $spare_sites {
    lassign $site x0 y0
    set x $x0
    set y $y0

    # Place the ties first, then the gates in rows of about 40 um
    set ties {}
    for {set k 0} {$k < 5} {incr k} {
        lappend ties [spare_tie sg13g2_tielo spare_${cluster}_tielo_$k $x $y]
        set x [expr {$x + 2.4}]
    }
    set spare_tiehi [spare_cell sg13g2_tiehi spare_${cluster}_tiehi_0 $x $y]
    lappend ::spare_kept $spare_tiehi
    set x [expr {$x + 2.4}]
    set inputs [lrepeat 5 0]
    foreach {kind master_name count pins ties_used} $spare_gates {
        for {set n 0} {$n < $count} {incr n} {
            set inst [spare_cell $master_name spare_${cluster}_${kind}_$n $x $y]
            foreach pin $pins tie_index [lrange [concat $ties_used [lrepeat 3 [lindex $ties_used end]]] 0 [expr {[llength $pins] - 1}]] {
                [$inst findITerm $pin] connect [lindex $ties $tie_index]
                lset inputs $tie_index [expr {[lindex $inputs $tie_index] + 1}]
            }
            if {$kind ne "flop"} {
                lappend ::spare_kept $inst
            }
            set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($::spare_units * $::spare_units)}]
            set spare_area [expr {$spare_area + $area}]
            incr spare_count
            set x [expr {$x + [[$inst getMaster] getWidth] / double($::spare_units) + 0.5}]
            if {$x > $x0 + 40.0} {
                set x $x0
                set y [expr {$y + 3.78}]
            }
        }
    }
    lappend ::spare_kept {*}$ties
    foreach load $inputs {
        if {$load > 8} {
            error "spares: a tie cell of cluster $cluster drives $load inputs"
        }
    }
    set spare_area [expr {$spare_area + 6 * 7.2576}]
    incr spare_count 6
    incr cluster
}
puts [format "spares: %d clusters, %d cells, %.0f um2" $cluster $spare_count $spare_area]

# IDCODE version ties
# Bits 31 to 28 of the IDCODE take their capture value from a tie cell of their own through a
# mux, so that a metal change can alter the version. The mux selects the tie exactly when the
# folded logic already loads the constant (Capture-DR with IDCODE in the instruction register),
# so the function is unchanged. Each bit has a tiehi and a tielo, and the unused one is open.
set version 0x1
set tap u_core/u_jtag_tap
proc tap_net {name} {
    set net [$::spare_block findNet $name]
    if {$net eq "NULL"} {
        error "spares: no net $name"
    }
    return $net
}
proc tap_flop {pattern} {
    set found {}
    foreach inst [$::spare_block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "spares: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}
set capture_dr [tap_net $tap/capture_dr]
set anchor [[tap_flop "$tap/idcode_shift\\\\\\\[28\\\\\\\]*"] getLocation]
set x [expr {[lindex $anchor 0] / double($::spare_units)}]
set y [expr {[lindex $anchor 1] / double($::spare_units)}]

# Instruction bits, true polarity
# A register that resets to 1 is mapped onto a reset-only flop that holds the bit inverted
# (synthesis inverts its D and Q), so its Q net carries the complement. Release 1.1's first build
# took Q as it stood, and sign-off's equivalence failed on idcode_shift[31:28]. Such a bit gets
# an inverter of its own ahead of the decode.
set instruction {}
for {set bit 0} {$bit < 4} {incr bit} {
    set register [tap_flop "$tap/instruction\\\\\\\[$bit\\\\\\\]*"]
    set register_name [$register getName]
    set register_master [$register getMaster]
    set q_net [[$register findITerm Q] getNet]
    if {![regexp {\$_DFFE?_[NP][NP]([01])} $register_name -> reset_value]} {
        error "spares: no reset value in the register name $register_name"
    }
    set inverted [expr {$reset_value == 1 && [$register_master findMTerm RESET_B] ne "NULL"
                        && [$register_master findMTerm SET_B] eq "NULL"}]
    if {$inverted} {
        set true_net [odb::dbNet_create $::spare_block idcode_version_instruction_$bit]
        set inverter [spare_cell sg13g2_inv_1 idcode_version_decode_inv_$bit [expr {$x + 8.0 + 2.0 * $bit}] $y]
        [$inverter findITerm A] connect $q_net
        [$inverter findITerm Y] connect $true_net
        lappend ::spare_kept $inverter
        lappend instruction $true_net
    } else {
        lappend instruction $q_net
    }
    puts "spares: instruction bit $bit from $register_name ([$register_master getName]), reset value\
          $reset_value, [expr {$inverted ? "held inverted, through an inverter" : "held true"}]"
}

# Decode Capture-DR with IDCODE selected
set upper_zero [odb::dbNet_create $::spare_block idcode_version_upper_zero]
set select [odb::dbNet_create $::spare_block idcode_version_select]
set nor [spare_cell sg13g2_nor3_1 idcode_version_decode_nor $x $y]
[$nor findITerm A] connect [lindex $instruction 1]
[$nor findITerm B] connect [lindex $instruction 2]
[$nor findITerm C] connect [lindex $instruction 3]
[$nor findITerm Y] connect $upper_zero
set and [spare_cell sg13g2_and3_1 idcode_version_decode_and [expr {$x + 4.0}] $y]
[$and findITerm A] connect $capture_dr
[$and findITerm B] connect [lindex $instruction 0]
[$and findITerm C] connect $upper_zero
[$and findITerm X] connect $select

# Feed each version bit from its tie
for {set bit 28} {$bit < 32} {incr bit} {
    set flop [tap_flop "$tap/idcode_shift\\\\\\\[$bit\\\\\\\]*"]
    set data_pin [$flop findITerm D]
    set folded [$data_pin getNet]
    set y [expr {$y + 3.78}]
    set high [spare_tie sg13g2_tiehi idcode_version_tiehi_$bit $x $y]
    set low [spare_tie sg13g2_tielo idcode_version_tielo_$bit [expr {$x + 2.4}] $y]
    set value [expr {($version >> ($bit - 28)) & 1}]
    set mux [spare_cell sg13g2_mux2_1 idcode_version_mux_$bit [expr {$x + 4.8}] $y]
    set captured [odb::dbNet_create $::spare_block idcode_version_capture_$bit]
    $data_pin disconnect
    [$mux findITerm A0] connect $folded
    [$mux findITerm A1] connect [expr {$value ? $high : $low}]
    [$mux findITerm S] connect $select
    [$mux findITerm X] connect $captured
    $data_pin connect $captured
    lappend ::spare_kept $mux $high $low
}
puts "spares: IDCODE version bits 31 to 28 tied to [format 0x%X $version]"

# Connect the supplies, then keep the spares and ties
# global_connect skips a dont_touch cell, so the supplies come first.
global_connect
foreach object $::spare_kept {
    $object setDoNotTouch 1
}
