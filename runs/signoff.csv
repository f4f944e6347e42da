name,figure,value
sjc,bench_bist_cycles,2565
sjc,bench_input_to_output_cycles,904
sjc,bench_power_from_ns,16238
sjc,bench_power_to_ns,24001
sjc,bench_sine_read_aclk,34
sjc,bench_sine_write_aclk,34
sjc,bench_sweep_cycles,512
sjc,cell_area_um2,28012
sjc,core_area_um2,50649.8
sjc,die_area_um2,52730.1
sjc,excepted_endpoints,1396
sjc,exceptions,27
sjc,hold_slack_ns,0.005277
sjc,max_delays_ns,26.142
sjc,period_ns,0.714
sjc,power_mw,263.793
sjc,setup_slack_ns,0.049667
sjc,synth_cells,145012
sjc,timed_endpoints,286960
sjc,wire_length_um,871346
sjc_tdo_enable,bench_bist_cycles,2565
sjc_tdo_enable,bench_input_to_output_cycles,904
sjc_tdo_enable,bench_power_from_ns,16237
sjc_tdo_enable,bench_power_to_ns,24000
sjc_tdo_enable,bench_sine_read_aclk,34
sjc_tdo_enable,bench_sine_write_aclk,34
sjc_tdo_enable,bench_sweep_cycles,512
sjc_tdo_enable,cell_area_um2,28195.9
sjc_tdo_enable,core_area_um2,50649.8
sjc_tdo_enable,die_area_um2,52730.1
sjc_tdo_enable,excepted_endpoints,1384
sjc_tdo_enable,exceptions,27
sjc_tdo_enable,hold_slack_ns,0.00638
sjc_tdo_enable,max_delays_ns,26.142
sjc_tdo_enable,period_ns,0.714
sjc_tdo_enable,power_mw,262.945
sjc_tdo_enable,setup_slack_ns,0.076966
sjc_tdo_enable,synth_cells,144260
sjc_tdo_enable,timed_endpoints,283549
sjc_tdo_enable,wire_length_um,851793
