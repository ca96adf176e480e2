name,figure,value
dalesman_rxl,bench_first_message_latency_cycles,8
dalesman_rxl,bench_headers_per_cycle,1
dalesman_rxl,cell_area_um2,9810.11
dalesman_rxl,core_area_um2,23328
dalesman_rxl,die_area_um2,24746.3
dalesman_rxl,excepted_endpoints,508
dalesman_rxl,exceptions,19
dalesman_rxl,hold_slack_ns,0.00574
dalesman_rxl,max_delays_ns,0.8
dalesman_rxl,period_ns,0.8
dalesman_rxl,power_mw,162.381
dalesman_rxl,setup_slack_ns,0.007585
dalesman_rxl,synth_cells,46787
dalesman_rxl,timed_endpoints,60876
dalesman_rxl,wire_length_um,675580
