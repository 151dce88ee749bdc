name,figure,value
prospero,bench_port_cycles_per_byte,4
prospero,bench_request_latency_cycles,20
prospero,cell_area_um2,1.07603e+06
prospero,core_area_um2,2.94321e+06
prospero,die_area_um2,5.9536e+06
prospero,excepted_endpoints,28514
prospero,exceptions,28
prospero,hold_slack_ns,0.139147
prospero,max_delays_ns,14.5
prospero,multicycles,14
prospero,period_ns,7.5
prospero,power_mw,45.9108
prospero,setup_slack_ns,0.677266
prospero,synth_cells,51970
prospero,timed_endpoints,70126
prospero,wire_length_um,4.8691e+06
prospero-eco,bench_port_cycles_per_byte,4
prospero-eco,bench_request_latency_cycles,20
prospero-eco,cell_area_um2,1.05793e+06
prospero-eco,core_area_um2,2.65413e+06
prospero-eco,die_area_um2,5.9536e+06
prospero-eco,excepted_endpoints,9207
prospero-eco,exceptions,28
prospero-eco,hold_slack_ns,0.131537
prospero-eco,max_delays_ns,7.5
prospero-eco,multicycles,14
prospero-eco,period_ns,7.5
prospero-eco,power_mw,67.853
prospero-eco,setup_slack_ns,0.639575
prospero-eco,synth_cells,51574
prospero-eco,timed_endpoints,49845
prospero-eco,wire_length_um,4.2966e+06
