name,figure,value
pfa,bench_forwards_per_kcycle,256
pfa,bench_peer_round_trip,120
pfa,bench_table_entries,32
pfa,cell_area_um2,10077.7
pfa,core_area_um2,32141.3
pfa,die_area_um2,33709
pfa,die_side_difference_um,0
pfa,excepted_endpoints,438
pfa,exceptions,17
pfa,forward_bound_pct,96
pfa,hold_slack_ns,0.002144
pfa,max_delays_ns,1.111
pfa,period_ns,1.111
pfa,power_mw,75.8405
pfa,setup_slack_ns,0.017042
pfa,synth_cells,64213
pfa,timed_endpoints,57733
pfa,wire_length_um,914780
