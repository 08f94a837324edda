# skathi_bcr grid: TopMetal2 over the whole block, joined to the partitions'
# TopMetal1 pins; TopMetal1 over Metal1 rails wherever cells sit

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset

# a pair in the west margin, the middle channel and the east margin
set quad_w [um [[[ord::get_db] findMaster bcr_quad] getWidth]]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing 3.0 \
  -pitch [expr { $quad_w + $channel }] -offset [expr { ($channel - 2 * $strap_width - 3.0) / 2 }]

# TopMetal2 pattern from the channel between the partition rows
# pdngen centres the first net (VSS) at the offset and VDD half a pitch above.
set channel_bottom [um [[[only_instance bcr_quad u_quad_sw] getBBox] yMax]]
set core_bottom [um [[[ord::get_db_block] getCoreArea] yMin]]
set top_strap_offset [expr { fmod($channel_bottom + $channel_strap_height - $core_bottom \
  - $top_strap_pitch / 2, $top_strap_pitch) }]
puts [format "TopMetal2 straps at an offset of %.2f um, VDD centred %.2f um above the channel's lower edge" \
  $top_strap_offset $channel_strap_height]
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset
add_pdn_connect -grid core -layers { Metal1 TopMetal1 }
add_pdn_connect -grid core -layers { TopMetal1 TopMetal2 }

define_pdn_grid -name partitions -macro -cells bcr_quad -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partitions -layers { TopMetal1 TopMetal2 }

# no TopMetal1 where the lane phases cross
# The partition's lane-phase pins keep clear of its own TopMetal1 straps only.
# Over their span the top leaves TopMetal1 out of the channel between the rows,
# where each wire jogs two tracks, out of the one above the north partitions,
# and out of the one below the south partitions, where the ties of their dn_
# inputs rise to the pins (one spacing error to a strap in run T2). The
# obstructions steer pdngen alone and are taken out before global route
# (route_preparation.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr { round(4.0 * $dbu) }]
foreach column { w e } {
  set north [only_instance bcr_quad u_quad_n$column]
  set south [only_instance bcr_quad u_quad_s$column]
  set x0 [[$north getBBox] xMax]
  set x1 [[$north getBBox] xMin]
  foreach iterm [$north getITerms] {
    if { [string match *_lane_phase* [[$iterm getMTerm] getName]] } {
      set x0 [expr { min($x0, [[$iterm getBBox] xMin]) }]
      set x1 [expr { max($x1, [[$iterm getBBox] xMax]) }]
    }
  }
  set north_top [[$north getBBox] yMax]
  set south_bottom [[$south getBBox] yMin]
  foreach { y0 y1 } [list [[$south getBBox] yMax] [[$north getBBox] yMin] \
                       $north_top [expr { $north_top + round($channel * $dbu) }] \
                       [expr { $south_bottom - round($channel * $dbu) }] $south_bottom] {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
      [expr { $x0 - $clearance }] $y0 [expr { $x1 + $clearance }] $y1
  }
}
