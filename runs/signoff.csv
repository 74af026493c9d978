name,figure,value
siracusa_ppb,bench_burst_phases,64
siracusa_ppb,bench_payload_cycles,128
siracusa_ppb,cell_area_um2,830317
siracusa_ppb,core_area_um2,4.18158e+06
siracusa_ppb,die_area_um2,7.5625e+06
siracusa_ppb,excepted_endpoints,886
siracusa_ppb,exceptions,10
siracusa_ppb,hold_slack_ns,0.116399
siracusa_ppb,max_delays_ns,8
siracusa_ppb,period_ns,30
siracusa_ppb,power_mw,117.551
siracusa_ppb,setup_slack_ns,1.12671
siracusa_ppb,synth_cells,31239
siracusa_ppb,timed_endpoints,46561
siracusa_ppb,wire_length_um,3.226e+06
