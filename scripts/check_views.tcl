# Port timing of a level's Liberty view against its final netlist and SPEF
#
#   LEVEL=bcr_quad sta -no_init -exit scripts/check_views.tcl
#
# Inputs default to the views folder and can each be set:
#   VIEWS       build/views/LEVEL, with LEVEL_CORNER.lib, LEVEL_CORNER_min.lib,
#               LEVEL.v and LEVEL_CORNER.spef
#   QUAD_VIEWS  build/views/bcr_quad, whose two libraries per corner the top links
#   SDC         VIEWS/LEVEL_func.sdc, read with ::SIGNOFF_MODE func
# Every corner times the level twice, in sessions of its own: the view as
# one instance in a generated wrapper, and the netlist with its wires. At
# most THREADS (3) sessions run at a time, and their logs stay in WORK
# (build/check_views/LEVEL). Every miss prints one MISS line, and any miss
# ends the run with exit status 1.

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set level [setting LEVEL bcr_quad]
set views [setting VIEWS build/views/$level]
set quad_views [setting QUAD_VIEWS build/views/bcr_quad]
set sdc_path [setting SDC $views/${level}_func.sdc]
set kit_dir [setting KIT_DIR build/kit/ihp-sg13g2]
set work_dir [setting WORK build/check_views/$level]
set corners [setting CORNERS {slow typ fast}]
set threads [setting THREADS 3]
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set limit 0.020
set supply_pins { VDD VSS }
set listed 10

array set corner_name { slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C }
array set sram_corner { slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C }

proc inputs { corner side } {
  global kit_dir sram corner_name sram_corner level views quad_views sdc_path
  if { $side eq "model" } {
    return [list $views/${level}_$corner.lib $views/${level}_${corner}_min.lib $sdc_path]
  }
  set files [list $kit_dir/lib/sg13g2_stdcell_$corner_name($corner).lib]
  if { $level eq "skathi_bcr" } {
    lappend files $quad_views/bcr_quad_$corner.lib $quad_views/bcr_quad_${corner}_min.lib
  } else {
    lappend files $kit_dir/lib/${sram}_$sram_corner($corner).lib
  }
  lappend files $views/$level.v $views/${level}_$corner.spef $sdc_path
  return $files
}

if { ![info exists ::env(VIEW_SESSION)] } {
  set misses 0

  # every input first, so that a missing file stops the run at once
  set missing {}
  foreach corner $corners {
    if { ![info exists corner_name($corner)] } {
      puts "MISS inputs: no corner $corner, only slow, typ and fast"
      incr misses
      continue
    }
    foreach side { model layout } {
      foreach path [inputs $corner $side] {
        if { ![file readable $path] && $path ni $missing } {
          lappend missing $path
          puts "MISS inputs: $path is missing"
          incr misses
        }
      }
    }
  }
  if { $misses > 0 } {
    puts "check views $level: $misses misses"
    exit 1
  }

  set script [info script]
  source [file join [file dirname $script] sessions.tcl]
  file mkdir $work_dir
  set waiting {}
  foreach corner $corners {
    foreach side { model layout } {
      file delete $work_dir/${corner}_$side.ports
      lappend waiting [list $corner $side]
    }
  }
  run_sessions $waiting VIEW_SESSION

  # Each session leaves one line per port: its direction, its name, two
  # figures in ns, or INF where nothing is timed, and the far end of each
  # figure's path (a port, "register", or "-" where nothing is timed).
  proc read_ports { corner side } {
    global work_dir failed
    set name [list $corner $side]
    set log $work_dir/[join $name _].log
    set found 0
    set finished 0
    set file [open $log]
    while { [gets $file line] >= 0 } {
      if { [regexp {^(ok|MISS|note) } $line] } {
        puts $line
      }
      if { [string match "MISS *" $line] } {
        incr found
      }
      if { [regexp {^counted (\d+)$} $line -> count] } {
        set finished 1
      }
    }
    close $file
    if { $found == 0 && (!$finished || $failed($name)) } {
      puts "MISS session: $corner $side ended before its port list, see $log"
      return -1
    }
    if { $found > 0 } {
      return $found
    }
    set ports {}
    if { [catch { open $work_dir/${corner}_$side.ports } file] } {
      puts "MISS session: $corner $side left no port list, see $log"
      return -1
    }
    while { [gets $file line] >= 0 } {
      if { [regexp {^(input|output|clock) (\S+) (\S+) (\S+) \S+ \S+$} $line -> direction port first second]
           && ($first eq "INF" || [string is double $first]) && ($second eq "INF" || [string is double $second]) } {
        dict set ports $port [list $direction $first $second]
      } else {
        puts "MISS session: $corner $side wrote a line that is not understood: $line"
        close $file
        return -1
      }
    }
    close $file
    if { [dict size $ports] != $count } {
      puts "MISS session: $corner $side counted $count ports but listed [dict size $ports]"
      return -1
    }
    return $ports
  }

  proc first_few { names } {
    set text [join [lrange $names 0 4] ", "]
    if { [llength $names] > 5 } {
      append text " and [expr { [llength $names] - 5 }] more"
    }
    return $text
  }
  proc ports_word { count } {
    return [expr { $count == 1 ? "$count port" : "$count ports" }]
  }

  array set labels { input { setup hold } output { max min } }
  set summary {}
  foreach corner $corners {
    set broken 0
    foreach side { model layout } {
      set ports($side) [read_ports $corner $side]
      if { [string is integer -strict $ports($side)] } {
        incr misses [expr { abs($ports($side)) }]
        set broken 1
      }
    }
    puts "note time: $corner: model [format %.0f $seconds([list $corner model])] s,\
      layout [format %.0f $seconds([list $corner layout])] s"
    if { $broken } {
      continue
    }

    # Ports of one session alone, or of another direction. The view lists
    # the supply pins as signal pins, which the netlist does not have.
    set supplies {}
    foreach { side other label } { layout model "of the netlist not in the view" model layout "of the view not in the netlist" } {
      set alone {}
      dict for { port entry } $ports($side) {
        if { $port in $supply_pins } {
          dict unset ports($side) $port
          lappend supplies $port
        } elseif { ![dict exists $ports($other) $port] } {
          lappend alone $port
        }
      }
      if { [llength $alone] > 0 } {
        puts "MISS missing: $corner: [ports_word [llength $alone]] $label: [first_few $alone]"
        incr misses
      }
    }
    if { [llength $supplies] > 0 } {
      puts "note supplies: $corner: [join [lsort -unique $supplies] {, }] not compared"
    }

    set clocks {}
    set untimed {}
    set one_sided {}
    set turned {}
    set differences {}
    set compared 0
    dict for { port model } $ports(model) {
      if { ![dict exists $ports(layout) $port] } {
        continue
      }
      set layout [dict get $ports(layout) $port]
      set direction [lindex $model 0]
      if { $direction ne [lindex $layout 0] } {
        if { "clock" in [list $direction [lindex $layout 0]] } {
          lappend one_sided "$port (clock in one session only)"
        } else {
          lappend turned $port
        }
        continue
      }
      if { $direction eq "clock" } {
        lappend clocks $port
        continue
      }
      if { [lrange $model 1 2] eq "INF INF" && [lrange $layout 1 2] eq "INF INF" } {
        lappend untimed $port
        continue
      }
      incr compared
      foreach label $labels($direction) view [lrange $model 1 2] netlist [lrange $layout 1 2] {
        if { $view eq "INF" && $netlist eq "INF" } {
          continue
        }
        if { $view eq "INF" || $netlist eq "INF" } {
          set timed [expr { $view eq "INF" ? "netlist" : "view" }]
          lappend one_sided "$port ($label in the $timed only)"
          continue
        }
        set difference [expr { $view - $netlist }]
        lappend differences [list [expr { abs($difference) }] $difference $port $direction $label $view $netlist]
      }
    }
    if { [llength $turned] > 0 } {
      puts "MISS direction: $corner: [ports_word [llength $turned]] with another direction in the view: [first_few $turned]"
      incr misses
    }
    if { [llength $one_sided] > 0 } {
      puts "MISS timed: $corner: [llength $one_sided] figures timed in one session only: [first_few $one_sided]"
      incr misses
    }
    puts "note clocks: $corner: [llength $clocks] clock ports not compared: [join $clocks {, }]"
    if { [llength $untimed] > 0 } {
      puts "note untimed: $corner: [ports_word [llength $untimed]] without timing in either session: [join $untimed {, }]"
    }

    # ten largest differences
    set differences [lsort -real -decreasing -index 0 $differences]
    set over {}
    foreach entry $differences {
      if { [lindex $entry 0] > $limit } {
        lappend over [lindex $entry 2]
      }
    }
    set over [lsort -unique $over]
    foreach entry [lrange $differences 0 [expr { $listed - 1 }]] {
      lassign $entry size difference port direction label view netlist
      puts [format "diff %s: %-24s %-6s %-5s view %8.3f netlist %8.3f ns, %+.3f ns" \
        $corner $port $direction $label $view $netlist $difference]
    }
    if { [llength $differences] == 0 } {
      puts "MISS difference: $corner: no port is timed in both sessions"
      incr misses
      lappend summary [list $corner $compared 0 - -]
      continue
    }
    lassign [lindex $differences 0] size difference port direction label
    set worst [format "%s %s %+.3f ns" $port $label $difference]
    if { [llength $over] > 0 } {
      puts "MISS difference: $corner: [llength $over] of $compared ports beyond [format %.3f $limit] ns, worst $worst"
      incr misses
    } else {
      puts "ok   difference: $corner: $compared ports within [format %.3f $limit] ns, worst $worst"
    }
    lappend summary [list $corner $compared [llength $over] [format %.3f $size] "$port $label"]
  }

  puts ""
  puts [format "%-6s %8s %8s %10s  %s" corner compared over worst "at"]
  foreach line $summary {
    puts [format "%-6s %8s %8s %10s  %s" {*}$line]
  }
  puts "check views $level: [llength $corners] corners, $misses misses"
  exit [expr { $misses > 0 }]
}

lassign $::env(VIEW_SESSION) corner side
proc fail { check text } {
  puts "MISS $check: $::corner $::side: $text"
  exit 1
}

if { $side eq "model" } {
  # The view as one instance, with a wrapper port for every pin of the view,
  # so that a pin missing from the view is missing from this session.
  # The second library holds the shortest paths' delays, for min analysis.
  lassign [inputs $corner model] view_lib min_lib
  if { [catch { read_liberty -max $view_lib } message] } {
    fail view "cannot read $view_lib: $message"
  }
  if { [catch { read_liberty -min $min_lib } message] } {
    fail view "cannot read $min_lib: $message"
  }
  set cell [sta::find_liberty_cell $level]
  if { $cell eq "NULL" || $cell eq "" } {
    fail view "$view_lib holds no cell $level"
  }
  set declarations {}
  set connections {}
  set iterator [$cell liberty_port_iterator]
  while { [$iterator has_next] } {
    set port [$iterator next]
    if { [$port is_pwr_gnd] } {
      continue
    }
    set name [$port name]
    set range ""
    if { [$port is_bus] } {
      set bits {}
      set members [$port member_iterator]
      while { [$members has_next] } {
        regexp {\[(\d+)\]$} [[$members next] name] -> bit
        lappend bits $bit
      }
      $members finish
      set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    }
    set direction [sta::liberty_port_direction $port]
    if { $direction ni { input output } } {
      fail view "pin $name of $level is $direction, which the check does not compare"
    }
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  $iterator finish
  set wrapper $work_dir/${corner}_wrapper.v
  set file [open $wrapper w]
  puts $file "module ${level}_view ([join [lmap item $connections { regsub {^\.(\S+)\(.*$} $item {\1} }] {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  $level view ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  if { [catch { link_design -no_black_boxes ${level}_view } message] } {
    fail link "the wrapper of the view does not link: $message"
  }
} else {
  lassign [inputs $corner layout] stdcell_lib macro_lib macro_min_lib
  read_liberty $stdcell_lib
  if { $level eq "skathi_bcr" } {
    read_liberty -max $macro_lib
    read_liberty -min $macro_min_lib
  } else {
    read_liberty $macro_lib
  }
  read_verilog $views/$level.v
  if { [catch { link_design -no_black_boxes $level } message] || [catch { get_cells -quiet * }] } {
    fail link "$level does not link, and the warnings above name the cells or modules that are missing"
  }
  set unlinked {}
  foreach inst [get_cells -hierarchical *] {
    if { ![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] eq "" } {
      lappend unlinked [get_full_name $inst]
    }
  }
  if { [llength $unlinked] > 0 } {
    fail link "[llength $unlinked] instances have no Liberty cell, first [lindex $unlinked 0]"
  }
}

# The SDC counts the port budgets from a register's clock pin, which the view
# does not have, so both sessions drop -reference_pin and count the delays
# from the clock's edge at its port. The views are written without the
# driving cell, so it is dropped here too.
proc without_reference { command arguments } {
  set index [lsearch -exact $arguments -reference_pin]
  if { $index >= 0 } {
    set arguments [lreplace $arguments $index [expr { $index + 1 }]]
  }
  uplevel #0 [list sdc_$command {*}$arguments]
}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {}
foreach command { set_input_delay set_output_delay } {
  rename $command sdc_$command
  proc $command { args } "without_reference $command \$args"
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set read [catch { read_sdc $sdc_path } message]
foreach command { set_driving_cell set_input_delay set_output_delay } {
  rename $command {}
  rename sdc_$command $command
}
if { $read } {
  fail constraints "cannot read $sdc_path: $message"
}
set_propagated_clock [all_clocks]

# Every loaded net of the netlist must be annotated.
proc has_load { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 1 } {
    if { [get_property $pin direction] ne "output" } {
      return 0
    }
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set port [get_ports -quiet $name]
    if { [llength $port] != 1 || [get_property $port direction] ne "input" } {
      return 0
    }
    set net [get_nets -quiet $name]
  }
  if { [llength $net] != 1 } {
    return 0
  }
  return [expr { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
                 || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0 }]
}
if { $side eq "layout" } {
  set spef $views/${level}_$corner.spef
  if { [catch { read_spef $spef } message] } {
    fail parasitics "cannot read $spef: $message"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set bare {}
  foreach line [split $report "\n"] {
    if { [regexp {^ (\S.*)$} $line -> name] } {
      if { [has_load $name] } {
        lappend bare $name
      }
    } elseif { ![regexp {^(Found \d+ |\s*$)} $line] } {
      fail parasitics "report_parasitic_annotation printed a line that is not understood: $line"
    }
  }
  if { [llength $bare] > 0 } {
    fail parasitics "[llength $bare] loaded nets have no parasitics, first [lindex $bare 0]"
  }
  puts "ok   parasitics: $corner: every loaded net of $level is annotated"
}

# Per port: an input's worst setup and hold slack, and an output's latest
# and earliest arrival, in ns from the clock's edge at its port. The figures
# come from the worst path from or to the port, because the slack property of
# a port without a path is not INF: an unconnected input reads 0 and one held
# constant reads minus its input delay.
proc name_of { port } {
  return [string map { \\ "" } [get_full_name $port]]
}
proc worst { direction port bound } {
  set ends [find_timing_paths [expr { $direction eq "input" ? "-from" : "-to" }] $port -path_delay $bound \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 } {
    return { INF - }
  }
  set end [lindex $ends 0]
  if { $direction eq "input" } {
    set value [get_property $end slack]
    set far [get_property $end endpoint]
  } else {
    set value [get_property [lindex [get_property $end points] end] arrival]
    set far [get_property $end startpoint]
  }
  if { ![string is double -strict $value] } {
    fail figures "the $bound path of $direction [name_of $port] gives '$value'"
  }
  set far_port [get_ports -quiet [get_full_name $far]]
  set far_name [expr { [llength $far_port] == 1 ? [name_of $far_port] : "register" }]
  return [list [format %.4f $value] $far_name]
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [name_of $source]
  }
}
set lines {}
foreach direction { input output } {
  foreach port [expr { $direction eq "input" ? [all_inputs] : [all_outputs] }] {
    set name [name_of $port]
    if { $name in $clock_ports } {
      lappend lines "clock $name INF INF - -"
    } else {
      lassign [worst $direction $port max] latest latest_end
      lassign [worst $direction $port min] earliest earliest_end
      lappend lines "$direction $name $latest $earliest $latest_end $earliest_end"
    }
  }
}
set file [open $work_dir/${corner}_$side.ports w]
puts $file [join $lines "\n"]
close $file
puts "counted [llength $lines]"
exit 0
