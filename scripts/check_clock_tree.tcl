# Holds a level's routed clock tree to the skew and SRAM advance targets
#
#   LEVEL=bcr_quad ODB=build/bcr_quad/final.odb SPEF=build/bcr_quad/final.spef \
#     openroad -exit -no_init scripts/check_clock_tree.tcl
#
# SPEF is the nominal extraction written with the database, and each corner
# reads it with its capacitance scaled as sign-off scales it. Every miss prints
# one MISS line, and any miss ends the run with exit status 1.

set level $::env(LEVEL)
set odb_path $::env(ODB)
set spef_path [expr { [info exists ::env(SPEF)] ? $::env(SPEF) : "build/$level/final.spef" }]
set sdc_path [expr { [info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.sdc" }]
set mode [expr { [info exists ::env(MODE)] ? $::env(MODE) : "func" }]
set kit_dir [expr { [info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit/ihp-sg13g2" }]
set abstract_dir [expr { [info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "build/bcr_quad/abstract" }]
set work_dir [expr { [info exists ::env(WORK)] ? $::env(WORK) : "build/check_clock_tree/$level" }]
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# The skew limit is the project's own. Before the tree is built, the SDC's
# 300 ps setup uncertainty stands for the skew to come, so the tree may spread
# the registers of one clock that far and no farther. The advance band is
# the plan's 1.0 ns at the slow corner, where the SRAM's clock-to-output and
# hold were derived. At the fast corner every delay of the tree shrinks, so
# the advance there is reported only.
set skew_limit 0.300
set advance_band { slow {0.8 1.2} fast {} }

# corners as the kit's Liberty files name them
array set corner_name { slow slow_1p08V_125C fast fast_1p32V_m40C }
array set sram_corner { slow slow_1p08V_125C fast fast_1p32V_m55C }

# The extraction is nominal, and sign-off scales its capacitance by corner
# (times 1.12 slow, 0.88 fast), so the figures here rest on the same wires.
array set spef_factor { slow 1.12 fast 0.88 }

proc views { corner } {
  global kit_dir sram corner_name sram_corner level abstract_dir
  set views [list \
    $kit_dir/lib/sg13g2_stdcell_$corner_name($corner).lib \
    $kit_dir/lib/${sram}_$sram_corner($corner).lib]
  if { $level eq "skathi_bcr" } {
    lappend views $abstract_dir/bcr_quad_$corner.lib
  }
  return $views
}

# each corner in a session of its own, so that no view of one corner
# stands in for another
if { ![info exists ::env(CORNER)] } {
  set misses 0
  set checks 0
  foreach path [list $odb_path $spef_path $sdc_path {*}[views slow] {*}[views fast]] {
    if { ![file readable $path] } {
      puts "MISS inputs: $path is missing"
      incr misses
    }
  }
  if { $misses > 0 } {
    puts "clock tree $level: $misses misses"
    exit 1
  }

  # The flow writes the extraction after the routed database, so an older
  # SPEF belongs to an earlier route.
  incr checks 2
  if { [file mtime $spef_path] < [file mtime $odb_path] } {
    puts "MISS parasitics: $spef_path is older than $odb_path, so it is not that database's extraction"
    incr misses
  }
  set file [open $spef_path]
  set head [read $file 4096]
  close $file
  if { ![regexp -line {^\*DESIGN\s+"([^"]*)"} $head -> design] } {
    puts "MISS parasitics: $spef_path has no *DESIGN line in its header"
    incr misses
  } elseif { $design ne $level } {
    puts "MISS parasitics: $spef_path is the extraction of $design, not of $level"
    incr misses
  }

  # The two corners run side by side, one thread each, and leave their logs
  # in the work folder.
  file mkdir $work_dir
  set sessions {}
  foreach corner { slow fast } {
    set ::env(CORNER) $corner
    set log $work_dir/${level}_$corner.log
    lappend sessions $corner $log \
      [open |[list openroad -exit -no_init -threads 1 [info script] >& $log] w]
  }
  foreach { corner log channel } $sessions {
    catch { close $channel }
    set finished 0
    set file [open $log]
    while { [gets $file line] >= 0 } {
      if { [regexp {^(ok|MISS|note|info) } $line] } {
        puts $line
      }
      if { [string match "MISS *" $line] } {
        incr misses
      }
      if { [regexp {^corner \S+: (\d+) checks} $line -> count] } {
        incr checks $count
        set finished 1
      }
      if { [string match "Error*" $line] } {
        puts "MISS session: $corner: $line"
        incr misses
      }
    }
    close $file
    if { !$finished } {
      puts "MISS session: the $corner corner ended before its figures, see $log"
      incr misses
    }
  }
  puts "clock tree $level: $checks checks, $misses misses"
  exit [expr { $misses > 0 }]
}

set corner $::env(CORNER)
set misses 0
set checks 0
proc miss { check text } {
  incr ::misses
  puts "MISS $check: $text"
}
proc pass { check text } {
  puts "ok   $check: $text"
}
proc finish { } {
  puts "corner $::corner: $::checks checks, $::misses misses"
  exit [expr { $::misses > 0 }]
}

incr checks
if { [catch { read_db $odb_path } message] } {
  miss database "cannot read $odb_path: $message"
  finish
}
foreach path [views $corner] {
  if { [catch { read_liberty $path } message] } {
    miss views "cannot read $path: $message"
    finish
  }
}

# The SDC measures its port budgets from the built tree.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
if { [catch { read_sdc $sdc_path } message] } {
  miss constraints "cannot read $sdc_path: $message"
  finish
}
set_propagated_clock [all_clocks]

set scale_script [file join [file dirname [file normalize [info script]]] .. flow scripts scale_spef.py]
set scaled $work_dir/${level}_$corner.spef
if { [catch { exec python3 $scale_script $spef_path $scaled $spef_factor($corner) } message] } {
  miss parasitics "cannot scale $spef_path: $message"
  finish
}
set status [catch { read_spef $scaled } message]
file delete $scaled
if { $status } {
  miss parasitics "cannot read $spef_path: $message"
  finish
}
puts [format "note %s: %s in %s mode, wires from %s with capacitance times %.2f" \
  $corner $level $mode [file tail $spef_path] $spef_factor($corner)]

# Clock arrival of the rising transition at a pin, in ns after the source
# edge that caused it. Early and late arrivals differ by the derates, so we
# take the middle, as the port budgets do for the mean arrival. The drivers
# along both paths are kept for the parasitics check.
set clock_drivers {}
proc arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side { min max } {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if { $path eq "NULL" || ![regexp { (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark] } {
      return ""
    }
    foreach step [$path pins] {
      if { [$step is_driver] } {
        dict set ::clock_drivers $step 1
      }
    }
    set edge [expr { $mark eq "^" ? "rise" : "fall" }]
    lappend times [expr { [$path arrival] - [[sta::find_clock $clock] time $edge] }]
  }
  return [expr { 1e9 * ([lindex $times 0] + [lindex $times 1]) / 2 }]
}

proc is_macro { inst } {
  return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}

# registers by clock, and the clock pins of the macros
set registers {}
set straight {}
foreach pin [sta::all_registers -clock_pins] {
  if { [is_macro [$pin instance]] } {
    continue
  }
  set on_port [expr { [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] > 0 }]
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    dict lappend registers $name $pin
    if { $on_port } {
      dict incr straight $name
    }
  }
}
set macro_pins {}
foreach inst [get_cells *] {
  if { ![is_macro $inst] } {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if { [sta::is_clock $pin] } {
      lappend macro_pins $pin
    }
  }
}

incr checks
if { [dict size $registers] == 0 } {
  miss registers "no register is reached by a clock"
  finish
}

# skew and insertion delay, clock by clock
set means {}
dict for { clock pins } $registers {
  incr checks 2
  if { [dict exists $straight $clock] } {
    miss tree "$clock: [dict get $straight $clock] of [llength $pins] registers hang on the clock port with no buffer"
  }
  set times {}
  set unclocked 0
  foreach pin $pins {
    set time [arrival $pin]
    if { $time eq "" } {
      incr unclocked
    } else {
      lappend times $time
    }
  }
  if { $unclocked > 0 } {
    miss tree "$clock: $unclocked registers have no propagated clock arrival"
  }
  if { [llength $times] == 0 } {
    continue
  }
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  dict set means $clock $mean
  set text [format "%s %s: %.3f ns over %d registers (%.3f to %.3f ns), limit %.3f ns" \
    $clock $corner [expr { $late - $early }] [llength $times] $early $late $skew_limit]
  if { $late - $early > $skew_limit } {
    miss skew $text
  } else {
    pass skew $text
  }
  puts [format "info insertion %s %s: mean %.3f ns" $clock $corner $mean]
}

# macro clock pins against the mean of their clock's registers: the SRAM
# advance in a partition, the partitions' clock pins at the top
set band [dict get $advance_band $corner]
set srams 0
foreach pin $macro_pins {
  set name [get_full_name $pin]
  set master [get_property [$pin instance] ref_name]
  set time [arrival $pin]
  set clock [lmap one [get_property $pin clocks] { get_name $one }]
  if { $time eq "" || [llength $clock] != 1 || ![dict exists $means $clock] } {
    incr checks
    miss advance "$name has no propagated clock arrival"
    continue
  }
  set advance [expr { [dict get $means $clock] - $time }]
  if { ![string match RM_IHPSG13_* $master] } {
    puts [format "info partition %s %s: %.3f ns, %.3f ns ahead of the top's register mean" $name $corner $time $advance]
    continue
  }
  incr srams
  if { [llength $band] == 0 } {
    puts [format "info advance %s %s: %.3f ns ahead of the register mean, reported only" $name $corner $advance]
    continue
  }
  incr checks
  lassign $band low high
  set text [format "%s %s: %.3f ns ahead of the register mean, planned %.1f to %.1f ns" $name $corner $advance $low $high]
  if { $advance < $low || $advance > $high } {
    miss advance $text
  } else {
    pass advance $text
  }
}
if { $level eq "bcr_quad" } {
  incr checks
  if { $srams != 4 } {
    miss advance "$srams SRAM clock pins found, planned four"
  }
}

# Every net on the clock paths above must be annotated, and so must every
# other loaded net, because a net missing from the SPEF is timed with its pin
# loads alone and would pass unnoticed. The report lists the drivers.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set section ""
set listed { none {} partial {} }
set counts {}
foreach line [split $report "\n"] {
  if { [regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count part] } {
    set section [expr { $part ne "" ? "partial" : "none" }]
    dict set counts $section $count
  } elseif { $section ne "" && [regexp {^ (\S+)$} $line -> name] } {
    dict lappend listed $section $name
  } elseif { $section eq "partial" && [regexp {^  \S+$} $line] } {
    # a load of the driver above that the SPEF leaves out
  } elseif { [string trim $line] ne "" } {
    miss parasitics "unexpected line in the annotation report: $line"
  }
}
incr checks 2
if { [dict size $counts] != 2 } {
  miss parasitics "the annotation report lacks its counts"
  finish
}
foreach section { none partial } {
  if { [dict get $counts $section] != [llength [dict get $listed $section]] } {
    miss parasitics "the annotation report counts [dict get $counts $section] $section drivers and lists [llength [dict get $listed $section]]"
  }
}

# The report escapes the slashes in flat names, and get_full_name does not,
# so the drivers are matched as pins.
set unannotated {}
foreach name [concat [dict get $listed none] [dict get $listed partial]] {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    miss parasitics "the annotation report names $name, which is no pin of $level"
  } else {
    dict set unannotated $pin $name
  }
}
set clock_missing {}
foreach driver [dict keys $clock_drivers] {
  if { [dict exists $unannotated $driver] } {
    lappend clock_missing [dict get $unannotated $driver]
  }
}
set loaded_missing {}
dict for { pin name } $unannotated {
  set iterator [$pin connected_pin_iterator]
  while { [$iterator has_next] } {
    if { [[$iterator next] is_load] } {
      lappend loaded_missing $name
      break
    }
  }
  $iterator finish
}
set clock_count [dict size $clock_drivers]
if { [llength $clock_missing] > 0 } {
  miss parasitics "$corner: [llength $clock_missing] of $clock_count clock nets on the measured paths have no or partial parasitics, first [lindex [lsort $clock_missing] 0]"
} else {
  pass parasitics "$corner: all $clock_count clock nets on the measured paths are annotated"
}
if { [llength $loaded_missing] > 0 } {
  miss parasitics "$corner: [llength $loaded_missing] loaded nets have no or partial parasitics, first [lindex [lsort $loaded_missing] 0]"
}

finish
