source $::env(FLOW_DIR)/scripts/common.tcl
load_stage $::env(PREVIOUS_STAGE)

set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [um [$die xMax]]
set die_h [um [$die yMax]]
set pin_counts [dict create]

# pins stick into the die on the layer's own direction
proc put_pin { name layer x y } {
  global die_w die_h pin_counts
  set depth [expr { $layer eq "TopMetal1" || $layer eq "TopMetal2" ? 2.0 : 1.0 }]
  set width [expr { $layer eq "TopMetal1" ? 1.64 : $layer eq "TopMetal2" ? 1.8 : 0.3 }]
  if { $x <= 0 } {
    set edge west
  } elseif { $x >= $die_w } {
    set edge east
  } elseif { $y <= 0 } {
    set edge south
  } else {
    set edge north
  }
  if { $edge eq "west" || $edge eq "east" } {
    set size [list $depth $width]
  } else {
    set size [list $width $depth]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
    -force_to_die_boundary -placed_status
  dict incr pin_counts "$edge $layer"
}

# bit i of the partition's timestamp bundles, lane by lane as in thru_in
proc ts_bit { i } {
  set lane [expr { $i / 72 }]
  set j [expr { $i % 72 }]
  if { $j < 8 } {
    return "ts_edge_mask\[[expr { 8 * $lane + $j }]\]"
  }
  return "ts_fine_time\[[expr { 64 * $lane + $j - 8 }]\]"
}

proc bus { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

source $flow_dir/$level/pins.tcl

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"
       && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  fail "[llength $unplaced] pins not placed: [lrange $unplaced 0 9]"
}

puts "pins by edge and layer:"
puts [format "  %-6s %-10s %6s" edge layer pins]
set total 0
foreach key [lsort [dict keys $pin_counts]] {
  puts [format "  %-6s %-10s %6d" {*}$key [dict get $pin_counts $key]]
  incr total [dict get $pin_counts $key]
}
puts [format "  %-17s %6d" total $total]

save_stage pins
report_stage_time
