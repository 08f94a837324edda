# skathi_bcr: channel feeds to the south partitions, ahead of global route
source $flow_dir/$level/channels.tcl

# Setup repair after global route, without removing rebuffer chains
# remove_buffers crashed the router here, in GlobalRouter::removeNet, both
# outside an incremental route and inside one (run T8). The top keeps the
# chains that its one repair pass makes.
proc repair_setup { margin } {
  repair_timing -setup -repair_tns 100 -setup_margin $margin
}

set block [ord::get_db_block]
set north_edge [um [[[only_instance bcr_quad u_quad_nw] getBBox] yMin]]

proc north_of { object edge } {
  return [expr { [um [[$object getBBox] yMin]] > $edge + 1.0 }]
}

# back over repeaters to the first other driver, or to the port buffer
proc feed_source { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      return $net
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if { $input eq "NULL" || [$input getFirstOutput] eq "NULL" } {
      return $net
    }
    set net $input
  }
}

# feeds
# A south partition's pin whose net comes from the north (reset, scan enable,
# test mode) gets a chain of its own from the net's source, down the middle
# channel and along the one between the rows. No router finds that way on its
# own, and the repair after global route would buffer the straight line over
# the north partition.
set feeds {}
foreach inst [concat [instances_of bcr_quad u_quad_sw] [instances_of bcr_quad u_quad_se]] {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$pin isInputSignal] } {
      continue
    }
    set far 0
    foreach other [concat [$net getITerms] [$net getBTerms]] {
      if { [north_of $other $north_edge] } {
        set far 1
      }
    }
    if { !$far } {
      continue
    }
    set source [feed_source $net]
    set driver [$source getFirstOutput]
    if { $driver eq "NULL" } {
      set box [[lindex [$source getBTerms] 0] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    } else {
      lassign [[$driver getInst] getLocation] x y
    }
    set name [string map { [ _ ] {} } "feed_[string range [$inst getName] 2 end]_[[$pin getMTerm] getName]"]
    $pin disconnect
    $pin connect [lay_repeaters sg13g2_buf_16 $name $source [channel_path [um $x] [um $y] $pin] $feed_spacing 0.5]
    lappend feeds $name
  }
}
global_connect
legalize

# long nets, the partitions' outputs among them
# This comes before the feeds are marked, because a marked repeater's input
# stops the repair from buffering its source net.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
legalize

# The setup repair after global route would take the repeaters out again.
# They are marked only now, because global_connect passes over such cells.
foreach name $feeds {
  set stage 0
  while { [set repeater [$block findInst ${name}_$stage]] ne "NULL" } {
    $repeater setDoNotTouch 1
    [[$repeater findITerm X] getNet] setDoNotTouch 1
    incr stage
  }
}
puts "channel feeds: [llength $feeds]"

# TopMetal1 keep-outs of the pdn stage
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal1" } {
    odb::dbObstruction_destroy $obstruction
  }
}
