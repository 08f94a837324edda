# bcr_quad grid: Metal1 rails, TopMetal1 straps as the supply pins, Metal5
# straps across the SRAMs' Metal4 supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers { Metal1 TopMetal1 }

define_pdn_grid -name sram -macro -cells $sram -grid_over_boundary -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr { $sram_strap_pitch / 2 }]
add_pdn_connect -grid sram -layers { Metal4 Metal5 }
add_pdn_connect -grid sram -layers { Metal5 TopMetal1 }
