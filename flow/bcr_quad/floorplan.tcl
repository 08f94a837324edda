# bcr_quad: log SRAMs in two strips, the four lane bands between them

set block [ord::get_db_block]
set sram_master [[ord::get_db] findMaster $sram]
set sram_w [um [$sram_master getWidth]]
set sram_h [um [$sram_master getHeight]]

# outline from the expected routed area at the target utilization and aspect
set macro_area [expr { 4 * $sram_w * $sram_h }]
set core_area [expr { $scan_area * $area_growth / $utilization + $macro_area }]
set skew [expr { 2 * ($aspect * $margin_y - $margin_x) }]
set core_h [expr { (sqrt($skew * $skew + 4 * $aspect * $core_area) - $skew) / (2 * $aspect) }]

# each lane band must hold its 72 west pin slots on every other Metal3 track
set min_core_h [expr { 2 * ($sram_h + $sram_halo) + $lanes * (72 * 0.84 + 2.0) }]
if { $core_h < $min_core_h } {
  puts [format "core height %.1f um is below the strips and bands (%.1f um), raised" $core_h $min_core_h]
  set core_h $min_core_h
}
set core_h [snap $core_h 3.78]
set core_w [snap [expr { $aspect * ($core_h + 2 * $margin_y) - 2 * $margin_x }] 0.48]
set strips_w [expr { 2 * $sram_w + $sram_gap }]
if { $core_w < $strips_w } {
  puts [format "core width %.1f um is below the SRAM strips (%.1f um), raised" $core_w $strips_w]
  set core_w [snap $strips_w 0.48]
}

# The width the strips leave goes to the west and east ends, where the
# timestamp and recovered-timing registers and the feedthrough repeaters sit
# beside their pins over the full height.
set end_w [expr { floor(($core_w - $strips_w) / 2 / 0.48) * 0.48 }]
set die_w [expr { $core_w + 2 * $margin_x }]
set die_h [expr { $core_h + 2 * $margin_y }]
puts [format "bcr_quad outline: %.2f x %.2f um (estimate %s x %s), aspect %.2f, core %.2f x %.2f um" \
  $die_w $die_h {*}$outline_estimate [expr { $die_w / $die_h }] $core_w $core_h]
puts [format "SRAM strips %.2f um wide, %.2f um free at each end, %.2f um between the SRAMs" \
  $strips_w $end_w [expr { $core_w - 2 * $sram_w - 2 * $end_w }]]
puts [format "utilization: %.1f%% of the core less the macros, %.1f%% expected when routed" \
  [expr { 100 * $scan_area / ($core_w * $core_h - $macro_area) }] \
  [expr { 100 * $scan_area * $area_growth / ($core_w * $core_h - $macro_area) }]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin_x $margin_y [expr { $margin_x + $core_w }] [expr { $margin_y + $core_h }]]

# lo SRAMs along the north edge, pins facing south
set core_x0 $margin_x
set core_x1 [expr { $margin_x + $core_w }]
set core_y0 $margin_y
set core_y1 [expr { $margin_y + $core_h }]
set west_x [expr { $core_x0 + $end_w }]
set east_x [expr { $core_x1 - $end_w - $sram_w }]
set sram_places [list \
  *lo_even* [list $west_x [expr { $core_y1 - $sram_h }]] R0 \
  *lo_odd* [list $east_x [expr { $core_y1 - $sram_h }]] R0 \
  *hi_even* [list $west_x $core_y0] MX \
  *hi_odd* [list $east_x $core_y0] MX]

# the hi SRAMs are flipped, so their pins face north
foreach { pattern location orient } $sram_places {
  set inst [only_instance $sram $pattern]
  place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "placed [$inst getName] at $location $orient"
}

# rows stop a halo short of every SRAM
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# no cells in the halos
foreach inst [instances_of $sram] {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr { max($core_x0, [um [$box xMin]] - $sram_halo) }] \
    [expr { max($core_y0, [um [$box yMin]] - $sram_halo) }] \
    [expr { min($core_x1, [um [$box xMax]] + $sram_halo) }] \
    [expr { min($core_y1, [um [$box yMax]] + $sram_halo) }]]
}

# The end pockets beside the strips reach the lane bands only past the SRAM
# corners, and over an SRAM only Metal5 is free, so they take no cells. With
# a partial blockage of 30% there, detailed placement moved cells up to
# 460 um (run G2).
set core_mid_x [expr { ($core_x0 + $core_x1) / 2 }]
foreach inst [instances_of $sram] {
  set box [$inst getBBox]
  set y0 [expr { max($core_y0, [um [$box yMin]] - $sram_halo) }]
  set y1 [expr { min($core_y1, [um [$box yMax]] + $sram_halo) }]
  if { [um [$box xMax]] < $core_mid_x } {
    set pocket [list $core_x0 $y0 [expr { [um [$box xMin]] - $sram_halo }] $y1]
  } else {
    set pocket [list [expr { [um [$box xMax]] + $sram_halo }] $y0 $core_x1 $y1]
  }
  create_blockage -region $pocket
}

# SRAM corners at half density
# Below the south-west corner of each north SRAM the wires from the west end
# and from the gap turn east along the strip, which blocks Metal1 to Metal4.
# Global placement filled these corners to about 95%, and nearly every router
# violation of runs R3 and R4 was there. The blockages steer global placement
# alone and are taken out after it.
foreach inst [instances_of $sram *log_lo_*] {
  set box [$inst getBBox]
  set x [um [$box xMin]]
  set y [expr { [um [$box yMin]] - $sram_halo }]
  set gap_depth [expr { $x > $core_mid_x ? $corner_gap_depth : 0.0 }]
  set region [list [expr { max($core_x0, $x - $corner_west) }] [expr { $y - $corner_depth }] \
    [expr { $x + $corner_east }] [expr { $y + $gap_depth }]]
  create_blockage -region $region -max_density $corner_density
  puts "corner at [format %.0f $corner_density]% density: $region"
}

# lane bands, lane 0 north
set band_y1 [expr { $core_y1 - $sram_h - $sram_halo }]
set band_y0 [expr { $core_y0 + $sram_h + $sram_halo }]
set band_h [expr { ($band_y1 - $band_y0) / $lanes }]
puts [format "lane bands: %.1f um each between y %.1f and %.1f" $band_h $band_y0 $band_y1]
