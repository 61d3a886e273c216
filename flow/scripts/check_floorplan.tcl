# amaranth-dmr floorplan and scan check

source flow/openroad/common.tcl
source flow/openroad/plan.tcl

# Targets of the physical plan
set target_utilization 52.0
set target_aspect 2.0
set pin_halo 5.0
set halo 20.0
set min_channel 40.0
set min_pin_channel 140.0
set lut_bank_x 300.0
set lut_bank_tolerance 30.0
set routing_layers {Metal2 Metal5}
set pix_chains 8
set ring_chains 1

set failures 0
set checks 0
proc verdict {ok name {detail ""}} {
  global failures checks
  incr checks
  if {$ok} {
    puts "\[check\] ok   $name"
  } else {
    incr failures
    puts "\[check\] FAIL $name${detail}"
  }
}

read_db $::env(CHECK_ODB)
set floorplan_report [file join [file dirname [file dirname $::env(CHECK_ODB)]] reports floorplan.txt]

# A bad input for the self-test
if {$::env(CHECK_CASE) ne ""} {
  puts "\[check\] applying [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}

set die [[block] getDieArea]
set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set die_center_x [expr {[microns [$die xMax]] / 2.0}]
set row [row_height]

# Utilization at the floorplan and aspect
set report [open $floorplan_report]
set floorplan [read $report]
close $report
if {![regexp {cell_area_um2 ([0-9.]+)} $floorplan -> cell_area] || ![regexp {macro_area_um2 ([0-9.]+)} $floorplan -> macro_area] ||
    ![regexp {core_area_um2 ([0-9.]+)} $floorplan -> floorplan_core]} {
  error "cannot read the floorplan report $floorplan_report"
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {abs($utilization - $target_utilization) <= 1.0}] "utilization at the floorplan [format %.1f $utilization]% (target $target_utilization +-1)"
verdict [expr {abs($floorplan_core - $core_area) < 1.0}] "core unchanged since the floorplan"
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - $target_aspect) <= 0.02}] "core aspect [format %.3f $aspect]:1, long side east-west"

# Settings of the flow
verdict [expr {$::env(CORE_UTILIZATION) == $target_utilization && $::env(CORE_ASPECT) == $target_aspect}] "flow sizes the core at $::env(CORE_UTILIZATION)% and $::env(CORE_ASPECT):1"
set tech [ord::get_db_tech]
set low [[$tech findRoutingLayer [[block] getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [[block] getMaxRoutingLayer]] getName]
verdict [expr {[list $low $high] eq $routing_layers}] "database routes signals on $low to $high"
verdict [expr {[list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)] eq $routing_layers}] "flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
verdict [expr {$::env(MACRO_HALO) == $halo && $::env(MACRO_PIN_HALO) == $pin_halo && $::env(MACRO_CHANNEL) >= $min_channel && $::env(LUT_PIN_CHANNEL) >= $min_pin_channel}] "flow halos $::env(MACRO_PIN_HALO)/$::env(MACRO_HALO) um, channels $::env(MACRO_CHANNEL) and $::env(LUT_PIN_CHANNEL) um"

# Macros by master, in instance-name order
set grid_macros [macro_instances RM_IHPSG13_1P_256x48_c2_bm_bist]
set lut_macros [macro_instances RM_IHPSG13_1P_256x32_c2_bm_bist]
set store_macros [macro_instances RM_IHPSG13_1P_512x32_c2_bm_bist]
verdict [expr {[llength $grid_macros] == 2 && [llength $lut_macros] == 6 && [llength $store_macros] == 1}] "2 grid buffer, 6 LUT and 1 surface store macros"

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Grid buffers A and B side by side on the north edge, west of centre
lassign [box_of [lindex $grid_macros 0]] ax0 ay0 ax1 ay1
lassign [box_of [lindex $grid_macros 1]] bx0 by0 bx1 by1
verdict [expr {$core_y1 - $ay1 < $row && $core_y1 - $by1 < $row}] "grid buffers against the north core edge"
verdict [expr {$ax1 <= $bx0 && $bx0 - $ax1 >= $min_channel && abs($ay0 - $by0) < 0.01}] "grid buffer A west of B, [format %.1f [expr {$bx0 - $ax1}]] um apart"
verdict [expr {($ax0 + $bx1) / 2.0 < $die_center_x}] "grid buffers west of centre"
foreach inst $grid_macros {
  verdict [expr {[macro_pin_side $inst] eq "south" && [$inst getOrient] eq "R0"}] "[$inst getName] [$inst getOrient], pins facing [macro_pin_side $inst]"
}

# Surface store in the north-east corner
set store [lindex $store_macros 0]
lassign [box_of $store] sx0 sy0 sx1 sy1
verdict [expr {$core_y1 - $sy1 < $row && $core_x1 - $sx1 < 1.0}] "surface store in the north-east corner"
verdict [expr {[macro_pin_side $store] eq "south"}] "[$store getName] [$store getOrient], pins facing [macro_pin_side $store]"

# LUTs: lanes 0 to 2 against the south edge facing north, lanes 3 to 5
# above them facing south, across the pin channel
set lower [lrange $lut_macros 0 2]
set upper [lrange $lut_macros 3 5]
foreach inst $lower {
  lassign [box_of $inst] x0 y0 x1 y1
  verdict [expr {$y0 - $core_y0 < 0.01 && [macro_pin_side $inst] eq "north" && [$inst getOrient] eq "MX"}] "[$inst getName] [$inst getOrient] on the south edge, pins facing [macro_pin_side $inst]"
}
foreach inst $upper partner $lower {
  lassign [box_of $inst] x0 y0 x1 y1
  lassign [box_of $partner] px0 py0 px1 py1
  verdict [expr {[macro_pin_side $inst] eq "south" && [$inst getOrient] eq "R0" && abs($x0 - $px0) < 0.01 && $y0 - $py1 >= $min_pin_channel}] \
    "[$inst getName] [$inst getOrient] above its pair, pins facing [macro_pin_side $inst] across [format %.1f [expr {$y0 - $py1}]] um"
}
foreach row_macros [list $lower $upper] {
  foreach west [lrange $row_macros 0 end-1] east [lrange $row_macros 1 end] {
    set gap [expr {[lindex [box_of $east] 0] - [lindex [box_of $west] 2]}]
    verdict [expr {$gap >= $min_channel}] "channel between [$west getName] and [$east getName] [format %.1f $gap] um"
  }
}
set bank_x [expr {[lindex [box_of [lindex $lower 0]] 0] - $core_x0}]
verdict [expr {abs($bank_x - $lut_bank_x) <= $lut_bank_tolerance}] "LUT bank starts [format %.1f $bank_x] um east of the south-west corner"

# A macro-free corridor from the south-west corner up to the middle band
set corridor_ok 1
foreach inst [macro_instances] {
  lassign [box_of $inst] x0 y0 x1 y1
  if {$x0 < $core_x0 + $lut_bank_x - $lut_bank_tolerance && $y0 < ($core_y0 + $core_y1) / 2} {
    set corridor_ok 0
  }
}
verdict $corridor_ok "clock corridor free of macros"
set root [[block] findInst [get_full_name [get_cells -hierarchical *u_clock_root?u_cell]]]
lassign [$root getLocation] root_x root_y
verdict [expr {[microns $root_x] - $core_x0 < 50 && [microns $root_y] - $core_y0 < 50 && [$root getPlacementStatus] eq "FIRM"}] \
  "root clock buffer fixed at the south-west corner"

# Halos and channel mouths
foreach inst [macro_instances] {
  set halo_box [$inst getTransformedHalo]
  set pin_side [macro_pin_side $inst]
  if {$halo_box eq "NULL"} {
    verdict 0 "[$inst getName] halo" ": none"
    continue
  }
  set expected {}
  foreach side {west south east north} {
    lappend expected [expr {$side eq $pin_side ? $pin_halo : $halo}]
  }
  set actual [list [microns [$halo_box xMin]] [microns [$halo_box yMin]] [microns [$halo_box xMax]] [microns [$halo_box yMax]]]
  verdict [expr {$actual eq $expected}] "[$inst getName] halo $actual (west south east north)"
  lassign [box_of $inst] x0 y0 x1 y1
  set want [list [expr {max($core_x0, $x0 - [lindex $expected 0])}] [expr {max($core_y0, $y0 - [lindex $expected 1])}] \
    [expr {min($core_x1, $x1 + [lindex $expected 2])}] [expr {min($core_y1, $y1 + [lindex $expected 3])}]]
  set covered 0
  foreach blockage [[block] getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    if {[microns [$box xMin]] <= [lindex $want 0] + 0.01 && [microns [$box yMin]] <= [lindex $want 1] + 0.01 &&
        [microns [$box xMax]] >= [lindex $want 2] - 0.01 && [microns [$box yMax]] >= [lindex $want 3] - 0.01} {
      set covered 1
    }
  }
  verdict $covered "[$inst getName] keep-out blocked for placement"
}
set soft 0
foreach blockage [[block] getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
verdict [expr {$soft >= 8}] "$soft soft blockages over channel mouths"

# Pins on their edges
proc pin_side {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return "missing"
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    return "unplaced"
  }
  set box [$pin getBBox]
  set die [[block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
proc pin_position {name} {
  set box [[lindex [[[block] findBTerm $name] getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set edges [dict create \
  west [concat clk_pix rst_pix_n px_in_valid [bus px_in_data 60] px_in_ready ft_vsync [bus ft_rate 4] clk_ring rst_ring_n [bus ring_in 4]] \
  east [concat px_out_valid [bus px_out_data 72]] \
  north [concat grid_valid [bus grid_data 32] grid_ready [bus ring_out 4]] \
  south [concat scan_en test_mode [bus scan_in 9] [bus scan_out 9]]]
set misplaced {}
dict for {side names} $edges {
  foreach name $names {
    if {[pin_side $name] ne $side} {
      lappend misplaced "$name ([pin_side $name], not $side)"
    }
  }
}
verdict [expr {![llength $misplaced]}] "every pin on its planned edge" ": [lrange $misplaced 0 5]"
set all_pins [llength [[block] getBTerms]]
set planned [llength [concat {*}[dict values $edges]]]
verdict [expr {$all_pins - 2 == $planned}] "$planned signal pins planned of [expr {$all_pins - 2}]"

if {![llength $misplaced]} {
  set west_y [lmap name [dict get $edges west] {lindex [pin_position $name] 1}]
  set lowest [lindex [lsort -real $west_y] 0]
  verdict [expr {[lindex [pin_position clk_pix] 1] == $lowest}] "clk_pix at the south end of the west edge"
  set pixel_top [tcl::mathfunc::max {*}[lmap name [lrange [dict get $edges west] 0 67] {lindex [pin_position $name] 1}]]
  set ring_bottom [tcl::mathfunc::min {*}[lmap name {clk_ring rst_ring_n ring_in[0] ring_in[1] ring_in[2] ring_in[3]} {lindex [pin_position $name] 1}]]
  verdict [expr {$ring_bottom > $pixel_top}] "ring clock, reset and input at the north end of the west edge"
  set ring_east [tcl::mathfunc::max {*}[lmap name [bus ring_out 4] {lindex [pin_position $name] 0}]]
  set grid_west [tcl::mathfunc::min {*}[lmap name [concat grid_valid [bus grid_data 32] grid_ready] {lindex [pin_position $name] 0}]]
  verdict [expr {$ring_east < $grid_west && $ring_east < $ax0}] "ring_out at the west end of the north edge"
  set test_east [tcl::mathfunc::max {*}[lmap name [dict get $edges south] {lindex [pin_position $name] 0}]]
  verdict [expr {$test_east < $core_x0 + $lut_bank_x}] "test pins at the west end of the south edge"
}

# Scan chains: trace each from scan_in[k] to scan_out[k]
proc scan_source {net} {
  # The net's driver, through buffers. The repair's tree on scan_en is 16
  # buffers deep in places, so the walk allows 64.
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      return [list none ""]
    }
    set inst [$driver getInst]
    if {[string match *_buf_* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list inst $inst]
  }
  return [list none ""]
}
source flow/openroad/scan_stitch.tcl
set chained {}
set scan_flops 0
foreach inst [[block] getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set enable_ok 1
for {set chain 0} {$chain < $pix_chains + $ring_chains} {incr chain} {
  set expected_clock [expr {$chain < $pix_chains ? "clk_pix" : "clk_ring"}]
  set out [[block] findBTerm "scan_out\[$chain\]"]
  set flops {}
  lassign [scan_source [$out getNet]] kind inst
  while {$kind eq "inst"} {
    if {[$inst findITerm SCD] eq "NULL"} {
      set kind bad
      break
    }
    set flops [linsert $flops 0 $inst]
    lassign [scan_source [[$inst findITerm SCD] getNet]] kind inst
  }
  set clocks [lsort -unique [lmap flop $flops {lindex [clock_source $flop] 0}]]
  set ok [expr {$kind eq "port" && $inst eq "scan_in\[$chain\]" && [llength $flops] > 0 && $clocks eq [list $expected_clock]}]
  verdict $ok "scan chain $chain: [llength $flops] flops from [expr {$kind eq "port" ? $inst : "?"}] on [join $clocks {, }]"
  if {[llength $flops]} {
    verdict [expr {![string match *u_stage1 [[lindex $flops end] getName]]}] "scan chain $chain ends on [[lindex $flops end] getName]"
  }
  foreach flop $flops {
    dict set chained [$flop getName] $chain
    lassign [scan_source [[$flop findITerm SCE] getNet]] enable_kind enable_port
    if {$enable_kind ne "port" || $enable_port ne $::env(SCAN_ENABLE)} {
      set enable_ok 0
    }
  }
}
verdict [expr {[dict size $chained] == $scan_flops}] "[dict size $chained] of $scan_flops scan flops on a chain"
verdict $enable_ok "every chained flop shifts on $::env(SCAN_ENABLE)"

# Supplies
verdict [expr {![llength [layer_shapes TopMetal2]]}] "TopMetal2 free of supply shapes"
verdict [expr {![catch {require_sram_straps}]}] "Metal5 straps cross every SRAM supply pin"

if {$failures} {
  puts "\[check\] FAIL: $failures of $checks checks failed"
  exit 1
}
puts "\[check\] PASS: $checks checks"
