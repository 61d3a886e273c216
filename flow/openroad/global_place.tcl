# amaranth-dmr global placement

source flow/openroad/common.tcl
source flow/openroad/plan.tcl
source flow/openroad/scan_stitch.tcl
load_checkpoint 2_4_pdn

# Stop on an illegal macro or an open supply before spending the run
require_legal_macros
require_supplies

# Keep the LUT pin channel free of all logic while placing, and then put
# the LUT ports' cells into it by their SRAM pins. Otherwise the builder's
# datapath spreads into the channel, and its nets have to route around the
# upper LUT row (1.4 mm for 0.2 mm of span). A fence region does not serve,
# since global placement counts every macro into the fence's area.
set lut_macros [macro_instances RM_IHPSG13_1P_256x32_c2_bm_bist]
set channel_box [list \
  [[[lindex $lut_macros 0] getBBox] xMin] [expr {[[[lindex $lut_macros 0] getBBox] yMax] + [dbu $::env(MACRO_PIN_HALO)]}] \
  [[[lindex $lut_macros 2] getBBox] xMax] [expr {[[[lindex $lut_macros 3] getBBox] yMin] - [dbu $::env(MACRO_PIN_HALO)]}]]
set channel_blockage [odb::dbBlockage_create [block] {*}$channel_box]

# Place for timing as well as wire length. Placed for wire length alone,
# the builder stretched along the LUT bank, and its decay product path
# crossed the core four times, 0.6 ns short after the tree's repair.
#
# The placer weights the nets of its worst paths against the worst slack.
# With scan_en free, its net is still unbuffered here and reads about
# -70 ns, so the lanes' own paths got next to no weight: run 65 left lane 5's
# multiply 5.3 ns short in the functional view. Time the placement in the
# functional view; repair buffers scan_en later.
set_case_analysis 0 [get_ports scan_en]
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven
release_test_ports
stage_note "global placement done"

# Stitch the scan chains by location, then place the new buffers
stitch_scan_chains
global_connect
require_supplies
global_placement -density $::env(PLACE_DENSITY) -incremental

# Open the channel and move the LUT ports' cells into it
odb::dbBlockage_destroy $channel_blockage
stage_note "[fill_lut_channel $channel_box] cells moved into the LUT pin channel"

# Put each SRAM read-capture register under its data pin. Placed by its
# fanout, a grid buffer capture register sat 290 um from its pin, and the
# DOUT pin drove 82 fF against the SRAM's limit of 64 fF. The register now
# drives the long wire to the lanes.
set captured 0
foreach macro [macro_instances] {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro || [[$load getMTerm] getName] ne "D"} continue
      set pin [$iterm getBBox]
      set pin_x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
      set pin_y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
      set master [$inst getMaster]
      set y [expr {[microns [[$macro getBBox] yMin]] - $::env(MACRO_PIN_HALO) - [microns [$master getHeight]]}]
      if {$pin_y > [microns [[$macro getBBox] yMax]] - 1} {
        set y [expr {$pin_y + $::env(MACRO_PIN_HALO)}]
      }
      $inst setLocation [dbu [expr {$pin_x - [microns [$master getWidth]] / 2}]] [dbu $y]
      incr captured
    }
  }
}
stage_note "$captured SRAM read-capture registers placed at their data pins"

# Every endpoint is now timed, scan inputs included
require_constrained
report_stage_timing global_place

save_checkpoint 3_1_global_place
