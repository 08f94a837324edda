# bcr_quad pins: timestamps in on the west, recovered timing out on the east,
# the cascade through the gaps between the SRAMs

set sram_master [[ord::get_db] findMaster $sram]
set sram_h [um [$sram_master getHeight]]
set core [$block getCoreArea]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set band_y1 [expr { $core_y1 - $sram_h - $sram_halo }]
set band_y0 [expr { $core_y0 + $sram_h + $sram_halo }]
set band_h [expr { ($band_y1 - $band_y0) / $lanes }]
set west_sram [[only_instance $sram *lo_even*] getBBox]
set east_sram [[only_instance $sram *lo_odd*] getBBox]

# bit i of the recovered timing, bundled per lane as in an east partition's thru_in
proc rec_bit { i } {
  set lane [expr { $i / 33 }]
  set j [expr { $i % 33 }]
  if { $j < 11 } {
    return "rec_phase\[[expr { 11 * $lane + $j }]\]"
  } elseif { $j < 23 } {
    return "rec_period\[[expr { 12 * $lane + $j - 11 }]\]"
  } elseif { $j < 31 } {
    return "rec_edge_mask\[[expr { 8 * $lane + $j - 23 }]\]"
  }
  return "rec_lock\[[expr { 2 * $lane + $j - 31 }]\]"
}

# each lane's 72 slots in its band, every other Metal3 track at least
set slots_per_lane 72
set slot_pitch [expr { floor(($band_h - 2.0) / $slots_per_lane / 0.42) * 0.42 }]
set slot_y {}
if { $slot_pitch >= 0.84 } {
  for { set i 0 } { $i < $lanes * $slots_per_lane } { incr i } {
    set lane [expr { $i / $slots_per_lane }]
    set top [expr { $band_y1 - $lane * $band_h - 1.0 }]
    lappend slot_y [expr { $top - ($i % $slots_per_lane + 0.5) * $slot_pitch }]
  }
} else {
  # too few tracks in a band: spread all slots over the bands, lane order kept
  set slot_pitch [expr { floor(($band_y1 - $band_y0 - 2.0) / ($lanes * $slots_per_lane) / 0.42) * 0.42 }]
  if { $slot_pitch < 0.84 } {
    fail "west edge between the strips holds too few tracks for [expr { $lanes * $slots_per_lane }] slots"
  }
  puts "lane bands of $band_h um are too low for $slots_per_lane slots: spread over all bands"
  for { set i 0 } { $i < $lanes * $slots_per_lane } { incr i } {
    lappend slot_y [expr { $band_y1 - 1.0 - ($i + 0.5) * $slot_pitch }]
  }
}
puts [format "west and east slots: %d at a pitch of %.2f um" [llength $slot_y] $slot_pitch]

# slot i carries ts bit i on Metal3 and thru_in bit i on Metal5 in the west,
# thru_out bit i and rec bit i at the same height in the east
for { set i 0 } { $i < [llength $slot_y] } { incr i } {
  set y [expr { round([lindex $slot_y $i] / 0.42) * 0.42 }]
  put_pin [ts_bit $i] Metal3 0 $y
  put_pin "thru_in\[$i\]" Metal5 0 $y
  put_pin "thru_out\[$i\]" Metal3 $die_w $y
  if { $i < 132 } {
    put_pin [rec_bit $i] Metal5 $die_w $y
  }
}

# north gap: the cascade from the top or the north neighbour, clock in the middle
set gap_pins [concat \
  up_win_ann [bus up_win_slot 10] up_win_first up_win_active up_win_start up_win_end \
  up_reg_in_valid [bus up_reg_in_data 8] up_reg_out_valid [bus up_reg_out_data 8] \
  [bus up_scan_in 8] [bus up_scan_out 8] [bus up_position 2] rst_n scan_en test_mode \
  up_rd_req up_rd_south up_rd_half [bus up_rd_slot 10] \
  clk up_rd_rvalid [bus up_rd_rdata 64]]

# each up_* pin that the south neighbour drives or reads has its dn_* twin below it
set twins [dict create]
foreach suffix { ann first active start end } {
  dict set twins up_win_$suffix dn_win_$suffix
}
foreach bit [bus up_win_slot 10] {
  dict set twins $bit [string map { up_ dn_ } $bit]
}
dict set twins up_reg_in_valid dn_reg_out_valid
dict set twins up_reg_out_valid dn_reg_in_valid
for { set i 0 } { $i < 8 } { incr i } {
  dict set twins "up_reg_in_data\[$i\]" "dn_reg_out_data\[$i\]"
  dict set twins "up_reg_out_data\[$i\]" "dn_reg_in_data\[$i\]"
}
for { set i 0 } { $i < 4 } { incr i } {
  dict set twins "up_scan_in\[$i\]" "dn_scan_out\[$i\]"
  dict set twins "up_scan_out\[$i\]" "dn_scan_in\[$i\]"
}
foreach name { up_rd_req up_rd_half up_rd_rvalid } {
  dict set twins $name [string map { up_ dn_ } $name]
}
foreach bit [concat [bus up_rd_slot 10] [bus up_rd_rdata 64]] {
  dict set twins $bit [string map { up_ dn_ } $bit]
}

set gap_x0 [expr { [um [$west_sram xMax]] + 2.0 }]
set gap_x1 [expr { [um [$east_sram xMin]] - 2.0 }]
set gap_pitch [expr { floor(($gap_x1 - $gap_x0) / [llength $gap_pins] / 0.48) * 0.48 }]
if { $gap_pitch < 0.48 } {
  fail "[llength $gap_pins] pins do not fit the gap of [expr { $gap_x1 - $gap_x0 }] um"
}
set x [expr { ceil(($gap_x0 + (($gap_x1 - $gap_x0) - $gap_pitch * [llength $gap_pins]) / 2) / 0.48) * 0.48 }]
set vertical_layers { Metal2 Metal4 }
set index 0
foreach name $gap_pins {
  set layer [lindex $vertical_layers [expr { $index % 2 }]]
  put_pin $name $layer $x $die_h
  if { [dict exists $twins $name] } {
    put_pin [dict get $twins $name] $layer $x 0
  }
  set x [expr { $x + $gap_pitch }]
  incr index
}
puts [format "gap pins: %d at a pitch of %.2f um" [llength $gap_pins] $gap_pitch]

# lane phases on TopMetal1 over the east strip. The south neighbour's bits
# pass straight through on one track each, dn_lane_phase bit i below
# up_lane_phase bit i + 44, because a jog over the SRAM finds no room on
# Metal5. The top makes the two-track jog in the channel. Pins stay on every
# other track and off the tracks beside the TopMetal1 supply straps, which
# would push their wires into such a jog.
proc strap_free { x } {
  global margin_x strap_offset strap_pitch strap_width
  set centre [expr { $margin_x + $strap_offset }]
  set half_pitch [expr { $strap_pitch / 2 }]
  set nearest [expr { $centre + round(($x - $centre) / $half_pitch) * $half_pitch }]
  return [expr { abs($x - $nearest) > $strap_width / 2 + 0.82 + 1.64 }]
}
proc next_track { track } {
  while { ![strap_free [expr { 1.64 + $track * 2.28 }]] } {
    incr track
  }
  return $track
}
set track [expr { int(ceil(([um [$east_sram xMin]] + $sram_halo - 1.64) / 2.28)) }]
for { set i 0 } { $i < 44 } { incr i } {
  set track [next_track $track]
  set own_x [expr { 1.64 + $track * 2.28 }]
  set track [next_track [expr { $track + 2 }]]
  set pass_x [expr { 1.64 + $track * 2.28 }]
  incr track 2
  put_pin "up_lane_phase\[$i\]" TopMetal1 $own_x $die_h
  put_pin "up_lane_phase\[[expr { $i + 44 }]\]" TopMetal1 $pass_x $die_h
  put_pin "dn_lane_phase\[$i\]" TopMetal1 $pass_x 0
}
