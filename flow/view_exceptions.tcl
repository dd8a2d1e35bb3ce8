# Exceptions of the implementation view

# The tree stage, the ECO and the trim read this file after the flow's SDC, and the SDC that
# each of them writes carries the exceptions on, to the hand-off's implementation view too.

# ADC inputs' crossing
# The implementation view leaves test_mode free, so the ADC capture registers are clocked both
# by clk_adc and, through the ADC clock mux's test input, by clk_core. An ADC input launched by
# clk_adc (its functional input delay) and captured by clk_core then falls under the crossings'
# 10 ns maximum delay. No mode has that path: in func the registers take clk_adc alone, and in
# shift and capture they take clk_core alone with the inputs timed against clk_core, which this
# view keeps. Left in, it holds the capture inputs' setup slack near 1 ns, so that hold repair
# leaves them. The exception ends at the capture registers' data and scan data pins and only
# where clk_core captures them. The registers' own clk_adc paths from the ADC bus's input
# delays, and the ADC pads' paths as scan inputs into the core chains, keep their checks. 
set adc_data_pads [get_pins -quiet {u_pad_adc_main_*/p2c u_pad_adc_aux_*/p2c}]
if {[llength $adc_data_pads] != 30} {
    error "[llength $adc_data_pads] ADC data pad outputs found, not 30"
}
set adc_capture_pins [get_pins -quiet {u_core/u_adc_capture/*/D u_core/u_adc_capture/*/SCD}]
if {[llength $adc_capture_pins] == 0} {
    error "no ADC capture register pins found"
}
set_false_path -from [get_clocks clk_adc] -through $adc_data_pads -through $adc_capture_pins \
    -to [get_clocks clk_core]

# test_mode's hold checks
# test_mode is static while any mode runs, and every sign-off mode holds it at a constant. Left
# free in this view, it gets removal and hold checks at the reset synchronisers' test bypass
# and the clock muxes against the full clock insertion, which no mode has; hold repair stalled
# on them at -1.1 ns. Its setup bound stays, so that repair still buffers its net.
set_false_path -hold -from [get_ports test_mode]
