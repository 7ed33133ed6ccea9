name,figure,value
leman_vps,bench_cycles,16684
leman_vps,bench_terms,131072
leman_vps,cell_area_um2,9394.4
leman_vps,core_area_um2,106042
leman_vps,die_area_um2,109910
leman_vps,excepted_endpoints,32
leman_vps,exceptions,2
leman_vps,fill_cycles,300
leman_vps,hold_slack_ns,0.000724
leman_vps,period_ns,0.943
leman_vps,power_mw,155.39
leman_vps,setup_slack_ns,0.01169
leman_vps,synth_cells,54932
leman_vps,timed_endpoints,52381
leman_vps,wire_length_um,718725
vps_tile,bench_cycles,16684
vps_tile,bench_terms,131072
vps_tile,cell_area_um2,5070.75
vps_tile,core_area_um2,8847.38
vps_tile,die_area_um2,9290.14
vps_tile,excepted_endpoints,0
vps_tile,exceptions,1
vps_tile,hold_slack_ns,0.011297
vps_tile,period_ns,0.943
vps_tile,power_mw,10.5177
vps_tile,setup_slack_ns,0.030481
vps_tile,synth_cells,27945
vps_tile,timed_endpoints,29954
vps_tile,wire_length_um,140360
