name,figure,value
prospero,bench_port_cycles_per_byte,4
prospero,bench_request_latency_cycles,20
prospero,cell_area_um2,1.1022e+06
prospero,core_area_um2,2.79004e+06
prospero,die_area_um2,5.9536e+06
prospero,excepted_endpoints,9167
prospero,exceptions,28
prospero,hold_slack_ns,0.029435
prospero,max_delays_ns,7.5
prospero,multicycles,14
prospero,period_ns,7.5
prospero,power_mw,67.6082
prospero,setup_slack_ns,0.629402
prospero,synth_cells,58330
prospero,timed_endpoints,49605
prospero,wire_length_um,4.80697e+06
