# Writes the netlists, parasitics and partition views of the flat timing
# check's self-test
#
#   OUT=folder tclsh tests/cases/flat_timing/build_case.tcl
#
# The top chains four two-register partitions between two registers of its
# own, and their buffered feedthroughs into a third. Besides the good inputs it
# writes four bad ones: a partition SPEF without the net in front of the first
# register (partial), a partition whose feedthrough is a bare wire (wire), a
# partition with one register only, so that no path lies inside it (single),
# and a partition netlist with no bcr_quad module in it.

set out $::env(OUT)
file mkdir $out
array set scale { slow_1p08V_125C 1.0 fast_1p32V_m40C 0.9 }

proc write_text { path text } {
  file mkdir [file dirname $path]
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# netlists
set partition {module bcr_quad (clk, rst_n, up_in, up_out, thru_in, thru_out);
  input clk;
  input rst_n;
  input up_in;
  output up_out;
  input thru_in;
  output thru_out;
  wire captured;
  wire launched;

  sg13g2_buf_4 in_buffer (.A(up_in), .X(captured));
  sg13g2_dfrbpq_1 state (.CLK(clk), .RESET_B(rst_n), .D(captured), .Q(launched));
  @SECOND@
  @THRU@
endmodule
}
set second "wire held;
  sg13g2_dfrbpq_1 second (.CLK(clk), .RESET_B(rst_n), .D(launched), .Q(held));
  sg13g2_buf_4 out_buffer (.A(held), .X(up_out));"
set single "sg13g2_buf_4 out_buffer (.A(launched), .X(up_out));"
set buffered "sg13g2_buf_4 thru_buffer (.A(thru_in), .X(thru_out));"
write_text $out/bcr_quad.v [string map [list @SECOND@ $second @THRU@ $buffered] $partition]
write_text $out/bcr_quad_wire.v [string map [list @SECOND@ $second @THRU@ "assign thru_out = thru_in;"] $partition]
write_text $out/bcr_quad_single.v [string map [list @SECOND@ $single @THRU@ $buffered] $partition]
write_text $out/no_partition.v "// no module here\n"

write_text $out/skathi_bcr.v {module skathi_bcr (clk, rst_n, data_in, data_out);
  input clk;
  input rst_n;
  input data_in;
  output data_out;
  wire launched;
  wire nw_up;
  wire ne_up;
  wire sw_up;
  wire se_up;
  wire nw_thru;
  wire ne_thru;
  wire sw_thru;
  wire se_thru;
  wire captured;
  wire thru_captured;

  sg13g2_dfrbpq_1 launch (.CLK(clk), .RESET_B(rst_n), .D(data_in), .Q(launched));
  bcr_quad u_quad_nw (.clk(clk), .rst_n(rst_n), .up_in(launched), .up_out(nw_up), .thru_in(data_in), .thru_out(nw_thru));
  bcr_quad u_quad_ne (.clk(clk), .rst_n(rst_n), .up_in(nw_up), .up_out(ne_up), .thru_in(nw_thru), .thru_out(ne_thru));
  bcr_quad u_quad_sw (.clk(clk), .rst_n(rst_n), .up_in(ne_up), .up_out(sw_up), .thru_in(ne_thru), .thru_out(sw_thru));
  bcr_quad u_quad_se (.clk(clk), .rst_n(rst_n), .up_in(sw_up), .up_out(se_up), .thru_in(sw_thru), .thru_out(se_thru));
  sg13g2_dfrbpq_1 capture (.CLK(clk), .RESET_B(rst_n), .D(se_up), .Q(captured));
  sg13g2_dfrbpq_1 thru_capture (.CLK(clk), .RESET_B(rst_n), .D(se_thru), .Q(thru_captured));
  sg13g2_buf_4 out_buffer (.A(captured), .X(data_out));
endmodule
}

# Each net is a star: one capacitance at its middle node, one resistance from
# every connection to it. A connection is a port name or instance:pin, the
# driver first.
proc write_spef { path design ports nets factor } {
  set text "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"$design\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n"
  append text "*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n"
  append text "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*PORTS\n"
  foreach { name direction } $ports {
    append text "$name $direction\n"
  }
  foreach { name cap resistance connections } $nets {
    set cap [format %.4f [expr { $cap * $factor }]]
    set resistance [format %.2f [expr { $resistance * $factor }]]
    append text "\n*D_NET $name $cap\n*CONN\n"
    foreach { connection direction } $connections {
      append text [expr { [string first : $connection] < 0 ? "*P" : "*I" }] " $connection $direction\n"
    }
    append text "*CAP\n1 $name:1 $cap\n*RES\n"
    set index 0
    foreach { connection direction } $connections {
      append text "[incr index] $connection $name:1 $resistance\n"
    }
    append text "*END\n"
  }
  write_text $path $text
}

set quad_ports { clk I rst_n I up_in I up_out O thru_in I thru_out O }
set quad_nets {
  clk 0.020 20.0 { clk I state:CLK I second:CLK I }
  rst_n 0.020 20.0 { rst_n I state:RESET_B I second:RESET_B I }
  up_in 0.015 15.0 { up_in I in_buffer:A I }
  captured 0.010 10.0 { in_buffer:X O state:D I }
  launched 0.010 10.0 { state:Q O second:D I }
  held 0.010 10.0 { second:Q O out_buffer:A I }
  up_out 0.015 15.0 { out_buffer:X O up_out O }
  thru_in 0.015 15.0 { thru_in I thru_buffer:A I }
  thru_out 0.015 15.0 { thru_buffer:X O thru_out O }
}
set top_ports { clk I rst_n I data_in I data_out O }
set top_nets {
  clk 0.200 40.0 { clk I launch:CLK I capture:CLK I thru_capture:CLK I
                   u_quad_nw:clk I u_quad_ne:clk I u_quad_sw:clk I u_quad_se:clk I }
  rst_n 0.200 40.0 { rst_n I launch:RESET_B I capture:RESET_B I thru_capture:RESET_B I
                     u_quad_nw:rst_n I u_quad_ne:rst_n I u_quad_sw:rst_n I u_quad_se:rst_n I }
  data_in 0.030 20.0 { data_in I launch:D I u_quad_nw:thru_in I }
  launched 0.030 20.0 { launch:Q O u_quad_nw:up_in I }
  nw_up 0.010 5.0 { u_quad_nw:up_out O u_quad_ne:up_in I }
  ne_up 0.050 30.0 { u_quad_ne:up_out O u_quad_sw:up_in I }
  sw_up 0.010 5.0 { u_quad_sw:up_out O u_quad_se:up_in I }
  se_up 0.050 30.0 { u_quad_se:up_out O capture:D I }
  nw_thru 0.010 5.0 { u_quad_nw:thru_out O u_quad_ne:thru_in I }
  ne_thru 0.050 30.0 { u_quad_ne:thru_out O u_quad_sw:thru_in I }
  sw_thru 0.010 5.0 { u_quad_sw:thru_out O u_quad_se:thru_in I }
  se_thru 0.050 30.0 { u_quad_se:thru_out O thru_capture:D I }
  captured 0.010 10.0 { capture:Q O out_buffer:A I }
  data_out 0.020 15.0 { out_buffer:X O data_out O }
}

# the bad partitions: one net left out, the feedthrough as one bare wire,
# and one register only
set partial_nets {}
set wire_nets {}
set single_nets {}
foreach { name cap resistance connections } $quad_nets {
  if { $name ni { clk rst_n launched held } } {
    lappend single_nets $name $cap $resistance $connections
  }
  if { $name ne "captured" } {
    lappend partial_nets $name $cap $resistance $connections
  }
  if { $name ni { thru_in thru_out } } {
    lappend wire_nets $name $cap $resistance $connections
  }
}
lappend wire_nets thru_in 0.300 100.0 { thru_in I thru_out O }
lappend single_nets clk 0.020 20.0 { clk I state:CLK I } rst_n 0.020 20.0 { rst_n I state:RESET_B I } \
  launched 0.010 10.0 { state:Q O out_buffer:A I }

foreach { corner factor } [array get scale] {
  write_spef $out/top/$corner.spef skathi_bcr $top_ports $top_nets $factor
  write_spef $out/quad/$corner.spef bcr_quad $quad_ports $quad_nets $factor
  write_spef $out/quad_partial/$corner.spef bcr_quad $quad_ports $partial_nets $factor
  write_spef $out/quad_wire/$corner.spef bcr_quad $quad_ports $wire_nets $factor
  write_spef $out/quad_single/$corner.spef bcr_quad $quad_ports $single_nets $factor
}

# The partition's timing view for the top alone, one value per table: up_in
# is checked against clk, up_out launched from it, and thru_in passes
# straight to thru_out.
proc table { name value } {
  return [format "        %s (scalar) { values (\"%.3f\"); }\n" $name $value]
}
foreach { role factor } { slow 1.0 fast 0.9 } {
  set text "library (bcr_quad_$role) {\n  delay_model : table_lookup;\n  time_unit : \"1ns\";\n"
  append text "  voltage_unit : \"1V\";\n  current_unit : \"1uA\";\n  pulling_resistance_unit : \"1kohm\";\n"
  append text "  capacitive_load_unit (1,pF);\n  cell (bcr_quad) {\n"
  foreach name { clk rst_n up_in thru_in } {
    append text "    pin ($name) {\n      direction : input;\n      capacitance : 0.005;\n"
    if { $name eq "clk" } {
      append text "      clock : true;\n"
    }
    if { $name eq "up_in" } {
      foreach { type value } { setup_rising 0.3 hold_rising 0.1 } {
        append text "      timing () {\n        related_pin : \"clk\";\n        timing_type : $type;\n"
        append text [table rise_constraint [expr { $value * $factor }]] [table fall_constraint [expr { $value * $factor }]]
        append text "      }\n"
      }
    }
    append text "    }\n"
  }
  foreach { name related type delay } { up_out clk rising_edge 0.5 thru_out thru_in combinational 0.3 } {
    append text "    pin ($name) {\n      direction : output;\n      timing () {\n"
    append text "        related_pin : \"$related\";\n        timing_type : $type;\n"
    foreach table { cell_rise cell_fall } {
      append text [table $table [expr { $delay * $factor }]]
    }
    foreach table { rise_transition fall_transition } {
      append text [table $table 0.1]
    }
    append text "      }\n    }\n"
  }
  append text "  }\n}\n"
  write_text $out/abstract/bcr_quad_$role.lib $text
}
