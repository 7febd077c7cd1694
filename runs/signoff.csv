name,figure,value
amalfi_dcx,bench_head_pixels_per_kcycle,1000
amalfi_dcx,cell_area_um2,3727.58
amalfi_dcx,core_area_um2,115488
amalfi_dcx,die_area_um2,117051
amalfi_dcx,excepted_endpoints,2964
amalfi_dcx,exceptions,16
amalfi_dcx,hold_slack_ns,0.005028
amalfi_dcx,max_delays_ns,1
amalfi_dcx,period_ns,1
amalfi_dcx,power_mw,146.913
amalfi_dcx,setup_slack_ns,0.009179
amalfi_dcx,synth_cells,18779
amalfi_dcx,timed_endpoints,18484
amalfi_dcx,wire_length_um,320271
dcx_head,bench_head_pixels_per_kcycle,1000
dcx_head,cell_area_um2,3437.54
dcx_head,core_area_um2,16929.1
dcx_head,die_area_um2,17507.4
dcx_head,excepted_endpoints,1186
dcx_head,exceptions,16
dcx_head,hold_slack_ns,0.008078
dcx_head,max_delays_ns,1
dcx_head,period_ns,1
dcx_head,power_mw,22.3608
dcx_head,setup_slack_ns,0
dcx_head,synth_cells,20534
dcx_head,timed_endpoints,16072
dcx_head,wire_length_um,151848
