# ADC input exception for any capture clock

set adc_data_pads [get_pins {u_pad_adc_main_*/p2c u_pad_adc_aux_*/p2c}]
set adc_capture_pins [get_pins {u_core/u_adc_capture/*/D u_core/u_adc_capture/*/SCD}]
set_false_path -from [get_clocks clk_adc] -through $adc_data_pads -to $adc_capture_pins
