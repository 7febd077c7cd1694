name,figure,value
dcx_head,bench_head_pixels_per_kcycle,1000
dcx_head,cell_area_um2,3357.1
dcx_head,core_area_um2,16711.8
dcx_head,die_area_um2,17286.4
dcx_head,excepted_endpoints,1188
dcx_head,exceptions,16
dcx_head,hold_slack_ns,0.007215
dcx_head,max_delays_ns,1
dcx_head,period_ns,1
dcx_head,power_mw,22.3334
dcx_head,setup_slack_ns,0
dcx_head,synth_cells,19500
dcx_head,timed_endpoints,16060
dcx_head,wire_length_um,144654
