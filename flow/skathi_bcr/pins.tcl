# skathi_bcr pins: each lane's timestamps enter at the height of the partition
# pin that takes them, recovered timing leaves at the height it comes out

proc partition_pin { inst pin } {
  set mterm [[$inst getMaster] findMTerm $pin]
  if { $mterm eq "NULL" } {
    fail "bcr_quad has no pin $pin"
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  lassign [$inst getLocation] x y
  return [list [[$box getTechLayer] getName] \
    [um [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]] \
    [um [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc partition_of { lane } {
  set row [expr { $lane / 8 }]
  set column [expr { $lane % 2 }]
  return [lindex { u_quad_nw u_quad_ne u_quad_sw u_quad_se } [expr { 2 * $row + $column }]]
}

# block lane n is local lane (n % 8) / 2 of its partition; the east lanes'
# timestamps cross the west partition on thru_in
for { set lane 0 } { $lane < 16 } { incr lane } {
  set local [expr { ($lane % 8) / 2 }]
  set west [only_instance bcr_quad [string map { _ne _nw _se _sw } [partition_of $lane]]]
  set east [only_instance bcr_quad [string map { _nw _ne _sw _se } [partition_of $lane]]]
  for { set j 0 } { $j < 72 } { incr j } {
    set index [expr { 72 * $local + $j }]
    if { $j < 8 } {
      set top_pin "ts_edge_mask\[[expr { 8 * $lane + $j }]\]"
    } else {
      set top_pin "ts_fine_time\[[expr { 64 * $lane + $j - 8 }]\]"
    }
    if { $lane % 2 == 0 } {
      set inner [ts_bit $index]
    } else {
      set inner "thru_in\[$index\]"
    }
    lassign [partition_pin $west $inner] layer x y
    put_pin $top_pin $layer 0 $y
  }

  # recovered timing: own pins of the east partition, or its thru_out for the west lanes
  set fields { rec_phase 11 rec_period 12 rec_edge_mask 8 rec_lock 2 }
  set offset 0
  foreach { field width } $fields {
    for { set k 0 } { $k < $width } { incr k } {
      set top_pin "$field\[[expr { $width * $lane + $k }]\]"
      if { $lane % 2 == 1 } {
        set inner "$field\[[expr { $width * $local + $k }]\]"
      } else {
        set inner "thru_out\[[expr { 33 * $local + $offset + $k }]\]"
      }
      lassign [partition_pin $east $inner] layer x y
      put_pin $top_pin $layer $die_w $y
    }
    incr offset $width
  }
}

# north edge, over the strip of top-level units
set north_pins [concat \
  seq_valid [bus seq_slot 10] [bus seq_length 4] seq_first \
  log_valid log_ready [bus log_data 64] \
  clk rst_n ring_clk ring_rst_n ring_in ring_out \
  scan_en test_mode [lrange [bus scan_in 20] 16 end] [bus scan_out 20]]
set pitch 1.92
set x [expr { round(($die_w - $pitch * [llength $north_pins]) / 2 / 0.48) * 0.48 }]
set index 0
foreach name $north_pins {
  put_pin $name [lindex { Metal2 Metal4 } [expr { $index % 2 }]] $x $die_h
  set x [expr { $x + $pitch }]
  incr index
}

# partition chains' scan inputs, straight above their up_scan_in pins
# A south partition's chain passes the north partition's feedthrough before
# its first flop, and the 4.5 ns port budget leaves the top about 0.2 ns for
# the strip. Brought in from the middle of the edge, scan_in[15] missed by
# 0.33 ns (run T3).
foreach column { w e } first { 0 8 } {
  set north [only_instance bcr_quad u_quad_n$column]
  set sum 0.0
  for { set bit 0 } { $bit < 8 } { incr bit } {
    lassign [partition_pin $north "up_scan_in\[$bit\]"] layer pin_x pin_y
    set sum [expr { $sum + $pin_x }]
  }
  set x [expr { round(($sum / 8 - 3.5 * $pitch) / 0.48) * 0.48 }]
  for { set bit 0 } { $bit < 8 } { incr bit } {
    put_pin "scan_in\[[expr { $first + $bit }]\]" [lindex { Metal2 Metal4 } [expr { $bit % 2 }]] $x $die_h
    set x [expr { $x + $pitch }]
  }
}
