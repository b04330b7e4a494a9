# Placement reports of the slice: size, utilization, channels, slack and the worst paths by interface

proc area_figures {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set figures [dict create cells 0 flops 0 scan_flops 0 buffers 0 taps 0 cell_area 0.0 macro_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
    } elseif {[string match TAPCELL* $name]} {
      dict incr figures taps
    } else {
      dict incr figures cells
      dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
      if {[$master isSequential] && ![string match ICG* $name]} {
        dict incr figures flops
      }
      if {[string match SDF* $name]} {
        dict incr figures scan_flops
      }
      if {[string match BUF* $name]} {
        dict incr figures buffers
      }
    }
  }

  # Spine utilization counts only the top's own cells over its rows
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  dict set figures row_area $row_area
  dict set figures spine_utilization [expr {100.0 * [dict get $figures cell_area] / $row_area}]
  dict set figures utilization [expr {100.0 * ([dict get $figures cell_area] + [dict get $figures macro_area]) / $core_area}]

  # Channel between the partitions of each column
  foreach {upper lower} {u_bank_0 u_bank_1 u_bank_2 u_bank_3} {
    set gap [expr {[[[$block findInst $upper] getBBox] yMin] - [[[$block findInst $lower] getBBox] yMax]}]
    dict set figures channel_${upper}_${lower}_um [expr {double($gap) / $dbu}]
  }
  return $figures
}

# Figures and worst paths at each corner that the session loads
proc report_stage {prefix} {
  file mkdir [file dirname $prefix]
  set figures [area_figures]
  set corners [dict keys $::platform_corners]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    dict set figures setup_wns_${corner}_ps [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    dict set figures setup_tns_${corner}_ps [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    dict set figures hold_wns_${corner}_ps [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  }

  set banks [get_cells {u_bank_*}]
  set west_inputs [get_ports {in_valid in_data[*] in_addr[*] rd_valid rd_addr[*]}]
  set east_outputs [get_ports {out_valid out_data[*] out_last out_error}]
  foreach corner $corners {
    foreach {name args} [list \
        to_banks [list -to $banks] from_banks [list -from $banks] \
        west_inputs [list -from $west_inputs] east_outputs [list -to $east_outputs] \
        csr [list -to [get_clocks csr_clk]]] {
      foreach {kind delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -corner $corner {*}$args]
        if {[llength $paths]} {
          dict set figures ${name}_${kind}_${corner}_ps [get_property [lindex $paths 0] slack]
        }
      }
    }
  }

  set handle [open $prefix.figures w]
  dict for {key value} $figures {
    puts $handle [format "%-34s %.1f" $key $value]
  }
  close $handle

  sta::redirect_file_begin $prefix.timing.rpt
  foreach corner $corners {
    puts "Worst setup paths, $corner corner"
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1
    puts "Into the partitions, $corner corner"
    report_checks -path_delay max -corner $corner -to $banks -fields {slew cap} -digits 1
    puts "Out of the partitions, $corner corner"
    report_checks -path_delay max -corner $corner -from $banks -fields {slew cap} -digits 1
    puts "West inputs and east outputs, $corner corner"
    report_checks -path_delay max -corner $corner -from $west_inputs -fields {slew cap} -digits 1
    report_checks -path_delay max -corner $corner -to $east_outputs -fields {slew cap} -digits 1
    puts "Worst hold paths, $corner corner"
    report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1
  }
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end

  set timing {}
  foreach corner $corners {
    lappend timing "setup WNS [format %.1f [dict get $figures setup_wns_${corner}_ps]] ps $corner,\
      TNS [format %.1f [dict get $figures setup_tns_${corner}_ps]] ps, hold WNS\
      [format %.1f [dict get $figures hold_wns_${corner}_ps]] ps $corner"
  }
  puts "report_stage [file tail $prefix]: [dict get $figures cells] cells\
    ([dict get $figures flops] flops, [dict get $figures scan_flops] scan, [dict get $figures buffers] buffers),\
    [format %.1f [dict get $figures utilization]]% utilization, spine rows [format %.1f [dict get $figures spine_utilization]]%,\
    [join $timing {; }]"
}
