name,figure,value
vct-a0,bench_cycles_per_block,2.01
vct-a0,cell_area_um2,13380.8
vct-a0,core_area_um2,45355
vct-a0,die_area_um2,46489.4
vct-a0,excepted_endpoints,10822
vct-a0,exceptions,10
vct-a0,hold_slack_ns,0.006968
vct-a0,max_delays_ns,15.667
vct-a0,period_ns,0.667
vct-a0,power_mw,202.446
vct-a0,setup_slack_ns,0.013953
vct-a0,synth_cells,71744
vct-a0,timed_endpoints,70746
vct-a0,wire_length_um,684877
vct-b0,bench_cycles_per_block,2.01
vct-b0,cell_area_um2,13380.8
vct-b0,core_area_um2,45355
vct-b0,die_area_um2,46489.4
vct-b0,excepted_endpoints,10824
vct-b0,exceptions,10
vct-b0,hold_slack_ns,0.006948
vct-b0,max_delays_ns,15.667
vct-b0,period_ns,0.667
vct-b0,power_mw,202.447
vct-b0,setup_slack_ns,0.014077
vct-b0,synth_cells,73788
vct-b0,timed_endpoints,70750
vct-b0,wire_length_um,686037
vct-c0,bench_cycles_per_block,2.01
vct-c0,cell_area_um2,13706
vct-c0,core_area_um2,45355
vct-c0,die_area_um2,46489.4
vct-c0,excepted_endpoints,10824
vct-c0,exceptions,10
vct-c0,hold_slack_ns,0.00594
vct-c0,max_delays_ns,15.667
vct-c0,period_ns,0.667
vct-c0,power_mw,125.224
vct-c0,setup_slack_ns,0.001692
vct-c0,synth_cells,77355
vct-c0,timed_endpoints,71406
vct-c0,wire_length_um,616395
vct-c1,bench_cycles_per_block,2.01
vct-c1,bench_cycles_per_row_stripe0_w60,61
vct-c1,bench_cycles_per_row_stripe1_w256,257
vct-c1,bench_cycles_per_row_stripe2_w60,61
vct-c1,bench_cycles_per_row_stripe3_w256,257
vct-c1,bench_cycles_per_row_stripe4_w60,61
vct-c1,bench_cycles_per_row_stripe5_w256,257
vct-c1,bench_cycles_per_row_stripe6_w60,69
vct-c1,bench_longest_row_stripe0_w60,61
vct-c1,bench_longest_row_stripe1_w256,257
vct-c1,bench_longest_row_stripe2_w60,61
vct-c1,bench_longest_row_stripe3_w256,257
vct-c1,bench_longest_row_stripe4_w60,61
vct-c1,bench_longest_row_stripe5_w256,257
vct-c1,bench_longest_row_stripe6_w60,69
vct-c1,bench_row_limit_stripe0_w60,61
vct-c1,bench_row_limit_stripe1_w256,257
vct-c1,bench_row_limit_stripe2_w60,61
vct-c1,bench_row_limit_stripe3_w256,257
vct-c1,bench_row_limit_stripe4_w60,61
vct-c1,bench_row_limit_stripe5_w256,257
vct-c1,bench_row_limit_stripe6_w60,69
vct-c1,cell_area_um2,13717.5
vct-c1,core_area_um2,45355
vct-c1,die_area_um2,46489.4
vct-c1,excepted_endpoints,10830
vct-c1,exceptions,10
vct-c1,hold_slack_ns,0.004413
vct-c1,max_delays_ns,15.667
vct-c1,period_ns,0.667
vct-c1,power_mw,125.163
vct-c1,setup_slack_ns,0.000221
vct-c1,synth_cells,76289
vct-c1,timed_endpoints,71418
vct-c1,wire_length_um,626021
vct-d0,bench_cycles_per_block,2.01
vct-d0,cell_area_um2,13554.7
vct-d0,core_area_um2,40070.8
vct-d0,die_area_um2,41137.5
vct-d0,excepted_endpoints,10824
vct-d0,exceptions,10
vct-d0,hold_slack_ns,0.006171
vct-d0,max_delays_ns,15.667
vct-d0,period_ns,0.667
vct-d0,power_mw,123.4
vct-d0,setup_slack_ns,0.017521
vct-d0,synth_cells,77355
vct-d0,timed_endpoints,71406
vct-d0,wire_length_um,593952
vct-d1,bench_cycles_per_block,2.01
vct-d1,bench_cycles_per_row_stripe0_w60,61
vct-d1,bench_cycles_per_row_stripe1_w256,257
vct-d1,bench_cycles_per_row_stripe2_w60,61
vct-d1,bench_cycles_per_row_stripe3_w256,257
vct-d1,bench_cycles_per_row_stripe4_w60,61
vct-d1,bench_cycles_per_row_stripe5_w256,257
vct-d1,bench_cycles_per_row_stripe6_w60,69
vct-d1,bench_longest_row_stripe0_w60,61
vct-d1,bench_longest_row_stripe1_w256,257
vct-d1,bench_longest_row_stripe2_w60,61
vct-d1,bench_longest_row_stripe3_w256,257
vct-d1,bench_longest_row_stripe4_w60,61
vct-d1,bench_longest_row_stripe5_w256,257
vct-d1,bench_longest_row_stripe6_w60,69
vct-d1,bench_row_limit_stripe0_w60,61
vct-d1,bench_row_limit_stripe1_w256,257
vct-d1,bench_row_limit_stripe2_w60,61
vct-d1,bench_row_limit_stripe3_w256,257
vct-d1,bench_row_limit_stripe4_w60,61
vct-d1,bench_row_limit_stripe5_w256,257
vct-d1,bench_row_limit_stripe6_w60,69
vct-d1,cell_area_um2,13543.4
vct-d1,core_area_um2,40070.8
vct-d1,die_area_um2,41137.5
vct-d1,excepted_endpoints,10830
vct-d1,exceptions,10
vct-d1,hold_slack_ns,0.00741
vct-d1,max_delays_ns,15.667
vct-d1,period_ns,0.667
vct-d1,power_mw,123.421
vct-d1,setup_slack_ns,0.003534
vct-d1,synth_cells,76289
vct-d1,timed_endpoints,71418
vct-d1,wire_length_um,601866
