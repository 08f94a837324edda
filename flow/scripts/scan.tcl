source $::env(FLOW_DIR)/scripts/common.tcl
load_stage $::env(PREVIOUS_STAGE)

set db [ord::get_db]
set block [ord::get_db_block]

# scan port bits of each level, by root clock
if { $level eq "bcr_quad" } {
  set scan_in_port up_scan_in
  set scan_out_port up_scan_out
  set chain_plan { clk { 0 1 2 3 } }
} else {
  set scan_in_port scan_in
  set scan_out_port scan_out
  set chain_plan { clk { 16 17 18 } ring_clk { 19 } }
}
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set scan_enable [[$block findBTerm scan_en] getNet]

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc output_net { inst } {
  set iterm [$inst findITerm Q]
  if { [$iterm getNet] eq "NULL" } {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "scan_q_[incr ::open_outputs]"]
  }
  return [$iterm getNet]
}

# the clock port behind a gated branch
proc clock_root { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      fail "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input eq "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      fail "clock net [$net getName] cannot be traced through [$inst getName]"
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# flops
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  if { [$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL" } {
    fail "[$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
  }
  lappend flops $inst
  set is_flop([$inst getName]) 1
}
set latches_before [llength [all_registers -level_sensitive -cells]]
puts "scan: [llength $flops] flops, $latches_before latches before stitching"

# A synchronizer's first stage must feed its second stage and nothing else,
# so the two stay together on the chain with the first stage in front.
set units {}
array set paired {}
foreach inst $flops {
  if { ![string match *first_stage* [$inst getName]] } {
    continue
  }
  set next {}
  foreach iterm [[output_net $inst] getITerms] {
    set load [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "D" && [info exists is_flop([$load getName])] } {
      lappend next $load
    }
  }
  if { [llength $next] != 1 } {
    fail "synchronizer stage [$inst getName] feeds [llength $next] flops"
  }
  lappend units [list $inst [lindex $next 0]]
  set paired([$inst getName]) 1
  set paired([[lindex $next 0] getName]) 1
}
puts "scan: [llength $units] synchronizer pairs kept together"
foreach inst $flops {
  if { ![info exists paired([$inst getName])] } {
    lappend units [list $inst]
  }
}

# domains and clock branches
foreach unit $units {
  set nets {}
  foreach inst $unit {
    lappend nets [[$inst findITerm CLK] getNet]
  }
  if { [llength [lsort -unique $nets]] != 1 } {
    fail "synchronizer [[lindex $unit 0] getName] spans two clock branches"
  }
  set net [lindex $nets 0]
  if { ![info exists root([$net getName])] } {
    set root([$net getName]) [clock_root $net]
  }
  set domain $root([$net getName])
  if { ![dict exists $chain_plan $domain] } {
    fail "[[lindex $unit 0] getName] is clocked from $domain, which has no chain"
  }
  dict lappend branches $domain [list [$net getName] $unit]
}

# Serpentine over the bounding box of a domain's flops, in stripes from the
# north. The stripe height sqrt(3 A / n) keeps the links short for spread flops.
proc serpentine { units } {
  set xs {}
  set ys {}
  foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    lappend xs $x
    lappend ys $y
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_max [tcl::mathfunc::max {*}$ys]
  set area [expr { max(1.0, double($x_max - $x_min) * ($y_max - [tcl::mathfunc::min {*}$ys])) }]
  set stripe [expr { max(1, int(sqrt(3.0 * $area / [llength $units]))) }]
  set keyed {}
  foreach unit $units x $xs y $ys {
    set row [expr { ($y_max - $y) / $stripe }]
    set along [expr { $row % 2 ? $x_max - $x : $x - $x_min }]
    lappend keyed [list $row $along $unit]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $keyed { lindex $entry 2 }]
}

# Each domain's branches are laid end to end, the largest first, and the
# sequence is cut into equal chains, so a chain changes branch only where
# two branches meet.
set chains {}
dict for { domain indices } $chain_plan {
  if { ![dict exists $branches $domain] } {
    fail "no flop is clocked from $domain"
  }
  set placed_order {}
  foreach unit [serpentine [lmap entry [dict get $branches $domain] { lindex $entry 1 }]] {
    dict lappend placed_order [[[[lindex $unit 0] findITerm CLK] getNet] getName] $unit
  }
  set order {}
  dict for { net members } $placed_order {
    lappend order [list [llength $members] $net]
  }
  set order [lsort -integer -decreasing -index 0 [lsort -index 1 $order]]
  set sequence {}
  foreach entry $order {
    lappend sequence {*}[dict get $placed_order [lindex $entry 1]]
  }

  set total 0
  foreach unit $sequence {
    incr total [llength $unit]
  }
  set count [llength $indices]
  set chain 0
  set filled 0
  set current {}
  foreach unit $sequence {
    lappend current {*}$unit
    incr filled [llength $unit]
    if { $chain < $count - 1 && $filled >= round(($chain + 1) * double($total) / $count) } {
      lappend chains [list [lindex $indices $chain] $current $domain]
      set current {}
      incr chain
    }
  }
  lappend chains [list [lindex $indices $chain] $current $domain]
  puts "scan: $domain has $total flops on [llength $order] branches, cut into $count chains"
}

# Lockup latch: transparent while the launching clock is low, so a bit
# launched at a rising edge reaches the next branch after the falling edge.
proc add_lockup { name data_net clock_net location { out_net NULL } } {
  global block lockup_master tie_master
  set latch [odb::dbInst_create $block $lockup_master $name]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set high [odb::dbNet_create $block ${name}_high]
  if { $out_net eq "NULL" } {
    set out_net [odb::dbNet_create $block ${name}_q]
  }
  connect $latch D $data_net
  connect $latch GATE_N $clock_net
  connect $latch RESET_B $high
  connect $latch Q $out_net
  connect $tie L_HI $high
  foreach inst [list $latch $tie] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  return $latch
}

proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# stitch
set descriptions {}
set removed_ties 0
set crossing_latches 0
set end_latches 0
set lengths {}
foreach entry $chains {
  lassign $entry index members domain
  set name chain$index
  set in_name "${scan_in_port}\[$index\]"
  set out_name "${scan_out_port}\[$index\]"
  set in_bterm [$block findBTerm $in_name]
  set out_bterm [$block findBTerm $out_name]
  if { $in_bterm eq "NULL" || $out_bterm eq "NULL" } {
    fail "no port $in_name or $out_name"
  }
  set net [port_net $in_name]
  set point [list [[$in_bterm getBBox] xMin] [[$in_bterm getBBox] yMin]]
  set wire 0
  set elements {}
  set previous NULL
  set latches 0
  set crossings {}
  foreach inst $members {
    set clock_net [[$inst findITerm CLK] getNet]
    if { $previous ne "NULL" && $clock_net ne [[$previous findITerm CLK] getNet] } {
      set latch [add_lockup scan_lockup_${index}_$latches $net [[$previous findITerm CLK] getNet] [centre $previous]]
      incr latches
      incr crossing_latches
      lappend crossings "[[[$previous findITerm CLK] getNet] getName] to [$clock_net getName]"
      lappend elements [$latch getName]
      set net [[$latch findITerm Q] getNet]
    }
    connect $inst SCD $net
    connect $inst SCE $scan_enable
    set here [centre $inst]
    incr wire [distance $point $here]
    set point $here
    lappend elements [$inst getName]
    set net [output_net $inst]
    set previous $inst
  }

  # the chain leaves the level through a lockup latch in place of the RTL's tie
  set out_net [port_net $out_name]
  set driver [$out_net getFirstOutput]
  if { $driver ne "NULL" } {
    if { ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
      fail "$out_name is driven by [[$driver getInst] getName], not by a tie cell"
    }
    odb::dbInst_destroy [$driver getInst]
    incr removed_ties
  }
  # The end latch stands at the port, because its weak output would
  # otherwise drive the whole way from the last flop (-0.62 ns on a 288 fF
  # wire in the partition). The flop's own output takes that wire in the
  # half cycle before the latch opens.
  set core [$block getCoreArea]
  set out_box [$out_bterm getBBox]
  set port_location [list \
    [expr { min(max([$out_box xMin], [$core xMin]), [$core xMax]) }] \
    [expr { min(max([$out_box yMin], [$core yMin]), [$core yMax] - 3780) }]]
  set latch [add_lockup scan_lockup_${index}_$latches $net [[$previous findITerm CLK] getNet] \
    $port_location $out_net]
  incr latches
  incr end_latches
  lappend elements [$latch getName]
  if { [$block findNet $out_name] eq "NULL" } {
    $out_net rename $out_name
  }
  incr wire [distance $point [list [[$out_bterm getBBox] xMin] [[$out_bterm getBBox] yMin]]]

  dict lappend lengths $domain [llength $members]
  lappend descriptions [list $name $in_name $out_name {*}$elements]
  puts [format "%s: %s to %s, %d flops, %d lockup latches, %.0f um of scan wire" \
    $name $in_name $out_name [llength $members] $latches [um $wire]]
  foreach crossing $crossings {
    puts "$name: lockup latch from $crossing"
  }
}
global_connect

# every flop on exactly one chain, each element fed by the one before it
set on_chain 0
foreach description $descriptions {
  set net [[$block findBTerm [lindex $description 1]] getNet]
  set previous [lindex $description 1]
  foreach name [lrange $description 3 end] {
    set inst [$block findInst $name]
    set pin [expr { [$inst getMaster] eq $lockup_master ? "D" : "SCD" }]
    if { [[$inst findITerm $pin] getNet] ne $net } {
      fail "$name/$pin is not fed by $previous"
    }
    if { $pin eq "SCD" } {
      if { [info exists chained($name)] } {
        fail "$name is on two chains"
      }
      set chained($name) 1
      incr on_chain
      if { [[$inst findITerm SCE] getNet] ne $scan_enable } {
        fail "$name/SCE is not on scan_en"
      }
    }
    set net [[$inst findITerm Q] getNet]
    set previous $name
  }
  if { $net ne [[$block findBTerm [lindex $description 2]] getNet] } {
    fail "[lindex $description 0] does not reach [lindex $description 2]"
  }
}
set missing 0
foreach inst $flops {
  if { ![info exists chained([$inst getName])] } {
    if { $missing < 20 } {
      puts "not on a chain: [$inst getName]"
    }
    incr missing
  }
}
if { $missing > 0 } {
  fail "$missing flops are on no chain"
}
foreach description $descriptions {
  set elements [lrange $description 3 end]
  foreach name $elements next [lrange $elements 1 end] {
    if { ![string match *first_stage* $name] } {
      continue
    }
    set stage [$block findInst $name]
    if { $next eq "" || [[$block findInst $next] getMaster] eq $lockup_master
         || [[[$block findInst $next] findITerm D] getNet] ne [[$stage findITerm Q] getNet] } {
      fail "[lindex $description 0] leaves synchronizer stage $name for another flop than its second stage"
    }
  }
}
dict for { domain domain_lengths } $lengths {
  set spread [expr { [tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths] }]
  if { $spread > 2 } {
    fail "the $domain chains differ in length by $spread flops"
  }
}

set chain_file [open $level_dir/scan_chains.txt w]
puts $chain_file "# chain, scan input, scan output, then the flops and lockup latches from input to output,\
  with the names of the netlist"
foreach description $descriptions {
  puts $chain_file [regsub -all {\\(.)} [join $description " "] {\1}]
}
close $chain_file
puts "scan: [llength $descriptions] chains, $on_chain flops, [expr { $crossing_latches + $end_latches }] lockup latches\
  ($crossing_latches at branch crossings, $end_latches at chain ends), $removed_ties ties removed"
puts "wrote $level_dir/scan_chains.txt"

estimate_parasitics -placement
report_worst_slack -max -digits 3

check_supplies
check_unconstrained
save_stage scan
report_stage_time
