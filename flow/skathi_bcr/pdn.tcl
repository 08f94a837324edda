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
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset
add_pdn_connect -grid core -layers { Metal1 TopMetal1 }
add_pdn_connect -grid core -layers { TopMetal1 TopMetal2 }

define_pdn_grid -name partitions -macro -cells bcr_quad -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partitions -layers { TopMetal1 TopMetal2 }
