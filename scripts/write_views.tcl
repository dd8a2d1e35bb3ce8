# Hand-off view writer

# Run as: openroad -exit -no_init scripts/write_views.tcl
# with VIEW_KIND (lef, netlist, spef or liberty), VIEW_ODB and VIEW_OUT in the environment,
# VIEW_CORNER for spef and liberty, and VIEW_SDC and VIEW_PARASITICS (a SPEF file, or placement
# for an unrouted database) for liberty.

# Report a failure and stop
proc fail {message} {
    puts "write_views: FAIL $message"
    exit 1
}

# Read a setting that must be given
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

# Read a file that must exist
proc input_file {name} {
    set path [setting $name]
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$name $path is missing or empty"
    }
    return $path
}

set kind [setting VIEW_KIND]
set odb [input_file VIEW_ODB]
set output [setting VIEW_OUT]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set start [clock seconds]
file mkdir [file dirname $output]
file delete -force $output
puts "write_views: $kind from $odb"

# Liberty files and wire capacitance of each corner
# The SRAMs have no -40 C view, so the fast corner takes their -55 C one. The platform's
# extraction rules are nominal only, so the slow and fast corners scale the extracted
# capacitance by the spread of the kit's max and min rule sets. Their resistance is within 2%
# of the nominal set's and is kept.
set corners {
    slow_1p08V_125C {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C voltage 1.08 capacitance 1.12}
    typ_1p20V_25C   {stdcell typ_1p20V_25C   io typ_1p2V_3p3V_25C    sram typ_1p20V_25C   voltage 1.2  capacitance 1.0}
    fast_1p32V_m40C {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C voltage 1.32 capacitance 0.88}
}

# Read the database
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$odb holds no block"
}
set design [$block getName]
puts "write_views: read $design, [llength [$block getInsts]] instances, in [expr {[clock seconds] - $start}] s"

# Read one corner's Liberty, for the cells, pads and the macros found in the database
proc read_corner {corner} {
    global corners kit block
    if {![dict exists $corners $corner]} {
        fail "unknown corner $corner, expected one of [dict keys $corners]"
    }
    set files [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corners $corner stdcell].lib \
        $kit/sg13g2_io/lib/sg13g2_io_[dict get $corners $corner io].lib]
    set macros [lsort -unique [lmap inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "BLOCK"} {
            continue
        }
        $master getName
    }]]
    foreach macro $macros {
        lappend files $kit/sg13g2_sram/lib/${macro}_[dict get $corners $corner sram].lib
    }
    foreach file $files {
        if {![file isfile $file]} {
            fail "Liberty file $file is missing"
        }
        read_liberty $file
    }
    puts "write_views: read [llength $files] Liberty files of corner $corner"
}

# Count the lines of a written file that match a pattern
proc count_lines {path pattern} {
    set count 0
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp $pattern $line]} {
            incr count
        }
    }
    close $handle
    return $count
}

set ports [llength [$block getBTerms]]

switch -- $kind {
    lef {
        # Write the abstract
        write_abstract_lef -bloat_occupied_layers $output

        # Check the macro and its pins
        if {![file isfile $output] || [count_lines $output "^MACRO $design\\s*$"] != 1} {
            fail "$output holds no macro $design"
        }
        set pins [count_lines $output {^\s*PIN\s}]
        if {$pins != $ports} {
            fail "$output has $pins pins for $ports ports"
        }
        puts "write_views: abstract with $pins pins"
    }

    netlist {
        # Find the physical-only masters as the flow does
        # These are the physical types, and cells with neither Liberty nor signal pins.
        read_corner typ_1p20V_25C
        set physical_types {^(COVER.*|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP.*)$}
        set physical {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                set name [$master getName]
                set supply_only 1
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ni {POWER GROUND}} {
                        set supply_only 0
                    }
                }
                set modelled [llength [get_lib_cells -quiet */$name]]
                if {[regexp $physical_types [$master getType]] || (!$modelled && $supply_only)} {
                    lappend physical $name
                }
            }
        }

        # Write the netlist without them
        write_verilog -remove_cells $physical $output

        # Check the module
        if {![file isfile $output] || [count_lines $output "^module $design\\s*\\("] != 1} {
            fail "$output holds no module $design"
        }
        puts "write_views: netlist without [llength $physical] physical-only masters"
    }

    spef {
        set corner [setting VIEW_CORNER]
        if {![dict exists $corners $corner]} {
            fail "unknown corner $corner, expected one of [dict keys $corners]"
        }
        set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
        if {![file isfile $rules]} {
            fail "extraction rules $rules are missing"
        }

        # Refuse a database without detailed routing
        set routed 0
        set signal_nets 0
        foreach net [$block getNets] {
            if {[$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            incr signal_nets
            if {[$net getWire] ne "NULL"} {
                incr routed
            }
        }
        if {$routed == 0} {
            fail "$odb has no routed signal net"
        }
        puts "write_views: $routed of $signal_nets signal nets routed"

        # Extract and scale to the corner
        set factor [dict get $corners $corner capacitance]
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $rules
        adjust_rc -cc_factor $factor -gndc_factor $factor
        write_spef $output

        # Check that every routed net is written
        if {![file isfile $output]} {
            fail "$output was not written"
        }
        set written [count_lines $output {^\*D_NET\s}]
        if {$written < $routed} {
            fail "$output has $written nets for $routed routed nets"
        }
        puts "write_views: $written nets extracted, capacitance scaled by $factor"
    }

    liberty {
        set corner [setting VIEW_CORNER]
        set sdc [input_file VIEW_SDC]
        set parasitics [setting VIEW_PARASITICS]
        read_corner $corner

        # Keep the board driver off the clock inputs
        # write_timing_model adds a clock port's driving cell to every arc of that clock, so the
        # SDC's set_driving_cell is applied to the other inputs only while the SDC is read.
        rename set_driving_cell sdc_set_driving_cell
        proc set_driving_cell {args} {
            set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
            set kept {}
            foreach port [lindex $args end] {
                if {[get_full_name $port] in $data_inputs} {
                    lappend kept $port
                }
            }
            sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
        }

        # Read the constraints with the clock tree built
        set ::clock_tree_built 1
        read_sdc $sdc
        rename set_driving_cell {}
        rename sdc_set_driving_cell set_driving_cell

        # Read the parasitics
        if {$parasitics eq "placement"} {
            source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
            estimate_parasitics -placement
            puts "write_views: parasitics estimated from placement"
        } else {
            if {![file isfile $parasitics]} {
                fail "SPEF $parasitics is missing"
            }
            read_spef $parasitics
            puts "write_views: parasitics from $parasitics"
        }

        # Write the model
        # The clock sources are set to zero latency, because write_timing_model adds the source
        # latency into the model.
        set_propagated_clock [all_clocks]
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name ${design}_$corner -cell_name $design $output

        # Check the cell, its pins and its corner
        if {![file isfile $output] || [count_lines $output "^\\s*cell \\(\"?$design\"?\\)"] != 1} {
            fail "$output holds no cell $design"
        }
        set pins [count_lines $output {^\s*pin\s*\(}]
        set arcs [count_lines $output {^\s*timing\s*\(\s*\)}]
        set voltage [dict get $corners $corner voltage]
        if {[count_lines $output "^\\s*nom_voltage\\s*:\\s*${voltage}0*\\s*;"] != 1} {
            fail "$output is not at the corner's $voltage V"
        }
        if {$arcs == 0} {
            fail "$output has no timing arc"
        }
        puts "write_views: model with $pins pins and $arcs arcs at $voltage V"
    }

    default {
        fail "unknown view $kind, expected lef, netlist, spef or liberty"
    }
}

puts "write_views: wrote $output ([file size $output] bytes) in [expr {[clock seconds] - $start}] s"
