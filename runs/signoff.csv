name,figure,value
portlandite,bench_burst_cycles,70460
portlandite,bench_cycles,290653
portlandite,bench_tap_latency_cycles,7
portlandite,cell_area_um2,1.73712e+06
portlandite,core_area_um2,5.13811e+06
portlandite,die_area_um2,5.23729e+06
portlandite,die_aspect,1.29997
portlandite,excepted_endpoints,6312
portlandite,exceptions,8
portlandite,hold_slack_ns,0.044815
portlandite,max_delays_ns,48.695
portlandite,period_ns,8.695
portlandite,power_mw,107.653
portlandite,setup_slack_ns,0.086706
portlandite,synth_cells,173438
portlandite,timed_endpoints,52710
portlandite,wire_length_um,6.10489e+06
