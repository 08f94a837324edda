# Delay of a buffered straight line at the slow corner, for the port budgets
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set length $::env(LENGTH)
set count $::env(COUNT)
set layer $::env(LAYER)
set cell $::env(CELL)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

file mkdir build/wire
set netlist build/wire/line_${length}_${layer}_${cell}.v
set file [open $netlist w]
puts $file "module line (input a, output z);"
for {set i 0} {$i <= $count} {incr i} { puts $file "  wire n$i;" }
puts $file "  assign n0 = a;"
for {set i 0} {$i < $count} {incr i} { puts $file "  $cell b$i (.A(n$i), .X(n[expr {$i+1}]));" }
puts $file "  assign z = n$count;"
puts $file "endmodule"
close $file
read_verilog $netlist
link_design line
initialize_floorplan -die_area "0 0 [expr {$length + 40}] 60" -core_area "10 10 [expr {$length + 30}] 50" -site CoreSite
source $platform/make_tracks.tcl
place_pin -pin_name a -layer Metal3 -location {0 30}
place_pin -pin_name z -layer Metal3 -location [list [expr {$length + 40}] 30]
set step [expr {double($length) / $count}]
for {set i 0} {$i < $count} {incr i} {
  set x [expr {20 + $step * $i}]
  place_inst -name b$i -location [list $x 30] -status PLACED
}
source $platform/setRC.tcl
set_wire_rc -signal -layer $layer
create_clock -name clk -period 10
set_input_delay 0 -clock clk [get_ports a]
set_output_delay 0 -clock clk [get_ports z]
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports a]
set_load 0.010 [get_ports z]
estimate_parasitics -placement
set path [lindex [find_timing_paths -from [get_ports a] -to [get_ports z]] 0]
puts [format "RESULT length %s layer %s cell %s count %d delay_ns %.3f" $length $layer $cell $count [sta::time_sta_ui [$path data_arrival_time]]]
