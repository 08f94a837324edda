# skathi_bcr: clock branches of the partitions, and the delay ahead of the top's tree

source $flow_dir/$level/channels.tcl

proc detach_branch_pins { } {
  global clock_net
  set ::branch_pins {}
  foreach inst [instances_of bcr_quad] {
    set pin [$inst findITerm clk]
    if { [$pin getNet] ne $clock_net } {
      fail "[$inst getName]/clk is not on the clock port's net"
    }
    $pin disconnect
    lappend ::branch_pins $pin
  }
}

# count buffers between a net and some of its loads
proc insert_stages { name net loads count x y } {
  for { set stage 0 } { $stage < $count } { incr stage } {
    set net [add_repeater sg13g2_buf_16 ${name}_$stage $net $x [expr { $y - 4 * $stage }]]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# The partition's mean register insertion comes from its abstract stage. The
# timing view's max_clock_tree_path is the latest register's, about 0.1 ns
# past the mean, and balancing on it left the partitions early at the fast
# corner, which flat timing found as -0.101 ns of hold on seq_first (runs R4
# and T3).
proc partition_insertion { corner } {
  global build_dir
  set path $build_dir/bcr_quad/abstract/bcr_quad_$corner.insertion
  if { ![file exists $path] } {
    fail "bcr_quad has no mean register insertion at $corner ($path)"
  }
  set file [open $path]
  set insertion [string trim [read $file]]
  close $file
  if { ![string is double -strict $insertion] } {
    fail "$path holds no figure"
  }
  return $insertion
}

proc pin_arrival { pin corner } {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]]
}

# partitions' registers less the top's, by corner
proc latency_gap { } {
  global branch_pins
  estimate_parasitics -placement
  set gaps {}
  foreach corner { slow fast } {
    set top [mean_clock_arrival core_clk $corner]
    set sum 0.0
    foreach pin $branch_pins {
      set name [[$pin getInst] getName]/clk
      set arrival [pin_arrival $name $corner]
      set registers [expr { $arrival + [partition_insertion $corner] }]
      puts [format "partition clock %s %s: pin %.3f ns, registers %.3f ns, top registers' mean %.3f ns, gap %+.3f ns" \
        $corner $name $arrival $registers $top [expr { $registers - $top }]]
      set sum [expr { $sum + $registers }]
    }
    dict set gaps $corner [expr { $sum / [llength $branch_pins] - $top }]
  }
  return $gaps
}

# The tree leaves a few registers on a net between two of its levels, where
# they arrive about 0.1 ns before the rest. Each gets a leaf buffer of its own.
proc buffer_lone_sinks { } {
  set block [ord::get_db_block]
  set lone {}
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set sinks {}
    set buffers 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [string match clkbuf_* [[$iterm getInst] getName]] } {
        incr buffers
      } else {
        lappend sinks $iterm
      }
    }
    if { $buffers > 0 } {
      lappend lone {*}$sinks
    }
  }
  set count 0
  foreach iterm $lone {
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    $iterm disconnect
    $iterm connect [add_repeater sg13g2_buf_16 clk_lone_leaf_$count $net [um $x] [um $y]]
    incr count
  }
  puts "registers given a leaf buffer of their own: $count"
}

proc build_branches { } {
  global block clock_net branch_pins branch_spacing
  buffer_lone_sinks

  # branches along the channels
  # Every branch is laid as long as the longest, the shorter ones with a loop
  # in the north strip, so that the four have the same stages and wire. Stages
  # that differ in wire alone drift apart from estimated to routed wires.
  set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
  set port_x [um [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]]
  set port_y [um [$port_box yMin]]
  set paths {}
  foreach pin $branch_pins {
    dict set paths $pin [channel_path $port_x $port_y $pin]
  }
  set longest [tcl::mathfunc::max {*}[lmap path [dict values $paths] { path_length $path }]]
  set tree_loads [$clock_net getITerms]
  set root [add_repeater sg13g2_buf_16 clk_branch_root $clock_net $port_x [expr { $port_y - 10 }]]
  foreach pin $branch_pins {
    set path [dict get $paths $pin]
    set loop [expr { ($longest - [path_length $path]) / 2 }]
    if { $loop > 1.0 } {
      set side [expr { [lindex $path end-1] < $port_x ? -1 : 1 }]
      set far_x [expr { $port_x + $side * $loop }]
      set path [concat [list $port_x $port_y $port_x [expr { $port_y - 30 }] $far_x [expr { $port_y - 30 }] \
        $far_x [expr { $port_y - 60 }] $port_x [expr { $port_y - 60 }]] [lrange $path 2 end]]
    }
    set name [string map { u_quad_ clk_branch_ } [[$pin getInst] getName]]
    $pin connect [lay_repeaters sg13g2_buf_16 $name $root $path $branch_spacing 0.5]
    puts [format "clock branch %s: %.0f um to the pin, %.0f um laid" [[$pin getInst] getName] \
      [path_length [dict get $paths $pin]] [path_length $path]]
  }

  # delay ahead of the later side
  # The partition's tree scales less with the corner than a chain of buffers,
  # so no count closes the gap at both corners. We split it in proportion to
  # the stage delays of about 0.09 ns slow and 0.04 ns fast, which leaves the
  # partitions early at the slow corner and late by half as much at the fast.
  set_propagated_clock [all_clocks]
  set gaps [latency_gap]
  set count 0.0
  foreach { corner step } { slow 0.09 fast 0.04 } {
    set count [expr { $count + [dict get $gaps $corner] / $step / 2 }]
  }
  set count [expr { round($count) }]
  puts [format "latency gap before balancing: %+.3f ns slow, %+.3f ns fast, %d stages" \
    [dict get $gaps slow] [dict get $gaps fast] $count]
  if { $count > 0 } {
    insert_stages clk_tree_delay $clock_net $tree_loads $count [expr { $port_x + 20 }] [expr { $port_y - 20 }]
  } elseif { $count < 0 } {
    insert_stages clk_branch_delay $clock_net [list [[$block findInst clk_branch_root] findITerm A]] \
      [expr { -$count }] [expr { $port_x - 40 }] [expr { $port_y - 20 }]
  }
  set gaps [latency_gap]
  puts [format "latency gap after balancing: %+.3f ns slow, %+.3f ns fast" [dict get $gaps slow] [dict get $gaps fast]]
}
