name,figure,value
gpifo_part,bench_latency_cycles,10
gpifo_part,cell_area_um2,16557.1
gpifo_part,core_area_um2,43880
gpifo_part,die_area_um2,44789.8
gpifo_part,excepted_endpoints,27674
gpifo_part,exceptions,15
gpifo_part,hold_slack_ns,0.005262
gpifo_part,max_delays_ns,0.833
gpifo_part,period_ns,0.833
gpifo_part,power_mw,55.9478
gpifo_part,setup_slack_ns,0.003721
gpifo_part,synth_cells,96012
gpifo_part,timed_endpoints,70167
gpifo_part,wire_length_um,1.40828e+06
