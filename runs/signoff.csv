name,figure,value
odell_dsq,bench_bits_per_ck,128
odell_dsq,bench_bits_per_ck_16bank,128
odell_dsq,bench_power_from_ns,462.713
odell_dsq,bench_power_to_ns,2718.71
odell_dsq,bench_read_cmd_ck,7
odell_dsq,bench_read_data_dclk,4
odell_dsq,cell_area_um2,9916.91
odell_dsq,core_area_um2,31371.5
odell_dsq,die_area_um2,32141.3
odell_dsq,excepted_endpoints,220
odell_dsq,exceptions,14
odell_dsq,hold_slack_ns,0.001848
odell_dsq,max_delays_ns,10.938
odell_dsq,period_ns,0.938
odell_dsq,power_mw,69.0359
odell_dsq,setup_slack_ns,-0.000471
odell_dsq,synth_cells,47012
odell_dsq,timed_endpoints,60777
odell_dsq,wire_length_um,663719
