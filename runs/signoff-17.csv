name,figure,value
nokoue_pnc,bench_cycles_per_input_pair,1
nokoue_pnc,bench_cycles_per_lane_output,32
nokoue_pnc,cell_area_um2,1.71382e+06
nokoue_pnc,core_area_um2,5.42182e+06
nokoue_pnc,die_area_um2,9.70148e+06
nokoue_pnc,excepted_endpoints,1430
nokoue_pnc,exceptions,24
nokoue_pnc,hold_slack_ns,0.008823
nokoue_pnc,max_delays_ns,10
nokoue_pnc,multicycles,3
nokoue_pnc,period_ns,10
nokoue_pnc,power_mw,152.086
nokoue_pnc,setup_slack_ns,0.323912
nokoue_pnc,synth_cells,88556
nokoue_pnc,timed_endpoints,127080
nokoue_pnc,wire_length_um,5.40986e+06
