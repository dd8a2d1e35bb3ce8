# Pad ring

# Connect the pad supply pins
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the pad rows inside the seal ring and bond pads
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# West side, bottom to top
# The ADC clock sits in the middle of its data pads, between the core supply pads.
set west {
    u_pad_iovss_west0
    u_pad_adc_main_data_0 u_pad_adc_main_data_1 u_pad_adc_main_data_2 u_pad_adc_main_data_3
    u_pad_adc_main_data_4 u_pad_adc_main_data_5 u_pad_adc_main_data_6
    u_pad_vdd_west0 u_pad_adc_clk u_pad_vss_west0
    u_pad_adc_main_data_7 u_pad_adc_main_data_8 u_pad_adc_main_data_9 u_pad_adc_main_data_10
    u_pad_adc_main_data_11 u_pad_adc_main_data_12 u_pad_adc_main_data_13 u_pad_adc_main_ovr
    u_pad_iovdd_west0
}

# South side, left to right
set south {
    u_pad_iovdd_south0
    u_pad_adc_aux_data_0 u_pad_adc_aux_data_1 u_pad_adc_aux_data_2 u_pad_adc_aux_data_3
    u_pad_adc_aux_data_4 u_pad_adc_aux_data_5 u_pad_adc_aux_data_6
    u_pad_vdd_south0 u_pad_iovss_south0 u_pad_vss_south0
    u_pad_adc_aux_data_7 u_pad_adc_aux_data_8 u_pad_adc_aux_data_9 u_pad_adc_aux_data_10
    u_pad_adc_aux_data_11 u_pad_adc_aux_data_12 u_pad_adc_aux_data_13 u_pad_adc_aux_ovr
    u_pad_iovdd_south1
}

# East side, bottom to top
# The output clock sits in the middle of the output bus.
set east {
    u_pad_iovss_east0 u_pad_vdd_east0 u_pad_vss_east0 u_pad_iovdd_east0
    u_pad_out_data_0 u_pad_out_data_1 u_pad_out_data_2 u_pad_out_data_3
    u_pad_out_clk
    u_pad_out_data_4 u_pad_out_data_5 u_pad_out_data_6 u_pad_out_data_7
    u_pad_out_frame u_pad_out_valid
    u_pad_iovss_east1 u_pad_iovdd_east1 u_pad_vdd_east1 u_pad_vss_east1 u_pad_iovss_east2
}

# North side, left to right
# The core clock takes the slot next to the north-east corner.
set north {
    u_pad_vdd_north0 u_pad_vss_north0 u_pad_iovss_north0
    u_pad_scan_en u_pad_test_mode u_pad_jtag_trst_n u_pad_jtag_tdo u_pad_jtag_tdi u_pad_jtag_tms u_pad_jtag_tck
    u_pad_iovdd_north0
    u_pad_spi_miso u_pad_spi_mosi u_pad_spi_cs_n u_pad_spi_sck u_pad_sweep_start u_pad_rst_n
    u_pad_vdd_north1 u_pad_vss_north1
    u_pad_clk_core
}

# Check that every pad instance is listed once
set listed [concat $west $south $east $north]
set block [ord::get_db_block]
foreach name $listed {
    if {[$block findInst $name] eq "NULL"} {
        error "pads: $name is not in the netlist"
    }
}
foreach inst [$block getInsts] {
    if {[string match "PAD*" [[$inst getMaster] getType]] && [lsearch -exact $listed [$inst getName]] < 0} {
        error "pads: [$inst getName] has no slot"
    }
}
puts "pads: [llength $west] west, [llength $south] south, [llength $east] east, [llength $north] north"

# Place the pads by side
place_pads -row IO_WEST {*}$west
place_pads -row IO_SOUTH {*}$south
place_pads -row IO_EAST {*}$east
place_pads -row IO_NORTH {*}$north

# Fill the ring
place_corners sg13g2_Corner
set io_fill [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fill
}
connect_by_abutment

# Add the bond pads
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows
