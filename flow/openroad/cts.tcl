# amaranth-dmr clock tree

source flow/openroad/common.tcl
source flow/openroad/clock.tcl
load_checkpoint 3_3_detail_place
set_clock_layers

set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set lut_macros [macro_instances RM_IHPSG13_1P_256x32_c2_bm_bist]
set grid_macros [macro_instances RM_IHPSG13_1P_256x48_c2_bm_bist]

# Find the root buffer and the net it drives
set root [[block] findInst [get_full_name [get_cells -hierarchical *u_clock_root?u_cell]]]
set root_net [[buffer_output $root] getNet]

# Take the SRAM clock pins off the net, for a branch of their own
set macro_pins {}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $root_net} {
      lappend macro_pins $iterm
      $iterm disconnect
    }
  }
}
stage_note "[llength $macro_pins] SRAM clock pins held back from the tree"

# Keep every gated group local
stage_note "[clone_clock_gates $::env(CTS_GATE_SPAN)] clock gates copied to hold each gated group within $::env(CTS_GATE_SPAN) um"

# Trunk: north through the corridor west of the LUT bank, then east along
# the middle of the band to the core's centre
set bank_x0 [microns [[[lindex $lut_macros 0] getBBox] xMin]]
set corridor_x [expr {($core_x0 + $bank_x0 - $::env(MACRO_HALO)) / 2}]
set band_y0 [expr {[microns [[[lindex $lut_macros 3] getBBox] yMax]] + $::env(MACRO_HALO)}]
set band_y1 [expr {[microns [[[lindex $grid_macros 0] getBBox] yMin]] - $::env(MACRO_HALO)}]
set band_y [expr {($band_y0 + $band_y1) / 2}]
set center_x [expr {($core_x0 + $core_x1) / 2}]
lassign [iterm_center [buffer_output $root]] root_x root_y
set trunk_nets [build_trunk $root_net \
  [list [list $root_x $root_y] [list $corridor_x $root_y] [list $corridor_x $band_y] [list $center_x $band_y]] \
  $::env(CTS_TRUNK_SPACING) $::env(CTS_TRUNK_BUFFER)]

# Split the trunk at the centre into a west and an east tap, a quarter of
# the core's width either side, so that both halves start their trees at
# the same delay
set trunk_end [lindex $trunk_nets end]
set quarter [expr {($core_x1 - $core_x0) / 4}]
set west_loads {}
set east_loads {}
foreach iterm [$trunk_end getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[lindex [iterm_center $iterm] 0] < $center_x} {
    lappend west_loads $iterm
  } else {
    lappend east_loads $iterm
  }
}
set tap_nets [list \
  [branch_clock $trunk_end $west_loads [list [expr {$center_x - $quarter}] $band_y] $::env(CTS_TRUNK_BUFFER) clock_tap_west] \
  [branch_clock $trunk_end $east_loads [list [expr {$center_x + $quarter}] $band_y] $::env(CTS_TRUNK_BUFFER) clock_tap_east]]

# Double width and spacing on the trunk
create_ndr -name clock_trunk -spacing {*2} -width {*2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Feed the registers of the LUT pin channel from the trunk's vertical leg,
# at the channel's west mouth. From the band their tree would have to cross
# the upper LUT row, and the rest of the tree was delayed to match it.
set channel_box [list $bank_x0 [expr {[microns [[[lindex $lut_macros 0] getBBox] yMax]] + $::env(MACRO_PIN_HALO)}] \
  [microns [[[lindex $lut_macros 2] getBBox] xMax]] [expr {[microns [[[lindex $lut_macros 3] getBBox] yMin]] - $::env(MACRO_PIN_HALO)}]]
set mouth [list [expr {$bank_x0 - $::env(MACRO_HALO)}] [expr {([lindex $channel_box 1] + [lindex $channel_box 3]) / 2}]]
set channel_loads [concat [registers_in_box [lindex $tap_nets 0] $channel_box] [registers_in_box [lindex $tap_nets 1] $channel_box]]
set channel_net [branch_clock [lindex $trunk_nets 1] $channel_loads $mouth $::env(CTS_TRUNK_BUFFER) lut_channel_clock]

# Build the tree below the trunk. Liberty's fanout limit of 8 binds the
# clock nets too, so the clusters hold 8 sinks at most. The tree builder
# otherwise takes the strongest buffer for every level, and with a tree
# below each copied gate 2,200 sg13g2_buf_16 took 4% of the core.
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis -root_buf $::env(ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -tree_buf $::env(CTS_TREE_BUFFER) -sink_clustering_buffer $::env(CTS_TREE_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -apply_ndr none -repair_clock_nets
foreach net [lrange $trunk_nets 1 end] {
  unbuffer_clock_net $net
}
stage_note "[split_wide_clock_nets [lindex $trunk_nets 0] $::env(CTS_CLUSTER_SIZE)] clock buffers copied to keep every clock net within $::env(CTS_CLUSTER_SIZE) loads"
stage_note "[size_long_clock_drivers [lindex $trunk_nets 0] $::env(CTS_LONG_NET) $::env(CTS_LONG_NET_BUFFER) clock_trunk] tree buffers on nets over $::env(CTS_LONG_NET) um resized to $::env(CTS_LONG_NET_BUFFER), their nets on double width and spacing"
detailed_placement

# Time with the tree from here on
read_tree_constraints
estimate_parasitics -placement

# Trim the LUT channel branch's surplus delay
trim_branch_delay [lindex $trunk_nets 0] [[block] findInst lut_channel_clock_buffer]

# SRAM clocks ahead of their registers
set tap_net [lindex $trunk_nets 1]
tap_macro_clocks $tap_net $macro_pins $::env(CTS_MACRO_LEAD) $::env(CTS_MACRO_BUFFER) $::env(CTS_MACRO_REACH)

# Delay the earliest leaves toward the rest of the tree
set delayed [delay_early_leaves [lindex $trunk_nets 0] $::env(CTS_SKEW_TARGET) $::env(CTS_DELAY_BUFFER) 3]
stage_note "$delayed leaf buffers of $::env(CTS_DELAY_BUFFER) hold the register skew to $::env(CTS_SKEW_TARGET) ns"

# Legalize and check
detailed_placement
check_placement -verbose
global_connect
require_supplies
report_stage_timing cts
report_utilization_summary

save_checkpoint 4_1_cts
