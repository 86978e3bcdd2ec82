name,figure,value
cre,bench_cycles,5646
cre,bench_latency_flit_later,12
cre,bench_latency_operand_later,14
cre,bench_link_ready_edge,5
cre,bench_link_stop_cycles,4
cre,bench_register_access_cycles,133
cre,bench_ring_gbps,89.6
cre,bench_ring_group_cycles,2906
cre,bench_throttle_last_tx_cycle,9
cre,bench_throttle_resume_tx_cycle,10
cre,bench_workload_end_ns,1762.9
cre,bench_workload_start_ns,1031.7
cre,cell_area_um2,7122.59
cre,core_area_um2,85696.1
cre,die_area_um2,88901.8
cre,excepted_endpoints,336
cre,exceptions,11
cre,hold_slack_ns,0.010141
cre,max_delays_ns,5.714
cre,period_ns,0.714
cre,power_mw,255.446
cre,setup_slack_ns,0.003344
cre,synth_cells,30937
cre,timed_endpoints,44254
cre,wire_length_um,458809
cre_1500,bench_cycles,5903
cre_1500,bench_latency_flit_later,12
cre_1500,bench_latency_operand_later,14
cre_1500,bench_link_ready_edge,5
cre_1500,bench_link_stop_cycles,4
cre_1500,bench_register_access_cycles,143
cre_1500,bench_ring_gbps,96.1
cre_1500,bench_ring_group_cycles,3063
cre_1500,bench_throttle_last_tx_cycle,9
cre_1500,bench_throttle_resume_tx_cycle,10
cre_1500,bench_workload_end_ns,1699.6
cre_1500,bench_workload_start_ns,1017.6
cre_1500,cell_area_um2,7141.39
cre_1500,core_area_um2,85696.1
cre_1500,die_area_um2,88901.8
cre_1500,excepted_endpoints,336
cre_1500,exceptions,11
cre_1500,hold_slack_ns,0.010172
cre_1500,max_delays_ns,5.666
cre_1500,period_ns,0.666
cre_1500,power_mw,266.481
cre_1500,setup_slack_ns,0.016115
cre_1500,synth_cells,31886
cre_1500,timed_endpoints,44254
cre_1500,wire_length_um,374103
cre_eco,bench_cycles,5646
cre_eco,bench_latency_flit_later,12
cre_eco,bench_latency_operand_later,14
cre_eco,bench_link_ready_edge,5
cre_eco,bench_link_stop_cycles,4
cre_eco,bench_register_access_cycles,133
cre_eco,bench_ring_gbps,89.6
cre_eco,bench_ring_group_cycles,2906
cre_eco,bench_throttle_last_tx_cycle,9
cre_eco,bench_throttle_resume_tx_cycle,10
cre_eco,bench_workload_end_ns,1762.9
cre_eco,bench_workload_start_ns,1031.7
cre_eco,cell_area_um2,7112.75
cre_eco,core_area_um2,85696.1
cre_eco,die_area_um2,88901.8
cre_eco,excepted_endpoints,336
cre_eco,exceptions,11
cre_eco,hold_slack_ns,0.010844
cre_eco,max_delays_ns,5.714
cre_eco,period_ns,0.714
cre_eco,power_mw,255.723
cre_eco,setup_slack_ns,0.003735
cre_eco,synth_cells,30937
cre_eco,timed_endpoints,44254
cre_eco,wire_length_um,452936
cre_fix,bench_cycles,5903
cre_fix,bench_latency_flit_later,12
cre_fix,bench_latency_operand_later,14
cre_fix,bench_link_ready_edge,5
cre_fix,bench_link_stop_cycles,4
cre_fix,bench_register_access_cycles,143
cre_fix,bench_retire_loss_a_rx_last_stop,2
cre_fix,bench_retire_loss_a_tx_last_stop,2
cre_fix,bench_retire_loss_b_rx_last_stop,3
cre_fix,bench_retire_loss_b_tx_last_stop,3
cre_fix,bench_ring_gbps,96.1
cre_fix,bench_ring_group_cycles,3063
cre_fix,bench_throttle_last_tx_cycle,9
cre_fix,bench_throttle_resume_tx_cycle,10
cre_fix,bench_workload_end_ns,1699.6
cre_fix,bench_workload_start_ns,1017.6
cre_fix,cell_area_um2,7642.02
cre_fix,core_area_um2,85696.1
cre_fix,die_area_um2,88901.8
cre_fix,excepted_endpoints,336
cre_fix,exceptions,11
cre_fix,hold_slack_ns,0.018759
cre_fix,max_delays_ns,5.666
cre_fix,period_ns,0.666
cre_fix,power_mw,207.118
cre_fix,setup_slack_ns,0.00925
cre_fix,synth_cells,31419
cre_fix,timed_endpoints,44310
cre_fix,wire_length_um,393283
cre_fix_1400,bench_cycles,5646
cre_fix_1400,bench_latency_flit_later,12
cre_fix_1400,bench_latency_operand_later,14
cre_fix_1400,bench_link_ready_edge,5
cre_fix_1400,bench_link_stop_cycles,4
cre_fix_1400,bench_register_access_cycles,133
cre_fix_1400,bench_retire_loss_a_rx_last_stop,2
cre_fix_1400,bench_retire_loss_a_tx_last_stop,2
cre_fix_1400,bench_retire_loss_b_rx_last_stop,3
cre_fix_1400,bench_retire_loss_b_tx_last_stop,3
cre_fix_1400,bench_ring_gbps,89.6
cre_fix_1400,bench_ring_group_cycles,2906
cre_fix_1400,bench_throttle_last_tx_cycle,9
cre_fix_1400,bench_throttle_resume_tx_cycle,10
cre_fix_1400,bench_workload_end_ns,1762.9
cre_fix_1400,bench_workload_start_ns,1031.7
cre_fix_1400,cell_area_um2,7642.02
cre_fix_1400,core_area_um2,85696.1
cre_fix_1400,die_area_um2,88901.8
cre_fix_1400,excepted_endpoints,336
cre_fix_1400,exceptions,11
cre_fix_1400,hold_slack_ns,0.018759
cre_fix_1400,max_delays_ns,5.714
cre_fix_1400,period_ns,0.714
cre_fix_1400,power_mw,199.096
cre_fix_1400,setup_slack_ns,0.057251
cre_fix_1400,synth_cells,31419
cre_fix_1400,timed_endpoints,44310
cre_fix_1400,wire_length_um,393283
cre_lane,bench_cycles,5646
cre_lane,bench_latency_flit_later,12
cre_lane,bench_latency_operand_later,14
cre_lane,bench_link_ready_edge,5
cre_lane,bench_link_stop_cycles,4
cre_lane,bench_register_access_cycles,133
cre_lane,bench_ring_gbps,89.6
cre_lane,bench_ring_group_cycles,2906
cre_lane,bench_throttle_last_tx_cycle,9
cre_lane,bench_throttle_resume_tx_cycle,10
cre_lane,bench_workload_end_ns,1762.9
cre_lane,bench_workload_start_ns,1031.7
cre_lane,cell_area_um2,3247.78
cre_lane,core_area_um2,9613.7
cre_lane,die_area_um2,9653.59
cre_lane,excepted_endpoints,14
cre_lane,exceptions,7
cre_lane,hold_slack_ns,0.009853
cre_lane,max_delays_ns,5.714
cre_lane,period_ns,0.714
cre_lane,power_mw,37.0612
cre_lane,setup_slack_ns,0.065781
cre_lane,synth_cells,17718
cre_lane,timed_endpoints,19233
cre_lane,wire_length_um,134854
cre_lane_1500,bench_cycles,5903
cre_lane_1500,bench_latency_flit_later,12
cre_lane_1500,bench_latency_operand_later,14
cre_lane_1500,bench_link_ready_edge,5
cre_lane_1500,bench_link_stop_cycles,4
cre_lane_1500,bench_register_access_cycles,143
cre_lane_1500,bench_ring_gbps,96.1
cre_lane_1500,bench_ring_group_cycles,3063
cre_lane_1500,bench_throttle_last_tx_cycle,9
cre_lane_1500,bench_throttle_resume_tx_cycle,10
cre_lane_1500,bench_workload_end_ns,1699.6
cre_lane_1500,bench_workload_start_ns,1017.6
cre_lane_1500,cell_area_um2,3311.89
cre_lane_1500,core_area_um2,9613.7
cre_lane_1500,die_area_um2,9653.59
cre_lane_1500,excepted_endpoints,14
cre_lane_1500,exceptions,7
cre_lane_1500,hold_slack_ns,0.009281
cre_lane_1500,max_delays_ns,5.666
cre_lane_1500,period_ns,0.666
cre_lane_1500,power_mw,38.704
cre_lane_1500,setup_slack_ns,0.028122
cre_lane_1500,synth_cells,18633
cre_lane_1500,timed_endpoints,19233
cre_lane_1500,wire_length_um,138662
cre_lane_eco,bench_cycles,5646
cre_lane_eco,bench_latency_flit_later,12
cre_lane_eco,bench_latency_operand_later,14
cre_lane_eco,bench_link_ready_edge,5
cre_lane_eco,bench_link_stop_cycles,4
cre_lane_eco,bench_register_access_cycles,133
cre_lane_eco,bench_ring_gbps,89.6
cre_lane_eco,bench_ring_group_cycles,2906
cre_lane_eco,bench_throttle_last_tx_cycle,9
cre_lane_eco,bench_throttle_resume_tx_cycle,10
cre_lane_eco,bench_workload_end_ns,1762.9
cre_lane_eco,bench_workload_start_ns,1031.7
cre_lane_eco,cell_area_um2,3251.28
cre_lane_eco,core_area_um2,9613.7
cre_lane_eco,die_area_um2,9653.59
cre_lane_eco,excepted_endpoints,14
cre_lane_eco,exceptions,7
cre_lane_eco,hold_slack_ns,0.009853
cre_lane_eco,max_delays_ns,5.714
cre_lane_eco,period_ns,0.714
cre_lane_eco,power_mw,37.0658
cre_lane_eco,setup_slack_ns,0.036704
cre_lane_eco,synth_cells,17828
cre_lane_eco,timed_endpoints,19233
cre_lane_eco,wire_length_um,134972
cre_lane_fix,bench_cycles,5903
cre_lane_fix,bench_latency_flit_later,12
cre_lane_fix,bench_latency_operand_later,14
cre_lane_fix,bench_link_ready_edge,5
cre_lane_fix,bench_link_stop_cycles,4
cre_lane_fix,bench_register_access_cycles,143
cre_lane_fix,bench_retire_loss_a_rx_last_stop,2
cre_lane_fix,bench_retire_loss_a_tx_last_stop,2
cre_lane_fix,bench_retire_loss_b_rx_last_stop,3
cre_lane_fix,bench_retire_loss_b_tx_last_stop,3
cre_lane_fix,bench_ring_gbps,96.1
cre_lane_fix,bench_ring_group_cycles,3063
cre_lane_fix,bench_throttle_last_tx_cycle,9
cre_lane_fix,bench_throttle_resume_tx_cycle,10
cre_lane_fix,bench_workload_end_ns,1699.6
cre_lane_fix,bench_workload_start_ns,1017.6
cre_lane_fix,cell_area_um2,3409.55
cre_lane_fix,core_area_um2,9613.7
cre_lane_fix,die_area_um2,9653.59
cre_lane_fix,excepted_endpoints,14
cre_lane_fix,exceptions,7
cre_lane_fix,hold_slack_ns,0.0074
cre_lane_fix,max_delays_ns,5.666
cre_lane_fix,period_ns,0.666
cre_lane_fix,power_mw,32.8179
cre_lane_fix,setup_slack_ns,0.02276
cre_lane_fix,synth_cells,16550
cre_lane_fix,timed_endpoints,19261
cre_lane_fix,wire_length_um,145135
cre_lane_fix_1400,bench_cycles,5646
cre_lane_fix_1400,bench_latency_flit_later,12
cre_lane_fix_1400,bench_latency_operand_later,14
cre_lane_fix_1400,bench_link_ready_edge,5
cre_lane_fix_1400,bench_link_stop_cycles,4
cre_lane_fix_1400,bench_register_access_cycles,133
cre_lane_fix_1400,bench_retire_loss_a_rx_last_stop,2
cre_lane_fix_1400,bench_retire_loss_a_tx_last_stop,2
cre_lane_fix_1400,bench_retire_loss_b_rx_last_stop,3
cre_lane_fix_1400,bench_retire_loss_b_tx_last_stop,3
cre_lane_fix_1400,bench_ring_gbps,89.6
cre_lane_fix_1400,bench_ring_group_cycles,2906
cre_lane_fix_1400,bench_throttle_last_tx_cycle,9
cre_lane_fix_1400,bench_throttle_resume_tx_cycle,10
cre_lane_fix_1400,bench_workload_end_ns,1762.9
cre_lane_fix_1400,bench_workload_start_ns,1031.7
cre_lane_fix_1400,cell_area_um2,3409.55
cre_lane_fix_1400,core_area_um2,9613.7
cre_lane_fix_1400,die_area_um2,9653.59
cre_lane_fix_1400,excepted_endpoints,14
cre_lane_fix_1400,exceptions,7
cre_lane_fix_1400,hold_slack_ns,0.0074
cre_lane_fix_1400,max_delays_ns,5.714
cre_lane_fix_1400,period_ns,0.714
cre_lane_fix_1400,power_mw,31.5284
cre_lane_fix_1400,setup_slack_ns,0.07076
cre_lane_fix_1400,synth_cells,16550
cre_lane_fix_1400,timed_endpoints,19261
cre_lane_fix_1400,wire_length_um,145135
cre_lane_lp,bench_cycles,5903
cre_lane_lp,bench_latency_flit_later,12
cre_lane_lp,bench_latency_operand_later,14
cre_lane_lp,bench_link_ready_edge,5
cre_lane_lp,bench_link_stop_cycles,4
cre_lane_lp,bench_register_access_cycles,143
cre_lane_lp,bench_ring_gbps,96.1
cre_lane_lp,bench_ring_group_cycles,3063
cre_lane_lp,bench_throttle_last_tx_cycle,9
cre_lane_lp,bench_throttle_resume_tx_cycle,10
cre_lane_lp,bench_workload_end_ns,1699.6
cre_lane_lp,bench_workload_start_ns,1017.6
cre_lane_lp,cell_area_um2,3409.55
cre_lane_lp,core_area_um2,9613.7
cre_lane_lp,die_area_um2,9653.59
cre_lane_lp,excepted_endpoints,14
cre_lane_lp,exceptions,7
cre_lane_lp,hold_slack_ns,0.0074
cre_lane_lp,max_delays_ns,5.666
cre_lane_lp,period_ns,0.666
cre_lane_lp,power_mw,32.8179
cre_lane_lp,setup_slack_ns,0.02276
cre_lane_lp,synth_cells,16550
cre_lane_lp,timed_endpoints,19261
cre_lane_lp,wire_length_um,145135
cre_lane_metal,bench_cycles,5646
cre_lane_metal,bench_latency_flit_later,12
cre_lane_metal,bench_latency_operand_later,14
cre_lane_metal,bench_link_ready_edge,5
cre_lane_metal,bench_link_stop_cycles,4
cre_lane_metal,bench_register_access_cycles,133
cre_lane_metal,bench_ring_gbps,89.6
cre_lane_metal,bench_ring_group_cycles,2906
cre_lane_metal,bench_throttle_last_tx_cycle,9
cre_lane_metal,bench_throttle_resume_tx_cycle,10
cre_lane_metal,bench_workload_end_ns,1762.9
cre_lane_metal,bench_workload_start_ns,1031.7
cre_lane_metal,cell_area_um2,3304.73
cre_lane_metal,core_area_um2,9613.7
cre_lane_metal,die_area_um2,9653.59
cre_lane_metal,excepted_endpoints,14
cre_lane_metal,exceptions,7
cre_lane_metal,hold_slack_ns,0.009853
cre_lane_metal,max_delays_ns,5.714
cre_lane_metal,period_ns,0.714
cre_lane_metal,power_mw,37.0734
cre_lane_metal,setup_slack_ns,0.012693
cre_lane_metal,synth_cells,17828
cre_lane_metal,timed_endpoints,19233
cre_lane_metal,wire_length_um,136074
cre_lane_spares,bench_cycles,5646
cre_lane_spares,bench_latency_flit_later,12
cre_lane_spares,bench_latency_operand_later,14
cre_lane_spares,bench_link_ready_edge,5
cre_lane_spares,bench_link_stop_cycles,4
cre_lane_spares,bench_register_access_cycles,133
cre_lane_spares,bench_ring_gbps,89.6
cre_lane_spares,bench_ring_group_cycles,2906
cre_lane_spares,bench_throttle_last_tx_cycle,9
cre_lane_spares,bench_throttle_resume_tx_cycle,10
cre_lane_spares,bench_workload_end_ns,1762.9
cre_lane_spares,bench_workload_start_ns,1031.7
cre_lane_spares,cell_area_um2,3308.23
cre_lane_spares,core_area_um2,9613.7
cre_lane_spares,die_area_um2,9653.59
cre_lane_spares,excepted_endpoints,14
cre_lane_spares,exceptions,7
cre_lane_spares,hold_slack_ns,0.009853
cre_lane_spares,max_delays_ns,5.714
cre_lane_spares,period_ns,0.714
cre_lane_spares,power_mw,37.0668
cre_lane_spares,setup_slack_ns,0.036695
cre_lane_spares,synth_cells,17828
cre_lane_spares,timed_endpoints,19233
cre_lane_spares,wire_length_um,135289
cre_link,bench_cycles,5646
cre_link,bench_latency_flit_later,12
cre_link,bench_latency_operand_later,14
cre_link,bench_link_ready_edge,5
cre_link,bench_link_stop_cycles,4
cre_link,bench_register_access_cycles,133
cre_link,bench_ring_gbps,89.6
cre_link,bench_ring_group_cycles,2906
cre_link,bench_throttle_last_tx_cycle,9
cre_link,bench_throttle_resume_tx_cycle,10
cre_link,bench_workload_end_ns,1762.9
cre_link,bench_workload_start_ns,1031.7
cre_link,cell_area_um2,7755.69
cre_link,core_area_um2,23575.3
cre_link,die_area_um2,23765.4
cre_link,excepted_endpoints,14
cre_link,exceptions,7
cre_link,hold_slack_ns,0.010226
cre_link,max_delays_ns,5.714
cre_link,period_ns,0.714
cre_link,power_mw,77.2276
cre_link,setup_slack_ns,0.00673
cre_link,synth_cells,40023
cre_link,timed_endpoints,42413
cre_link,wire_length_um,526953
cre_link_1500,bench_cycles,5903
cre_link_1500,bench_latency_flit_later,12
cre_link_1500,bench_latency_operand_later,14
cre_link_1500,bench_link_ready_edge,5
cre_link_1500,bench_link_stop_cycles,4
cre_link_1500,bench_register_access_cycles,143
cre_link_1500,bench_ring_gbps,96.1
cre_link_1500,bench_ring_group_cycles,3063
cre_link_1500,bench_throttle_last_tx_cycle,9
cre_link_1500,bench_throttle_resume_tx_cycle,10
cre_link_1500,bench_workload_end_ns,1699.6
cre_link_1500,bench_workload_start_ns,1017.6
cre_link_1500,cell_area_um2,8000.28
cre_link_1500,core_area_um2,23575.3
cre_link_1500,die_area_um2,23765.4
cre_link_1500,excepted_endpoints,14
cre_link_1500,exceptions,7
cre_link_1500,hold_slack_ns,0.008833
cre_link_1500,max_delays_ns,5.666
cre_link_1500,period_ns,0.666
cre_link_1500,power_mw,81.0502
cre_link_1500,setup_slack_ns,0.015368
cre_link_1500,synth_cells,40300
cre_link_1500,timed_endpoints,42413
cre_link_1500,wire_length_um,539007
cre_link_fix,bench_cycles,5903
cre_link_fix,bench_latency_flit_later,12
cre_link_fix,bench_latency_operand_later,14
cre_link_fix,bench_link_ready_edge,5
cre_link_fix,bench_link_stop_cycles,4
cre_link_fix,bench_register_access_cycles,143
cre_link_fix,bench_retire_loss_a_rx_last_stop,2
cre_link_fix,bench_retire_loss_a_tx_last_stop,2
cre_link_fix,bench_retire_loss_b_rx_last_stop,3
cre_link_fix,bench_retire_loss_b_tx_last_stop,3
cre_link_fix,bench_ring_gbps,96.1
cre_link_fix,bench_ring_group_cycles,3063
cre_link_fix,bench_throttle_last_tx_cycle,9
cre_link_fix,bench_throttle_resume_tx_cycle,10
cre_link_fix,bench_workload_end_ns,1699.6
cre_link_fix,bench_workload_start_ns,1017.6
cre_link_fix,cell_area_um2,8421.06
cre_link_fix,core_area_um2,23575.3
cre_link_fix,die_area_um2,23765.4
cre_link_fix,excepted_endpoints,14
cre_link_fix,exceptions,7
cre_link_fix,hold_slack_ns,0.007687
cre_link_fix,max_delays_ns,5.666
cre_link_fix,period_ns,0.666
cre_link_fix,power_mw,66.3702
cre_link_fix,setup_slack_ns,0.002986
cre_link_fix,synth_cells,40347
cre_link_fix,timed_endpoints,42541
cre_link_fix,wire_length_um,563550
cre_link_fix_1400,bench_cycles,5646
cre_link_fix_1400,bench_latency_flit_later,12
cre_link_fix_1400,bench_latency_operand_later,14
cre_link_fix_1400,bench_link_ready_edge,5
cre_link_fix_1400,bench_link_stop_cycles,4
cre_link_fix_1400,bench_register_access_cycles,133
cre_link_fix_1400,bench_retire_loss_a_rx_last_stop,2
cre_link_fix_1400,bench_retire_loss_a_tx_last_stop,2
cre_link_fix_1400,bench_retire_loss_b_rx_last_stop,3
cre_link_fix_1400,bench_retire_loss_b_tx_last_stop,3
cre_link_fix_1400,bench_ring_gbps,89.6
cre_link_fix_1400,bench_ring_group_cycles,2906
cre_link_fix_1400,bench_throttle_last_tx_cycle,9
cre_link_fix_1400,bench_throttle_resume_tx_cycle,10
cre_link_fix_1400,bench_workload_end_ns,1762.9
cre_link_fix_1400,bench_workload_start_ns,1031.7
cre_link_fix_1400,cell_area_um2,8421.06
cre_link_fix_1400,core_area_um2,23575.3
cre_link_fix_1400,die_area_um2,23765.4
cre_link_fix_1400,excepted_endpoints,14
cre_link_fix_1400,exceptions,7
cre_link_fix_1400,hold_slack_ns,0.007687
cre_link_fix_1400,max_delays_ns,5.714
cre_link_fix_1400,period_ns,0.714
cre_link_fix_1400,power_mw,63.8541
cre_link_fix_1400,setup_slack_ns,0.050986
cre_link_fix_1400,synth_cells,40347
cre_link_fix_1400,timed_endpoints,42541
cre_link_fix_1400,wire_length_um,563550
cre_link_lp,bench_cycles,5903
cre_link_lp,bench_latency_flit_later,12
cre_link_lp,bench_latency_operand_later,14
cre_link_lp,bench_link_ready_edge,5
cre_link_lp,bench_link_stop_cycles,4
cre_link_lp,bench_register_access_cycles,143
cre_link_lp,bench_ring_gbps,96.1
cre_link_lp,bench_ring_group_cycles,3063
cre_link_lp,bench_throttle_last_tx_cycle,9
cre_link_lp,bench_throttle_resume_tx_cycle,10
cre_link_lp,bench_workload_end_ns,1699.6
cre_link_lp,bench_workload_start_ns,1017.6
cre_link_lp,cell_area_um2,8311.18
cre_link_lp,core_area_um2,23575.3
cre_link_lp,die_area_um2,23765.4
cre_link_lp,excepted_endpoints,14
cre_link_lp,exceptions,7
cre_link_lp,hold_slack_ns,0.006096
cre_link_lp,max_delays_ns,5.666
cre_link_lp,period_ns,0.666
cre_link_lp,power_mw,66.1743
cre_link_lp,setup_slack_ns,0.00569
cre_link_lp,synth_cells,40312
cre_link_lp,timed_endpoints,42541
cre_link_lp,wire_length_um,552527
cre_link_spares,bench_cycles,5646
cre_link_spares,bench_latency_flit_later,12
cre_link_spares,bench_latency_operand_later,14
cre_link_spares,bench_link_ready_edge,5
cre_link_spares,bench_link_stop_cycles,4
cre_link_spares,bench_register_access_cycles,133
cre_link_spares,bench_ring_gbps,89.6
cre_link_spares,bench_ring_group_cycles,2906
cre_link_spares,bench_throttle_last_tx_cycle,9
cre_link_spares,bench_throttle_resume_tx_cycle,10
cre_link_spares,bench_workload_end_ns,1762.9
cre_link_spares,bench_workload_start_ns,1031.7
cre_link_spares,cell_area_um2,7916.94
cre_link_spares,core_area_um2,23575.3
cre_link_spares,die_area_um2,23765.4
cre_link_spares,excepted_endpoints,14
cre_link_spares,exceptions,7
cre_link_spares,hold_slack_ns,0.010205
cre_link_spares,max_delays_ns,5.714
cre_link_spares,period_ns,0.714
cre_link_spares,power_mw,77.2331
cre_link_spares,setup_slack_ns,0.006739
cre_link_spares,synth_cells,40023
cre_link_spares,timed_endpoints,42413
cre_link_spares,wire_length_um,527884
cre_lp,bench_cycles,5903
cre_lp,bench_latency_flit_later,12
cre_lp,bench_latency_operand_later,14
cre_lp,bench_link_ready_edge,5
cre_lp,bench_link_stop_cycles,4
cre_lp,bench_register_access_cycles,143
cre_lp,bench_ring_gbps,96.1
cre_lp,bench_ring_group_cycles,3063
cre_lp,bench_throttle_last_tx_cycle,9
cre_lp,bench_throttle_resume_tx_cycle,10
cre_lp,bench_workload_end_ns,1699.6
cre_lp,bench_workload_start_ns,1017.6
cre_lp,cell_area_um2,7677.58
cre_lp,core_area_um2,85696.1
cre_lp,die_area_um2,88901.8
cre_lp,excepted_endpoints,336
cre_lp,exceptions,11
cre_lp,hold_slack_ns,0.017723
cre_lp,max_delays_ns,5.666
cre_lp,period_ns,0.666
cre_lp,power_mw,207.103
cre_lp,setup_slack_ns,0.008947
cre_lp,synth_cells,31591
cre_lp,timed_endpoints,44278
cre_lp,wire_length_um,398206
cre_spares,bench_cycles,5646
cre_spares,bench_latency_flit_later,12
cre_spares,bench_latency_operand_later,14
cre_spares,bench_link_ready_edge,5
cre_spares,bench_link_stop_cycles,4
cre_spares,bench_register_access_cycles,133
cre_spares,bench_ring_gbps,89.6
cre_spares,bench_ring_group_cycles,2906
cre_spares,bench_throttle_last_tx_cycle,9
cre_spares,bench_throttle_resume_tx_cycle,10
cre_spares,bench_workload_end_ns,1762.9
cre_spares,bench_workload_start_ns,1031.7
cre_spares,cell_area_um2,7325.04
cre_spares,core_area_um2,85696.1
cre_spares,die_area_um2,88901.8
cre_spares,excepted_endpoints,336
cre_spares,exceptions,11
cre_spares,hold_slack_ns,0.010844
cre_spares,max_delays_ns,5.714
cre_spares,period_ns,0.714
cre_spares,power_mw,255.729
cre_spares,setup_slack_ns,0.003845
cre_spares,synth_cells,30937
cre_spares,timed_endpoints,44254
cre_spares,wire_length_um,454607
