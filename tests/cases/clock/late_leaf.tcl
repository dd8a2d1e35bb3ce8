# Late clock leaf

# Copy a database with a tree, with six delay cells put ahead of one macro clock pin, on which
# clock_insertion.tcl must fail for both insertion and skew
read_db $::env(CLOCK_GOOD_ODB)
set block [ord::get_db_block]
set victim NULL
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] isBlock]} {
        set victim [$inst findITerm A_CLK]
        break
    }
}
if {$victim eq "NULL"} {
    error "late_leaf: no macro clock pin"
}
puts "late_leaf: delaying [[$victim getInst] getName]/A_CLK"

# Chain the delay cells between the pin and its clock net
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set net [$victim getNet]
lassign [lrange [$victim getAvgXY] 1 2] x y
for {set index 0} {$index < 6} {incr index} {
    set inst [odb::dbInst_create $block $master late_leaf_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block late_leaf_$index]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    set net $output
}
$victim disconnect
$victim connect $net
write_db $::env(CLOCK_BAD_ODB)
