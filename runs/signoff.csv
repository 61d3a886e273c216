name,figure,value
amaranth_dmr,bench_latency_cycles,12
amaranth_dmr,bench_pixels_per_cycle,2
amaranth_dmr,cell_area_um2,1.12461e+06
amaranth_dmr,core_area_um2,2.53043e+06
amaranth_dmr,die_area_um2,2.60455e+06
amaranth_dmr,excepted_endpoints,4828
amaranth_dmr,exceptions,8
amaranth_dmr,hold_slack_ns,0.072288
amaranth_dmr,max_delays_ns,8
amaranth_dmr,period_ns,8.51
amaranth_dmr,power_mw,62.4736
amaranth_dmr,setup_slack_ns,0.272818
amaranth_dmr,synth_cells,114504
amaranth_dmr,timed_endpoints,30669
amaranth_dmr,wire_length_um,3.5966e+06
amaranth_dmr_sky130,bench_latency_cycles,12
amaranth_dmr_sky130,bench_pixels_per_cycle,2
amaranth_dmr_sky130,synth_cells,59503
