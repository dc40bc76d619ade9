name,figure,value
ft_node,bench_head_latency_cycles,5
ft_node,bench_link_load_pct,100
ft_node,bench_up_two_channel_load_pct,100
ft_node,cell_area_um2,11486.5
ft_node,core_area_um2,25724.6
ft_node,die_area_um2,26465.4
ft_node,excepted_endpoints,0
ft_node,exceptions,2
ft_node,hold_slack_ns,0.000301
ft_node,period_ns,1
ft_node,power_mw,144.537
ft_node,setup_slack_ns,0.036904
ft_node,synth_cells,54952
ft_node,timed_endpoints,70112
ft_node,wire_length_um,520260
