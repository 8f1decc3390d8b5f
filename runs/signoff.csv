name,figure,value
iqc_branch,bench_block_latency_cycles,32
iqc_branch,bench_branch_msps,400
iqc_branch,bench_idle_from_ns,892.5
iqc_branch,bench_idle_to_ns,4392.5
iqc_branch,cell_area_um2,3907.72
iqc_branch,core_area_um2,10691.7
iqc_branch,die_area_um2,10930.1
iqc_branch,excepted_endpoints,818
iqc_branch,exceptions,16
iqc_branch,hold_slack_ns,0.009833
iqc_branch,max_delays_ns,1.25
iqc_branch,period_ns,1.25
iqc_branch,power_mw,19.1803
iqc_branch,setup_slack_ns,0.050324
iqc_branch,synth_cells,19112
iqc_branch,timed_endpoints,27556
iqc_branch,wire_length_um,115277
iqc_branch_983,bench_block_latency_cycles,32
iqc_branch_983,bench_branch_msps,492.126
iqc_branch_983,bench_idle_from_ns,793.5
iqc_branch_983,bench_idle_to_ns,3638.3
iqc_branch_983,cell_area_um2,4026.3
iqc_branch_983,core_area_um2,10929.9
iqc_branch_983,die_area_um2,11170.9
iqc_branch_983,excepted_endpoints,818
iqc_branch_983,exceptions,16
iqc_branch_983,hold_slack_ns,0.010438
iqc_branch_983,max_delays_ns,1.016
iqc_branch_983,period_ns,1.016
iqc_branch_983,power_mw,23.4734
iqc_branch_983,setup_slack_ns,0.045249
iqc_branch_983,synth_cells,19949
iqc_branch_983,timed_endpoints,27850
iqc_branch_983,wire_length_um,120750
iqc_top,bench_branch_msps,400
iqc_top,bench_idle_from_ns,2272.5
iqc_top,bench_idle_to_ns,5772.5
iqc_top,bench_load_from_ns,6532.5
iqc_top,bench_load_to_ns,10372.5
iqc_top,bench_stream_gbps,59.2
iqc_top,cell_area_um2,4463.38
iqc_top,core_area_um2,117515
iqc_top,die_area_um2,118416
iqc_top,excepted_endpoints,164
iqc_top,exceptions,12
iqc_top,hold_slack_ns,0.005407
iqc_top,max_delays_ns,1.25
iqc_top,period_ns,1.25
iqc_top,power_mw,158.792
iqc_top,setup_slack_ns,0.219907
iqc_top,synth_cells,24319
iqc_top,timed_endpoints,26739
iqc_top,wire_length_um,272890
iqc_top_983,bench_branch_msps,492.126
iqc_top_983,bench_idle_from_ns,2166.1
iqc_top_983,bench_idle_to_ns,5010.9
iqc_top_983,bench_load_from_ns,5992.4
iqc_top_983,bench_load_to_ns,9113.5
iqc_top_983,bench_stream_gbps,72.835
iqc_top_983,cell_area_um2,4525.53
iqc_top_983,core_area_um2,119818
iqc_top_983,die_area_um2,120728
iqc_top_983,excepted_endpoints,184
iqc_top_983,exceptions,16
iqc_top_983,hold_slack_ns,0.010821
iqc_top_983,max_delays_ns,1.016
iqc_top_983,period_ns,1.016
iqc_top_983,power_mw,194.38
iqc_top_983,setup_slack_ns,0.03732
iqc_top_983,synth_cells,24456
iqc_top_983,timed_endpoints,27327
iqc_top_983,wire_length_um,269737
iqc_top_ru_id,bench_branch_msps,400
iqc_top_ru_id,bench_idle_from_ns,2272.5
iqc_top_ru_id,bench_idle_to_ns,5772.5
iqc_top_ru_id,bench_load_from_ns,11752.5
iqc_top_ru_id,bench_load_to_ns,15592.5
iqc_top_ru_id,bench_stream_gbps,59.2
iqc_top_ru_id,cell_area_um2,4463.38
iqc_top_ru_id,core_area_um2,117515
iqc_top_ru_id,die_area_um2,118416
iqc_top_ru_id,excepted_endpoints,184
iqc_top_ru_id,exceptions,16
iqc_top_ru_id,hold_slack_ns,0.005727
iqc_top_ru_id,max_delays_ns,1.25
iqc_top_ru_id,period_ns,1.25
iqc_top_ru_id,power_mw,158.55
iqc_top_ru_id,setup_slack_ns,0.219881
iqc_top_ru_id,synth_cells,24331
iqc_top_ru_id,timed_endpoints,26779
iqc_top_ru_id,wire_length_um,276459
