run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
synth_first,qrd_engine,synth,,,,,,430000,uncommitted,"69,807 cells, 6,114 flops; ABC_AREA=1, no adder map, -noabc"
synth_adders_area,qrd_engine,synth,-1.78,-85.0,,,,341000,uncommitted,"33,941 cells; adder map with ABC_AREA=1; slack with no wires, slow corner"
synth_adders_speed,qrd_engine,synth,-5.12,-256.69,,,,382000,uncommitted,"39,631 cells; stock adder map and ABC speed script; slack with no wires, slow corner"
synth_base_nowire,qrd_engine,synth,0.19,0.0,,,,429000,uncommitted,"settings of synth_first; slack with no wires, slow corner"
engine_place_1,qrd_engine,place,0.831,0.0,-0.211,,,511375,uncommitted,"69,249 cells synthesized; core 706.1 x 1232.2 um; 59.0% after placement; slow corner"
top_synth_first,grinnell_qrd,synth,,,,,,1930000,uncommitted,"33,521 cells with 6 SRAMs and 4 engine black boxes; area includes the SRAMs"
engine_adder_map,qrd_engine,place,-1.942,-16.99,-0.151,,,313549,54b4ea5,"25,096 cells with the platform adder map, flattened; 22 failing endpoints in u_internal"
engine_place_flat,qrd_engine,place,0.947,0.0,-0.268,,,342969,54b4ea5,"38,957 cells, flat synthesis without the adder map; core 580.5 x 1011.8 um"
engine_place_2,qrd_engine,place,0.365,0.0,-0.265,,,476969,uncommitted,"65,804 cells, 5,496 flops; core 680.8 x 1185.9 um; 59.1%; density from PLACE_DENSITY_LB_ADDON 0.20; slow corner; source of the abstract"
top_place_1,grinnell_qrd,place,-5.960,-670.87,0.215,,,364233,uncommitted,"die 3254.5 x 2375.5 um from the engine abstract of engine_place_2; density 0.31 spread u_backsub over 1.8 mm; slow corner"
top_place_flat,grinnell_qrd,place,-0.924,-25.30,0.580,,,4374451,e6233b5,"21,723 cells flat; die 2853.4 x 2203.0 um; scratch copy without the density and scan_en fixes; area includes macros"
top_place_2,grinnell_qrd,place,-0.588,-3.36,0.452,,,,uncommitted,"density 0.60 and scan_en budget on the engine placement abstract; 80-stage ripple in the dispatch arbiter"
top_place_abc_speed,grinnell_qrd,place,-1.995,-97.09,0.411,,,,uncommitted,"scratch run with ABC_AREA=0 for the top; 17,712 cells; 80 endpoints fail in u_backsub rows"
top_place_3,grinnell_qrd,place,0.412,0.0,0.627,,,,36f249b,"arbiters mapped in ABC runs of their own (SYNTH_KEEP_MODULES); 21,762 own cells"
engine_route,qrd_engine,route,-0.663,-1.096,0.007,0,0,360468,132d176,"signoff run; met1/met2/met3/met4 adjustments 0.45/0.15/0.15/0.10; 43,382 cells, 63.0%; route 78 min"
top_route,grinnell_qrd,route,-1.618,-24.18,-0.543,0,3,7011186,132d176,"signoff run on the engine post-CTS abstract; 260 um spines; hold misses at SRAM inputs; route 53 min"
engine_route_2,qrd_engine,route,0.581,0.0,0.035,0,0,362570,682139c,"signoff run --record without the ECO; port cells at pins, clock pin mid-north with clkbuf_16, 1.5 um edge keep-out; 61.7%; route 49.8 min; 574 slew misses"
top_route_3_grt,grinnell_qrd,grt,0.229,0.0,0.040,0,,,c7e78eb,"third pass: a clock run per gate, clusters of 20; estimated wires; port skew 0.110 ns ss; register clock slew 152 ps tt"
top_route_3_region,grinnell_qrd,grt,,,,47571,,,uncommitted,"scratch: back-substitution held in the north-east corner by a region with keep-out blocks; HPWL +28%; stopped"
top_route_3,grinnell_qrd,route,-0.874,-7.117,-0.050,0,,,c7e78eb,"own extraction before the ECO; 47 antenna nets; route 57.3 min with three antenna rounds"
top_place_4_band,grinnell_qrd,gpl,,,,,,,uncommitted,"scratch: back-substitution in an inclusive region over the whole north band; GPL-0305 in the first global placement"
top_place_4_east,grinnell_qrd,place,-3.069,-63.74,-0.985,,,,uncommitted,"scratch: inclusive region over the north band east of u_engine1; every other cell kept out of it; 83 endpoints"
top_route_4_readout,grinnell_qrd,grt,0.073,0.0,0.037,0,,,uncommitted,"scratch: readout register held north; HPWL 2.03 m; worst path u_sb1 read port to the scheduler, half cycle"
top_route_4_sample,grinnell_qrd,grt,0.380,0.0,0.041,0,,,uncommitted,"scratch: readout register and sample buffer captures held; worst path u_bank2 read port"
top_route_4_grt,grinnell_qrd,grt,0.784,0.0,0.048,0,,,926b749,"fourth pass: readout register and every SRAM read capture held; 3.16 m; port skew 0.103 ns ss; register clock slew 190 ps ss"
top_route_4_mouths,grinnell_qrd,route,0.660,0.0,0.021,0,0,,91f4605,"own extraction before the ECO; channel mouths kept free; 78 slews (worst 1.27 ns), 31 antenna nets; route 95.2 min on 3 threads"
clean_run_1_engine,qrd_engine,signoff,0.550,0.0,0.049,0,0,363908,3a0316f,"make signoff from an empty build; SIGNOFF PASS and --release PASS; 44,053 cells, 63.6%; route 48.4 min; ECO 27.9 min, 574 slews to 0"
clean_run_1_top,grinnell_qrd,signoff,1.101,0.0,0.050,0,0,299012,3a0316f,"make signoff from an empty build; SIGNOFF FAIL on grid and ir (148 supply pins of 37 held port buffers on no net) and record; route 86.7 min; ECO 32.0 min, 71 slews and 26 antenna nets to 0; 4 h 57 min in all"
release_1_engine,qrd_engine,signoff,0.550,0.0,0.049,0,0,363908,c0bb84a,"release 1.0: make signoff from an empty build; SIGNOFF PASS, --record and --release PASS; route 44.7 min; ECO 22.2 min, 574 slews to 0"
release_1_top,grinnell_qrd,signoff,1.101,0.0,0.050,0,0,299012,c0bb84a,"release 1.0: make signoff from an empty build; SIGNOFF PASS, --record PASS, --release PASS; IR 0.442%; route 66.1 min; ECO 24.0 min, 71 slews and 26 antenna nets to 0; 3 h 58 min in all"
views_1_engine,qrd_engine,signoff,0.550,0.0,0.049,0,0,363908,6db98be,"make signoff from an empty build, stopped in the top's placement for time; engine SIGNOFF PASS with record PASS; route 82 min; ECO 574 slews to 0 as in release 1.0; hand-off views by mode and corner passed make check-views (model against netlist within 1.9 ps)"
release_101_engine,qrd_engine,signoff,0.550,0.0,0.049,0,0,363908,cf7775d,"release 1.0.1 run: make signoff from an empty build, resumed once in the same build after a session's end; SIGNOFF PASS, record PASS, --release PASS, every figure as in release 1.0; route 72.9 min; ECO 41.4 min, 574 slews to 0; make check-views PASS, model within 1.9 ps"
release_101_top,grinnell_qrd,signoff,1.101,0.0,0.050,0,0,299012,cf7775d,"release 1.0.1 run: make signoff from an empty build, resumed once in the same build after a session's end; SIGNOFF PASS, record PASS, --release PASS, every figure as in release 1.0; route 108.2 min; ECO 41.7 min; make check-views PASS, views within 168 ps of sign-off, model within 14.3 ps but m_axis_wgt_tlast hold (85 ps, cause named); about 7 h 20 min in two parts"
gate_engine,qrd_engine,synth,,,,,,283363,cf7775d,"area gate: released engine RTL through flow/synth.tcl; 38,957 cells as the flow; slack u_boundary +5.311 u_internal +5.415 with no wires"
gate_engine_adders,qrd_engine,synth,0.671,0.0,,,,259697,cf7775d,"area gate: adder map with the update product's final add held; 26,043 cells; slack u_internal +2.388 with no wires"
gate_engine_full_adders,qrd_engine,synth,1.433,0.0,,,,255988,cf7775d,"area gate: full adders only (extract_fa -fa), update add held; 27,286 cells; slack u_boundary +1.910 with no wires"
adders_a,qrd_engine,place,-0.635,-1.52,-0.007,,,317567,13b1d31,"scratch run: exact RTL, full and half adder cells, update add held; 5 endpoints at the rotation's final add; 26,001 cells at synthesis"
adders_b,qrd_engine,place,0.211,0.0,-0.254,,,315976,13b1d31,"scratch run: exact RTL, full adder cells only, update add held; worst path the rotation's final add; 27,310 cells at synthesis"
adders_c,qrd_engine,place,1.221,0.0,-0.242,,,304735,13b1d31,"scratch run: release 1.1 RTL (four truncated products), full adder cells, every prefix adder held; 26,989 cells and 247,022 um2 at synthesis; flow settings from here"
engine_434,qrd_engine,route,0.254,0.0,0.287,0,3,,d0027fe,"scratch run at the first plan's outline (434.70 x 1210.40 um): grt +0.254 ns, usage 65.8%, no overflow; route 128.0 min with three antenna rounds; ECO stopped (RSZ-3006, a held port buffer on a net it would buffer); slack at grt, drc before the ECO"
plan_a,grinnell_qrd,grt,-0.456,-6.77,,13404,,5971692,d0027fe,"scratch run, no east corner, spines 260/260, engine placement abstract; setup at the clock tree; global route stopped after 9 iterations (13,404 congested cells at the 5th)"
plan_b,grinnell_qrd,grt,0.020,0.0,,6761,,5676434,d0027fe,"scratch run, no east corner, south spine 130; setup at the clock tree; global route overflow 6,761, usage 39%"
plan_e,grinnell_qrd,grt,-0.174,-0.32,,0,,5690847,d0027fe,"scratch run, 150 um east corner, south spine 130, engine 497.26 um; setup at the clock tree (test_mode paths of the flow's mode); first global route without overflow, usage 31%; the flow's repair reroute then stopped on congestion (GRT-0116)"
engine_497,qrd_engine,grt,-0.155,-0.47,0.295,112,,,e7683d1,"scratch run at plan E's outline (497.26 x 1055.36 um): place +0.983 ns; setup at the clock tree on scan_en clock-gate paths of the flow's mode; global route stopped on 112 overflow (GRT-0116) under the top edge's north-east corner, usage 60.5%"
plan_e_pin_buffers,grinnell_qrd,grt,-0.448,-2.02,,0,,5690847,e7683d1,"scratch run, plan E with 202 buffers at engine inputs driven from over 300 um; first global route without overflow, usage 32%; antenna check after global route 1,030 pins, 20 of them engine inputs (121 without the buffers)"
plan_e_route,grinnell_qrd,route,,,,,0,5690847,e7683d1,"scratch run, plan E without pin buffers: first detailed route to no violations in about 42 min (25,204 after the first pass), then 941 antenna violations and 3,853 diodes; stopped in the second round at the session's end"
