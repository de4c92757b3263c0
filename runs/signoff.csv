name,figure,value
gpifo_part,bench_deq0_empty_cycles,0
gpifo_part,bench_deq1_empty_cycles,0
gpifo_part,bench_deq2_empty_cycles,0
gpifo_part,bench_deq3_empty_cycles,0
gpifo_part,bench_enq_loss_ppm,4350
gpifo_part,bench_latency_cycles,10
gpifo_part,cell_area_um2,17457.2
gpifo_part,core_area_um2,43880
gpifo_part,die_area_um2,44789.8
gpifo_part,excepted_endpoints,28656
gpifo_part,exceptions,15
gpifo_part,hold_slack_ns,0.00552
gpifo_part,max_delays_ns,0.833
gpifo_part,period_ns,0.833
gpifo_part,power_mw,54.6571
gpifo_part,setup_slack_ns,0.028553
gpifo_part,synth_cells,102231
gpifo_part,timed_endpoints,72614
gpifo_part,wire_length_um,1.45738e+06
gpifo_top,bench_deq0_empty_cycles,0
gpifo_top,bench_deq1_empty_cycles,0
gpifo_top,bench_deq2_empty_cycles,0
gpifo_top,bench_deq3_empty_cycles,0
gpifo_top,bench_enq_loss_ppm,4350
gpifo_top,bench_latency_cycles,10
gpifo_top,cell_area_um2,4864.47
gpifo_top,core_area_um2,13882
gpifo_top,die_area_um2,197523
gpifo_top,excepted_endpoints,14642
gpifo_top,exceptions,11
gpifo_top,hold_slack_ns,0.005919
gpifo_top,max_delays_ns,0.833
gpifo_top,period_ns,0.833
gpifo_top,power_mw,234.579
gpifo_top,setup_slack_ns,0.020808
gpifo_top,synth_cells,25173
gpifo_top,timed_endpoints,36299
gpifo_top,wire_length_um,280015
