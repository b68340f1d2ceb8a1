name,figure,value
vds,bench_burst_writes_per_cycle,8
vds,bench_cycles,3497
vds,bench_steady_writes_per_cycle,4
vds,bench_uops_per_cycle,4
vds,bench_workload_end_ns,4151.2
vds,bench_workload_start_ns,401.2
vds,cell_area_um2,6644.22
vds,core_area_um2,18412.5
vds,die_area_um2,20578.6
vds,excepted_endpoints,276
vds,exceptions,12
vds,hold_slack_ns,0.001582
vds,max_delays_ns,1.25
vds,period_ns,1.25
vds,power_mw,112.634
vds,setup_slack_ns,0.023638
vds,synth_cells,44088
vds,timed_endpoints,30106
vds,wire_length_um,440357
vds_900,cell_area_um2,6668.95
vds_900,core_area_um2,18412.5
vds_900,die_area_um2,20578.6
vds_900,excepted_endpoints,276
vds_900,exceptions,12
vds_900,hold_slack_ns,0.004667
vds_900,max_delays_ns,1.111
vds_900,period_ns,1.111
vds_900,setup_slack_ns,0.015659
vds_900,synth_cells,44088
vds_900,timed_endpoints,30106
vds_900,wire_length_um,443439
vds_eco_a,bench_burst_writes_per_cycle,8
vds_eco_a,bench_cycles,3497
vds_eco_a,bench_steady_writes_per_cycle,4
vds_eco_a,bench_uops_per_cycle,4
vds_eco_a,bench_workload_end_ns,4151.2
vds_eco_a,bench_workload_start_ns,401.2
vds_eco_a,cell_area_um2,6653.16
vds_eco_a,core_area_um2,18412.5
vds_eco_a,die_area_um2,20578.6
vds_eco_a,disturbance_pct,0.199802
vds_eco_a,excepted_endpoints,276
vds_eco_a,exceptions,12
vds_eco_a,hold_slack_ns,0.004672
vds_eco_a,max_delays_ns,1.25
vds_eco_a,period_ns,1.25
vds_eco_a,power_mw,112.66
vds_eco_a,setup_slack_ns,0.025442
vds_eco_a,synth_cells,43848
vds_eco_a,timed_endpoints,30106
vds_eco_a,wire_length_um,441537
vds_eco_b,bench_burst_writes_per_cycle,8
vds_eco_b,bench_cycles,3497
vds_eco_b,bench_steady_writes_per_cycle,4
vds_eco_b,bench_uops_per_cycle,4
vds_eco_b,bench_workload_end_ns,4151.2
vds_eco_b,bench_workload_start_ns,401.2
vds_eco_b,cell_area_um2,6676.46
vds_eco_b,core_area_um2,18412.5
vds_eco_b,die_area_um2,20578.6
vds_eco_b,disturbance_pct,0.655916
vds_eco_b,excepted_endpoints,280
vds_eco_b,exceptions,12
vds_eco_b,hold_slack_ns,0.005091
vds_eco_b,max_delays_ns,1.25
vds_eco_b,period_ns,1.25
vds_eco_b,power_mw,112.746
vds_eco_b,setup_slack_ns,0.010213
vds_eco_b,synth_cells,44084
vds_eco_b,timed_endpoints,30122
vds_eco_b,wire_length_um,444564
