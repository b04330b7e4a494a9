# Flat timing of the slice with the partition netlist inside each copy, one mode and one corner per session.
# sta -no_init -exit checks/layout/flat_timing.tcl, with the FLAT_* variables of checks/layout.mk and SIGNOFF_MODE.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    error "$name: cannot read $path"
  }
  return $path
}

# Runs a command and returns what it printed, failing on any warning or error in it but those that match allowed
proc quiet {label command {allowed {}}} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  set problems {}
  foreach line [regexp -all -inline -line {^(?:Warning|Error).*$} $text] {
    if {$allowed eq "" || ![regexp $allowed $line]} {
      lappend problems $line
    }
  }
  if {$status} {
    lappend problems $message
  }
  if {[llength $problems]} {
    error "$label: [llength $problems] warnings or errors, first: [lindex $problems 0]"
  }
  return $text
}

# Drivers without a load (spare outputs, unused inputs) need no parasitics
proc has_loads {name} {
  set pin [sta::get_port_pin_error pin $name]
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set loaded 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      set loaded 1
    }
  }
  $edges finish
  return $loaded
}

proc run {} {
  set mode [setting SIGNOFF_MODE]
  set corner [setting FLAT_CORNER]
  set codes {slow SS fast FF}
  if {![dict exists $codes $corner]} {
    error "FLAT_CORNER: unknown corner $corner"
  }
  set code [dict get $codes $corner]
  set clocks [setting FLAT_CLOCKS]
  if {$clocks ni {propagated ideal}} {
    error "FLAT_CLOCKS: $clocks is neither propagated nor ideal"
  }
  set partitions [setting FLAT_PARTITIONS]
  set slice_netlist [input_file FLAT_SLICE_NETLIST]
  set bank_netlist [input_file FLAT_BANK_NETLIST]
  set slice_spef [input_file FLAT_SLICE_SPEF]
  set bank_spef [input_file FLAT_BANK_SPEF]
  set sdc [input_file FLAT_SDC]
  set pll_lib [input_file FLAT_PLL_LIB]
  set report [setting FLAT_REPORT]
  file mkdir [file dirname $report]

  # Liberty of the corner: every Vt of the kit, the SRAMs' typical views, the PLL
  set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_211120.lib.gz
    }
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib $pll_lib
  # The kit's Liberty has timing groups from output ports, which OpenSTA reports and skips.
  suppress_msg 1212
  foreach library $libraries {
    if {![file readable $library]} {
      error "cannot read $library"
    }
    quiet "read_liberty [file tail $library]" [list read_liberty $library]
  }

  # Both netlists, linked from the top. The partition's module serves all four copies.
  quiet "read_verilog $slice_netlist" [list read_verilog $slice_netlist]
  quiet "read_verilog $bank_netlist" [list read_verilog $bank_netlist]
  # Taps, fill and decap have no Liberty and link as empty black boxes
  set physical {module (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL) not found}
  quiet "link_design pbuf_slice" {link_design pbuf_slice} $physical
  foreach partition $partitions {
    set instance [get_cells -quiet $partition]
    if {[llength $instance] != 1 || [get_property $instance ref_name] ne "pbuf_bank"} {
      error "$partition is no instance of pbuf_bank"
    }
    if {![get_property $instance is_hierarchical]} {
      error "$partition did not link to the partition netlist"
    }
  }
  set leaves [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]
  set unmapped {}
  set physical_cells 0
  foreach instance $leaves {
    if {[get_property $instance liberty_cell] ne "NULL"} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$} [get_property $instance ref_name]]} {
      incr physical_cells
    } else {
      lappend unmapped [get_full_name $instance]
    }
  }
  if {[llength $unmapped]} {
    error "[llength $unmapped] instances without Liberty, first: [lindex $unmapped 0]"
  }

  # Parasitics, then the SDC, which measures the clock's mean arrival for its port budgets with them. Each SPEF
  # is read once: in OpenSTA 3.1 a second read after the SDC doubled the wire capacitance of some nets.
  set problems {}
  set spef_reads [list [list read_spef $slice_spef]]
  foreach partition $partitions {
    lappend spef_reads [list read_spef -path $partition $bank_spef]
  }
  foreach command $spef_reads {
    # A SPEF that does not fit the netlist fails the check; the run goes on to show what it times
    if {[catch {quiet [join $command] $command} message]} {
      lappend problems $message
    }
  }
  set ::env(SIGNOFF_MODE) $mode
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  quiet "read_sdc $sdc" [list read_sdc $sdc]
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }

  # Every driver of a loaded net annotated. A gap here fails the check, but the slacks are still reported.
  set annotation [quiet report_parasitic_annotation {report_parasitic_annotation -report_unannotated}]
  set section ""
  set unannotated {}
  set partial {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      if {$section eq "" || ![has_loads $name]} {
        continue
      }
      lappend $section $name
    }
  }
  if {$section ne "partial"} {
    error "report_parasitic_annotation: no driver counts in its report"
  }
  if {[llength $unannotated] || [llength $partial]} {
    set handle [open $report.unannotated w]
    puts $handle [join [concat $unannotated $partial] "\n"]
    close $handle
    lappend problems "[llength $unannotated] drivers of loaded nets without parasitics and [llength $partial] partly\
      annotated (listed in $report.unannotated)"
  }

  # Worst slacks; a side with no constrained path at all is a failure too
  set figures {}
  foreach {side label} {max setup min hold} {
    set slack [sta::worst_slack_cmd $side]
    if {$slack > 1e20} {
      error "no constrained $label path"
    }
    dict set figures $label [expr {$slack * 1e12}]
  }

  sta::redirect_file_begin $report
  puts "Flat timing, mode $mode, corner $corner, $clocks clocks"
  puts "slice: $slice_netlist, $slice_spef"
  puts "partition: $bank_netlist, $bank_spef at $partitions"
  puts "[llength $leaves] leaf instances, $physical_cells physical cells without timing"
  report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1
  foreach partition $partitions {
    puts "Into and out of $partition"
    report_checks -path_delay max -through [get_pins $partition/*] -digits 1
    report_checks -path_delay min -through [get_pins $partition/*] -digits 1
  }
  report_tns -digits 1
  sta::redirect_file_end

  puts [format "flat_timing %s %s %s setup %.1f hold %.1f" $mode $corner $clocks \
    [dict get $figures setup] [dict get $figures hold]]
  if {[llength $problems]} {
    error [join $problems "; "]
  }
}

if {[catch {run} result]} {
  puts "flat_timing error: $result"
  exit 1
}
