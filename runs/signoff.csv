name,figure,value
cowbell,bench_idle_from_ns,5756.4
cowbell,bench_idle_to_ns,10199.5
cowbell,bench_land_to_stream_cycles,9
cowbell,bench_load_from_ns,226.4
cowbell,bench_load_to_ns,124129
cowbell,bench_stream_cycles_per_unit,128
cowbell,cell_area_um2,18184.1
cowbell,core_area_um2,84660
cowbell,die_area_um2,87203
cowbell,excepted_endpoints,676
cowbell,exceptions,24
cowbell,hold_slack_ns,0.004655
cowbell,max_delays_ns,11.111
cowbell,period_ns,1.111
cowbell,power_mw,108.35
cowbell,setup_slack_ns,0.069244
cowbell,synth_cells,85771
cowbell,timed_endpoints,109010
cowbell,wire_length_um,1.09567e+06
