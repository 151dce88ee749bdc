name,figure,value
prospero,bench_port_cycles_per_byte,4
prospero,bench_request_latency_cycles,20
prospero,cell_area_um2,969263
prospero,core_area_um2,2.55421e+06
prospero,die_area_um2,5.9536e+06
prospero,excepted_endpoints,8668
prospero,exceptions,28
prospero,hold_slack_ns,0.061072
prospero,max_delays_ns,7.5
prospero,multicycles,14
prospero,period_ns,7.5
prospero,power_mw,63.2836
prospero,setup_slack_ns,0.524169
prospero,synth_cells,47662
prospero,timed_endpoints,46611
prospero,wire_length_um,3.9154e+06
