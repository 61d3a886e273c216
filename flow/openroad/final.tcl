# amaranth-dmr fill and final views

source flow/openroad/common.tcl
source flow/openroad/clock.tcl
load_tree_checkpoint 5_3_eco

# Fill the gaps in the rows with filler cells only. Decap cells would
# break Metal1 spacing to the routed wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
require_supplies

# Write the views before extraction, which drops the router's patches
set final_dir $::env(BUILD_DIR)/final
file mkdir $final_dir
write_db $final_dir/$::env(DESIGN_TOP).odb
write_def $final_dir/$::env(DESIGN_TOP).def
write_verilog -remove_cells $::env(FILL_CELLS) $final_dir/$::env(DESIGN_TOP).v
stage_note "wrote $final_dir/$::env(DESIGN_TOP).odb, .def and .v"

# Extract the routed wires at the nominal, maximum and minimum RC corners.
# The kit's rules are nominal, so the capacitance is scaled by 12% either
# way, as sign-off does. Each adjust_rc sets the factor over the extracted
# values, so one extraction serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach {corner factor} {typ 1.0 slow 1.12 fast 0.88} {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $final_dir/$::env(DESIGN_TOP).$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/$::env(DESIGN_TOP).$corner.spef
}
set path [report_file final.timing.rpt]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $path
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 >> $path
report_checks -path_delay min -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 >> $path
stage_note [format "final: setup WNS %.3f ns, TNS %.1f ns (slow), hold WNS %.3f ns (fast), %.3f ns (slow)" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
report_held_timing final $path
report_design_area
report_utilization_summary
