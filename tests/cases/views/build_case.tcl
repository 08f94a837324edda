# Writes the views of the view check's self-test
#
#   OUT=folder sta -no_init -exit tests/cases/views/build_case.tcl
#
# A three-register bcr_quad with a clock buffer, a feedthrough and a spare
# input gets a star SPEF per corner and a Liberty view per corner from
# write_timing_model, each in a session of its own, which also serves as the
# shortest-path library. Besides the good views (good) it writes four bad
# sets: the slow view with the clock-to-output arc of data_out 50 ps late
# (late_arc), the slow shortest-path library with that arc 50 ps early
# (early_arc), views without the pin thru_out (no_pin), and views without
# the slow SPEF (no_spef).

set out $::env(OUT)
set kit_dir [expr { [info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit/ihp-sg13g2" }]
set sdc_path [file join [file dirname [info script]] case.sdc]
array set corner_name { slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C }
array set scale { slow 1.0 typ 0.95 fast 0.9 }

proc write_text { path text } {
  file mkdir [file dirname $path]
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}
proc read_text { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# one corner's view
if { [info exists ::env(CASE_CORNER)] } {
  set corner $::env(CASE_CORNER)
  read_liberty $kit_dir/lib/sg13g2_stdcell_$corner_name($corner).lib
  read_verilog $out/good/bcr_quad.v
  link_design bcr_quad
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell { args } {}
  read_sdc $sdc_path
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]
  read_spef $out/good/bcr_quad_$corner.spef
  write_timing_model -library_name bcr_quad_$corner -cell_name bcr_quad $out/good/bcr_quad_$corner.lib
  exit 0
}

# netlist
write_text $out/good/bcr_quad.v {module bcr_quad (clk, rst_n, data_in, data_out, thru_in, thru_out, spare_in);
  input clk;
  input rst_n;
  input data_in;
  output data_out;
  input thru_in;
  output thru_out;
  input spare_in;
  wire clock_leaf;
  wire captured;
  wire launched;
  wire turned;
  wire held;
  wire kept;

  sg13g2_buf_8 clock_buffer (.A(clk), .X(clock_leaf));
  sg13g2_buf_4 in_buffer (.A(data_in), .X(captured));
  sg13g2_dfrbpq_1 first (.CLK(clock_leaf), .RESET_B(rst_n), .D(captured), .Q(launched));
  sg13g2_inv_1 middle (.A(launched), .Y(turned));
  sg13g2_dfrbpq_1 second (.CLK(clock_leaf), .RESET_B(rst_n), .D(turned), .Q(held));
  sg13g2_dfrbpq_1 third (.CLK(clock_leaf), .RESET_B(rst_n), .D(held), .Q(kept));
  sg13g2_buf_4 out_buffer (.A(kept), .X(data_out));
  sg13g2_buf_4 thru_buffer (.A(thru_in), .X(thru_out));
endmodule
}

# Each net is a star: one capacitance at its middle node, one resistance from
# every connection to it. A connection is a port name or instance:pin, the
# driver first.
set ports { clk I rst_n I data_in I data_out O thru_in I thru_out O spare_in I }
set nets {
  clk 0.010 10.0 { clk I clock_buffer:A I }
  clock_leaf 0.030 40.0 { clock_buffer:X O first:CLK I second:CLK I third:CLK I }
  rst_n 0.020 30.0 { rst_n I first:RESET_B I second:RESET_B I third:RESET_B I }
  data_in 0.015 15.0 { data_in I in_buffer:A I }
  captured 0.010 10.0 { in_buffer:X O first:D I }
  launched 0.010 10.0 { first:Q O middle:A I }
  turned 0.010 10.0 { middle:Y O second:D I }
  held 0.010 10.0 { second:Q O third:D I }
  kept 0.010 10.0 { third:Q O out_buffer:A I }
  data_out 0.020 25.0 { out_buffer:X O data_out O }
  thru_in 0.015 15.0 { thru_in I thru_buffer:A I }
  thru_out 0.020 25.0 { thru_buffer:X O thru_out O }
}
foreach corner { slow typ fast } {
  set text "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"bcr_quad\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n"
  append text "*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n"
  append text "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*PORTS\n"
  foreach { name direction } $ports {
    append text "$name $direction\n"
  }
  foreach { name cap resistance connections } $nets {
    set cap [format %.4f [expr { $cap * $scale($corner) }]]
    set resistance [format %.2f [expr { $resistance * $scale($corner) }]]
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
  write_text $out/good/bcr_quad_$corner.spef $text
}

# views, one session per corner, since a session with several corners
# loaded writes the slow delays into every view
foreach corner { slow typ fast } {
  file delete $out/good/bcr_quad_$corner.lib
  set ::env(CASE_CORNER) $corner
  exec sta -no_init -exit -threads 1 [info script] >@ stdout 2>@ stderr
  if { ![file exists $out/good/bcr_quad_$corner.lib] } {
    puts "build_case: no view written at $corner"
    exit 1
  }
}
unset ::env(CASE_CORNER)

# Each view serves as its own shortest-path library.
proc min_view { text } {
  return [regsub {^library \((\w+)\)} $text {library (\1_min)}]
}
foreach corner { slow typ fast } {
  write_text $out/good/bcr_quad_${corner}_min.lib [min_view [read_text $out/good/bcr_quad_$corner.lib]]
}

# Bad sets. Each pin group of a view opens with its own line and closes on
# the first line indented as deep, which the edits below rely on.
proc pin_group { lines name } {
  set start [lsearch -regexp $lines [format {^\s*pin\("?%s"?\) \{} $name]]
  if { $start < 0 } {
    puts "build_case: no pin $name in the view"
    exit 1
  }
  regexp {^(\s*)} [lindex $lines $start] -> indent
  set end [lsearch -start $start -exact $lines "$indent\}"]
  return [list $start $end]
}
foreach case { late_arc early_arc no_pin no_spef } {
  foreach corner { slow typ fast } {
    set lines [split [read_text $out/good/bcr_quad_$corner.lib] "\n"]
    if { $case in { late_arc early_arc } && $corner eq "slow" } {
      set shift [expr { $case eq "late_arc" ? 0.050 : -0.050 }]
      lassign [pin_group $lines data_out] start end
      set table ""
      for { set index $start } { $index < $end } { incr index } {
        set line [lindex $lines $index]
        regexp {^\s*(\w+)\(.*\{$} $line -> table
        if { $table in { cell_rise cell_fall } && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail] } {
          set moved [lmap value [split $values ,] { format %.5f [expr { $value + $shift }] }]
          lset lines $index "$head[join $moved ,]$tail"
        }
      }
    }
    if { $case eq "no_pin" } {
      lassign [pin_group $lines thru_out] start end
      set lines [lreplace $lines $start $end]
    }
    set good [read_text $out/good/bcr_quad_$corner.lib]
    write_text $out/$case/bcr_quad_$corner.lib [expr { $case eq "early_arc" ? $good : [join $lines "\n"] }]
    write_text $out/$case/bcr_quad_${corner}_min.lib [min_view [expr { $case eq "late_arc" ? $good : [join $lines "\n"] }]]
    if { $case ne "no_spef" || $corner ne "slow" } {
      file copy -force $out/good/bcr_quad_$corner.spef $out/$case/bcr_quad_$corner.spef
    }
  }
  file copy -force $out/good/bcr_quad.v $out/$case/bcr_quad.v
}
if { [read_text $out/late_arc/bcr_quad_slow.lib] eq [read_text $out/good/bcr_quad_slow.lib]
     || [read_text $out/early_arc/bcr_quad_slow_min.lib] eq [read_text $out/good/bcr_quad_slow_min.lib] } {
  puts "build_case: the late or the early arc was not written"
  exit 1
}
puts "build_case: views of good, late_arc, early_arc, no_pin and no_spef in $out"
