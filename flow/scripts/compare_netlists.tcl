#!/usr/bin/env tclsh
# Netlist comparison on the full bench

if {[llength $argv] < 4} {
  puts "usage: compare_netlists.tcl FOLDER DESIGN_JSON NAME=NETLIST NAME=NETLIST ... \[rtl\]"
  exit 2
}
set folder [lindex $argv 0]
set design_json [lindex $argv 1]
fconfigure stdout -buffering line

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_file {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# Read the bench, its runs, the pixel clock and the RTL from the design description
set description [split [exec python3 -c {
import glob, json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(bench["top"])
print(bench.get("timescale") or "1ns/1ps")
print(design["clocks"][0]["period_ns"])
print(design["platform"])
print(" ".join(bench["files"]))
print(" ".join(name for pattern in design["files"] for name in sorted(glob.glob(pattern))))
print("\n".join(bench["plusargs"]))
} $design_json] "\n"]
lassign $description top timescale period platform bench_files rtl_files
set run_plusargs [lrange $description 6 end]

# Take the packages of the RTL into every build, since the bench imports them
set packages {}
foreach path $rtl_files {
  if {[regexp -line {^\s*package\s} [read_file $path]]} {
    lappend packages $path
  }
}

# Kit views
set ihp_sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
set openram $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
set kits [dict create \
  ihp [dict create \
    liberty $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    clock_gates tb/scan_cells.sv \
    macros {\mRM_IHPSG13_\w+}] \
  sky130 [dict create \
    liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    clock_gates tb/sky130_cells.sv \
    macros {\msky130_sram_\w+}]]

# Keep the outer make's job server away from the model builds
unset -nocomplain env(MAKEFLAGS) env(MFLAGS) env(MAKELEVEL)

# Build the bench around one design, and return the program or nothing
proc build_design {name source} {
  global folder kits top timescale platform bench_files rtl_files packages ihp_sram openram
  set directory $folder/$name
  file mkdir $directory

  # Find the kit and the design's files
  if {$source eq "rtl"} {
    set kit [expr {[string match sky130* $platform] ? "sky130" : "ihp"}]
    set files $rtl_files
    set text ""
    foreach path $files {
      append text [read_file $path]
    }
  } else {
    if {![file readable $source]} {
      puts "\[compare\] $name: FAIL, cannot read $source"
      return ""
    }
    set text [read_file $source]
    if {[string first sky130_fd_sc_hd__ $text] >= 0} {
      set kit sky130
    } elseif {[string first sg13g2_ $text] >= 0} {
      set kit ihp
    } else {
      puts "\[compare\] $name: FAIL, $source holds cells of neither kit"
      return ""
    }
    set files [concat $packages [list $source]]
  }
  set macros [lsort -unique [regexp -all -inline [dict get $kits $kit macros] $text]]
  unset text

  # Write the cell models from the kit's Liberty
  set liberty [dict get $kits $kit liberty]
  if {[catch {exec yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $liberty; write_verilog -noattr $directory/cells.v" \
      > $directory/cells.log 2>@1}]} {
    puts "\[compare\] $name: FAIL, Yosys did not write the cell models, see $directory/cells.log"
    return ""
  }
  set models [list $directory/cells.v [dict get $kits $kit clock_gates]]

  # Add the memory models
  if {$kit eq "ihp"} {
    lappend models $ihp_sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    foreach macro $macros {
      lappend models $ihp_sram/$macro.v
    }
  } else {
    # Copy the OpenRAM models with VERBOSE cleared. As shipped they print a
    # line at every access, and the parameter can't be set from the bench.
    foreach macro $macros {
      regsub -all {parameter VERBOSE = 1\M} [read_file $openram/$macro.v] {parameter VERBOSE = 0} model
      write_file $directory/$macro.v $model
      lappend models $directory/$macro.v
    }
  }

  # Reuse a build whose command and sources are unchanged. FUNCTIONAL picks
  # the view of the IHP SRAM models without timing checks.
  set sources [concat $models $files $bench_files]
  set command [list verilator --cc --exe --main --timing --timescale $timescale -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
    --top-module $top -Mdir $directory/obj {*}$sources]
  set key [lindex [exec sha256sum << "$command\n[exec sha256sum {*}$sources]"] 0]
  set program $directory/obj/V$top
  if {[file executable $program] && [file exists $directory/key] && [read_file $directory/key] eq $key} {
    puts "\[compare\] $name: build of $source is current"
    return $program
  }
  puts "\[compare\] $name: building from $source with $kit models"
  file delete -force $directory/obj $directory/key
  set start [clock seconds]

  # Translate with Verilator
  if {[catch {exec {*}$command > $directory/verilate.log 2>@1}]} {
    puts "\[compare\] $name: FAIL, Verilator stopped, see $directory/verilate.log"
    return ""
  }

  # Compile the bench's processes without optimization. Verilator inlines
  # each of its tasks into one coroutine of tens of MB, which gcc takes over
  # ten minutes to optimize and under one to compile plainly.
  set classes_path $directory/obj/V${top}_classes.mk
  set classes [read_file $classes_path]
  foreach path [glob -nocomplain $directory/obj/V${top}*.cpp] {
    set class [file rootname [file tail $path]]
    if {[file size $path] > 8000000 && [regsub "\n  $class \\\\\n" $classes "\n" classes]} {
      append classes "VM_CLASSES_SLOW += $class\n"
    }
  }
  write_file $classes_path $classes

  # Compile
  if {[catch {exec make -C $directory/obj -f V$top.mk -j 4 OPT_FAST=-O1 > $directory/compile.log 2>@1}]} {
    puts "\[compare\] $name: FAIL, the model did not compile, see $directory/compile.log"
    return ""
  }
  write_file $directory/key $key
  puts "\[compare\] $name: built in [expr {[clock seconds] - $start}] s"
  return $program
}

# Build every design in turn, each on four cores
set names {}
set programs [dict create]
foreach argument [lrange $argv 2 end] {
  if {$argument eq "rtl"} {
    set name rtl
    set source rtl
  } elseif {![regexp {^(\w+)=(.+)$} $argument -> name source]} {
    puts "\[compare\] FAIL: $argument is neither NAME=NETLIST nor rtl"
    exit 2
  }
  lappend names $name
  dict set programs $name [build_design $name $source]
}

# Name each run after its plusargs
set runs [dict create]
foreach plusargs $run_plusargs {
  dict set runs [string map {"+test=" "" " +" "," "+" ""} $plusargs] $plusargs
}

# Judge one run from its log and exit code
proc judge {log code} {
  global run_seconds
  set text [read_file $log]
  if {$code in {124 137}} {
    return [list 0 "timed out after $run_seconds s"]
  }
  if {[regexp -line {^BENCH FAIL.*$} $text line]} {
    return [list 0 $line]
  }
  if {[regexp -line {^%(Error|Fatal).*$} $text line]} {
    return [list 0 $line]
  }
  if {$code ne "0"} {
    return [list 0 "exited with $code"]
  }
  if {![regexp -line {^BENCH PASS$} $text]} {
    return [list 0 "printed no BENCH PASS"]
  }
  if {![regexp -line {^SIGNATURE \S+ (.+)$} $text -> signature]} {
    return [list 0 "printed no SIGNATURE line"]
  }
  return [list 1 [string trim $signature]]
}

# Collect a run's output, and judge it at the end
proc collect {job channel handle} {
  global results running finished
  puts -nonewline $handle [read $channel]
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  set code 0
  if {[catch {close $channel} message options]} {
    set error [dict get $options -errorcode]
    switch [lindex $error 0] {
      CHILDSTATUS {set code [lindex $error 2]}
      CHILDKILLED {set code [lindex $error 2]}
      default {set code $message}
    }
  }
  close $handle
  lassign $job name run log start
  set verdict [judge $log $code]
  dict set results $run $name $verdict
  set seconds [expr {[clock seconds] - $start}]
  if {[lindex $verdict 0]} {
    puts "\[compare\] $name $run: BENCH PASS in $seconds s"
  } else {
    puts "\[compare\] $name $run: FAIL after $seconds s, [lindex $verdict 1], see $log"
  }
  incr running -1
  incr finished
  start_runs
}

# Start waiting runs while fewer than four are running
proc start_runs {} {
  global waiting running period run_seconds
  while {$running < 4 && [llength $waiting] > 0} {
    set waiting [lassign $waiting job]
    lassign $job name run program plusargs log
    set handle [open $log w]
    set channel [open |[list timeout -k 10 $run_seconds $program {*}$plusargs +period_ns=$period 2>@1] r]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list collect [list $name $run $log [clock seconds]] $channel $handle]
    incr running
  }
}

# Run every run of every design, four at a time. A run gets ten minutes,
# about seven times the slowest seen (full_frame on a routed netlist, 84 s).
set run_seconds 600
set results [dict create]
set waiting {}
set expected 0
foreach {run plusargs} $runs {
  foreach name $names {
    set program [dict get $programs $name]
    if {$program eq ""} {
      dict set results $run $name [list 0 "not built"]
      continue
    }
    lappend waiting [list $name $run $program $plusargs $folder/$name/run.$run.log]
    incr expected
  }
}
set running 0
set finished 0
set start [clock seconds]
puts "\[compare\] $expected runs, [dict size $runs] on each of [join $names {, }], four at a time"
start_runs
while {$finished < $expected} {
  vwait finished
}
puts "\[compare\] runs done in [expr {[clock seconds] - $start}] s"

# Compare the signatures run by run
set failed 0
foreach {run plusargs} $runs {
  set parts {}
  set signatures {}
  set broken 0
  foreach name $names {
    lassign [dict get $results $run $name] passed detail
    if {$passed} {
      lappend parts "$name $detail"
      lappend signatures $detail
    } else {
      lappend parts "$name failed"
      set broken 1
    }
  }
  if {$broken} {
    set verdict "not compared"
    incr failed
  } elseif {[llength [lsort -unique $signatures]] == 1} {
    set verdict equal
  } else {
    set verdict differ
    incr failed
  }
  puts "\[compare\] run $run: [join $parts {, }], $verdict"
}

if {$failed == 0} {
  puts "\[compare\] PASS: [dict size $runs] runs equal on [join $names {, }]"
} else {
  puts "\[compare\] FAIL: $failed of [dict size $runs] runs differ or failed"
  exit 1
}
