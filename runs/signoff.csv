name,figure,value
cdm,bench_idle_end_ns,284774
cdm,bench_idle_start_ns,18132
cdm,bench_window_cycles,257
cdm,cell_area_um2,919040
cdm,core_area_um2,7.29912e+06
cdm,die_area_um2,7.41628e+06
cdm,excepted_endpoints,2580
cdm,exceptions,9
cdm,hold_slack_ns,0.068728
cdm,max_delays_ns,13.333
cdm,period_ns,13.333
cdm,power_mw,134.655
cdm,setup_slack_ns,-0.349106
cdm,synth_cells,83974
cdm,timed_endpoints,41543
cdm,wire_length_um,7.4632e+06
cdm_flight,bench_idle_end_ns,284774
cdm_flight,bench_idle_start_ns,18132
cdm_flight,bench_window_cycles,257
cdm_flight,cell_area_um2,933484
cdm_flight,core_area_um2,7.29912e+06
cdm_flight,die_area_um2,7.41628e+06
cdm_flight,excepted_endpoints,2602
cdm_flight,exceptions,9
cdm_flight,hold_slack_ns,-0.942008
cdm_flight,max_delays_ns,13.333
cdm_flight,period_ns,13.333
cdm_flight,power_mw,139.012
cdm_flight,setup_slack_ns,-5.35149
cdm_flight,synth_cells,83974
cdm_flight,timed_endpoints,41554
cdm_flight,wire_length_um,7.74743e+06
