# skathi_bcr: the four partitions in a 2 x 2 array in the south, the
# top-level units in a strip along the north edge

set block [ord::get_db_block]
set quad_master [[ord::get_db] findMaster bcr_quad]
set quad_w [um [$quad_master getWidth]]
set quad_h [um [$quad_master getHeight]]

# the same channel between the partitions as round them, where cells sit
set core_w [expr { 2 * $quad_w + 3 * $channel }]
set die_w [expr { $core_w + 2 * $margin_x }]

# the north strip takes the height that the aspect leaves, but at least the
# top units' area at the strip's utilization
set core_h [snap [expr { $die_w / $aspect - 2 * $margin_y }] 3.78]
set min_strip [expr { $scan_area / $strip_utilization / $core_w }]
if { $core_h - 2 * $quad_h - 3 * $channel < $min_strip } {
  puts [format "north strip below %.1f um for the top units, raised" $min_strip]
  set core_h [snap [expr { 2 * $quad_h + 3 * $channel + $min_strip }] 3.78]
}
set die_h [expr { $core_h + 2 * $margin_y }]
puts [format "skathi_bcr outline: %.2f x %.2f um (estimate %s x %s), aspect %.2f, partition %.2f x %.2f um" \
  $die_w $die_h {*}$outline_estimate [expr { $die_w / $die_h }] $quad_w $quad_h]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin_x $margin_y [expr { $margin_x + $core_w }] [expr { $margin_y + $core_h }]]

# east partitions abut the channel, so the thru wires run straight across
set west_x [expr { $margin_x + $channel }]
set east_x [expr { $west_x + $quad_w + $channel }]
set south_y [expr { $margin_y + $channel }]
set north_y [expr { $south_y + $quad_h + $channel }]
foreach { name location } [list \
  u_quad_nw [list $west_x $north_y] \
  u_quad_ne [list $east_x $north_y] \
  u_quad_sw [list $west_x $south_y] \
  u_quad_se [list $east_x $south_y]] {
  set inst [only_instance bcr_quad $name]
  place_macro -macro_name $name -location $location -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts "placed $name at $location R0"
}
puts [format "north strip: %.1f um above y %.1f" \
  [expr { $margin_y + $core_h - $north_y - $quad_h - $channel }] [expr { $north_y + $quad_h + $channel }]]

cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
