name,figure,value
conv_tile,bench_block_cycles,1386
conv_tile,bench_block_cycles_k8,154
conv_tile,bench_depth,576
conv_tile,bench_slots,18
conv_tile,bench_verdict_cycles,26
conv_tile,cell_area_um2,3636.18
conv_tile,core_area_um2,6387.21
conv_tile,die_area_um2,6737.13
conv_tile,excepted_endpoints,572
conv_tile,exceptions,12
conv_tile,hold_slack_ns,0.00514
conv_tile,max_delays_ns,10.943
conv_tile,period_ns,0.943
conv_tile,power_mw,4.49584
conv_tile,setup_slack_ns,0.014079
conv_tile,synth_cells,16358
conv_tile,timed_endpoints,20810
conv_tile,wire_length_um,110812
conv_tile-1.3,bench_block_cycles,1386
conv_tile-1.3,bench_block_cycles_k8,154
conv_tile-1.3,bench_depth,576
conv_tile-1.3,bench_slots,18
conv_tile-1.3,bench_verdict_cycles,26
conv_tile-1.3,cell_area_um2,3463.49
conv_tile-1.3,core_area_um2,6387.21
conv_tile-1.3,die_area_um2,6737.13
conv_tile-1.3,excepted_endpoints,572
conv_tile-1.3,exceptions,12
conv_tile-1.3,hold_slack_ns,0.008521
conv_tile-1.3,max_delays_ns,10.943
conv_tile-1.3,period_ns,0.943
conv_tile-1.3,power_mw,4.37162
conv_tile-1.3,setup_slack_ns,0.016267
conv_tile-1.3,synth_cells,16623
conv_tile-1.3,timed_endpoints,20846
conv_tile-1.3,wire_length_um,111770
conv_tile-1.3-1150,bench_block_cycles,1386
conv_tile-1.3-1150,bench_block_cycles_k8,154
conv_tile-1.3-1150,bench_depth,576
conv_tile-1.3-1150,bench_slots,18
conv_tile-1.3-1150,bench_verdict_cycles,26
conv_tile-1.3-1150,cell_area_um2,3537.43
conv_tile-1.3-1150,core_area_um2,6387.21
conv_tile-1.3-1150,die_area_um2,6737.13
conv_tile-1.3-1150,excepted_endpoints,572
conv_tile-1.3-1150,exceptions,12
conv_tile-1.3-1150,hold_slack_ns,0.010634
conv_tile-1.3-1150,max_delays_ns,10.8695
conv_tile-1.3-1150,period_ns,0.8695
conv_tile-1.3-1150,power_mw,4.73699
conv_tile-1.3-1150,setup_slack_ns,0.02338
conv_tile-1.3-1150,synth_cells,17057
conv_tile-1.3-1150,timed_endpoints,20846
conv_tile-1.3-1150,wire_length_um,113760
conv_tile-1.4,bench_block_cycles,1386
conv_tile-1.4,bench_block_cycles_k8,154
conv_tile-1.4,bench_depth,576
conv_tile-1.4,bench_slots,18
conv_tile-1.4,bench_verdict_cycles,26
conv_tile-1.4,cell_area_um2,3457.06
conv_tile-1.4,core_area_um2,6387.21
conv_tile-1.4,die_area_um2,6737.13
conv_tile-1.4,excepted_endpoints,572
conv_tile-1.4,exceptions,12
conv_tile-1.4,hold_slack_ns,0.009226
conv_tile-1.4,max_delays_ns,10.943
conv_tile-1.4,period_ns,0.943
conv_tile-1.4,power_mw,4.33313
conv_tile-1.4,setup_slack_ns,0.016604
conv_tile-1.4,synth_cells,16623
conv_tile-1.4,timed_endpoints,20846
conv_tile-1.4,wire_length_um,110311
conv_tile-1.4-1150,bench_block_cycles,1386
conv_tile-1.4-1150,bench_block_cycles_k8,154
conv_tile-1.4-1150,bench_depth,576
conv_tile-1.4-1150,bench_slots,18
conv_tile-1.4-1150,bench_verdict_cycles,26
conv_tile-1.4-1150,cell_area_um2,3511.61
conv_tile-1.4-1150,core_area_um2,6387.21
conv_tile-1.4-1150,die_area_um2,6737.13
conv_tile-1.4-1150,excepted_endpoints,572
conv_tile-1.4-1150,exceptions,12
conv_tile-1.4-1150,hold_slack_ns,0.009061
conv_tile-1.4-1150,max_delays_ns,10.8695
conv_tile-1.4-1150,period_ns,0.8695
conv_tile-1.4-1150,power_mw,4.597
conv_tile-1.4-1150,setup_slack_ns,0.022737
conv_tile-1.4-1150,synth_cells,17057
conv_tile-1.4-1150,timed_endpoints,20846
conv_tile-1.4-1150,wire_length_um,112764
conv_tile-1.5,bench_block_cycles,1386
conv_tile-1.5,bench_block_cycles_k8,154
conv_tile-1.5,bench_depth,576
conv_tile-1.5,bench_slots,18
conv_tile-1.5,bench_verdict_cycles,26
conv_tile-1.5,cell_area_um2,3452
conv_tile-1.5,core_area_um2,6387.21
conv_tile-1.5,die_area_um2,6737.13
conv_tile-1.5,excepted_endpoints,572
conv_tile-1.5,exceptions,12
conv_tile-1.5,hold_slack_ns,0.00962
conv_tile-1.5,max_delays_ns,10.943
conv_tile-1.5,period_ns,0.943
conv_tile-1.5,power_mw,4.3226
conv_tile-1.5,setup_slack_ns,0.017025
conv_tile-1.5,synth_cells,16623
conv_tile-1.5,timed_endpoints,20846
conv_tile-1.5,wire_length_um,110201
conv_tile-1.5-1150,bench_block_cycles,1386
conv_tile-1.5-1150,bench_block_cycles_k8,154
conv_tile-1.5-1150,bench_depth,576
conv_tile-1.5-1150,bench_slots,18
conv_tile-1.5-1150,bench_verdict_cycles,26
conv_tile-1.5-1150,cell_area_um2,3514.13
conv_tile-1.5-1150,core_area_um2,6387.21
conv_tile-1.5-1150,die_area_um2,6737.13
conv_tile-1.5-1150,excepted_endpoints,572
conv_tile-1.5-1150,exceptions,12
conv_tile-1.5-1150,hold_slack_ns,0.008801
conv_tile-1.5-1150,max_delays_ns,10.8695
conv_tile-1.5-1150,period_ns,0.8695
conv_tile-1.5-1150,power_mw,4.61258
conv_tile-1.5-1150,setup_slack_ns,0.026308
conv_tile-1.5-1150,synth_cells,17057
conv_tile-1.5-1150,timed_endpoints,20846
conv_tile-1.5-1150,wire_length_um,113396
conv_tile-1.6,bench_block_cycles,1386
conv_tile-1.6,bench_block_cycles_k8,154
conv_tile-1.6,bench_depth,576
conv_tile-1.6,bench_slots,18
conv_tile-1.6,bench_verdict_cycles,26
conv_tile-1.6,cell_area_um2,3444.28
conv_tile-1.6,core_area_um2,6387.21
conv_tile-1.6,die_area_um2,6737.13
conv_tile-1.6,excepted_endpoints,572
conv_tile-1.6,exceptions,12
conv_tile-1.6,hold_slack_ns,0.009919
conv_tile-1.6,max_delays_ns,10.943
conv_tile-1.6,period_ns,0.943
conv_tile-1.6,power_mw,4.3408
conv_tile-1.6,setup_slack_ns,0.026969
conv_tile-1.6,synth_cells,16387
conv_tile-1.6,timed_endpoints,20846
conv_tile-1.6,wire_length_um,112272
conv_tile-1.6-1150,bench_block_cycles,1386
conv_tile-1.6-1150,bench_block_cycles_k8,154
conv_tile-1.6-1150,bench_depth,576
conv_tile-1.6-1150,bench_slots,18
conv_tile-1.6-1150,bench_verdict_cycles,26
conv_tile-1.6-1150,cell_area_um2,3498.57
conv_tile-1.6-1150,core_area_um2,6387.21
conv_tile-1.6-1150,die_area_um2,6737.13
conv_tile-1.6-1150,excepted_endpoints,572
conv_tile-1.6-1150,exceptions,12
conv_tile-1.6-1150,hold_slack_ns,0.009917
conv_tile-1.6-1150,max_delays_ns,10.8695
conv_tile-1.6-1150,period_ns,0.8695
conv_tile-1.6-1150,power_mw,4.5934
conv_tile-1.6-1150,setup_slack_ns,0.030251
conv_tile-1.6-1150,synth_cells,16933
conv_tile-1.6-1150,timed_endpoints,20846
conv_tile-1.6-1150,wire_length_um,111253
conv_tile-1150,bench_block_cycles,1386
conv_tile-1150,bench_block_cycles_k8,154
conv_tile-1150,bench_depth,576
conv_tile-1150,bench_slots,18
conv_tile-1150,bench_verdict_cycles,26
conv_tile-1150,cell_area_um2,3682.73
conv_tile-1150,core_area_um2,6387.21
conv_tile-1150,die_area_um2,6737.13
conv_tile-1150,excepted_endpoints,572
conv_tile-1150,exceptions,12
conv_tile-1150,hold_slack_ns,0.005008
conv_tile-1150,max_delays_ns,10.8695
conv_tile-1150,period_ns,0.8695
conv_tile-1150,power_mw,4.64431
conv_tile-1150,setup_slack_ns,0.017681
conv_tile-1150,synth_cells,17057
conv_tile-1150,timed_endpoints,20846
conv_tile-1150,wire_length_um,107284
santolina_conv,bench_block_cycles,1386
santolina_conv,bench_block_cycles_k8,154
santolina_conv,bench_depth,576
santolina_conv,bench_slots,18
santolina_conv,bench_verdict_cycles,26
santolina_conv,block_cycles_over_bound,-9
santolina_conv,cell_area_um2,5874.43
santolina_conv,core_area_um2,148657
santolina_conv,die_area_um2,149490
santolina_conv,excepted_endpoints,590
santolina_conv,exceptions,18
santolina_conv,hold_slack_ns,0.008903
santolina_conv,max_delays_ns,10.943
santolina_conv,period_ns,0.943
santolina_conv,power_mw,68.3707
santolina_conv,setup_slack_ns,0.056916
santolina_conv,synth_cells,18946
santolina_conv,timed_endpoints,41519
santolina_conv,verdict_cycles_over_bound,-1
santolina_conv,wire_length_um,806436
santolina_conv-1.3,bench_block_cycles,1386
santolina_conv-1.3,bench_block_cycles_k8,154
santolina_conv-1.3,bench_depth,576
santolina_conv-1.3,bench_slots,18
santolina_conv-1.3,bench_verdict_cycles,26
santolina_conv-1.3,block_cycles_over_bound,-9
santolina_conv-1.3,cell_area_um2,5718.38
santolina_conv-1.3,core_area_um2,148657
santolina_conv-1.3,die_area_um2,149490
santolina_conv-1.3,excepted_endpoints,590
santolina_conv-1.3,exceptions,18
santolina_conv-1.3,hold_slack_ns,0.009507
santolina_conv-1.3,max_delays_ns,10.943
santolina_conv-1.3,period_ns,0.943
santolina_conv-1.3,power_mw,66.5005
santolina_conv-1.3,setup_slack_ns,0.078669
santolina_conv-1.3,synth_cells,18946
santolina_conv-1.3,timed_endpoints,41505
santolina_conv-1.3,verdict_cycles_over_bound,-1
santolina_conv-1.3,wire_length_um,807592
santolina_conv-1.3-1150,bench_block_cycles,1386
santolina_conv-1.3-1150,bench_block_cycles_k8,154
santolina_conv-1.3-1150,bench_depth,576
santolina_conv-1.3-1150,bench_slots,18
santolina_conv-1.3-1150,bench_verdict_cycles,26
santolina_conv-1.3-1150,block_cycles_over_bound,-9
santolina_conv-1.3-1150,cell_area_um2,5914.8
santolina_conv-1.3-1150,core_area_um2,148657
santolina_conv-1.3-1150,die_area_um2,149490
santolina_conv-1.3-1150,excepted_endpoints,590
santolina_conv-1.3-1150,exceptions,18
santolina_conv-1.3-1150,hold_slack_ns,0.011202
santolina_conv-1.3-1150,max_delays_ns,10.8695
santolina_conv-1.3-1150,period_ns,0.8695
santolina_conv-1.3-1150,power_mw,71.9135
santolina_conv-1.3-1150,setup_slack_ns,0.061032
santolina_conv-1.3-1150,synth_cells,18989
santolina_conv-1.3-1150,timed_endpoints,41473
santolina_conv-1.3-1150,verdict_cycles_over_bound,-1
santolina_conv-1.3-1150,wire_length_um,805661
santolina_conv-1.4,bench_block_cycles,1386
santolina_conv-1.4,bench_block_cycles_k8,154
santolina_conv-1.4,bench_depth,576
santolina_conv-1.4,bench_slots,18
santolina_conv-1.4,bench_verdict_cycles,26
santolina_conv-1.4,block_cycles_over_bound,-9
santolina_conv-1.4,cell_area_um2,4954.66
santolina_conv-1.4,core_area_um2,148657
santolina_conv-1.4,die_area_um2,149490
santolina_conv-1.4,excepted_endpoints,590
santolina_conv-1.4,exceptions,18
santolina_conv-1.4,hold_slack_ns,0.011208
santolina_conv-1.4,max_delays_ns,10.943
santolina_conv-1.4,period_ns,0.943
santolina_conv-1.4,power_mw,64.678
santolina_conv-1.4,setup_slack_ns,0.094126
santolina_conv-1.4,synth_cells,18946
santolina_conv-1.4,timed_endpoints,41463
santolina_conv-1.4,verdict_cycles_over_bound,-1
santolina_conv-1.4,wire_length_um,783578
santolina_conv-1.4-1150,bench_block_cycles,1386
santolina_conv-1.4-1150,bench_block_cycles_k8,154
santolina_conv-1.4-1150,bench_depth,576
santolina_conv-1.4-1150,bench_slots,18
santolina_conv-1.4-1150,bench_verdict_cycles,26
santolina_conv-1.4-1150,block_cycles_over_bound,-9
santolina_conv-1.4-1150,cell_area_um2,5104.88
santolina_conv-1.4-1150,core_area_um2,148657
santolina_conv-1.4-1150,die_area_um2,149490
santolina_conv-1.4-1150,excepted_endpoints,590
santolina_conv-1.4-1150,exceptions,18
santolina_conv-1.4-1150,hold_slack_ns,0.007051
santolina_conv-1.4-1150,max_delays_ns,10.8695
santolina_conv-1.4-1150,period_ns,0.8695
santolina_conv-1.4-1150,power_mw,69.0946
santolina_conv-1.4-1150,setup_slack_ns,0.05345
santolina_conv-1.4-1150,synth_cells,18989
santolina_conv-1.4-1150,timed_endpoints,41471
santolina_conv-1.4-1150,verdict_cycles_over_bound,-1
santolina_conv-1.4-1150,wire_length_um,777802
santolina_conv-1.5,bench_block_cycles,1386
santolina_conv-1.5,bench_block_cycles_k8,154
santolina_conv-1.5,bench_depth,576
santolina_conv-1.5,bench_slots,18
santolina_conv-1.5,bench_verdict_cycles,26
santolina_conv-1.5,block_cycles_over_bound,-9
santolina_conv-1.5,cell_area_um2,5221.97
santolina_conv-1.5,core_area_um2,148657
santolina_conv-1.5,die_area_um2,149490
santolina_conv-1.5,excepted_endpoints,590
santolina_conv-1.5,exceptions,18
santolina_conv-1.5,hold_slack_ns,0.015672
santolina_conv-1.5,max_delays_ns,10.943
santolina_conv-1.5,period_ns,0.943
santolina_conv-1.5,power_mw,65.4296
santolina_conv-1.5,setup_slack_ns,0.096179
santolina_conv-1.5,synth_cells,18946
santolina_conv-1.5,timed_endpoints,41491
santolina_conv-1.5,verdict_cycles_over_bound,-1
santolina_conv-1.5,wire_length_um,784769
santolina_conv-1.5-1150,bench_block_cycles,1386
santolina_conv-1.5-1150,bench_block_cycles_k8,154
santolina_conv-1.5-1150,bench_depth,576
santolina_conv-1.5-1150,bench_slots,18
santolina_conv-1.5-1150,bench_verdict_cycles,26
santolina_conv-1.5-1150,block_cycles_over_bound,-9
santolina_conv-1.5-1150,cell_area_um2,5149.1
santolina_conv-1.5-1150,core_area_um2,148657
santolina_conv-1.5-1150,die_area_um2,149490
santolina_conv-1.5-1150,excepted_endpoints,590
santolina_conv-1.5-1150,exceptions,18
santolina_conv-1.5-1150,hold_slack_ns,0.01389
santolina_conv-1.5-1150,max_delays_ns,10.8695
santolina_conv-1.5-1150,period_ns,0.8695
santolina_conv-1.5-1150,power_mw,69.5638
santolina_conv-1.5-1150,setup_slack_ns,0.047828
santolina_conv-1.5-1150,synth_cells,18989
santolina_conv-1.5-1150,timed_endpoints,41455
santolina_conv-1.5-1150,verdict_cycles_over_bound,-1
santolina_conv-1.5-1150,wire_length_um,780500
santolina_conv-1.6,bench_block_cycles,1386
santolina_conv-1.6,bench_block_cycles_k8,154
santolina_conv-1.6,bench_depth,576
santolina_conv-1.6,bench_slots,18
santolina_conv-1.6,bench_verdict_cycles,26
santolina_conv-1.6,block_cycles_over_bound,-9
santolina_conv-1.6,cell_area_um2,5010.84
santolina_conv-1.6,core_area_um2,148657
santolina_conv-1.6,die_area_um2,149490
santolina_conv-1.6,excepted_endpoints,598
santolina_conv-1.6,exceptions,18
santolina_conv-1.6,hold_slack_ns,0.010296
santolina_conv-1.6,max_delays_ns,10.943
santolina_conv-1.6,period_ns,0.943
santolina_conv-1.6,power_mw,65.3295
santolina_conv-1.6,setup_slack_ns,0.135888
santolina_conv-1.6,synth_cells,19029
santolina_conv-1.6,timed_endpoints,41517
santolina_conv-1.6,verdict_cycles_over_bound,-1
santolina_conv-1.6,wire_length_um,778707
santolina_conv-1.6-1150,bench_block_cycles,1386
santolina_conv-1.6-1150,bench_block_cycles_k8,154
santolina_conv-1.6-1150,bench_depth,576
santolina_conv-1.6-1150,bench_slots,18
santolina_conv-1.6-1150,bench_verdict_cycles,26
santolina_conv-1.6-1150,block_cycles_over_bound,-9
santolina_conv-1.6-1150,cell_area_um2,5122.55
santolina_conv-1.6-1150,core_area_um2,148657
santolina_conv-1.6-1150,die_area_um2,149490
santolina_conv-1.6-1150,excepted_endpoints,598
santolina_conv-1.6-1150,exceptions,18
santolina_conv-1.6-1150,hold_slack_ns,0.010747
santolina_conv-1.6-1150,max_delays_ns,10.8695
santolina_conv-1.6-1150,period_ns,0.8695
santolina_conv-1.6-1150,power_mw,69.3756
santolina_conv-1.6-1150,setup_slack_ns,0.054156
santolina_conv-1.6-1150,synth_cells,19051
santolina_conv-1.6-1150,timed_endpoints,41553
santolina_conv-1.6-1150,verdict_cycles_over_bound,-1
santolina_conv-1.6-1150,wire_length_um,783219
santolina_conv-1150,bench_block_cycles,1386
santolina_conv-1150,bench_block_cycles_k8,154
santolina_conv-1150,bench_depth,576
santolina_conv-1150,bench_slots,18
santolina_conv-1150,bench_verdict_cycles,26
santolina_conv-1150,block_cycles_over_bound,-9
santolina_conv-1150,cell_area_um2,5936.41
santolina_conv-1150,core_area_um2,148657
santolina_conv-1150,die_area_um2,149490
santolina_conv-1150,excepted_endpoints,590
santolina_conv-1150,exceptions,18
santolina_conv-1150,hold_slack_ns,0.009795
santolina_conv-1150,max_delays_ns,10.8695
santolina_conv-1150,period_ns,0.8695
santolina_conv-1150,power_mw,71.0859
santolina_conv-1150,setup_slack_ns,0.038148
santolina_conv-1150,synth_cells,18989
santolina_conv-1150,timed_endpoints,41481
santolina_conv-1150,verdict_cycles_over_bound,-1
santolina_conv-1150,wire_length_um,814148
