name,figure,value
sdi_channel,bench_dpll_latency_span_ticks,42.3
sdi_channel,bench_dpll_off_drift_ticks,95.1
sdi_channel,bench_frame_datagrams_1080i,4497
sdi_channel,bench_resume_after_acquisition_ns,48532
sdi_channel,bench_tx_load_pct,83.57
sdi_channel,bench_wbuf_high_water_0,27
sdi_channel,bench_wbuf_high_water_1,28
sdi_channel,bench_wbuf_high_water_2,27
sdi_channel,bench_wbuf_high_water_3,28
sdi_channel,cell_area_um2,1.13323e+06
sdi_channel,core_area_um2,2.99332e+06
sdi_channel,die_area_um2,3.02676e+06
sdi_channel,excepted_endpoints,4524
sdi_channel,exceptions,17
sdi_channel,hold_slack_ns,0.052146
sdi_channel,max_delays_ns,23.495
sdi_channel,period_ns,8.695
sdi_channel,power_mw,62.0267
sdi_channel,setup_slack_ns,0.839166
sdi_channel,synth_cells,40063
sdi_channel,timed_endpoints,45676
sdi_channel,wire_length_um,4.30212e+06
sdi_gateway,bench_dpll_latency_span_ticks,42.3
sdi_gateway,bench_dpll_off_drift_ticks,95.1
sdi_gateway,bench_frame_datagrams_1080i,4497
sdi_gateway,bench_resume_after_acquisition_ns,48532
sdi_gateway,bench_tx_load_pct,83.57
sdi_gateway,bench_wbuf_high_water_0,27
sdi_gateway,bench_wbuf_high_water_1,28
sdi_gateway,bench_wbuf_high_water_2,27
sdi_gateway,bench_wbuf_high_water_3,28
sdi_gateway,cell_area_um2,792521
sdi_gateway,core_area_um2,1.42666e+07
sdi_gateway,die_area_um2,1.4332e+07
sdi_gateway,excepted_endpoints,3434
sdi_gateway,exceptions,24
sdi_gateway,hold_slack_ns,0.065207
sdi_gateway,max_delays_ns,79.013
sdi_gateway,period_ns,8.695
sdi_gateway,power_mw,328.823
sdi_gateway,setup_slack_ns,0.116033
sdi_gateway,synth_cells,25858
sdi_gateway,timed_endpoints,31258
sdi_gateway,wire_length_um,4.35891e+06
