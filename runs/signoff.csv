name,figure,value
amaranth_dmr,bench_latency_cycles,12
amaranth_dmr,bench_pixels_per_cycle,2
amaranth_dmr,cell_area_um2,1.11249e+06
amaranth_dmr,core_area_um2,2.52248e+06
amaranth_dmr,die_area_um2,2.59653e+06
amaranth_dmr,excepted_endpoints,4828
amaranth_dmr,exceptions,8
amaranth_dmr,hold_slack_ns,0.088999
amaranth_dmr,max_delays_ns,8
amaranth_dmr,period_ns,8.51
amaranth_dmr,power_mw,62.8664
amaranth_dmr,setup_slack_ns,0.385619
amaranth_dmr,synth_cells,114121
amaranth_dmr,timed_endpoints,30752
amaranth_dmr,wire_length_um,3.59641e+06
amaranth_dmr_sky130,bench_latency_cycles,12
amaranth_dmr_sky130,bench_pixels_per_cycle,2
amaranth_dmr_sky130,synth_cells,59503
