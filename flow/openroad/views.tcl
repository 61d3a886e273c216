# amaranth-dmr hand-off views

# Each session loads one corner alone. With several corners loaded, a
# timing model takes the slow clock-to-output into the fast view, which
# hides hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)

# Read the kit at this corner
array set cell_libs [list slow $::env(SLOW_LIB) typ $::env(TYP_LIB) fast $::env(FAST_LIB)]
array set macro_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $cell_libs($corner)
foreach macro $::env(MACROS) {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_$macro_suffix($corner).lib
}

# Routed design with the tree built, in the functional mode
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
set ::MODE func
read_sdc $::env(SDC_FILE)
if {[file exists $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  error "no parasitics at $::env(VIEW_SPEF)"
}

# Timing model of this corner
set lib $views_dir/$::env(DESIGN_TOP)_$corner.lib
write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) $lib
puts "\[views\] wrote $lib"

# Corner-free views, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$::env(DESIGN_TOP).lef
  puts "\[views\] wrote $views_dir/$::env(DESIGN_TOP).lef"
  foreach mode {func shift} {
    set ::MODE $mode
    read_sdc $::env(SDC_FILE)
    write_sdc -no_timestamp $views_dir/$::env(DESIGN_TOP).$mode.sdc
    puts "\[views\] wrote $views_dir/$::env(DESIGN_TOP).$mode.sdc"
  }
}
