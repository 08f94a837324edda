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
#   QUAD_SDC         constraints/bcr_quad.sdc
#   QUAD_ABSTRACT    build/bcr_quad/abstract
# RESET_PATH=1 also times the synchronized core reset into the partitions'
# reset synchronizers (release 1.1): recovery at slow, removal at fast, in
# func.
# PARASITICS=none times the netlists without wires, to try the linking before
# any extraction exists. Every mode and corner runs in sessions of its own,
# at most THREADS (4) at a time, and leaves their logs in WORK
# (build/flat_timing). Every miss prints one MISS line, and any miss ends the
# run with exit status 1.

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
set quad_sdc [setting QUAD_SDC constraints/bcr_quad.sdc]
set quad_abstract [setting QUAD_ABSTRACT build/bcr_quad/abstract]
set kit_dir [setting KIT_DIR build/kit/ihp-sg13g2]
set work_dir [setting WORK build/flat_timing]
set parasitics [setting PARASITICS spef]
set modes [setting MODES {func shift}]
set corners [setting CORNERS {slow fast}]
set threads [setting THREADS 4]
set top skathi_bcr
set partitions { u_quad_nw u_quad_ne u_quad_sw u_quad_se }
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set path_count 10
set reset_path [setting RESET_PATH 0]

# slow with maximum RC, fast with minimum RC, as sign-off extracts them
array set corner_name { slow slow_1p08V_125C fast fast_1p32V_m40C }
array set sram_corner { slow slow_1p08V_125C fast fast_1p32V_m55C }

proc inputs { corner } {
  global kit_dir sram corner_name sram_corner top_netlist quad_netlist sdc_path quad_sdc quad_abstract parasitics
  set files [list \
    $kit_dir/lib/sg13g2_stdcell_$corner_name($corner).lib \
    $kit_dir/lib/${sram}_$sram_corner($corner).lib \
    $quad_abstract/bcr_quad_$corner.lib \
    $quad_netlist $top_netlist $sdc_path $quad_sdc]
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

  set script [info script]
  source [file join [file dirname $script] sessions.tcl]

  # each level alone first, since the flat sessions compare against its counts
  file mkdir $work_dir
  set levels {}
  set flats {}
  foreach mode $modes {
    foreach corner $corners {
      foreach level { top quad } {
        file delete $work_dir/${mode}_${corner}_$level.ends
        lappend levels [list $mode $corner $level]
      }
      lappend flats [list $mode $corner flat]
    }
  }
  run_sessions $levels FLAT_SESSION
  run_sessions $flats FLAT_SESSION

  set summary {}
  foreach mode $modes {
    foreach corner $corners {
      set times {}
      foreach level { top quad flat } {
        set name [list $mode $corner $level]
        set log $work_dir/[join $name _].log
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
          if { [string match "counted *" $line] } {
            set finished 1
          }
        }
        close $file
        if { $found == 0 && (!$finished || $failed($name)) } {
          puts "MISS session: $mode $corner $level ended before its figures, see $log"
          incr found
        }
        incr misses $found
        lappend times [format "%s %.0f s" [string map { top skathi_bcr quad bcr_quad } $level] $seconds($name)]
      }
      puts "note time: $mode $corner: [join $times {, }]"
    }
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

lassign $::env(FLAT_SESSION) mode corner level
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

# An endpoint counts when it has a setup or a hold slack and is a port or a
# pin that its cell checks. Antenna diodes and pins that lead nowhere in
# this mode are endpoints to the timer too, and a maximum delay from a port
# gives them a slack, but no check stands behind it. They drop out when the
# port's path becomes a clocked one, as the partitions' rst_n did in
# release 1.1.
proc checked_pins { lib_cell } {
  global checked
  set name [get_full_name $lib_cell]
  if { ![info exists checked($name)] } {
    set checked($name) {}
    foreach edge [join [get_timing_edges -of_objects $lib_cell]] {
      if { [sta::timing_role_is_check [$edge role]] && [$edge role] ne "width" } {
        lappend checked($name) [lindex [split [$edge to_string] " "] end]
      }
    }
  }
  return $checked($name)
}
proc timed_endpoints { } {
  set ends {}
  foreach pin [sta::endpoints] {
    if { [get_property $pin slack_max] eq "INF" && [get_property $pin slack_min] eq "INF" } {
      continue
    }
    if { ![get_property $pin is_port] } {
      set lib_cell [get_property [get_cells -of_objects $pin] liberty_cell]
      if { $lib_cell eq "" || [lsearch -exact [checked_pins $lib_cell] [get_property $pin lib_pin_name]] < 0 } {
        continue
      }
    }
    lappend ends $pin
  }
  return $ends
}

lassign [inputs $corner] stdcell_lib sram_lib abstract_lib
read_liberty $stdcell_lib
read_liberty $sram_lib

# Each level alone, with its own netlist, SDC and mode, lists the endpoints
# that the flat session must find again. No wire adds or removes an
# endpoint, so these sessions read no parasitics.
if { $level ne "flat" } {
  if { $level eq "top" } {
    read_liberty $abstract_lib
    read_verilog $top_netlist
    set design $top
    set level_sdc $sdc_path
  } else {
    read_verilog $quad_netlist
    set design bcr_quad
    set level_sdc $quad_sdc
  }
  if { [catch { link_design -no_black_boxes $design }] } {
    fail link "$design alone does not link"
  }
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  if { [catch { read_sdc $level_sdc } message] } {
    fail constraints "cannot read $level_sdc for $design alone: $message"
  }
  set_propagated_clock [all_clocks]

  # The top alone ends paths on the partitions' abstract pins, and the
  # partition alone on its output ports. Flat timing runs through both.
  set own {}
  set ends [timed_endpoints]
  foreach pin $ends {
    if { $level eq "top" } {
      set boundary [expr { ![get_property $pin is_port]
                           && [get_full_name [get_cells -of_objects $pin]] in $partitions }]
    } else {
      set boundary [get_property $pin is_port]
    }
    if { !$boundary } {
      lappend own [get_full_name $pin]
    }
  }
  set file [open $work_dir/${mode}_${corner}_$level.ends w]
  puts $file [join $own "\n"]
  close $file
  set where [expr { $level eq "top" ? "on the partitions' abstract pins" : "on its output ports" }]
  puts "note endpoints: $mode_corner $design alone times [llength $ends] endpoints,\
    [expr { [llength $ends] - [llength $own] }] of them $where, which leaves [llength $own] of its own"
  puts "counted [llength $own]"
  exit [expr { $misses > 0 }]
}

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

# worst slack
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

# worst paths through a partition port and inside a partition
proc partition_of { name } {
  set first [lindex [split $name /] 0]
  return [expr { $first in $::partitions ? $first : "" }]
}
proc print_paths { label ends } {
  if { [llength $ends] == 0 } {
    miss paths "no $label path"
    return
  }
  if { [llength $ends] < $::path_count } {
    puts "note paths: $::mode_corner $label lists [llength $ends] paths, fewer than $::path_count"
  }
  foreach end [lrange $ends 0 [expr { $::path_count - 1 }]] {
    puts [format "path %s: %s %.3f ns from %s to %s" $label $::mode_corner \
      [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
}
set boundary [get_pins [lmap name $partitions { string cat $name /* }]]
set inside_ends {}
foreach pin [sta::endpoints] {
  if { [partition_of [get_full_name $pin]] ne "" } {
    lappend inside_ends $pin
  }
}
foreach { side check } { max setup min hold } {
  print_paths "$check through a port" [find_timing_paths -through $boundary -path_delay $side \
    -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]

  # The worst path to an endpoint in a partition may leave the partition and
  # come back, so every path is followed pin by pin, and three are searched
  # per endpoint in case the worst is of that kind.
  set inside {}
  set seen {}
  if { [llength $inside_ends] > 0 } {
    set ends [find_timing_paths -to $inside_ends -path_delay $side -group_path_count [expr { 20 * $path_count }] \
      -endpoint_path_count 3 -unique_paths_to_endpoint -sort_by_slack]
  } else {
    set ends {}
  }
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    set partition [partition_of $endpoint]
    if { [dict exists $seen $endpoint] } {
      continue
    }
    set kept 1
    foreach point [get_property $end points] {
      if { [partition_of [get_full_name [get_property $point pin]]] ne $partition } {
        set kept 0
        break
      }
    }
    if { $kept } {
      dict set seen $endpoint 1
      lappend inside $end
    }
  }
  print_paths "$check inside a partition" $inside
}

# Reset release into the partitions
# The partitions' rst_n views are asynchronous pins, so only flat timing sees
# recovery and removal from the top's synchronizer into both flops of each
# partition's synchronizer. A removal miss would release a partition an edge
# early.
if { $reset_path && $mode eq "func" } {
  set launch [get_cells -quiet u_core_reset/u_sync/q*]
  set ends [get_pins -quiet [lmap name $partitions { string cat $name /u_reset_sync/u_sync/*/RESET_B }]]
  set side [expr { $corner eq "slow" ? "max" : "min" }]
  set check [expr { $corner eq "slow" ? "recovery" : "removal" }]
  if { [llength $launch] != 1 } {
    miss reset "[llength $launch] cells match the launch u_core_reset/u_sync/q*, not 1"
  } else {
    set found [find_timing_paths -from $launch -to $ends -path_delay $side -group_path_count 100 \
      -endpoint_path_count 1 -sort_by_slack]
    set timed {}
    set worst 1e9
    foreach end $found {
      set endpoint [get_full_name [get_property $end endpoint]]
      if { [dict exists $timed $endpoint] } {
        continue
      }
      set slack [get_property $end slack]
      dict set timed $endpoint $slack
      set worst [expr { min($worst, $slack) }]
      set cells {}
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if { ![get_property $pin is_port] && [get_property $pin direction] eq "output" } {
          lappend cells [get_property [get_cells -of_objects $pin] ref_name]
        }
      }
      puts [format "path reset %s: %s %.3f ns from %s to %s through %d cells (%s)" $check $mode_corner $slack \
        [get_full_name $launch] $endpoint [llength $cells] [join $cells " "]]
    }
    if { [dict size $timed] < 2 * [llength $partitions] } {
      miss reset "$check timed from [get_full_name $launch] to [dict size $timed] of [llength $ends]\
        partition synchronizer flops, not [expr { 2 * [llength $partitions] }]"
    } elseif { $worst < 0 } {
      miss reset [format "%s worst slack %.3f ns into the partitions' synchronizers" $check $worst]
    } else {
      puts [format "ok   reset: %s %s worst slack %.3f ns on %d partition synchronizer flops" $mode_corner \
        $check $worst [dict size $timed]]
    }
  }
}

# Endpoint count. The flat design must time the endpoints of the top alone
# and of each partition alone, less those on the boundary, and less those
# that the top's tie-offs hold constant, such as the registers behind the
# south partitions' unused dn_* inputs.
set expected {}
foreach level { top quad } {
  set path $work_dir/${mode}_${corner}_$level.ends
  if { [catch { open $path } file] } {
    fail endpoints "no endpoint list from the $level session, $path"
  }
  set names [split [string trim [read $file]] "\n"]
  close $file
  set own($level) [llength $names]
  foreach name $names {
    if { $level eq "top" } {
      dict set expected $name 1
    } else {
      foreach partition $partitions {
        dict set expected $partition/$name 1
      }
    }
  }
}
set flat_count 0
set extra {}
foreach pin [timed_endpoints] {
  incr flat_count
  set name [get_full_name $pin]
  if { [dict exists $expected $name] } {
    dict set expected $name 0
  } else {
    lappend extra $name
  }
}
set held 0
set lost {}
dict for { name left } $expected {
  if { $left } {
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 1 && [sta::pin_sim_logic_value $pin] in { 0 1 } } {
      incr held
    } else {
      lappend lost $name
    }
  }
}
proc are { count } {
  return [expr { $count == 1 ? "is" : "are" }]
}
set sum [expr { $own(top) + [llength $partitions] * $own(quad) - $held }]
set equation "$flat_count timed flat, $top alone $own(top) + [llength $partitions] x bcr_quad alone $own(quad)\
  - $held held constant by the top = $sum"
if { [llength $extra] > 0 } {
  miss endpoints "$equation, but [llength $extra] timed flat [are [llength $extra]] not timed alone:\
    [join [lrange [lsort $extra] 0 9] { }][expr { [llength $extra] > 10 ? " ..." : "" }]"
}
if { [llength $lost] > 0 } {
  miss endpoints "$equation, but [llength $lost] timed alone [are [llength $lost]] not timed flat:\
    [join [lrange [lsort $lost] 0 9] { }][expr { [llength $lost] > 10 ? " ..." : "" }]"
}
if { [llength $extra] + [llength $lost] == 0 } {
  puts "ok   endpoints: $mode_corner $equation"
}

# unconstrained endpoints, as check_setup finds them
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained {}
set stated 0
foreach line [split [string trim $report] "\n"] {
  if { [regexp {^Warning: There (is|are) (\d+) unconstrained endpoints?\.$} $line -> verb stated] } {
    continue
  } elseif { [regexp {^\s+(\S+)$} $line -> name] } {
    lappend unconstrained $name
  } elseif { $line ne "" } {
    miss unconstrained "check_setup printed a line that is not understood: $line"
  }
}
if { $stated != [llength $unconstrained] } {
  miss unconstrained "check_setup counts $stated unconstrained endpoints but names [llength $unconstrained]"
} elseif { $stated > 0 } {
  miss unconstrained "$stated [expr { $stated == 1 ? "endpoint" : "endpoints" }] [are $stated] unconstrained,\
    first [lindex $unconstrained 0]"
} else {
  puts "ok   unconstrained: $mode_corner 0 unconstrained endpoints"
}

puts "figures $figures"
exit [expr { $misses > 0 }]
