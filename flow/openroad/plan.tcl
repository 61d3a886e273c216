# amaranth-dmr floorplan procedures

proc site_width {} {
  return [microns [[[lindex [[block] getRows] 0] getSite] getWidth]]
}

# Round a length up to a whole number of steps
proc snap_up {length step} {
  return [expr {ceil($length / $step - 1e-6) * $step}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# The edge that a placed macro's signal pins sit on
proc macro_pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distance [dict create \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
  return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

# Place a macro on the row and site grid with its pins facing the given side
proc place_macro_at {inst x y facing} {
  set core [[block] getCoreArea]
  set x0 [microns [$core xMin]]
  set y0 [microns [$core yMin]]
  set x [expr {$x0 + floor(($x - $x0) / [site_width] + 1e-6) * [site_width]}]
  set y [expr {$y0 + floor(($y - $y0) / [row_height] + 1e-6) * [row_height]}]
  foreach orient {R0 MX MY R180} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    if {[macro_pin_side $inst] eq $facing} {
      $inst setPlacementStatus FIRM
      stage_note [format "%s %s at (%.2f, %.2f), pins facing %s" [$inst getName] $orient $x $y $facing]
      return
    }
  }
  error "[$inst getName] has no orientation with its pins facing $facing"
}

proc halo_of {inst side} {
  return [expr {[macro_pin_side $inst] eq $side ? $::env(MACRO_PIN_HALO) : $::env(MACRO_HALO)}]
}

# Keep cells off a macro's halo with the instance halo and a hard blockage
proc set_macro_halo {inst} {
  set west [halo_of $inst west]
  set south [halo_of $inst south]
  set east [halo_of $inst east]
  set north [halo_of $inst north]
  $inst setHalo [dbu $west] [dbu $south] [dbu $east] [dbu $north] 0
  set box [$inst getBBox]
  set core [[block] getCoreArea]
  odb::dbBlockage_create [block] \
    [expr {max([$core xMin], [$box xMin] - [dbu $west])}] [expr {max([$core yMin], [$box yMin] - [dbu $south])}] \
    [expr {min([$core xMax], [$box xMax] + [dbu $east])}] [expr {min([$core yMax], [$box yMax] + [dbu $north])}]
}

proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
  stage_note [format "soft blockage (%.1f, %.1f) to (%.1f, %.1f)" $x0 $y0 $x1 $y1]
}

# Pins spread evenly from one position to another along an edge, centred on
# routing tracks of the edge's pin layer
proc place_pin_row {side pins from to} {
  set die [[block] getDieArea]
  if {$side in {west east}} {
    set layer $::env(PIN_LAYER_H)
    set pitch 0.42
    set size {1.0 0.2}
  } else {
    set layer $::env(PIN_LAYER_V)
    set pitch 0.48
    set size {0.2 1.0}
  }
  set count [llength $pins]
  set step [expr {$count > 1 ? double($to - $from) / ($count - 1) : 0.0}]
  if {$count > 1 && $step < 4 * $pitch} {
    error "$count pins do not fit between $from and $to um on the $side edge"
  }
  foreach pin $pins index [lsearch -all $pins *] {
    set along [expr {round(($from + $index * $step) / $pitch) * $pitch}]
    switch $side {
      west { set location [list [microns [$die xMin]] $along] }
      east { set location [list [microns [$die xMax]] $along] }
      south { set location [list $along [microns [$die yMin]]] }
      north { set location [list $along [microns [$die yMax]]] }
    }
    if {[[block] findBTerm $pin] eq "NULL"} {
      error "no port $pin"
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
  }
}

# Move the cells named by LUT_CHANNEL_CELLS into a box, each to the mean of
# the SRAM pins that it reaches, or else of all its pins, held inside the box
proc fill_lut_channel {box} {
  lassign $box x0 y0 x1 y1
  set moved 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set match 0
    foreach pattern $::env(LUT_CHANNEL_CELLS) {
      if {[string match $pattern [$inst getName]]} {
        set match 1
        break
      }
    }
    if {!$match} continue
    set macro_points {}
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set pin [$other getBBox]
        set point [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        if {[[[$other getInst] getMaster] isBlock]} {
          lappend macro_points $point
        }
        lappend points $point
      }
    }
    if {[llength $macro_points]} {
      set points $macro_points
    }
    if {![llength $points]} continue
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {min(max($sum_x / [llength $points], $x0), $x1 - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($sum_y / [llength $points], $y0), $y1 - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    incr moved
  }
  return $moved
}
