# Flat timing of skathi_bcr with the four partitions linked as their own netlists
#
#   sta -no_init -exit scripts/flat_timing.tcl
#
# Inputs default to the sign-off runs' outputs and can each be set:
#   TOP_NETLIST      build/signoff/skathi_bcr/layout/final.v
#   QUAD_NETLIST     build/signoff/bcr_quad/layout/final.v
#   TOP_PARASITICS   build/signoff/skathi_bcr/parasitics
#   QUAD_PARASITICS  build/signoff/bcr_quad/parasitics
#   SDC              constraints/skathi_bcr.sdc
# PARASITICS=none times the netlists without wires, to try the linking before
# any extraction exists. Every mode and corner runs in a session of its own
# and leaves its log in WORK (build/flat_timing). Every miss prints one MISS
# line, and any miss ends the run with exit status 1.

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set top_netlist [setting TOP_NETLIST build/signoff/skathi_bcr/layout/final.v]
set quad_netlist [setting QUAD_NETLIST build/signoff/bcr_quad/layout/final.v]
set top_parasitics [setting TOP_PARASITICS build/signoff/skathi_bcr/parasitics]
set quad_parasitics [setting QUAD_PARASITICS build/signoff/bcr_quad/parasitics]
set sdc_path [setting SDC constraints/skathi_bcr.sdc]
set kit_dir [setting KIT_DIR build/kit/ihp-sg13g2]
set work_dir [setting WORK build/flat_timing]
set parasitics [setting PARASITICS spef]
set modes [setting MODES {func shift}]
set corners [setting CORNERS {slow fast}]
set top skathi_bcr
set partitions { u_quad_nw u_quad_ne u_quad_sw u_quad_se }
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set path_count 5

# slow with maximum RC, fast with minimum RC, as sign-off extracts them
array set corner_name { slow slow_1p08V_125C fast fast_1p32V_m40C }
array set sram_corner { slow slow_1p08V_125C fast fast_1p32V_m55C }

proc inputs { corner } {
  global kit_dir sram corner_name sram_corner top_netlist quad_netlist sdc_path parasitics
  set files [list \
    $kit_dir/lib/sg13g2_stdcell_$corner_name($corner).lib \
    $kit_dir/lib/${sram}_$sram_corner($corner).lib \
    $quad_netlist $top_netlist $sdc_path]
  if { $parasitics ne "none" } {
    lappend files $::top_parasitics/$corner_name($corner).spef $::quad_parasitics/$corner_name($corner).spef
  }
  return $files
}

if { ![info exists ::env(FLAT_SESSION)] } {
  set misses 0

  # every input first, so that a missing file stops the run at once
  set missing {}
  foreach corner $corners {
    foreach path [inputs $corner] {
      if { ![file readable $path] && $path ni $missing } {
        lappend missing $path
        puts "MISS inputs: $path is missing"
        incr misses
      }
    }
  }
  if { $misses > 0 } {
    puts "flat timing $top: $misses misses"
    exit 1
  }

  # The sessions run side by side, one thread each. Each pipe is opened for
  # writing only because the output goes to the session's log.
  file mkdir $work_dir
  set sessions {}
  foreach mode $modes {
    foreach corner $corners {
      set ::env(FLAT_SESSION) "$mode $corner"
      set log $work_dir/${mode}_$corner.log
      lappend sessions $mode $corner $log \
        [open |[list sta -no_init -exit -threads 1 [info script] >& $log] w]
    }
  }
  set summary {}
  foreach { mode corner log channel } $sessions {
    set status [catch { close $channel }]
    set finished 0
    set found 0
    set file [open $log]
    while { [gets $file line] >= 0 } {
      if { [regexp {^(ok|MISS|note|path) } $line] || [string match "*not found*" $line] } {
        puts $line
      }
      if { [string match "MISS *" $line] } {
        incr found
      }
      if { [string match "figures *" $line] } {
        lappend summary [string range $line 8 end]
        set finished 1
      }
    }
    close $file
    if { $found == 0 && (!$finished || $status) } {
      puts "MISS session: $mode $corner ended before its figures, see $log"
      incr found
    }
    incr misses $found
  }

  puts ""
  puts [format "%-6s %-6s %10s %12s %10s %12s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach line $summary {
    puts [format "%-6s %-6s %10.3f %12.3f %10.3f %12.3f" {*}$line]
  }
  if { $parasitics eq "none" } {
    puts "note: no parasitics were read, so wire delays are left out and every figure is an estimate"
  }
  puts "flat timing $top: [llength $summary] sessions, $misses misses"
  exit [expr { $misses > 0 }]
}

lassign $::env(FLAT_SESSION) mode corner
set misses 0
set mode_corner "$mode $corner:"
proc miss { check text } {
  incr ::misses
  puts "MISS $check: $::mode_corner $text"
}
proc fail { check text } {
  miss $check $text
  exit 1
}

lassign [inputs $corner] stdcell_lib sram_lib
read_liberty $stdcell_lib
read_liberty $sram_lib

# the partition's own netlist, so each instance is timed as laid out
read_verilog $quad_netlist
read_verilog $top_netlist
set file [open $quad_netlist]
set text [read $file]
close $file
if { ![regexp {(^|\n)\s*module\s+bcr_quad\M} $text] } {
  fail link "$quad_netlist holds no module bcr_quad"
}
if { [catch { link_design -no_black_boxes $top } message] || [catch { get_cells -quiet * }] } {
  fail link "$top does not link, and the warnings above name the cells or modules that are missing"
}
foreach name $partitions {
  set inst [get_cells -quiet $name]
  if { [llength $inst] == 0 } {
    fail link "$top has no instance $name"
  }
  if { ![get_property $inst is_hierarchical] } {
    fail link "$name is linked to a Liberty cell, not to the partition's netlist"
  }
}
set leaves 0
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if { [get_property $inst is_hierarchical] } {
    continue
  }
  incr leaves
  if { [get_property $inst liberty_cell] eq "" } {
    lappend unlinked [get_full_name $inst]
  }
}
if { [llength $unlinked] > 0 } {
  fail link "[llength $unlinked] instances have no Liberty cell, first [lindex $unlinked 0]"
}
puts "note link: $mode_corner $leaves cells, [llength $partitions] partitions from [file tail $quad_netlist]"

proc read_parasitics { } {
  global top_parasitics quad_parasitics corner_name corner partitions
  read_spef $top_parasitics/$corner_name($corner).spef
  foreach name $partitions {
    read_spef -path $name $quad_parasitics/$corner_name($corner).spef
  }
}

# The SDC measures its port budgets from the propagated tree, so the wires
# are read before it. Its set_load then needs the SPEF read once more, since
# a load set after the parasitics is timed wrongly until they are read again.
if { $parasitics ne "none" } {
  if { [catch { read_parasitics } message] } {
    fail parasitics "cannot read the SPEF: $message"
  }
}
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
if { [catch { read_sdc $sdc_path } message] } {
  fail constraints "cannot read $sdc_path: $message"
}
set_propagated_clock [all_clocks]
if { $parasitics ne "none" } {
  read_parasitics
}

# Every loaded net must be annotated. The timer joins a net's SPEF pieces at
# the partition ports, but not through a partition net that has no cell on it
# (an unbuffered feedthrough), so the wire beyond such a net is lost and its
# loads are listed as unannotated. Those nets are named apart, because the
# cure is a buffer in the partition.
proc has_load { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 0 } {
    set pin [get_ports -quiet $name]
    if { [llength $pin] == 0 } {
      return 1
    }
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if { [llength $net] == 0 || $net eq "NULL" } {
    return 0
  }
  return [expr { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
                 || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0 }]
}
if { $parasitics ne "none" } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set section ""
  set bare {}
  set partial {}
  foreach line [split $report "\n"] {
    if { [regexp {^Found \d+ (partially )?unannotated} $line -> part] } {
      set section [expr { $part ne "" ? "partial" : "none" }]
    } elseif { [regexp {^ (\S.*)$} $line -> name] } {
      if { $section eq "partial" } {
        lappend partial $name
      } elseif { [has_load $name] } {
        lappend bare $name
      }
    }
  }
  set wires {}
  set first [lindex $partitions 0]
  foreach pin [get_pins $first/*] {
    set net [get_nets -quiet [get_full_name $pin]]
    if { [llength $net] > 0 && [llength [get_pins -quiet -of_objects $net]] == 0 } {
      lappend wires [get_name $pin]
    }
  }
  if { [llength $bare] > 0 } {
    miss parasitics "[llength $bare] loaded nets have no parasitics, first [lindex $bare 0]"
  }
  if { [llength $partial] > 0 } {
    miss parasitics "[llength $partial] nets are annotated in part, first [lindex $partial 0]"
  }
  if { [llength $wires] > 0 } {
    miss parasitics "[llength $wires] partition ports are joined to another port by wire alone, so the wire beyond them is lost, first [lindex $wires 0]"
  }
  if { [llength $bare] + [llength $partial] + [llength $wires] == 0 } {
    puts "ok   parasitics: $mode_corner every loaded net is annotated"
  }
}

# slack, and the worst paths through any partition port
set figures [list $mode $corner]
foreach { side check } { max setup min hold } {
  set wns [expr { 1e9 * [sta::worst_slack_cmd $side] }]
  set tns [expr { 1e9 * [sta::total_negative_slack_cmd $side] }]
  lappend figures $wns $tns
  if { $wns < 0 } {
    miss $check [format "worst slack %.3f ns, total %.3f ns" $wns $tns]
  } else {
    puts [format "ok   %s: %s worst slack %.3f ns" $check $mode_corner $wns]
  }
}
proc print_paths { label ends } {
  foreach end [lrange $ends 0 [expr { $::path_count - 1 }]] {
    puts [format "%s: %s %.3f ns from %s to %s" $label $::mode_corner \
      [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
}
set boundary [get_pins [lmap name $partitions { string cat $name /* }]]
foreach { side check } { max setup min hold } {
  print_paths "worst $check" [find_timing_paths -path_delay $side -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  print_paths "path $check" [find_timing_paths -through $boundary -path_delay $side \
    -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
}

puts "figures $figures"
exit [expr { $misses > 0 }]
