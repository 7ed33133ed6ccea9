name,figure,value
leman_vps,bench_cycles,16683
leman_vps,bench_terms,131072
leman_vps,cell_area_um2,9055.84
leman_vps,core_area_um2,111641
leman_vps,die_area_um2,115568
leman_vps,excepted_endpoints,32
leman_vps,exceptions,3
leman_vps,fill_cycles,299
leman_vps,hold_slack_ns,-0.10943
leman_vps,period_ns,0.943
leman_vps,setup_slack_ns,-0.252777
leman_vps,synth_cells,53424
leman_vps,timed_endpoints,41060
leman_vps,wire_length_um,909971
vps_tile,bench_cycles,16683
vps_tile,bench_terms,131072
vps_tile,cell_area_um2,5069.8
vps_tile,core_area_um2,9224.59
vps_tile,die_area_um2,9680.19
vps_tile,excepted_endpoints,0
vps_tile,exceptions,2
vps_tile,hold_slack_ns,-4.1e-05
vps_tile,period_ns,0.943
vps_tile,power_mw,10.5924
vps_tile,setup_slack_ns,0.021843
vps_tile,synth_cells,27945
vps_tile,timed_endpoints,23956
vps_tile,wire_length_um,141793
