name,figure,value
echo_canceller,bench_adapt_end_ns,551900
echo_canceller,bench_adapt_start_ns,477824
echo_canceller,bench_cycles_per_sample,256
echo_canceller,bench_latency_cycles,4
echo_canceller,cell_area_um2,1.44085e+06
echo_canceller,core_area_um2,4.05287e+06
echo_canceller,die_area_um2,4.07943e+06
echo_canceller,excepted_endpoints,33460
echo_canceller,exceptions,17
echo_canceller,hold_slack_ns,0.05134
echo_canceller,max_delays_ns,32.233
echo_canceller,period_ns,7.233
echo_canceller,power_mw,179.445
echo_canceller,setup_slack_ns,0.142177
echo_canceller,synth_cells,164470
echo_canceller,timed_endpoints,109734
echo_canceller,wire_length_um,4.6074e+06
