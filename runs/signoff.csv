name,figure,value
iqc_branch,bench_block_latency_cycles,32
iqc_branch,bench_branch_msps,400
iqc_branch,bench_idle_from_ns,892.5
iqc_branch,bench_idle_to_ns,4392.5
iqc_branch,cell_area_um2,3908.15
iqc_branch,core_area_um2,10894
iqc_branch,die_area_um2,11134.6
iqc_branch,excepted_endpoints,818
iqc_branch,exceptions,16
iqc_branch,hold_slack_ns,0.007346
iqc_branch,max_delays_ns,1.25
iqc_branch,period_ns,1.25
iqc_branch,power_mw,19.1184
iqc_branch,setup_slack_ns,0.05315
iqc_branch,synth_cells,18772
iqc_branch,timed_endpoints,27546
iqc_branch,wire_length_um,105106
iqc_top,bench_branch_msps,400
iqc_top,bench_idle_from_ns,2272.5
iqc_top,bench_idle_to_ns,5772.5
iqc_top,bench_stream_gbps,59.2
iqc_top,cell_area_um2,5162.14
iqc_top,core_area_um2,119621
iqc_top,die_area_um2,120530
iqc_top,excepted_endpoints,164
iqc_top,exceptions,12
iqc_top,hold_slack_ns,0.0076
iqc_top,max_delays_ns,1.25
iqc_top,period_ns,1.25
iqc_top,power_mw,159.246
iqc_top,setup_slack_ns,0.148496
iqc_top,synth_cells,23719
iqc_top,timed_endpoints,26739
iqc_top,wire_length_um,456189
