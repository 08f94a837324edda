# Holds a level's clock tree to the skew and SRAM advance targets
#
#   LEVEL=bcr_quad ODB=build/bcr_quad/cts.odb openroad -exit -no_init scripts/check_clock_tree.tcl
#
# SDC defaults to constraints/$LEVEL.sdc, read in the mode MODE (func). With
# SPEF_DIR set, each corner reads SPEF_DIR/<corner>.spef, and otherwise the
# wires are estimated from the placement. Every miss prints one MISS line, and
# any miss ends the run with exit status 1.

set level $::env(LEVEL)
set odb_path $::env(ODB)
set sdc_path [expr { [info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.sdc" }]
set mode [expr { [info exists ::env(MODE)] ? $::env(MODE) : "func" }]
set kit_dir [expr { [info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit/ihp-sg13g2" }]
set abstract_dir [expr { [info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "build/bcr_quad/abstract" }]
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# The skew limit is the project's own. Before the tree is built, the SDC's
# 300 ps setup uncertainty stands for the skew to come, so the tree may spread
# the registers of one clock that far and no farther. The advance band is
# the plan's 1.0 ns at the slow corner, where the SRAM's clock-to-output and
# hold were derived. At the fast corner every delay of the tree shrinks, so
# the advance there is reported only.
set skew_limit 0.300
set advance_band { slow {0.8 1.2} fast {} }

# corners as the kit's Liberty files and the sign-off parasitics name them
array set corner_name { slow slow_1p08V_125C fast fast_1p32V_m40C }
array set sram_corner { slow slow_1p08V_125C fast fast_1p32V_m55C }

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
  set inputs [list $odb_path $sdc_path {*}[views slow] {*}[views fast]]
  if { [info exists ::env(SPEF_DIR)] } {
    lappend inputs $::env(SPEF_DIR)/$corner_name(slow).spef $::env(SPEF_DIR)/$corner_name(fast).spef
  }
  foreach path $inputs {
    if { ![file readable $path] } {
      puts "MISS inputs: $path is missing"
      incr misses
    }
  }
  if { $misses > 0 } {
    puts "clock tree $level: $misses misses"
    exit 1
  }
  foreach corner { slow fast } {
    set ::env(CORNER) $corner
    set session [open |[list openroad -exit -no_init -threads 1 [info script] 2>@1] r]
    set finished 0
    while { [gets $session line] >= 0 } {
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
    catch { close $session }
    if { !$finished } {
      puts "MISS session: the $corner corner ended before its figures"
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

if { [info exists ::env(SPEF_DIR)] } {
  set spef $::env(SPEF_DIR)/$corner_name($corner).spef
  if { [catch { read_spef $spef } message] } {
    miss parasitics "cannot read $spef: $message"
    finish
  }
  set wires "wires from [file tail $spef]"
} else {
  source $kit_dir/setRC.tcl
  estimate_parasitics -placement
  set wires "wires estimated from the placement"
}
puts "note $corner: $level in $mode mode, $wires"

# Clock arrival of the rising transition at a pin, in ns after the source
# edge that caused it. Early and late arrivals differ by the derates, so we
# take the middle, as the port budgets do for the mean arrival.
proc arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side { min max } {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if { $path eq "NULL" || ![regexp { (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark] } {
      return ""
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

finish
