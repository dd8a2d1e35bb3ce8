unit,logic_cells
adc_capture,44
adc_reset,6
chip top,55
cordic_phase,5500
core_reset,6
frame_buffer,1353
hilbert_iq,11430
increment_delay,357
jtag_tap,723
main_align,438
mbist,421
out_framer,386
overrange_flags,11
phase_history,2211
phase_unwrap,999
sample_fifo,2473
spi_regs,3447
sweep_ctrl,103
tck_reset,6
window_lane 0,18227
window_lane 1,18299
window_lane 2,18297
total,84792
