name,figure,value
gpifo_part,bench_latency_cycles,10
gpifo_part,cell_area_um2,16427.7
gpifo_part,core_area_um2,43880
gpifo_part,die_area_um2,44789.8
gpifo_part,excepted_endpoints,27674
gpifo_part,exceptions,15
gpifo_part,hold_slack_ns,0.005509
gpifo_part,max_delays_ns,0.833
gpifo_part,period_ns,0.833
gpifo_part,power_mw,56.4567
gpifo_part,setup_slack_ns,0.004705
gpifo_part,synth_cells,96012
gpifo_part,timed_endpoints,70167
gpifo_part,wire_length_um,1.39268e+06
