name,figure,value
kvc_quadrant,bench_stream_gbps,10
kvc_quadrant,cell_area_um2,10776.3
kvc_quadrant,core_area_um2,121072
kvc_quadrant,die_area_um2,122602
kvc_quadrant,excepted_endpoints,13784
kvc_quadrant,exceptions,17
kvc_quadrant,hold_slack_ns,0.006843
kvc_quadrant,max_delays_ns,2.4
kvc_quadrant,multicycles,3
kvc_quadrant,period_ns,0.8
kvc_quadrant,power_mw,299.515
kvc_quadrant,setup_slack_ns,0.08107
kvc_quadrant,synth_cells,43895
kvc_quadrant,timed_endpoints,116156
kvc_quadrant,wire_length_um,736873
kvc_vault,bench_stream_gbps,10
kvc_vault,cell_area_um2,11129.4
kvc_vault,core_area_um2,17641.4
kvc_vault,die_area_um2,18245.6
kvc_vault,excepted_endpoints,0
kvc_vault,exceptions,2
kvc_vault,hold_slack_ns,0.006608
kvc_vault,period_ns,0.8
kvc_vault,power_mw,53.8843
kvc_vault,setup_slack_ns,0.007518
kvc_vault,synth_cells,61426
kvc_vault,timed_endpoints,78368
kvc_vault,wire_length_um,636675
