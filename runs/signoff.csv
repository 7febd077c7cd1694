name,figure,value
dcx_head,bench_head_pixels_per_kcycle,1000
dcx_head,cell_area_um2,3282.67
dcx_head,core_area_um2,16746
dcx_head,die_area_um2,17321
dcx_head,excepted_endpoints,1190
dcx_head,exceptions,16
dcx_head,hold_slack_ns,0.001926
dcx_head,max_delays_ns,1
dcx_head,period_ns,1
dcx_head,power_mw,22.701
dcx_head,setup_slack_ns,0
dcx_head,synth_cells,19577
dcx_head,timed_endpoints,16061
dcx_head,wire_length_um,145494
