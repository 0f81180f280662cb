name,figure,value
router_port,bench_head_latency_cycles,7
router_port,bench_payload_tbps,1.4081
router_port,cell_area_um2,1827.06
router_port,core_area_um2,5509.27
router_port,die_area_um2,5671.98
router_port,excepted_endpoints,0
router_port,exceptions,1
router_port,hold_slack_ns,0.011578
router_port,period_ns,0.909
router_port,setup_slack_ns,0.00895
router_port,synth_cells,8872
router_port,timed_endpoints,8118
router_port,wire_length_um,97148.3
