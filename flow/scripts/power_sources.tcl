# Supply feed points for the IR-drop check

# The chip feeds the block from horizontal TopMetal2 straps, VDD and VSS in
# pairs at CHIP_STRAP_PITCH, with vias where they cross the block's
# TopMetal1 straps. Each crossing is one feed point.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(POWER_ODB)
set out [open $::env(POWER_SOURCES) w]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pitch $::env(CHIP_STRAP_PITCH)
set die [$block getDieArea]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# Find the TopMetal1 straps of each net
array set offset [list VDD [expr {$pitch / 4}] VSS [expr {3 * $pitch / 4}]]
puts $out "# Feed points where the chip's TopMetal2 straps (pitch $pitch um) cross"
puts $out "# the block's TopMetal1 straps. Written by flow/scripts/power_sources.tcl."
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend columns [list $x [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {![llength $columns]} {
    error "no TopMetal1 straps on $name"
  }

  # Cross every strap with every chip strap of the same net
  set points {}
  for {set y [expr {$die_y0 + $offset($name)}]} {$y < $die_y1} {set y [expr {$y + $pitch}]} {
    foreach column [lsort -real -index 0 $columns] {
      lassign $column x low high
      if {$y > $low && $y < $high} {
        lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
      }
    }
  }
  puts $out "sources.$name = \[[join $points {, }]\]"
  puts "\[power\] $name: [llength $columns] straps, [llength $points] feed points"
}
close $out
