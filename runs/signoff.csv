name,figure,value
pair_dsp,bench_mii_mbps,100
pair_dsp,bench_symbol_cycles,5
pair_dsp,cell_area_um2,446934
pair_dsp,core_area_um2,896219
pair_dsp,die_area_um2,912745
pair_dsp,excepted_endpoints,0
pair_dsp,exceptions,4
pair_dsp,hold_slack_ns,0.021675
pair_dsp,period_ns,8
pair_dsp,power_mw,21.4517
pair_dsp,setup_slack_ns,0.150148
pair_dsp,synth_cells,23324
pair_dsp,timed_endpoints,20710
pair_dsp,wire_length_um,1.49673e+06
partinico_phy,bench_lock_held_cycles,50000
partinico_phy,bench_loop_step_cycles,12
partinico_phy,bench_mii_mbps,100
partinico_phy,bench_retrain_lock_cycles,6601
partinico_phy,bench_skip_flag_reads,315
partinico_phy,bench_steer_swing,1307
partinico_phy,bench_symbol_cycles,5
partinico_phy,cell_area_um2,138263
partinico_phy,core_area_um2,2.21476e+06
partinico_phy,die_area_um2,5.0625e+06
partinico_phy,excepted_endpoints,332
partinico_phy,exceptions,23
partinico_phy,hold_slack_ns,0.052841
partinico_phy,max_delays_ns,8
partinico_phy,multicycles,16
partinico_phy,period_ns,8
partinico_phy,power_mw,62.8383
partinico_phy,setup_slack_ns,0.188892
partinico_phy,synth_cells,5310
partinico_phy,timed_endpoints,5548
partinico_phy,wire_length_um,716301
partinico_phy-eco,bench_lock_held_cycles,50000
partinico_phy-eco,bench_mii_mbps,100
partinico_phy-eco,bench_steer_swing,2048
partinico_phy-eco,bench_symbol_cycles,5
partinico_phy-eco,cell_area_um2,140309
partinico_phy-eco,core_area_um2,2.21476e+06
partinico_phy-eco,die_area_um2,5.0625e+06
partinico_phy-eco,excepted_endpoints,332
partinico_phy-eco,exceptions,23
partinico_phy-eco,hold_slack_ns,0.019361
partinico_phy-eco,max_delays_ns,8
partinico_phy-eco,multicycles,16
partinico_phy-eco,period_ns,8
partinico_phy-eco,power_mw,61.7582
partinico_phy-eco,setup_slack_ns,0.109046
partinico_phy-eco,synth_cells,5160
partinico_phy-eco,timed_endpoints,5346
partinico_phy-eco,wire_length_um,797307
partinico_phy-lock_gate,bench_lock_held_cycles,50000
partinico_phy-lock_gate,bench_mii_mbps,100
partinico_phy-lock_gate,bench_retrain_lock_cycles,2682
partinico_phy-lock_gate,bench_skip_flag_reads,315
partinico_phy-lock_gate,bench_steer_swing,2048
partinico_phy-lock_gate,bench_symbol_cycles,5
partinico_phy-lock_gate,cell_area_um2,140309
partinico_phy-lock_gate,core_area_um2,2.21476e+06
partinico_phy-lock_gate,die_area_um2,5.0625e+06
partinico_phy-lock_gate,excepted_endpoints,332
partinico_phy-lock_gate,exceptions,23
partinico_phy-lock_gate,hold_slack_ns,0.030723
partinico_phy-lock_gate,max_delays_ns,8
partinico_phy-lock_gate,multicycles,16
partinico_phy-lock_gate,period_ns,8
partinico_phy-lock_gate,power_mw,61.7613
partinico_phy-lock_gate,setup_slack_ns,0.045938
partinico_phy-lock_gate,synth_cells,5207
partinico_phy-lock_gate,timed_endpoints,5349
partinico_phy-lock_gate,wire_length_um,803537
partinico_phy-skip_flag,bench_lock_held_cycles,50000
partinico_phy-skip_flag,bench_mii_mbps,100
partinico_phy-skip_flag,bench_skip_flag_reads,269
partinico_phy-skip_flag,bench_steer_swing,2048
partinico_phy-skip_flag,bench_symbol_cycles,5
partinico_phy-skip_flag,cell_area_um2,140309
partinico_phy-skip_flag,core_area_um2,2.21476e+06
partinico_phy-skip_flag,die_area_um2,5.0625e+06
partinico_phy-skip_flag,excepted_endpoints,332
partinico_phy-skip_flag,exceptions,23
partinico_phy-skip_flag,hold_slack_ns,0.030587
partinico_phy-skip_flag,max_delays_ns,8
partinico_phy-skip_flag,multicycles,16
partinico_phy-skip_flag,period_ns,8
partinico_phy-skip_flag,power_mw,61.7602
partinico_phy-skip_flag,setup_slack_ns,0.071106
partinico_phy-skip_flag,synth_cells,5195
partinico_phy-skip_flag,timed_endpoints,5349
partinico_phy-skip_flag,wire_length_um,801444
