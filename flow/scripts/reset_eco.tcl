# Reset ECO on the routed top: the partitions' rst_n branches move to the synchronized core reset
source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(FLOW_DIR)/scripts/readings.tcl

set start_odb $::env(START_ODB)
read_db $start_odb
read_views { slow fast }
set ::clock_tree_built 1
read_constraints $::env(SDC_PATH)
set_propagated_clock [all_clocks]
wire_models
foreach { layer adjustment } $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_connect

set block [ord::get_db_block]
proc is_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# the synchronized core reset: the net that u_core_reset drives out of its hierarchy
set core_reset [$block findNet core_rst_n]
if { $core_reset eq "NULL" } {
  fail "reset eco: no net core_rst_n in $start_odb"
}
set core_driver [$core_reset getFirstOutput]
if { $core_driver eq "NULL" || ![string match u_core_reset/* [[$core_driver getInst] getName]] } {
  fail "reset eco: core_rst_n is not driven from u_core_reset"
}

# branch roots
# From each partition's rst_n pin, back over buffers whose input net feeds
# nothing else. The first buffer whose input net is shared is the root of
# that partition's branch, and its input moves to core_rst_n.
set roots {}
set touched [list $core_reset]
foreach quad { u_quad_nw u_quad_ne u_quad_sw u_quad_se } {
  set net [[only_instance bcr_quad $quad] findITerm rst_n]
  set net [$net getNet]
  set buffers 0
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![is_buffer [$driver getInst]] } {
      fail "reset eco: $quad rst_n reaches [$net getName], which no buffer drives"
    }
    set input [[$driver getInst] findITerm A]
    incr buffers
    set upstream [$input getNet]
    if { [llength [$upstream getITerms]] + [llength [$upstream getBTerms]] > 2 } {
      break
    }
    set net $upstream
  }
  set root [$driver getInst]
  puts [format "reset eco: %s branch of %d buffers, root %s (%s) at (%.1f, %.1f) on %s" $quad $buffers \
    [$root getName] [[$root getMaster] getName] {*}[lmap value [$root getLocation] { um $value }] [$upstream getName]]
  lappend roots $input
  if { [lsearch -exact $touched $upstream] < 0 } {
    lappend touched $upstream
  }
}

# new parents
# core_rst_n already drives six loads, and the kit's fanout limit of 8 binds.
# Each root goes to the nearest net with room: core_rst_n or the output of a
# buffer of drive 4 or more that core_rst_n feeds directly.
set max_fanout 8
set parents [list $core_reset]
foreach load [$core_reset getITerms] {
  set inst [$load getInst]
  if { ![$load isOutputSignal] && [regexp {^sg13g2_buf_(4|8|16)$} [[$inst getMaster] getName]] } {
    lappend parents [[$inst findITerm X] getNet]
  }
}
proc load_count { net } {
  return [llength [lsearch -all -inline -not [lmap term [$net getITerms] { $term isOutputSignal }] 1]]
}
proc distance { net inst } {
  lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0
  lassign [$inst getLocation] x1 y1
  return [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
}

# reconnection and reroute of the touched nets
# The channel feeds to the south partitions are dont_touch, and keep it.
global_route -start_incremental
foreach input $roots {
  set root [$input getInst]
  set parent ""
  foreach net $parents {
    if { [load_count $net] < $max_fanout && ($parent eq "" || [distance $net $root] < [distance $parent $root]) } {
      set parent $net
    }
  }
  if { $parent eq "" } {
    fail "reset eco: no net of the synchronized reset has room for [$root getName]"
  }
  set held [$root isDoNotTouch]
  $root setDoNotTouch 0
  $input disconnect
  $input connect $parent
  $root setDoNotTouch $held
  puts [format "reset eco: %s now on %s (%s), %.1f um from its driver, %d loads" [$root getName] [$parent getName] \
    [[[$parent getFirstOutput] getInst] getName] [um [distance $parent $root]] [load_count $parent]]
  if { [lsearch -exact $touched $parent] < 0 } {
    lappend touched $parent
  }
}
foreach net $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts "reset eco: [$net getName] rerouted, [llength [$net getITerms]] cell pins"
}
global_route -end_incremental -congestion_report_file $level_dir/congestion_reset_eco.rpt
detailed_route -output_drc $level_dir/reset_eco_drc.rpt -droute_end_iter 64 -verbose 1

# antennas, two rounds at most; a diode makes the change more than metal
set antenna_rounds 0
while { [check_antennas] > 0 && $antenna_rounds < 2 } {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  filler_placement { sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1 }
  global_connect
  detailed_route -output_drc $level_dir/reset_eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
puts "reset eco: $antenna_rounds antenna rounds"
check_antennas -report_file $level_dir/reset_eco_antennas.rpt
global_connect
save_stage reset_eco

# buffers and wire of the new path, from the core reset to the partitions' pins
foreach quad { u_quad_nw u_quad_ne u_quad_sw u_quad_se } {
  set net [[[only_instance bcr_quad $quad] findITerm rst_n] getNet]
  set nets {}
  set cells {}
  while { $net ne $core_reset } {
    set nets [linsert $nets 0 [$net getName]]
    set driver [[$net getFirstOutput] getInst]
    set cells [linsert $cells 0 [[$driver getMaster] getName]]
    set net [[$driver findITerm A] getNet]
  }
  puts "reset eco: core_rst_n to $quad/rst_n through [llength $cells] buffers: [join $cells { }]"
  report_wire_length -net [linsert $nets 0 core_rst_n] -detailed_route
}
report_stage_time
