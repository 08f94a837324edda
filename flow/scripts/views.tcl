# Hand-off views of a level in build/views/LEVEL, taken from its routed
# database and, for the partition, from its abstract stage
source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(FLOW_DIR)/scripts/readings.tcl

set views_dir [expr { [info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views/$level" }]
set corners { slow typ fast }
if { ![info exists ::env(SDC_PATH)] } {
  set ::env(SDC_PATH) [file dirname $flow_dir]/constraints/$level.sdc
}

# Constraints of one mode
# A session of its own for each mode, at the slow corner with its extracted
# wires, because the budgets count from the register nearest the mean clock
# arrival, which the SDC finds when it is read. write_sdc puts that register
# in as the reference pin, so the file needs no script of ours.
if { [info exists ::env(VIEWS_MODE)] } {
  set mode $::env(VIEWS_MODE)
  read_db $level_dir/final.odb
  read_views slow
  rename_nets_apart_from_instances
  read_spef $views_dir/${level}_slow.spef
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_constraints $::env(SDC_PATH)
  write_sdc -no_timestamp -digits 6 $views_dir/${level}_$mode.sdc

  # write_sdc gives its figures in the kit's units (ns, pF) and does not say
  # so, where a reader with fF loads would take them a thousand times small.
  set file [open $views_dir/${level}_$mode.sdc]
  set text [read $file]
  close $file
  set file [open $views_dir/${level}_$mode.sdc w]
  puts -nonewline $file [regsub -line {^current_design .*$} $text "&
set_units -time ns -capacitance pF -resistance kohm"]
  close $file
  puts "views: $views_dir/${level}_$mode.sdc"
  exit
}

file delete -force $views_dir
file mkdir $views_dir

# layout, netlist and extraction
foreach { source view } [list final.gds $level.gds final.v $level.v final.def $level.def] {
  if { ![file exists $level_dir/$source] } {
    fail "views: $level_dir/$source is missing"
  }
  exec cp $level_dir/$source $views_dir/$view
}
array set spef_factor { slow 1.12 typ 1.0 fast 0.88 }
foreach corner $corners {
  exec python3 $flow_dir/scripts/scale_spef.py $level_dir/final.spef $views_dir/${level}_$corner.spef $spef_factor($corner)
}

foreach mode { func shift } {
  exec env VIEWS_MODE=$mode openroad -exit -no_init -threads 1 $flow_dir/scripts/views.tcl >@ stdout 2>@ stderr
}

# Abstract and timing views
# The partition's are the ones that its abstract stage wrote and the top
# read. The top's are written here the same way, in one session per corner.
read_db $level_dir/final.odb
if { $level eq "bcr_quad" } {
  foreach view [concat [list $level.lef] [lmap corner $corners { string cat ${level}_$corner.lib }] \
                  [lmap corner $corners { string cat ${level}_${corner}_min.lib }]] {
    if { ![file exists $level_dir/abstract/$view] } {
      fail "views: $level_dir/abstract/$view is missing"
    }
    exec cp $level_dir/abstract/$view $views_dir/$view
  }
} else {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
  exec openroad -python -exit $flow_dir/scripts/pin_views.py antenna $level_dir/final.odb \
    $views_dir/$level.lef >@ stdout 2>@ stderr
  foreach corner $corners {
    exec env ABSTRACT_CORNER=$corner ABSTRACT_DIR=$views_dir ABSTRACT_MODE=func PREVIOUS_STAGE=final \
      openroad -exit -no_init $flow_dir/scripts/abstract_lib.tcl >@ stdout 2>@ stderr
  }
  source $flow_dir/scripts/calibrate.tcl
  calibrate_views $level $views_dir $level_dir/calibration_runs $build_dir/bcr_quad/abstract
}

# Read-back
# The netlist's ports and the database's supply pins are the reference that
# every LEF and Liberty pin is held against.
set ports_file $level_dir/views_ports.txt
set libraries [list $kit_dir/lib/sg13g2_stdcell_$stdcell_lib(slow).lib $kit_dir/lib/${sram}_$sram_lib(slow).lib]
if { $level eq "skathi_bcr" } {
  lappend libraries $build_dir/bcr_quad/abstract/bcr_quad_slow.lib
}
set netlist [join [concat [lmap library $libraries { string cat "read_liberty $library" }] \
  [list "read_verilog $views_dir/$level.v" "link_design $level"]] "\n"]
exec sta -no_init -no_splash -exit << [join [list $netlist \
  "foreach port \[get_ports *\] { puts \"\[get_full_name \$port\] \[get_property \$port direction\]\" }"] "\n"] \
  > $ports_file.netlist
set ports {}
foreach line [split [exec grep -E {^\S+ (input|output)$} $ports_file.netlist] "\n"] {
  lappend ports $line
}
foreach term [[ord::get_db_block] getBTerms] {
  if { [$term getSigType] in { POWER GROUND } } {
    lappend ports "[$term getName] supply"
  }
}
set file [open $ports_file w]
puts $file [join $ports "\n"]
close $file
file delete $ports_file.netlist
puts "views: [llength $ports] ports and supply pins of $level"

# Each SDC must read on the netlist alone, with no warning.
foreach mode { func shift } {
  set reading [exec sta -no_init -no_splash -exit << [join [list $netlist "read_sdc $views_dir/${level}_$mode.sdc" \
    "puts \"clocks \[llength \[all_clocks\]\]\""] "\n"] 2>@1]
  if { [regexp -line {^(Warning|Error).*} $reading warning] } {
    fail "views: ${level}_$mode.sdc does not read on the netlist: $warning"
  }
  if { ![regexp {clocks (\d+)} $reading -> clocks] || $clocks == 0 } {
    fail "views: ${level}_$mode.sdc gives no clock on the netlist: $reading"
  }
  puts "sdc ${level}_$mode.sdc: read on $level.v, $clocks clocks"
}

exec openroad -python -exit $flow_dir/scripts/pin_views.py check-lef $kit_dir/lef/sg13g2_tech.lef \
  $views_dir/$level.lef $ports_file >@ stdout 2>@ stderr
foreach library [concat $corners [lmap corner $corners { string cat ${corner}_min }]] {
  set model $views_dir/${level}_$library.lib
  set script [join [list "read_liberty $model" \
    "foreach pin \[get_lib_pins ${level}_$library/$level/*\] { puts \"\[get_name \$pin\]\" }"] "\n"]
  exec sta -no_init -no_splash -exit << $script > $model.pins
  exec python3 $flow_dir/scripts/pin_views.py check-lib $model $ports_file $model.pins >@ stdout 2>@ stderr
  file delete $model.pins
}

foreach view [concat [list $level.gds $level.lef $level.v $level.def ${level}_func.sdc ${level}_shift.sdc] \
                [lmap corner $corners { string cat ${level}_$corner.lib }] \
                [lmap corner $corners { string cat ${level}_${corner}_min.lib }] \
                [lmap corner $corners { string cat ${level}_$corner.spef }]] {
  if { ![file exists $views_dir/$view] || [file size $views_dir/$view] == 0 } {
    fail "views: $views_dir/$view is missing or empty"
  }
}
puts "views: $views_dir"
report_stage_time
