name,figure,value
portlandite,bench_burst_cycles,70460
portlandite,bench_cycles,290653
portlandite,bench_tap_latency_cycles,7
portlandite,cell_area_um2,1.73886e+06
portlandite,core_area_um2,5.13811e+06
portlandite,die_area_um2,5.23729e+06
portlandite,die_aspect,1.29997
portlandite,excepted_endpoints,6296
portlandite,exceptions,8
portlandite,hold_slack_ns,0.06016
portlandite,max_delays_ns,48.695
portlandite,period_ns,8.695
portlandite,power_mw,109.147
portlandite,setup_slack_ns,0.208167
portlandite,synth_cells,173204
portlandite,timed_endpoints,52702
portlandite,wire_length_um,6.04327e+06
