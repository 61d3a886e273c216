# amaranth-dmr timing ECO on the routed design

source flow/openroad/common.tcl
source flow/openroad/clock.tcl
source flow/openroad/route.tcl
load_tree_checkpoint 5_2_detail_route

# Time on the extracted wires, at the maximum RC corner for setup and the
# minimum for hold
set spef [report_file eco_before.CORNER.spef]
set log [report_file eco_extract.log]
if {[catch {exec env EXTRACT_CHECKPOINT=5_2_detail_route EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit \
      -threads $::env(THREADS) flow/openroad/extract.tcl > $log 2>@1} message]} {
  error "extraction failed, see $log: $message"
}
foreach corner {slow fast} {
  read_spef -corner $corner [string map [list CORNER $corner] $spef]
}
lassign [report_held_timing eco_before [report_file eco_before.timing.rpt]] setup tns hold

# Note where every instance stands and what every net connects
proc net_signature {net} {
  set ids {}
  foreach iterm [$net getITerms] {
    lappend ids [[$iterm getInst] getId]/[[$iterm getMTerm] getName]
  }
  return [lsort $ids]
}
array set before_place {}
foreach inst [[block] getInsts] {
  set before_place([$inst getId]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
array set before_net {}
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  set before_net([$net getId]) [net_signature $net]
}

# Repair on the extracted wires. Setup is repaired in the functional view,
# since sign-off holds scan_en and test_mode there, and hold in the flow's
# view and the shift view. As after placement, the repair takes no
# sg13g2_buf_1 (REPAIR_DONT_USE), which the kit's limits let drive 300 fF.
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(REPAIR_DONT_USE)]
global_route -start_incremental

# Take delay buffers off the LUT channel's clock branch while its registers
# arrive after every other register. The tree builder balanced the branch,
# which leaves the trunk's vertical leg, with a chain of 15 delay buffers,
# and on run 15's extracted wires its 295 registers were the only ones
# after 2.7 ns, 0.19 ns after the latest elsewhere.
set port_net [[[block] findBTerm clk_pix] getNet]
set branch_net [[block] findNet lut_channel_clock]
set branch_pins {}
foreach iterm [clock_sinks $branch_net] {
  dict set branch_pins [iterm_name $iterm] 1
}
set branch_latest 0.0
set other_latest 0.0
set register_arrivals {}
foreach iterm [clock_sinks $port_net] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]]} continue
  set arrival [rise_arrival [iterm_name $iterm]]
  if {$arrival eq ""} continue
  dict set register_arrivals [iterm_name $iterm] [list $arrival {*}[iterm_center $iterm]]
  if {[dict exists $branch_pins [iterm_name $iterm]]} {
    set branch_latest [expr {max($branch_latest, $arrival)}]
  } else {
    set other_latest [expr {max($other_latest, $arrival)}]
  }
}
set excess [expr {$branch_latest - $other_latest}]

# Note, before the trim, what each SRAM clock tap leads: the registers
# within CTS_MACRO_REACH of its pin, as the clock report takes them, and
# the tap's source path up the tree, with the arrival at each driver
set branch_chain {}
set net [[[[block] findInst lut_channel_clock_buffer] findITerm A] getNet]
while {$net ne "NULL"} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} break
  dict set branch_chain [$net getName] 1
  set net [[[$driver getInst] findITerm A] getNet]
}
set taps {}
foreach buffer [[block] getInsts] {
  if {![string match macro_clock_buffer_* [$buffer getName]]} continue
  set pin ""
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin $iterm
    }
  }
  if {$pin eq ""} {
    error "[$buffer getName] drives no SRAM clock pin"
  }
  lassign [iterm_center $pin] px py
  set around {}
  foreach {name entry} $register_arrivals {
    lassign $entry arrival sx sy
    if {abs($sx - $px) > $::env(CTS_MACRO_REACH) || abs($sy - $py) > $::env(CTS_MACRO_REACH)} continue
    lappend around [list $arrival [dict exists $branch_pins $name]]
  }
  set sources {}
  set net [[$buffer findITerm A] getNet]
  while {$net ne "NULL" && [llength $sources] < 8} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $branch_chain [$net getName]]} break
    set arrival [rise_arrival [iterm_name $driver]]
    if {$arrival eq ""} break
    lappend sources [list [$net getName] $arrival [llength [$net getITerms]]]
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  lappend taps [list $buffer [iterm_name $pin] [rise_arrival [iterm_name $pin]] $around $sources]
}
set net [[[[block] findInst lut_channel_clock_buffer] findITerm A] getNet]
set removed 0
while {$excess > 0} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} break
  set buffer [$driver getInst]
  if {![string match delaybuf_* [$buffer getName]]} {
    set net [[$buffer findITerm A] getNet]
    continue
  }
  set input [[$buffer findITerm A] getNet]
  set delay [expr {[rise_arrival [iterm_name $driver]] - [rise_arrival [iterm_name [$buffer findITerm A]]]}]
  if {$delay > $excess + 0.05} break
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  set excess [expr {$excess - $delay}]
  set net $input
  incr removed
}
stage_note [format "eco: LUT channel branch %.3f ns against %.3f ns elsewhere, %d delay buffers taken out" \
  $branch_latest $other_latest $removed]
set trimmed [expr {$branch_latest - $other_latest - $excess}]

# Move each SRAM clock tap up its source path until it leads the
# registers around it by the plan again. The trim moves the LUT channel's
# registers and not the taps, which the tree stage had fed from the west
# and east trees: run 16 left the six LUT SRAM clocks 0.24 to 0.32 ns
# ahead of their registers against the planned 0.6. A tap moves only
# upward, to a net at most 5 loads wide, and its buffer stays in place.
foreach tap $taps {
  lassign $tap buffer pin arrival around sources
  if {$arrival eq "" || ![llength $around]} {
    error "no timed clock arrival at or around $pin"
  }
  if {![llength $sources]} {
    stage_note "eco: $pin is fed from the LUT channel's branch and moves with it"
    continue
  }
  set sum 0.0
  foreach entry $around {
    lassign $entry register in_branch
    set sum [expr {$sum + $register - ($in_branch ? $trimmed : 0.0)}]
  }
  set registers [expr {$sum / [llength $around]}]
  set first [lindex $sources 0 1]
  set best ""
  foreach source $sources {
    lassign $source name driven loads
    if {[[block] findNet $name] eq "NULL" || ($name ne [lindex $sources 0 0] && $loads > 6)} continue
    set reached [expr {$arrival - ($first - $driven)}]
    set miss [expr {abs($registers - $reached - $::env(CTS_MACRO_LEAD))}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $name $reached]
    }
  }
  lassign $best miss name reached
  if {$name ne [lindex $sources 0 0]} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[block] findNet $name]
  }
  stage_note [format "eco: %s %.3f ns ahead of its registers, tapped from %s for %.3f ns" \
    $pin [expr {$registers - $arrival}] $name [expr {$registers - $reached}]]
}

# Estimate every net from its placement, then read the extracted wires
# again over the estimates, so that a net that the repair changes is
# estimated again from its new pins. Without the estimate, a changed net
# kept its old extracted wire and a new net had none: on run 39 the
# long-wire repair put an sg13g2_buf_1 on a new net that it timed without
# wire, which came out of routing at 87 fF and a 0.55 ns slew and set
# sign-off's setup at +0.171 ns against the repair's +0.322 ns. The
# estimate follows the trim and the tap moves, since an edit of the
# database after it stops the repair (EST-0104); the two source nets of
# each moved tap keep their extracted wire.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [string map [list CORNER $corner] $spef]
}
repair_signal_nets
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100

# Take out every chain of three or more new buffers that each drive only the
# next, then repair again without buffering. Setup repair isolates a side
# load behind one more buffer on each pass, and in run 65 it strung 40 in a
# row on a lane's multiply until that side path itself had no slack left,
# which its routed wires then missed by 1.8 ns.
set next_buffer {}
set has_previous {}
foreach inst [[block] getInsts] {
  if {[info exists before_place([$inst getId])] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set loads [lsearch -all -inline -not -exact [[[$inst findITerm X] getNet] getITerms] [$inst findITerm X]]
  if {[llength $loads] != 1 || [llength [[[$inst findITerm X] getNet] getBTerms]]} continue
  set load [[lindex $loads 0] getInst]
  if {[info exists before_place([$load getId])] || ![string match sg13g2_buf_* [[$load getMaster] getName]]} continue
  dict set next_buffer [$inst getName] [$load getName]
  dict set has_previous [$load getName] 1
}
set chained {}
dict for {first following} $next_buffer {
  if {[dict exists $has_previous $first]} continue
  set chain [list $first]
  while {[dict exists $next_buffer [lindex $chain end]]} {
    lappend chain [dict get $next_buffer [lindex $chain end]]
  }
  if {[llength $chain] >= 3} {
    lappend chained {*}$chain
  }
}
stage_note "eco: [llength $chained] buffers in chains of three or more taken out"
if {[llength $chained]} {
  remove_buffers {*}$chained
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering
}
release_test_ports

# Repair the shift view's setup again, by sizing alone, as on the global
# routes. In run 65 the functional repair's fanout buffers put the reset
# bypass from rst_pix_n 0.712 ns over its bound at sign-off.
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering
release_test_ports
repair_hold $::env(ECO_HOLD_MARGIN)

# Give the SRAM nets that the repair changed their diodes again
set sram_diodes [add_sram_diodes]

# Legalize the new and resized cells only, so that the rest keep their wires
set locked {}
foreach inst [[block] getInsts] {
  set id [$inst getId]
  if {![info exists before_place($id)] || [lindex $before_place($id) 1] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
report_diode_moves $sram_diodes

# Take the wires off every net whose pins were added, moved or resized
set touched {}
foreach inst [[block] getInsts] {
  set id [$inst getId]
  if {[info exists before_place($id)] && $before_place($id) eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getId] $net
    }
  }
}
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  set id [$net getId]
  if {[info exists before_net($id)] && $before_net($id) eq [net_signature $net]} continue
  dict set touched $id $net
}
# Route the nets with a non-default rule (the trunk) again from scratch.
# Patched in place by the router, they came back open at the trunk buffers.
foreach net [[block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set touched [$net getId] $net
  }
}
set rewired 0
dict for {id net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
stage_note "eco: [dict size $touched] nets changed, $rewired routed nets taken up for routing again"

# Route the changed nets, then repair the antennas that they bring
global_route -end_incremental -congestion_report_file [report_file congestion_eco.rpt]
set drc_report [report_file eco_drc.rpt]
set route_args [list -output_drc $drc_report -verbose 1 -droute_end_iter $::env(DRT_END_ITERATION)]
detailed_route {*}$route_args
# Repair in rounds while a violation is left, and stop the rounds once one
# leaves as many as before. With one round, run 30 left one clock net at a
# ratio of 205 against the limit of 200, and sign-off's antenna check
# failed on it; in run 31 five rounds each left that same violation.
set antennas [antenna_violations]
set round 0
set before_round 0
while {$antennas && $round < $::env(ANTENNA_ITERATIONS) && ($round == 0 || $antennas < $before_round)} {
  incr round
  set before_round $antennas
  stage_note "eco: $antennas antenna violations after the ECO route, repair round $round"
  if {![repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)]} {
    break
  }
  detailed_route {*}$route_args
  set antennas [antenna_violations]
}

# What the rounds leave is repaired net by net, in two steps, each followed
# by a new route of the nets that it changed and a new check:
#   1. a diode beside each gate pin that the antenna report marks as
#      violated, placed at the nearest free site while every other cell
#      stays locked, and the net's wire taken up so that the router
#      connects the diode from the start;
#   2. the net's non-default rule taken off, since the tree stage puts long
#      tree nets on double width, which doubles their metal area against
#      the same gates, and the net's wire taken up again.

# The nets and gate pins that the last antenna report marks as violated.
# The report lists every gate pin of a net that breaks the rule at one of
# them ("Net: NAME", "Pin: INSTANCE/PIN (MASTER)", and "(VIOLATED)" after
# each ratio over its limit), so a pin counts only with a mark of its own.
# Returns a dictionary from each such net to its marked pins.
proc antenna_report_pins {} {
  set path [report_file antennas.rpt]
  if {![file exists $path]} {
    error "the antenna check wrote no report $path"
  }
  set report [open $path]
  set marked {}
  set net ""
  set pin ""
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
      set net [[block] findNet $name]
      if {$net eq "NULL"} {
        error "the antenna report names $name, which is no net of the design"
      }
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin [[block] findITerm $name]
      if {$pin eq "NULL"} {
        error "the antenna report names $name, which is no pin of the design"
      }
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        error "a violation in $path that follows no net and pin"
      }
      dict set marked $net $pin 1
    }
  }
  close $report
  return $marked
}

# Take up the wire of a net, so that the router routes all of it again
proc take_up_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

proc add_gate_diodes {marked} {
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  if {$master eq "NULL"} {
    error "no diode master $::env(ANTENNA_DIODE)"
  }
  set pin ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin [$mterm getName]
    }
  }
  if {$pin eq ""} {
    error "$::env(ANTENNA_DIODE) has no signal pin"
  }
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set added 0
  dict for {net gates} $marked {
    dict for {gate unused} $gates {
      set sink [$gate getInst]
      set diode [odb::dbInst_create [block] $master ANTENNA_ECO_[incr ::eco_diode_count]]
      lassign [$sink getLocation] x y
      $diode setOrient [$sink getOrient]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm $pin] connect $net
      incr added
    }
    take_up_wire $net
    stage_note "eco: [$net getName]: a diode beside [join [lmap gate [dict keys $gates] {iterm_name $gate}] {, }]"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  return $added
}

set ::eco_diode_count 0
foreach step {diodes rule} {
  if {!$antennas} break
  set marked [antenna_report_pins]
  if {![dict size $marked]} {
    error "$antennas antenna violations, and the antenna report marks no pin"
  }
  stage_note "eco: $antennas antenna violations on [join [lmap net [dict keys $marked] {$net getName}] {, }] after $round repair rounds, repair step $step"
  global_route -start_incremental
  if {$step eq "diodes"} {
    add_gate_diodes $marked
  } else {
    foreach net [dict keys $marked] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        stage_note "eco: [$net getName]: non-default rule [[$net getNonDefaultRule] getName] taken off"
        $net setNonDefaultRule NULL
      }
      take_up_wire $net
    }
  }
  global_route -end_incremental -congestion_report_file [report_file congestion_eco_antenna.rpt]
  detailed_route {*}$route_args
  set antennas [antenna_violations]
}
# The gate pins within ANTENNA_GDS_MARGIN percent of a limit, from the
# check's full report, as a dictionary from each net to its pins
proc antenna_pins_near {margin} {
  set path [report_file antennas_full.rpt]
  check_antennas -verbose -report_file $path
  set report [open $path]
  set near {}
  set net ""
  set pin ""
  set ratio ""
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
      set net [[block] findNet $name]
      if {$net eq "NULL"} {
        error "the antenna report names $name, which is no net of the design"
      }
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin [[block] findITerm $name]
      if {$pin eq "NULL"} {
        error "the antenna report names $name, which is no pin of the design"
      }
    } elseif {[regexp {^\s*Required ratio:\s+(\S+)} $line -> limit]} {
      if {$ratio eq "" || $pin eq ""} {
        error "a limit in $path that follows no ratio, net and pin"
      }
      # Skip SRAM pins, which have their diodes beside them
      if {[[[$pin getInst] getMaster] isBlock]} {
        set ratio ""
        continue
      }
      if {$limit > 0 && $ratio > $limit * (1 - $margin / 100.0)} {
        dict set near $net $pin 1
      }
      set ratio ""
    } elseif {[regexp {ratio:\s+(\S+)} $line -> value]} {
      set ratio $value
    }
  }
  close $report
  return $near
}

# Put a diode beside each gate pin that is close to a limit, and route its
# net again, in rounds while any is left. The GDS reads about 2% more metal
# area than check_antennas, so a pin just under a limit here can be over it
# there.
set near [antenna_pins_near $::env(ANTENNA_GDS_MARGIN)]
set margin_round 0
while {[dict size $near] && $margin_round < $::env(ANTENNA_ITERATIONS)} {
  incr margin_round
  set pins 0
  dict for {net gates} $near {
    incr pins [dict size $gates]
  }
  stage_note "eco: $pins gate pins on [dict size $near] nets within $::env(ANTENNA_GDS_MARGIN)% of an antenna limit, margin round $margin_round"
  global_route -start_incremental
  add_gate_diodes $near
  global_route -end_incremental -congestion_report_file [report_file congestion_eco_margin.rpt]
  detailed_route {*}$route_args
  set antennas [antenna_violations]
  set near [antenna_pins_near $::env(ANTENNA_GDS_MARGIN)]
}
stage_note "eco: [dict size $near] nets within $::env(ANTENNA_GDS_MARGIN)% of an antenna limit after $margin_round margin rounds"

stage_note "eco: [count_route_violations $drc_report] router violations, $antennas antenna violations"
if {$antennas} {
  error "$antennas antenna violations left after $round repair rounds and both repair steps, see [report_file antennas.rpt]"
}

global_connect
require_supplies
report_utilization_summary
save_checkpoint 5_3_eco
