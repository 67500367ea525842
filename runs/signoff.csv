name,figure,value
cdm,bench_idle_end_ns,284774
cdm,bench_idle_start_ns,18132
cdm,bench_window_cycles,257
cdm,cell_area_um2,915756
cdm,core_area_um2,7.29912e+06
cdm,die_area_um2,7.41628e+06
cdm,excepted_endpoints,2684
cdm,exceptions,9
cdm,hold_slack_ns,0.072714
cdm,max_delays_ns,13.333
cdm,period_ns,13.333
cdm,power_mw,135.773
cdm,setup_slack_ns,0.611662
cdm,synth_cells,83665
cdm,timed_endpoints,42236
cdm,wire_length_um,6.82752e+06
cdm_flight,bench_idle_end_ns,284774
cdm_flight,bench_idle_start_ns,18132
cdm_flight,bench_window_cycles,257
cdm_flight,cell_area_um2,940149
cdm_flight,core_area_um2,7.29912e+06
cdm_flight,die_area_um2,7.41628e+06
cdm_flight,excepted_endpoints,2714
cdm_flight,exceptions,9
cdm_flight,hold_slack_ns,0.057243
cdm_flight,max_delays_ns,13.333
cdm_flight,period_ns,13.333
cdm_flight,power_mw,136.04
cdm_flight,setup_slack_ns,0.478334
cdm_flight,synth_cells,83665
cdm_flight,timed_endpoints,42251
cdm_flight,wire_length_um,6.847e+06
