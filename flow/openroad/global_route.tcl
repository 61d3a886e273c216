# amaranth-dmr global route

source flow/openroad/common.tcl
source flow/openroad/clock.tcl
source flow/openroad/route.tcl
load_tree_checkpoint 4_2_cts_repair

# Routing resources. Crowding Metal2 slows the detailed router most, so
# keep more of it free than of the upper layers.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route. The router stops with an error if overflow remains.
pin_access
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file [report_file congestion.rpt] -verbose
stage_note "global route without overflow"
report_routed_timing global_route_first

# Repair what the routed wires changed, and route the changed nets again
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
repair_signal_nets
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
repair_hold $::env(HOLD_MARGIN)
place_scan_hold_buffers
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file congestion_repair.rpt]
report_routed_timing global_route_repair

# Repair hold once more on the new routes. Legalizing the repair moves
# registers, and their clock leaf nets come back longer from the router.
estimate_parasitics -global_routing
repair_hold $::env(HOLD_MARGIN)
place_scan_hold_buffers
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file congestion_hold.rpt]
report_routed_timing global_route_hold

# Repair slew and setup behind the hold buffers. A delay cell that the hold
# repair puts at a driver shared by a scan input and a long functional wire
# drives that wire itself (a 1.7 ns slew into a lane's gain register).
estimate_parasitics -global_routing
repair_signal_nets
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
repair_hold $::env(HOLD_MARGIN)
place_scan_hold_buffers
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file congestion_slew.rpt]
report_routed_timing global_route_slew

# Repair setup in the shift view as well. The flow holds test_mode at 0, so
# it never times the reset pins' paths straight to the flops, which the
# shift mode bounds. In run 61 the store reset crossed the core through nine
# sg13g2_buf_1 that timing-driven placement had left, 0.108 ns over.
set_case_analysis 1 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
release_test_ports
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file congestion_shift.rpt]
report_routed_timing global_route_shift

# Put diodes beside the SRAMs' pins, after the last repair that can
# rebuffer their nets
global_route -start_incremental
place_sram_diodes
global_route -end_incremental -congestion_report_file [report_file congestion_diodes.rpt]

# Protect the long nets against antennas before any filler goes in
repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
global_connect
require_supplies
stage_note "antenna check after repair: [antenna_violations] violations"

report_routed_timing global_route
report_utilization_summary
save_checkpoint 5_1_global_route
