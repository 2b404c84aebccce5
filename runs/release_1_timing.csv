level,mode,corner,setup_ns,hold_ns
qrd_engine,func,ss_100C_1v60,0.550,0.318
qrd_engine,func,tt_025C_1v80,2.997,0.121
qrd_engine,func,ff_n40C_1v95,3.562,0.049
qrd_engine,shift,ss_100C_1v60,28.430,0.318
qrd_engine,shift,tt_025C_1v80,30.877,0.121
qrd_engine,shift,ff_n40C_1v95,31.442,0.049
grinnell_qrd,func,ss_100C_1v60,1.101,0.404
grinnell_qrd,func,tt_025C_1v80,3.183,0.130
grinnell_qrd,func,ff_n40C_1v95,4.043,0.050
grinnell_qrd,shift,ss_100C_1v60,14.793,0.404
grinnell_qrd,shift,tt_025C_1v80,17.136,0.130
grinnell_qrd,shift,ff_n40C_1v95,18.072,0.050
