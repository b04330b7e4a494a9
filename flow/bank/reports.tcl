# Placement reports of the data-bank partition: size, utilization, slack, worst paths, read-modify-write

proc area_figures {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set taps 0
  set flops 0
  set scan 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      incr taps
    } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr flops
      }
      if {[string match SDF* [$master getName]]} {
        incr scan
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [dict create cells $cells flops $flops scan_flops $scan taps $taps cell_area $cell_area \
    macro_area $macro_area core_area $core_area \
    utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# SRAM instances of a master
proc srams_of {master} {
  set found {}
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Column-parity SRAM write-data pins, where the read-modify-write ends
proc parity_write_pins {} {
  set pins {}
  foreach inst [srams_of fakeram7_64x256] {
    lappend pins {*}[get_pins -of_objects $inst -filter "direction == input && name =~ wd_in*"]
  }
  return $pins
}

proc report_stage {prefix} {
  file mkdir [file dirname $prefix]
  set figures [area_figures]
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  dict set figures setup_wns_slow_ps [expr {[sta::worst_slack_scene $slow max] * 1e12}]
  dict set figures setup_tns_slow_ps [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}]
  dict set figures setup_wns_fast_ps [expr {[sta::worst_slack_scene $fast max] * 1e12}]
  dict set figures hold_wns_fast_ps [expr {[sta::worst_slack_scene $fast min] * 1e12}]
  dict set figures hold_wns_slow_ps [expr {[sta::worst_slack_scene $slow min] * 1e12}]
  set rmw [find_timing_paths -path_delay max -corner slow -from [srams_of fakeram_256x128] -to [parity_write_pins]]
  dict set figures rmw_slack_slow_ps [get_property [lindex $rmw 0] slack]

  set inputs [get_ports {rst_n bank_act slot[*] cmd_* wr_data[*]}]
  set outputs [get_ports {rd_data[*] col_err wq_full}]
  # A path object lives only until the next path search, so each slack is read at once.
  set path [find_timing_paths -path_delay max -corner slow -from $inputs]
  dict set figures input_slack_slow_ps [get_property $path slack]
  set path [find_timing_paths -path_delay max -corner slow -to $outputs]
  dict set figures output_slack_slow_ps [get_property $path slack]

  set handle [open $prefix.figures w]
  dict for {key value} $figures {
    puts $handle [format "%-20s %.1f" $key $value]
  }
  close $handle

  sta::redirect_file_begin $prefix.timing.rpt
  puts "Worst setup paths, slow corner"
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1
  puts "Any path into the column-parity SRAMs' write data, slow corner"
  report_checks -path_delay max -corner slow -to [parity_write_pins] -fields {slew cap} -digits 1
  puts "Read-modify-write from the beat SRAMs' read data, slow corner"
  report_checks -path_delay max -corner slow -from [srams_of fakeram_256x128] -to [parity_write_pins] \
    -fields {slew cap} -digits 1
  puts "Read-modify-write from the column-parity SRAMs' own read data, slow corner"
  report_checks -path_delay max -corner slow -from [srams_of fakeram7_64x256] -to [parity_write_pins] \
    -fields {slew cap} -digits 1
  puts "Worst input and output paths, slow corner"
  report_checks -path_delay max -corner slow -from $inputs -fields {slew cap} -digits 1
  report_checks -path_delay max -corner slow -to $outputs -fields {slew cap} -digits 1
  puts "Worst hold paths, fast corner"
  report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end

  puts "report_stage [file tail $prefix]: [dict get $figures cells] cells\
    ([dict get $figures flops] flops, [dict get $figures scan_flops] scan),\
    [format %.1f [dict get $figures utilization]]% utilization,\
    setup WNS [format %.1f [dict get $figures setup_wns_slow_ps]] ps slow,\
    TNS [format %.1f [dict get $figures setup_tns_slow_ps]] ps,\
    hold WNS [format %.1f [dict get $figures hold_wns_fast_ps]] ps fast,\
    read-modify-write slack [format %.1f [dict get $figures rmw_slack_slow_ps]] ps slow"
}
