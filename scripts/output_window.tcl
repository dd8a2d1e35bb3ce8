# Output bus window at the pins, one corner a session
#
# Run as: openroad -exit -no_init scripts/output_window.tcl with WINDOW_ODB (final database),
# WINDOW_SPEF (its parasitics at the corner), WINDOW_CORNER and WINDOW_OUT in the environment.
# It reads the func mode's constraints with the clocks propagated and writes, for each output of
# the bus (out_data, out_frame, out_valid), the time from the rising edge of out_clk at its pin
# to the data's change at its pin: the latest at the slow corner bounds the host's setup, the
# earliest at the fast corner its hold. A forwarded clock is judged with one corner loaded, so
# each corner runs in a session of its own.

proc fail {message} {
    puts "output_window: FAIL $message"
    exit 1
}
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set odb [setting WINDOW_ODB]
set spef [setting WINDOW_SPEF]
set corner [setting WINDOW_CORNER]
set output [setting WINDOW_OUT]
foreach path [list $odb $spef] {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
}
set corners {
    slow_1p08V_125C {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
    typ_1p20V_25C   {stdcell typ_1p20V_25C   io typ_1p2V_3p3V_25C    sram typ_1p20V_25C}
    fast_1p32V_m40C {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
    fail "unknown corner $corner"
}

read_db $odb
set block [ord::get_db_block]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corners $corner stdcell].lib \
    $kit/sg13g2_io/lib/sg13g2_io_[dict get $corners $corner io].lib]
foreach macro [lsort -unique [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
    [$inst getMaster] getName
}]] {
    lappend files $kit/sg13g2_sram/lib/${macro}_[dict get $corners $corner sram].lib
}
foreach file $files {
    if {![file isfile $file]} {
        fail "Liberty file $file is missing"
    }
    read_liberty $file
}
set ::clock_tree_built 1
read_sdc [file join [file dirname [file normalize [info script]]] .. constraints func.sdc]
read_spef $spef
set_propagated_clock [all_clocks]

set ports [get_ports {out_data[*] out_frame out_valid}]
if {[llength $ports] != 10} {
    fail "expected 10 bus outputs, found [llength $ports]"
}

# For each output, the latest and the earliest change at the pin after the out_clk edge that
# launched it, from the setup and hold slacks (clock reconvergence pessimism is left in)
set handle [open $output w]
puts $handle "# output_window $corner: port, latest change after out_clk (ns), earliest change after out_clk (ns)"
set latest -1e9
set earliest 1e9
foreach port $ports {
    set name [get_full_name $port]
    # Setup: slack = (T + L - 5.0 - 0.3) - arrival, so the latest change after the out_clk edge
    # at the pin (L) is T - 5.3 - slack. Hold: slack = arrival - (L + 0.0 + 0.05), so the
    # earliest change is slack + 0.05. T is 10 ns; 5.0 and 0.0 ns are the output delays, 0.3
    # and 0.05 ns the uncertainties of the func constraints.
    set setup [get_property [lindex [find_timing_paths -to $port -path_delay max -group_path_count 1] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $port -path_delay min -group_path_count 1] 0] slack]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
        fail "no timed path to $name"
    }
    set change(max) [expr {10.0 - 5.0 - 0.3 - $setup}]
    set change(min) [expr {$hold + 0.0 + 0.05}]
    set slacks(max) $setup
    set slacks(min) $hold
    puts $handle [format "%s %.3f %.3f setup_slack %.3f hold_slack %.3f" $name $change(max) $change(min) $slacks(max) $slacks(min)]
    set latest [expr {max($latest, $change(max))}]
    set earliest [expr {min($earliest, $change(min))}]
}
puts $handle [format "latest %.3f" $latest]
puts $handle [format "earliest %.3f" $earliest]
close $handle
puts [format "output_window: %s, bus changes from %.3f to %.3f ns after the out_clk edge at the pins" $corner $earliest $latest]
