name,figure,value
amalfi_dcx,bench_head_pixels_per_kcycle,1000
amalfi_dcx,cell_area_um2,3677.25
amalfi_dcx,core_area_um2,114349
amalfi_dcx,die_area_um2,115904
amalfi_dcx,excepted_endpoints,2966
amalfi_dcx,exceptions,16
amalfi_dcx,hold_slack_ns,0.005502
amalfi_dcx,max_delays_ns,1
amalfi_dcx,period_ns,1
amalfi_dcx,power_mw,146.477
amalfi_dcx,setup_slack_ns,0.008482
amalfi_dcx,synth_cells,18689
amalfi_dcx,timed_endpoints,18488
amalfi_dcx,wire_length_um,312310
dcx_head,bench_head_pixels_per_kcycle,1000
dcx_head,cell_area_um2,3327.16
dcx_head,core_area_um2,16711.8
dcx_head,die_area_um2,17286.4
dcx_head,excepted_endpoints,1188
dcx_head,exceptions,16
dcx_head,hold_slack_ns,0.00673
dcx_head,max_delays_ns,1
dcx_head,period_ns,1
dcx_head,power_mw,22.29
dcx_head,setup_slack_ns,0
dcx_head,synth_cells,19500
dcx_head,timed_endpoints,16060
dcx_head,wire_length_um,144268
