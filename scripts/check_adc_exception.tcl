# ADC input exception check

# Run as: openroad -exit -no_init scripts/check_adc_exception.tcl with CHECK_ODB (a database
# after the tree) and CHECK_SDC (an SDC written with it, or the flow's own) in the environment,
# and CHECK_EXCEPTION (a Tcl file sourced after the SDC) where the SDC lacks the exception. Every
# ADC capture register must keep setup and hold paths from the ADC bus's clk_adc input delays
# into clk_adc, and none of them may be left from clk_adc into clk_core.

proc fail {message} {
    puts "check_adc_exception: FAIL $message"
    exit 1
}

foreach variable {CHECK_ODB CHECK_SDC} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        fail "$variable is not set or not readable"
    }
}

# Read the database, the slow corner's Liberty and the constraints
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(CHECK_ODB) holds no design"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_* $master] && $master ni $macros} {
        lappend macros $master
        lappend libraries $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    }
}
foreach library $libraries {
    if {![file readable $library]} {
        fail "cannot read $library"
    }
    read_liberty $library
}
# The flow's own SDC reads as after the tree, with the clocks propagated and test_mode free
set ::clock_tree_built 1
if {![info exists ::env(PROJECT_DIR)]} {
    set ::env(PROJECT_DIR) [file normalize [file join [file dirname [info script]] ..]]
}
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_EXCEPTION)] && $::env(CHECK_EXCEPTION) ne ""} {
    if {![file readable $::env(CHECK_EXCEPTION)]} {
        fail "CHECK_EXCEPTION $::env(CHECK_EXCEPTION) is not readable"
    }
    puts "check_adc_exception: sourcing $::env(CHECK_EXCEPTION)"
    source $::env(CHECK_EXCEPTION)
}

# Find the pads and the capture registers
set pads [get_pins -quiet {u_pad_adc_main_*/p2c u_pad_adc_aux_*/p2c}]
if {[llength $pads] != 30} {
    fail "[llength $pads] ADC data pad outputs found, not 30"
}
set capture_pins {}
foreach pin [get_pins -quiet {u_core/u_adc_capture/*/D}] {
    if {[string match {u_core/u_adc_capture/word\[*} [get_full_name $pin]]} {
        lappend capture_pins $pin
    }
}
if {[llength $capture_pins] != 30} {
    fail "[llength $capture_pins] ADC capture register data pins found, not 30"
}

# Count the capture pins that a path reaches from one clock into another
proc reached {from_clock to_clock delay} {
    global pads capture_pins
    set reached 0
    foreach pin $capture_pins {
        set paths [find_timing_paths -from [get_clocks $from_clock] -through $pads -to $pin \
            -path_delay $delay -group_path_count 4 -endpoint_path_count 4]
        set hit 0
        foreach path $paths {
            set capture [get_property [get_property $path endpoint_clock] name]
            if {$capture eq $to_clock} {
                set hit 1
            }
        }
        incr reached $hit
    }
    return $reached
}

# Check both clocks at both delays
set failures {}
foreach delay {max min} {
    set kept [reached clk_adc clk_adc $delay]
    set crossing [reached clk_adc clk_core $delay]
    puts "check_adc_exception: $delay delay, clk_adc into clk_adc at $kept of 30 capture pins,\
        clk_adc into clk_core at $crossing"
    if {$kept != 30} {
        lappend failures "$delay delay paths from the ADC bus into clk_adc reach $kept of 30 capture pins"
    }
    if {$crossing != 0} {
        lappend failures "$delay delay paths from clk_adc into clk_core remain at $crossing capture pins"
    }
}
if {[llength $failures] > 0} {
    fail [join $failures "; "]
}
puts "check_adc_exception: PASS"
