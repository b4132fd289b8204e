name,figure,value
tortona,bench_bist_end_ns,1.15703e+06
tortona,bench_bist_start_ns,1.06786e+06
tortona,bench_bulk_bytes_per_microframe,6656
tortona,bench_far_answer_fast_phy_bits,808
tortona,bench_far_answer_slow_phy_bits,744
tortona,bench_far_bulk_bytes_per_microframe,6656
tortona,bench_far_disconnect_ns,2220
tortona,bench_far_reset_recovery_units,201.5
tortona,bench_far_resume_k_units,402.8
tortona,bench_far_resume_recovery_units,201.3
tortona,bench_far_turnaround_max_utmi_clocks,4
tortona,bench_far_wake_k_delay_ns,850506
tortona,bench_far_wake_k_units,402.8
tortona,bench_far_wake_report_ns,254
tortona,bench_head_wake_k_delay_ns,850663
tortona,bench_head_wake_k_units,38.4
tortona,bench_idle_end_ns,1.33414e+06
tortona,bench_idle_start_ns,214666
tortona,bench_idle_tokens,9
tortona,bench_partial_bytes_per_microframe,1670
tortona,bench_partial_end_ns,1.33414e+06
tortona,bench_partial_start_ns,234666
tortona,bench_token_response_cycles,5
tortona,bench_turnaround_max_utmi_clocks,7
tortona,bench_workload_end_ns,1.18334e+06
tortona,bench_workload_start_ns,208866
tortona,cell_area_um2,956642
tortona,core_area_um2,3.84862e+06
tortona,die_area_um2,7.24686e+06
tortona,excepted_endpoints,2556
tortona,exceptions,33
tortona,hold_slack_ns,0.098977
tortona,max_delays_ns,8.695
tortona,period_ns,8.695
tortona,power_mw,32.3797
tortona,setup_slack_ns,0.449836
tortona,synth_cells,31858
tortona,timed_endpoints,48076
tortona,wire_length_um,3.79556e+06
