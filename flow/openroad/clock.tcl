# amaranth-dmr clock tree procedures

# Cells that a clock passes through on its way to the sinks
proc clock_through_pin {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *_buf_* $master]} {
    return [$inst findITerm X]
  }
  if {[string match *_inv_* $master]} {
    return [$inst findITerm Y]
  }
  if {[string match *lgcp* $master]} {
    return [$inst findITerm GCLK]
  }
  return NULL
}

# Sink pins below a clock net, followed through buffers and clock gates:
# register clock pins and macro clock pins
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set out [clock_through_pin $inst]
      if {$out ne "NULL"} {
        if {[$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } elseif {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Clock nets below a net, the net itself included
proc clock_nets_below {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set out [clock_through_pin [$iterm getInst]]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend pending [$out getNet]
      }
    }
  }
  return $nets
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Read the constraints with the tree built and clocks propagated
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_signal_layers
  set_clock_layers
}

proc load_tree_checkpoint {name} {
  set ::clock_tree_built 1
  load_checkpoint $name
  set_clock_layers
}

# Latest rising arrival at a pin, in ns, or an empty string where none is timed
proc rise_arrival {name {min_max max}} {
  # Bring the arrivals up to date, which a vertex query does not do
  worst_slack -max
  set pin [get_pins $name]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc buffer_output {inst} {
  return [$inst findITerm X]
}

# Chain of buffers along a path of points, from the net's driver to a new
# net that takes over every load of the old one
proc build_trunk {net points spacing master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }

  # Spread the buffers evenly over each leg of the path
  set places {}
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / $spacing)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set fraction [expr {double($step) / $steps}]
      lappend places [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    }
  }

  # Chain the buffers, then move the loads to the last one
  set previous $net
  set nets [list $net]
  set index 0
  foreach place $places {
    lassign $place x y
    # An instance named like a net makes the SPEF's node names ambiguous
    set buffer [odb::dbInst_create [block] $master "clock_trunk_buffer_$index"]
    set out [odb::dbNet_create [block] "clock_trunk_$index"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [buffer_output $buffer] connect $out
    $buffer setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2}]] [dbu $y]
    $buffer setPlacementStatus PLACED
    stage_note [format "trunk buffer %d at (%.1f, %.1f)" $index $x $y]
    set previous $out
    lappend nets $out
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  return $nets
}

# Clock nets reached from a net through buffers only, each with the
# sinks it drives
proc ungated_clock_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match *_buf_* [[$inst getMaster] getName]]} {
        set out [[buffer_output $inst] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return $nets
}

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Mean arrival at the register clock pins within a distance of a point
proc mean_register_arrival {sinks x y reach} {
  set sum 0.0
  set count 0
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lassign [iterm_center $iterm] sx sy
    if {abs($sx - $x) > $reach || abs($sy - $y) > $reach} continue
    set arrival [rise_arrival [iterm_name $iterm]]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Give each SRAM clock pin its own buffer, fed from the tree net whose
# arrival lands the pin the lead ahead of the registers around it. The
# buffer sits by the tree net's driver, so that the tree sees a short stub.
proc tap_macro_clocks {root_net macro_pins lead master_name reach} {
  set master [[ord::get_db] findMaster $master_name]
  set sinks [clock_sinks $root_net]
  set sources {}
  foreach net [ungated_clock_nets $root_net] {
    if {[string match macro_clock_* [$net getName]] || [net_loads $net] >= 6} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set arrival [rise_arrival [iterm_name $driver]]
    if {$arrival eq ""} continue
    lappend sources [list $net $arrival {*}[iterm_center $driver]]
  }

  set index 0
  foreach pin $macro_pins {
    lassign [iterm_center $pin] px py
    set registers [mean_register_arrival $sinks $px $py $reach]
    if {$registers eq ""} {
      error "no timed register within $reach um of [iterm_name $pin]"
    }
    set target [expr {$registers - $lead}]
    set buffer [odb::dbInst_create [block] $master "macro_clock_buffer_$index"]
    set out [odb::dbNet_create [block] "macro_clock_$index"]
    $out setSigType CLOCK
    $pin connect $out
    [buffer_output $buffer] connect $out

    # Guess the buffer and wire delay first, then correct the guess once
    set offset 0.15
    set best ""
    for {set round 0} {$round < 3} {incr round} {
      set ranked {}
      foreach source $sources {
        lassign $source net arrival dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        set guess [expr {$arrival + $offset + 0.0003 * $distance}]
        lappend ranked [list [expr {abs($guess - $target) + 0.0001 * $distance}] {*}$source]
      }
      lassign [lindex [lsort -real -index 0 $ranked] 0] score net arrival dx dy
      set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      set step [expr {$distance > 0 ? 10.0 / $distance : 0}]
      $buffer setLocation [dbu [expr {$dx + $step * ($px - $dx)}]] [dbu [expr {$dy + $step * ($py - $dy)}]]
      $buffer setPlacementStatus PLACED
      estimate_parasitics -placement
      set reached [rise_arrival [iterm_name $pin]]
      if {$best eq "" || abs($reached - $target) < [lindex $best 0]} {
        set best [list [expr {abs($reached - $target)}] $net $reached [$buffer getLocation]]
      }
      if {abs($reached - $target) < 0.05} break
      set offset [expr {$reached - $arrival - 0.0003 * $distance}]
    }
    lassign $best error net reached location
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}$location
    stage_note [format "%s: registers %.3f ns, target %.3f ns, tapped at %.3f ns from %s" \
      [iterm_name $pin] $registers $target $reached [$net getName]]
    incr index
  }
  estimate_parasitics -placement
}

# Route the trunk and the inner tree nets on the upper layers, and estimate
# them there. Leaf nets keep the signal layers.
proc set_clock_layers {{corners {slow fast}}} {
  set low $::env(CLOCK_MIN_ROUTING_LAYER)
  set high $::env(CLOCK_MAX_ROUTING_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $low-$high
  if {![llength $corners]} {
    set_wire_rc -clock -layers [layers_between $low $high]
  }
  foreach corner $corners {
    set_wire_rc -clock -corner $corner -layers [layers_between $low $high]
  }
}

proc layers_between {low high} {
  set tech [ord::get_db_tech]
  set names {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= [[$tech findLayer $low] getRoutingLevel] && $level <= [[$tech findLayer $high] getRoutingLevel]} {
      lappend names [$layer getName]
    }
  }
  return $names
}

# Register clock pins of a net that lie inside a box
proc registers_in_box {from_net box} {
  lassign $box x0 y0 x1 y1
  set loads {}
  foreach iterm [$from_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [clock_through_pin $inst] ne "NULL"} continue
    lassign [iterm_center $iterm] x y
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    lappend loads $iterm
  }
  return $loads
}

# Move clock pins to a new net, driven by a buffer at a point and fed from
# another net
proc branch_clock {feed_net loads point master_name name} {
  if {![llength $loads]} {
    error "$name has no clock pins to drive"
  }
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create [block] $master "${name}_buffer"]
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [buffer_output $buffer] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lassign $point x y
  $buffer setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2}]] [dbu $y]
  $buffer setPlacementStatus PLACED
  stage_note [format "%s: %d clock pins, fed from %s at (%.1f, %.1f)" $name [llength $loads] [$feed_net getName] $x $y]
  return $net
}

# Take out the tree buffers that the tree builder put on a trunk net, and
# drive their loads from the trunk net again. A trunk net with a branch has
# two sinks, and the builder gives it a small tree of its own, two buffer
# stages deep, in front of every register.
proc unbuffer_clock_net {net} {
  set loads {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]] && [string match *_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[buffer_output $inst] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $buffers {
    set out [[buffer_output $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
  stage_note "[$net getName]: [llength $buffers] tree buffers taken out, [llength $loads] loads driven from the trunk"
}

# Put a buffer in front of the registers of each leaf net whose earliest
# register arrives more than the target skew ahead of the latest register.
# The tree builder balances each tree that it builds on its own, so the
# trees below the trunk's taps end at different depths.
proc delay_early_leaves {root_net target master_name rounds} {
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement

    # Find the latest register and the early leaf nets
    set latest 0.0
    set leaves {}
    foreach iterm [clock_sinks $root_net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]]} continue
      set arrival [rise_arrival [iterm_name $iterm]]
      if {$arrival eq ""} continue
      set latest [expr {max($latest, $arrival)}]
      dict lappend leaves [[$iterm getNet] getName] [list $iterm $arrival]
    }
    set floor [expr {$latest - $target}]

    # Delay every register of a leaf that has an early one, unless the
    # leaf's last register would then pass the latest
    set added 0
    set skipped 0
    dict for {name entries} $leaves {
      set arrivals [lmap entry $entries {lindex $entry 1}]
      if {[tcl::mathfunc::min {*}$arrivals] >= $floor} continue
      if {[tcl::mathfunc::max {*}$arrivals] + 0.2 > $latest} {
        incr skipped
        continue
      }
      set buffer [odb::dbInst_create [block] $master "skew_buffer_$count"]
      set net [odb::dbNet_create [block] "skew_clock_$count"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [[block] findNet $name]
      [buffer_output $buffer] connect $net
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $entries {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
        lassign [iterm_center $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count_loads [llength $entries]
      $buffer setLocation [dbu [expr {$sum_x / $count_loads}]] [dbu [expr {$sum_y / $count_loads}]]
      $buffer setPlacementStatus PLACED
      incr count
      incr added
    }
    stage_note [format "skew round %d: latest register %.3f ns, floor %.3f ns, %d leaves delayed, %d left as they would pass the latest" \
      $round $latest $floor $added $skipped]
    if {!$added} break
  }
  estimate_parasitics -placement
  return $count
}

# Split each clock buffer's net that drives more loads than the kit's
# fanout limit. Copies of the driver, fed from its own input, take the
# loads in slices from west to east, so no buffer stage is added.
proc split_wide_clock_nets {root_net limit} {
  set count 0
  foreach net [clock_nets_below $root_net] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match *_buf_* [$master getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [list [lindex [iterm_center $iterm] 0] $iterm]
      }
    }
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    if {$groups < 2} continue
    set loads [lsort -real -index 0 $loads]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set input [[$inst findITerm A] getNet]
    for {set group 1} {$group < $groups} {incr group} {
      set slice [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set copy [odb::dbInst_create [block] $master "clock_split_buffer_$count"]
      set out [odb::dbNet_create [block] "clock_split_$count"]
      $out setSigType CLOCK
      [$copy findITerm A] connect $input
      [buffer_output $copy] connect $out
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $slice {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $out
        lassign [iterm_center $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      $copy setLocation [dbu [expr {$sum_x / [llength $slice]}]] [dbu [expr {$sum_y / [llength $slice]}]]
      $copy setPlacementStatus PLACED
      incr count
    }
  }
  return $count
}

# Split the registers of every clock gate whose registers spread wider than
# a span into clusters, and give each further cluster a copy of the gate
# beside it, on the same clock, enable and test enable. One gate per lane
# stage drove registers over 1.7 mm, and its leaf wires alone took 1.2 ns.
proc clone_clock_gates {span} {
  set count 0
  foreach inst [[block] getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set out [$inst findITerm GCLK]
    set net [$out getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [list {*}[iterm_center $iterm] $iterm]
      }
    }
    set clusters [split_by_span $loads $span]

    # Keep the first cluster on the gate, moved to its centre
    place_at_centre $inst [lindex $clusters 0]
    foreach cluster [lrange $clusters 1 end] {
      set copy [odb::dbInst_create [block] [$inst getMaster] "clock_gate_copy_$count"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
      # An instance named like a net makes the netlist unreadable to Yosys
      set copy_net [odb::dbNet_create [block] "gated_clock_$count"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach entry $cluster {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      place_at_centre $copy $cluster
      incr count
    }
  }
  return $count
}

# Halve a list of {x y iterm} at the median of its longer side until every
# part spans at most the given width and height
proc split_by_span {loads span} {
  set xs [lmap entry $loads {lindex $entry 0}]
  set ys [lmap entry $loads {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || max($width, $height) <= $span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [split_by_span [lrange $sorted $half end] $span]]
}

proc place_at_centre {inst loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $loads {
    set sum_x [expr {$sum_x + [lindex $entry 0]}]
    set sum_y [expr {$sum_y + [lindex $entry 1]}]
  }
  set count [llength $loads]
  $inst setLocation [dbu [expr {$sum_x / $count}]] [dbu [expr {$sum_y / $count}]]
  $inst setPlacementStatus PLACED
}

# Take the tree builder's delay buffers off a branch, nearest the branch's
# own buffer first, while its latest register arrives after the latest
# register elsewhere. The builder sizes its delay chains on its own estimate
# of the branch's lead, and for the LUT channel's branch, which leaves the
# trunk's vertical leg, it overshoots.
proc trim_branch_delay {root_net branch_buffer} {
  estimate_parasitics -placement
  set branch_net [[$branch_buffer findITerm X] getNet]
  set branch_pins {}
  foreach iterm [clock_sinks $branch_net] {
    dict set branch_pins [iterm_name $iterm] 1
  }
  set branch_latest 0.0
  set other_latest 0.0
  foreach iterm [clock_sinks $root_net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]]} continue
    set arrival [rise_arrival [iterm_name $iterm]]
    if {$arrival eq ""} continue
    if {[dict exists $branch_pins [iterm_name $iterm]]} {
      set branch_latest [expr {max($branch_latest, $arrival)}]
    } else {
      set other_latest [expr {max($other_latest, $arrival)}]
    }
  }
  set excess [expr {$branch_latest - $other_latest}]

  set net [[$branch_buffer findITerm A] getNet]
  set removed 0
  set kept 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {[string match clkbuf_* [$buffer getName]]} {
      set net [[$buffer findITerm A] getNet]
      continue
    }
    if {![string match delaybuf_* [$buffer getName]]} break
    set input [[$buffer findITerm A] getNet]
    set delay [expr {[rise_arrival [iterm_name $driver]] - [rise_arrival [iterm_name [$buffer findITerm A]]]}]
    if {$excess <= 0 || $delay > $excess + 0.05} {
      incr kept
      set net $input
      continue
    }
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
  estimate_parasitics -placement
  stage_note [format "%s: latest register %.3f ns against %.3f ns elsewhere, %d delay buffers taken out, %d kept" \
    [$branch_net getName] $branch_latest $other_latest $removed $kept]
  return $removed
}

# Size the tree's drivers to their wire. The tree builder takes one master
# for every inner level, and an sg13g2_buf_8 that drives a long net lost
# the most against the routed wires: in run 25 the stages of lane 3's
# latest path, whose nets span 260 to 560 um, each came out 0.02 to 0.05 ns
# slower than the global routes' estimate, and the west tap's registers
# 0.12 ns slower on average against 0.05 ns in the east. Every tree buffer
# below the net whose net spans more than the limit (half the perimeter of
# its pins' box) takes the stronger master, and its net the trunk's rule of
# double width and spacing, which halves its resistance and keeps its
# neighbours' coupling off it. Returns the number of drivers resized.
proc size_long_clock_drivers {root_net limit master_name ndr_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set ndr [[block] findNonDefaultRule $ndr_name]
  if {$ndr eq "NULL"} {
    error "no non-default rule $ndr_name"
  }
  set drive_order {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set strength [lsearch -exact $drive_order $master_name]
  set count 0
  foreach net [clock_nets_below $root_net] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} continue
    set rank [lsearch -exact $drive_order $name]
    if {$rank < 0 || $rank >= $strength} continue
    set box [$net getTermBBox]
    if {[microns [expr {[$box dx] + [$box dy]}]] <= $limit} continue
    $inst swapMaster $master
    $net setNonDefaultRule $ndr
    incr count
  }
  return $count
}
