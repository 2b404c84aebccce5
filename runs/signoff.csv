name,figure,value
grinnell_qrd,bench_cycles,60150
grinnell_qrd,bench_cycles_per_update,46.67
grinnell_qrd,bench_solve_latency_max,3498
grinnell_qrd,bench_window_end_ns,724176
grinnell_qrd,bench_window_start_ns,90.9
grinnell_qrd,cell_area_um2,288240
grinnell_qrd,core_area_um2,5.92896e+06
grinnell_qrd,die_area_um2,5.95609e+06
grinnell_qrd,excepted_endpoints,22
grinnell_qrd,exceptions,8
grinnell_qrd,hold_slack_ns,0.054087
grinnell_qrd,max_delays_ns,24.24
grinnell_qrd,period_ns,12.12
grinnell_qrd,power_mw,311.233
grinnell_qrd,setup_slack_ns,0.163418
grinnell_qrd,synth_cells,21752
grinnell_qrd,timed_endpoints,18831
grinnell_qrd,wire_length_um,2.36936e+06
qrd_engine,bench_cycles,60150
qrd_engine,bench_cycles_per_update,46.67
qrd_engine,bench_solve_latency_max,3498
qrd_engine,bench_window_end_ns,724176
qrd_engine,bench_window_start_ns,90.9
qrd_engine,cell_area_um2,319051
qrd_engine,core_area_um2,517254
qrd_engine,die_area_um2,524788
qrd_engine,excepted_endpoints,0
qrd_engine,exceptions,5
qrd_engine,hold_slack_ns,0.053162
qrd_engine,period_ns,12.12
qrd_engine,power_mw,51.4665
qrd_engine,setup_slack_ns,0.580346
qrd_engine,synth_cells,26881
qrd_engine,timed_endpoints,21261
qrd_engine,wire_length_um,1.37677e+06
