# Macro tie cells

# Move each tie cell that drives one macro pin next to that pin
# Global placement leaves many of them over or behind their macro, and the legalizer then drops
# them on the far side, so that their nets cross the macro on Metal5 (global route 5).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(12.0 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
    if {![string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        continue
    }
    set load [lindex $loads 0]
    set macro [$load getInst]
    if {[[$macro getMaster] getType] ne "BLOCK"} {
        continue
    }

    # Find the macro edge nearest the pin and step out past the row cut
    set pin [$load getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$macro getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set gaps [list \
        [list west [expr {$pin_x - [$box xMin]}]] \
        [list east [expr {[$box xMax] - $pin_x}]] \
        [list south [expr {$pin_y - [$box yMin]}]] \
        [list north [expr {[$box yMax] - $pin_y}]]]
    set side [lindex [lsort -integer -index 1 $gaps] 0 0]
    switch $side {
        west  { set x [expr {[$box xMin] - $clearance - $width}]; set y [expr {$pin_y - $height / 2}] }
        east  { set x [expr {[$box xMax] + $clearance}];          set y [expr {$pin_y - $height / 2}] }
        south { set x [expr {$pin_x - $width / 2}];               set y [expr {[$box yMin] - $clearance - $height}] }
        north { set x [expr {$pin_x - $width / 2}];               set y [expr {[$box yMax] + $clearance}] }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts "macro_ties: $moved tie cells moved beside their macro pins"
