name,figure,value
vct-a0,bench_cycles_per_block,2.01
vct-a0,cell_area_um2,13367.9
vct-a0,core_area_um2,45355
vct-a0,die_area_um2,46489.4
vct-a0,excepted_endpoints,10818
vct-a0,exceptions,10
vct-a0,hold_slack_ns,0.006001
vct-a0,max_delays_ns,15.667
vct-a0,period_ns,0.667
vct-a0,power_mw,201.931
vct-a0,setup_slack_ns,0.013813
vct-a0,synth_cells,74636
vct-a0,timed_endpoints,70350
vct-a0,wire_length_um,695129
vct-b0,bench_cycles_per_block,2.01
vct-b0,cell_area_um2,13367.9
vct-b0,core_area_um2,45355
vct-b0,die_area_um2,46489.4
vct-b0,excepted_endpoints,10820
vct-b0,exceptions,10
vct-b0,hold_slack_ns,0.006436
vct-b0,max_delays_ns,15.667
vct-b0,period_ns,0.667
vct-b0,power_mw,201.934
vct-b0,setup_slack_ns,0.013813
vct-b0,synth_cells,73677
vct-b0,timed_endpoints,70354
vct-b0,wire_length_um,696646
vct-c0,bench_cycles_per_block,2.01
vct-c0,cell_area_um2,14074.3
vct-c0,core_area_um2,45355
vct-c0,die_area_um2,46489.4
vct-c0,excepted_endpoints,10820
vct-c0,exceptions,10
vct-c0,hold_slack_ns,0.008333
vct-c0,max_delays_ns,15.667
vct-c0,period_ns,0.667
vct-c0,power_mw,126.412
vct-c0,setup_slack_ns,0.008971
vct-c0,synth_cells,76236
vct-c0,timed_endpoints,71010
vct-c0,wire_length_um,620229
vct-c1,bench_cycles_per_block,2
vct-c1,bench_cycles_per_row_stripe0_w60,61
vct-c1,bench_cycles_per_row_stripe1_w256,257
vct-c1,bench_cycles_per_row_stripe2_w60,61
vct-c1,bench_cycles_per_row_stripe3_w256,257
vct-c1,bench_longest_row_stripe0_w60,61
vct-c1,bench_longest_row_stripe1_w256,257
vct-c1,bench_longest_row_stripe2_w60,61
vct-c1,bench_longest_row_stripe3_w256,257
vct-c1,cell_area_um2,13875.5
vct-c1,core_area_um2,45355
vct-c1,die_area_um2,46489.4
vct-c1,excepted_endpoints,10872
vct-c1,exceptions,10
vct-c1,hold_slack_ns,0.008415
vct-c1,max_delays_ns,15.667
vct-c1,period_ns,0.667
vct-c1,power_mw,125.697
vct-c1,setup_slack_ns,0.003542
vct-c1,synth_cells,77716
vct-c1,timed_endpoints,71502
vct-c1,wire_length_um,630164
vct-d0,bench_cycles_per_block,2.01
vct-d0,cell_area_um2,13753.2
vct-d0,core_area_um2,40070.8
vct-d0,die_area_um2,41137.5
vct-d0,excepted_endpoints,10820
vct-d0,exceptions,10
vct-d0,hold_slack_ns,0.011049
vct-d0,max_delays_ns,15.667
vct-d0,period_ns,0.667
vct-d0,power_mw,124.366
vct-d0,setup_slack_ns,0.014863
vct-d0,synth_cells,76236
vct-d0,timed_endpoints,71010
vct-d0,wire_length_um,586671
vct-d1,bench_cycles_per_block,2
vct-d1,bench_cycles_per_row_stripe0_w60,61
vct-d1,bench_cycles_per_row_stripe1_w256,257
vct-d1,bench_cycles_per_row_stripe2_w60,61
vct-d1,bench_cycles_per_row_stripe3_w256,257
vct-d1,bench_longest_row_stripe0_w60,61
vct-d1,bench_longest_row_stripe1_w256,257
vct-d1,bench_longest_row_stripe2_w60,61
vct-d1,bench_longest_row_stripe3_w256,257
vct-d1,cell_area_um2,13667.8
vct-d1,core_area_um2,40070.8
vct-d1,die_area_um2,41137.5
vct-d1,excepted_endpoints,10872
vct-d1,exceptions,10
vct-d1,hold_slack_ns,0.008665
vct-d1,max_delays_ns,15.667
vct-d1,period_ns,0.667
vct-d1,power_mw,123.909
vct-d1,setup_slack_ns,0.012703
vct-d1,synth_cells,77716
vct-d1,timed_endpoints,71502
vct-d1,wire_length_um,603534
