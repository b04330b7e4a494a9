# Hold repair of the slice's stages, and the setup slack that one session leaves for another.
#
# The platform keeps every fractional-drive cell (*xp*) out of repair, and with it the kit's hold delay cells
# HB1xp67 to HB4xp67. HB4xp67 gives about 34 ps at the fast corner for the area of a BUFx2 (about 13 ps), so
# hold repair takes the delay cells while it runs and leaves them barred to every other repair. In study K6 the
# west port field held 4,680 BUFx2 hold buffers for its 514 inputs, and its global route did not converge.

proc hold_delay_cells {} {
  set cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R \
    */HB4xp67_ASAP7_75t_R}]
  if {![llength $cells]} {
    error "hold repair: no hold delay cells in the loaded libraries"
  }
  return $cells
}

# repair_timing -hold with the delay cells let in; the remaining arguments go to repair_timing
proc repair_hold {args} {
  set cells [hold_delay_cells]
  unset_dont_use $cells
  set status [catch {repair_timing -hold {*}$args} result options]
  set_dont_use $cells
  return -options $options $result
}

# Setup slack (ps) of the endpoints within a bound, as a dict by pin, and its file
proc setup_slacks {bound} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

proc write_slacks {slacks path} {
  set handle [open $path w]
  dict for {pin slack} $slacks {
    puts $handle [list $pin $slack]
  }
  close $handle
}

proc read_slacks {path} {
  set slacks [dict create]
  set handle [open $path r]
  set text [string trim [read $handle]]
  close $handle
  foreach line [split $text \n] {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "read_slacks: unparsed line in $path: $line"
    }
    dict set slacks {*}$line
  }
  return $slacks
}

# Hold repair that leaves alone every endpoint whose setup slack in another view (a dict by pin, in ps) would
# not pay for the delay: those endpoints are set false for hold during the repair only. The delay that hold
# needs is scaled by the ratio of the other view's cell delays to this one's (about 2.0 from the fast corner to
# the slow one for HB4xp67 and BUFx2). A fast-corner session that sees no slow setup put five hold buffers ahead of
# the fanout of out_ready in study K6, and took 190 ps of the slow corner's setup from the far select copies.
proc repair_hold_within {margin other_setup {scale 1.0} args} {
  set excluded {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set need [expr {$margin - [get_property $path slack]}]
    if {[dict exists $other_setup $name] && [dict get $other_setup $name] < $need * $scale} {
      lappend excluded $pin
      puts [format "hold repair: hold at %s left (%.1f ps short, setup %.1f ps elsewhere)" $name \
        [expr {-[get_property $path slack]}] [dict get $other_setup $name]]
    }
  }
  foreach pin $excluded {
    set_false_path -hold -to $pin
  }
  repair_hold -hold_margin $margin -verbose {*}$args
  foreach pin $excluded {
    unset_path_exceptions -hold -to $pin
  }
  puts "hold repair: [llength $excluded] endpoints left for their setup elsewhere"
  return [llength $excluded]
}

# Registers of the port fields. Their clock branches moved by up to 140 ps between the placement estimate and the
# global route in clean-checkout build 4, where the tree stage's fast session had put three HB4xp67 cells on each of
# the worst west inputs (about 400 ps of setup at the slow corner) that the routed clocks did not need. The tree
# stage's hold repairs therefore leave these registers to the global-route stage and the ECO, which time the routed
# branches: the registers are set false for hold while those repairs run.
proc port_field_registers {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set west_edge [expr {[$die xMin] + round([dict get $::settings WEST_FIELD_UM] * $dbu)}]
  set east_edge [expr {[$die xMax] - round([dict get $::settings EAST_FIELD_UM] * $dbu)}]
  set cells {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $west_edge || [$box xMin] >= $east_edge} {
      lappend cells $cell
    }
  }
  return $cells
}

proc defer_field_hold {} {
  set cells [port_field_registers]
  set_false_path -hold -to $cells
  puts "hold repair: [llength $cells] port-field registers left to the routed stages"
  return $cells
}

proc restore_field_hold {cells} {
  unset_path_exceptions -hold -to $cells
}
