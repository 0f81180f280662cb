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
router_port,power_mw,45.4554
router_port,setup_slack_ns,0.00895
router_port,synth_cells,8872
router_port,timed_endpoints,8118
router_port,wire_length_um,97148.3
router_switch,bench_head_latency_cycles,7
router_switch,bench_payload_tbps,1.4081
router_switch,cell_area_um2,5251.69
router_switch,core_area_um2,12388.1
router_switch,die_area_um2,12648.6
router_switch,excepted_endpoints,0
router_switch,exceptions,1
router_switch,hold_slack_ns,0.00422
router_switch,period_ns,0.909
router_switch,power_mw,58.8576
router_switch,setup_slack_ns,0.004601
router_switch,synth_cells,32705
router_switch,timed_endpoints,25052
router_switch,wire_length_um,453851
