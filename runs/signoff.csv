name,figure,value
pavonite_rce-base,bench_cycles,7966
pavonite_rce-base,bench_q_lanes,32
pavonite_rce-base,bench_write_beats,7680
pavonite_rce-base,bench_write_window_cycles,7680
pavonite_rce-base,cell_area_um2,8262.09
pavonite_rce-base,core_area_um2,90968
pavonite_rce-base,die_area_um2,90968
pavonite_rce-base,excepted_endpoints,2552
pavonite_rce-base,exceptions,30
pavonite_rce-base,hold_slack_ns,0.003468
pavonite_rce-base,max_delays_ns,3
pavonite_rce-base,period_ns,1
pavonite_rce-base,power_mw,228.032
pavonite_rce-base,setup_slack_ns,0.016864
pavonite_rce-base,synth_cells,36807
pavonite_rce-base,timed_endpoints,47118
pavonite_rce-base,wire_length_um,571204
pavonite_rce-base,write_rate_vs_plan,1
stripe_channel-base,bench_cycles,7991
stripe_channel-base,bench_q_lanes,32
stripe_channel-base,bench_read_skid_wait_max_cycles,256
stripe_channel-base,bench_read_to_write_first_cycles,63
stripe_channel-base,bench_read_to_write_max_cycles,265
stripe_channel-base,bench_write_beats,7680
stripe_channel-base,bench_write_window_cycles,7680
stripe_channel-base,cell_area_um2,3074.3
stripe_channel-base,core_area_um2,15211
stripe_channel-base,die_area_um2,15482.3
stripe_channel-base,excepted_endpoints,0
stripe_channel-base,exceptions,4
stripe_channel-base,hold_slack_ns,0.008805
stripe_channel-base,period_ns,1
stripe_channel-base,power_mw,46.8349
stripe_channel-base,setup_slack_ns,0.02176
stripe_channel-base,synth_cells,19890
stripe_channel-base,timed_endpoints,14580
stripe_channel-base,wire_length_um,261923
stripe_channel-final,bench_cycles,7991
stripe_channel-final,bench_q_lanes,32
stripe_channel-final,bench_read_skid_wait_max_cycles,256
stripe_channel-final,bench_read_to_write_first_cycles,63
stripe_channel-final,bench_read_to_write_max_cycles,265
stripe_channel-final,bench_write_beats,7680
stripe_channel-final,bench_write_window_cycles,7680
stripe_channel-final,cell_area_um2,3648.94
stripe_channel-final,core_area_um2,15211
stripe_channel-final,die_area_um2,15482.3
stripe_channel-final,excepted_endpoints,0
stripe_channel-final,exceptions,4
stripe_channel-final,hold_slack_ns,0.010455
stripe_channel-final,period_ns,1
stripe_channel-final,power_mw,47.9924
stripe_channel-final,setup_slack_ns,0.01745
stripe_channel-final,synth_cells,24526
stripe_channel-final,timed_endpoints,15344
stripe_channel-final,wire_length_um,286088
