# amaranth-dmr routing procedures

# Timing from the global routes, reported like the earlier stages
proc report_routed_timing {name} {
  estimate_parasitics -global_routing
  set path [report_file $name.timing.rpt]
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $path
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 >> $path
  set setup [worst_slack -max -corner slow]
  set tns [total_negative_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  set slow_hold [worst_slack -min -corner slow]
  stage_note [format "%s: setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns (fast), %.3f ns (slow)" $name $setup $tns $hold $slow_hold]
  report_held_timing $name $path
  return [list $setup $tns $hold]
}

# Count the router's markers in its report
proc count_route_violations {path} {
  if {![file exists $path]} {
    return 0
  }
  set count 0
  set report [open $path]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $report
  return $count
}

proc antenna_violations {} {
  return [check_antennas -report_file [report_file antennas.rpt]]
}

# Time a checkpoint in a sign-off mode, in a session of its own, and return
# setup WNS, TNS and hold WNS at the fast and the slow corner
proc mode_slacks {checkpoint mode} {
  set log [report_file $checkpoint.$mode.log]
  set command [list env MODE=$mode MODE_CHECKPOINT=$checkpoint openroad -no_init -no_splash -exit \
    -threads $::env(THREADS) flow/openroad/mode_timing.tcl]
  if {[catch {exec {*}$command > $log 2>@1} message]} {
    error "timing in the $mode mode failed, see $log: $message"
  }
  set report [open $log]
  set text [read $report]
  close $report
  if {![regexp -line {^\[mode\] \S+ (\S+) (\S+) (\S+) (\S+)$} $text line setup tns fast_hold slow_hold]} {
    error "timing in the $mode mode gave no figures, see $log"
  }
  stage_note [format "%s mode in its own session: setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns (fast), %.3f ns (slow)" \
    $mode $setup $tns $fast_hold $slow_hold]
  return [list $setup $tns $fast_hold $slow_hold]
}

# Move every hold buffer that drives scan inputs alone next to the first of
# them. Placed at the shared driver, such a buffer leaves the long wire to
# the scan input behind the delay cell, which drove it at a 1.7 ns slew.
proc place_scan_hold_buffers {} {
  set moved 0
  foreach inst [[block] getInsts] {
    # Hold buffers are named hold and a number, as the register hold_time is not
    if {![string match {hold[0-9]*} [$inst getName]]} continue
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set net [$out getNet]
    set scan_pins {}
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD" || [string match {hold[0-9]*} [[$iterm getInst] getName]]} {
        lappend scan_pins $iterm
      } else {
        set other 1
      }
    }
    if {$other || ![llength $scan_pins]} continue
    lassign [[[lindex $scan_pins 0] getInst] getLocation] x y
    $inst setLocation $x $y
    incr moved
  }
  detailed_placement
  stage_note "$moved hold buffers on scan inputs moved to their sinks"
}

# Put a diode beside each SRAM input pin and beside each gate that an SRAM
# output drives. The gates and wires inside an SRAM are missing from the
# router's antenna model, so such nets can break the rule in the GDS while
# check_antennas passes. A net keeps
# its diodes through later repairs, so only the missing ones are added.
# Returns each new diode with the spot that it was put at, unlegalized.
proc add_sram_diodes {} {
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  if {$master eq "NULL"} {
    error "no diode master $::env(ANTENNA_DIODE)"
  }
  set halo [ord::microns_to_dbu $::env(MACRO_PIN_HALO)]
  set row_height [[lindex [[block] getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set added {}
  foreach macro [macro_instances] {
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue

      # Spots outside the pin edge for inputs, at the sink for outputs
      set spots {}
      if {[$iterm isInputSignal]} {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
        if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
          set y [expr {[$box yMin] - $halo - $row_height}]
        } else {
          set y [expr {[$box yMax] + $halo}]
        }
        lappend spots [list $x $y]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set inst [$sink getInst]
          if {![$sink isInputSignal] || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
          lappend spots [$inst getLocation]
        }
      }

      foreach spot $spots {
        if {[diode_near $net $spot $master [expr {[$iterm isInputSignal] ? 20 : 10}]]} continue
        set name sram_diode_[incr ::sram_diode_count]
        while {[[block] findInst $name] ne "NULL"} {
          set name sram_diode_[incr ::sram_diode_count]
        }
        set diode [odb::dbInst_create [block] $master $name]
        $diode setLocation {*}$spot
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend added [list $diode $spot]
      }
    }
  }
  return $added
}
set ::sram_diode_count 0

# Whether a diode on the net stands within reach (um) of the spot
proc diode_near {net spot master reach} {
  set reach [ord::microns_to_dbu $reach]
  lassign $spot x y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] ne $master} continue
    lassign [$inst getLocation] diode_x diode_y
    if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# Report how far the new diodes stand from their spots
proc report_diode_moves {added} {
  set worst 0
  set total 0
  foreach entry $added {
    lassign $entry diode spot
    lassign [$diode getLocation] x y
    set move [expr {abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1])}]
    set worst [expr {max($worst, $move)}]
    incr total $move
  }
  set count [llength $added]
  stage_note [format "%d diodes beside SRAM pins and the gates that SRAMs drive, %.2f um from their spots on average and %.2f um at most" \
    $count [expr {$count ? [ord::dbu_to_microns $total] / $count : 0}] [ord::dbu_to_microns $worst]]
}

# Give each new diode a free site of its own near its spot, in one of the
# four nearest rows, and hold it there. Legalized as free cells, the diodes
# land about 15 um from their spots, since the rows along the SRAMs' pin
# edges are full, and the router then joins them only on Metal3.
proc claim_diode_sites {added} {
  set site [[lindex [[block] getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set segments {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set taken {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  set row_ys [lsort -integer [dict keys $segments]]

  foreach entry [lsort -integer -index {1 0} $added] {
    lassign $entry diode spot
    lassign $spot spot_x spot_y
    set width [[$diode getMaster] getWidth]
    set nearest [lrange [lsort -integer -index 0 [lmap y $row_ys {list [expr {abs($y - $spot_y)}] $y}]] 0 3]
    set best {}
    foreach candidate $nearest {
      set y [lindex $candidate 1]
      set used [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
      foreach segment [dict get $segments $y] {
        lassign $segment low high
        if {$high - $low < $width} continue
        set start [expr {min(max($spot_x, $low), $high - $width)}]
        set start [expr {$low + (($start - $low) / $site_width) * $site_width}]
        foreach direction {1 -1} {
          set x $start
          while {$x >= $low && $x + $width <= $high} {
            set clash ""
            foreach interval $used {
              if {[lindex $interval 0] < $x + $width && [lindex $interval 1] > $x} {
                set clash $interval
                break
              }
            }
            if {$clash eq ""} break
            if {$direction > 0} {
              set x [expr {$low + (([lindex $clash 1] - $low + $site_width - 1) / $site_width) * $site_width}]
            } else {
              set x [expr {$low + (([lindex $clash 0] - $width - $low) / $site_width) * $site_width}]
            }
          }
          if {$x < $low || $x + $width > $high} continue
          set cost [expr {abs($x - $spot_x) + abs($y - $spot_y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $y]
          }
        }
      }
    }
    if {$best eq ""} {
      error "no free site near ([ord::dbu_to_microns $spot_x], [ord::dbu_to_microns $spot_y]) um for [$diode getName]"
    }
    lassign $best cost x y
    $diode setLocation $x $y
    $diode setPlacementStatus LOCKED
    dict lappend taken $y [list $x [expr {$x + $width}]]
  }
}

# Add the missing SRAM diodes at sites of their own, and legalize the cells
# that they cover
proc place_sram_diodes {} {
  set added [add_sram_diodes]
  claim_diode_sites $added
  detailed_placement
  foreach entry $added {
    [lindex $entry 0] setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  report_diode_moves $added
  return [llength $added]
}
