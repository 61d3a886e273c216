# amaranth-dmr constraints

# Sign-off names the mode (func or shift). The flow names none and times the
# functional clocks with scan_en free, so shift paths get hold repair too.
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "amaranth_dmr.sdc: unknown mode '$mode'"
}

# Clocks
set pix_period [expr {$mode eq "shift" ? 40.0 : 8.51}]
set ring_period 40.0
create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 0.25 [get_clocks {clk_pix clk_ring}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_pix clk_ring}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_pix clk_ring}]
}

# Clock crossings
# clk_ring is asynchronous to clk_pix. Commit and mailbox data is held by its
# sender while a synchronized level qualifies it, so bound the pixel-to-ring
# paths to 8 ns and leave the rest to the synchronizers.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_ring]
# The ring-to-pixel paths carry held data and levels in the same way, so
# they take the same bound.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_pix]
# The clocks have no phase relation, so drop the pixel-to-ring hold check.
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_ring]
# Drop the ring-to-pixel hold check for the same reason.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_pix]

# Test mode
if {$mode eq "flow"} {
  # Hold test_mode at 0 in the flow. Left free, it times the reset bypass at
  # the pixel period, a path that sign-off never times in either mode, and
  # setup repair spent its moves there. The flow repairs hold once more with
  # both test ports at 1, as the shift mode holds them.
  set_case_analysis 0 [get_ports test_mode]
} else {
  set test_value [expr {$mode eq "shift" ? 1 : 0}]
  # Hold scan_en at 1 to shift the chains, and at 0 for functional capture.
  set_case_analysis $test_value [get_ports scan_en]
  # Hold test_mode with it, so the reset synchronizers are bypassed only in shift.
  set_case_analysis $test_value [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_pix clk_ring}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports {px_out_valid px_out_data[*]}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set pix [at_mean_arrival clk_pix]
set ring [at_mean_arrival clk_ring]
if {$mode eq "shift"} {
  set shift_budget [expr {0.30 * $pix_period}]
  foreach interface {px_in grid ft px_out} {
    set budget($interface) $shift_budget
  }
  set budget(ring) [expr {0.30 * $ring_period}]
} else {
  array set budget {px_in 3.4 grid 3.8 ft 4.3 px_out 4.3 ring 16.0}
}
set budget(test_pix) [expr {0.30 * $pix_period}]
set budget(test_ring) [expr {0.30 * $ring_period}]

# Pixel input stream
set_input_delay {*}$pix -max $budget(px_in) [get_ports {px_in_valid px_in_data[*]}]
set_input_delay {*}$pix -min 0.0 [get_ports {px_in_valid px_in_data[*]}]
set_output_delay {*}$pix -max $budget(px_in) [get_ports px_in_ready]
set_output_delay {*}$pix -min 0.0 [get_ports px_in_ready]

# Frame timing
set_input_delay {*}$pix -max $budget(ft) [get_ports {ft_vsync ft_rate[*]}]
set_input_delay {*}$pix -min 0.0 [get_ports {ft_vsync ft_rate[*]}]

# Grid feed
set_input_delay {*}$pix -max $budget(grid) [get_ports {grid_valid grid_data[*]}]
set_input_delay {*}$pix -min 0.0 [get_ports {grid_valid grid_data[*]}]
set_output_delay {*}$pix -max $budget(grid) [get_ports grid_ready]
set_output_delay {*}$pix -min 0.0 [get_ports grid_ready]

# Pixel output stream
set_output_delay {*}$pix -max $budget(px_out) [get_ports {px_out_valid px_out_data[*]}]
set_output_delay {*}$pix -min 0.0 [get_ports {px_out_valid px_out_data[*]}]

# Register ring
set_input_delay {*}$ring -max $budget(ring) [get_ports {ring_in[*]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max $budget(ring) [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out[*]}]

# Scan chains 0 to 7 on clk_pix, chain 8 on clk_ring
set pix_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set pix_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$pix -max $budget(test_pix) $pix_scan_in
set_input_delay {*}$pix -min 0.0 $pix_scan_in
set_output_delay {*}$pix -max $budget(test_pix) $pix_scan_out
set_output_delay {*}$pix -min 0.0 $pix_scan_out
set_input_delay {*}$ring -max $budget(test_ring) [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max $budget(test_ring) [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]

# Scan enable and test mode, timed from the tester's pixel clock; their
# paths into the ring domain fall under the crossing bound
set_input_delay {*}$pix -max $budget(test_pix) [get_ports {scan_en test_mode}]
set_input_delay {*}$pix -min 0.0 [get_ports {scan_en test_mode}]

# Resets
# Both resets are asynchronous pins, released through a two-stage synchronizer
# (or taken straight by the flops in test mode), so bound each one from its pin.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_pix_n rst_ring_n}]
# A raw reset has no hold relation to either clock, so drop its hold check.
set_false_path -hold -from [get_ports {rst_pix_n rst_ring_n}]
if {$mode eq "flow"} {
  # The flow repairs the test-mode reset bypass on the global routes, so
  # hold 0.3 ns of the bound back for detailed routing and extraction.
  set_max_delay 7.7 -ignore_clock_latency -from [get_ports {rst_pix_n rst_ring_n}]
}
