name,figure,value
kvc_vault,bench_stream_gbps,10
kvc_vault,cell_area_um2,10874.4
kvc_vault,core_area_um2,17641.4
kvc_vault,die_area_um2,18245.6
kvc_vault,excepted_endpoints,0
kvc_vault,exceptions,2
kvc_vault,hold_slack_ns,-0.022945
kvc_vault,period_ns,0.8
kvc_vault,setup_slack_ns,0.002988
kvc_vault,synth_cells,60218
kvc_vault,timed_endpoints,78463
kvc_vault,wire_length_um,672021
