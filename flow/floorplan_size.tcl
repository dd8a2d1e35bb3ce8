# Core and die outline

# Sum the standard-cell and macro area of the synthesized netlist
# Flops are counted at the area of their scan twin, since scan_replace runs right after.
# Buffers that synthesis left are not counted, because the floorplan step removes them.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match "PAD*" $type]} {
        continue
    }
    if {$type eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match "sg13g2_buf_*" [$master getName]]} {
        continue
    }
    if {[string match "sg13g2_dfrbp*" [$master getName]]} {
        set area $scan_area
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
}

# Derive the square core side at the target utilization
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set core_side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
# Round up to a whole number of rows and sites (30.24 um is the smallest common step)
set grid_step 30.24
set core_side [expr {ceil($core_side / $grid_step) * $grid_step}]

# Place the core inside the pad ring
# Seal ring offset and bond pad, then the pad row, then room for the core power ring.
set ring_space 60.0
set margin [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH) + $ring_space}]
set margin [expr {ceil($margin / $grid_step) * $grid_step}]
set die_side [expr {$core_side + 2 * $margin}]

puts [format "floorplan: standard cells %.0f um2 (%d flops at scan area), macros %.0f um2" $cell_area $flop_count $macro_area]
puts [format "floorplan: core side %.2f um at %.0f%% utilization, die side %.2f um" $core_side [expr {$utilization * 100}] $die_side]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_side $die_side]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]
