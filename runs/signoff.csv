name,figure,value
cowbell,bench_idle_from_ns,6928
cowbell,bench_idle_to_ns,11371.6
cowbell,bench_land_to_stream_cycles,9
cowbell,bench_load_from_ns,258
cowbell,bench_load_to_ns,37824.6
cowbell,bench_read_units_per_us,2.058
cowbell,bench_stream_cycles_per_unit,128
cowbell,cell_area_um2,18560.7
cowbell,core_area_um2,83516.4
cowbell,die_area_um2,84144.3
cowbell,excepted_endpoints,676
cowbell,exceptions,24
cowbell,hold_slack_ns,0.012055
cowbell,max_delays_ns,11.111
cowbell,period_ns,1.111
cowbell,power_mw,104.674
cowbell,setup_slack_ns,0.045993
cowbell,synth_cells,90970
cowbell,timed_endpoints,100372
cowbell,wire_length_um,991160
cowbell_1g,bench_idle_from_ns,6918
cowbell_1g,bench_idle_to_ns,10917.5
cowbell_1g,bench_land_to_stream_cycles,9
cowbell_1g,bench_load_from_ns,248
cowbell_1g,bench_load_to_ns,30608.5
cowbell_1g,bench_read_units_per_us,1.741
cowbell_1g,bench_stream_cycles_per_unit,128
cowbell_1g,cell_area_um2,19088.7
cowbell_1g,core_area_um2,83516.4
cowbell_1g,die_area_um2,84144.3
cowbell_1g,excepted_endpoints,676
cowbell_1g,exceptions,24
cowbell_1g,hold_slack_ns,0.006583
cowbell_1g,max_delays_ns,11
cowbell_1g,period_ns,1
cowbell_1g,power_mw,118.393
cowbell_1g,setup_slack_ns,0.046881
cowbell_1g,synth_cells,90936
cowbell_1g,timed_endpoints,100372
cowbell_1g,wire_length_um,1.01706e+06
cowbell_b0,bench_idle_from_ns,6928
cowbell_b0,bench_idle_to_ns,11371.6
cowbell_b0,bench_land_to_stream_cycles,9
cowbell_b0,bench_load_from_ns,258
cowbell_b0,bench_load_to_ns,37824.6
cowbell_b0,bench_read_units_per_us,2.058
cowbell_b0,bench_stream_cycles_per_unit,128
cowbell_b0,cell_area_um2,18565.7
cowbell_b0,core_area_um2,83516.4
cowbell_b0,die_area_um2,84144.3
cowbell_b0,excepted_endpoints,676
cowbell_b0,exceptions,24
cowbell_b0,hold_slack_ns,0.007054
cowbell_b0,max_delays_ns,11.111
cowbell_b0,period_ns,1.111
cowbell_b0,power_mw,104.683
cowbell_b0,setup_slack_ns,0.045993
cowbell_b0,synth_cells,90970
cowbell_b0,timed_endpoints,100372
cowbell_b0,wire_length_um,991212
