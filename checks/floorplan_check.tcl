# Floorplan and scan targets of a placed level, from its database and the flow's settings.
# openroad -exit -no_init -threads 1 checks/floorplan_check.tcl with CHECK_LEVEL, CHECK_ODB and CHECK_SETTINGS set.

set level $::env(CHECK_LEVEL)
set odb_file $::env(CHECK_ODB)
set settings_file $::env(CHECK_SETTINGS)

set failures 0
set passes 0

proc result {ok item text} {
  if {$ok} {
    incr ::passes
    puts "PASS $item: $text"
  } else {
    incr ::failures
    puts "FAIL $item: $text"
  }
}

# Flow settings as make variables
set settings [dict create]
set handle [open $settings_file r]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Targets of each level
if {$level eq "pbuf_bank"} {
  set aspect_target 1.4
  set aspect_tolerance 0.05
  set utilization_range {48.0 58.0}
  set max_routing_layer M6
  set signal_pin_layers {M4 M6}
  set scan_chains 8
} elseif {$level eq "pbuf_slice"} {
  set aspect_target 1.1
  set aspect_tolerance 0.08
  # The top's own utilization: its cells and SRAMs over the core that the partitions leave
  set utilization_range {20.0 70.0}
  set max_routing_layer M7
  set signal_pin_layers {M4 M5 M6 M7}
  set scan_chains 8
} else {
  error "unknown level $level"
}

# Outline
set aspect [expr {$die_height / $die_width}]
result [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] outline \
  [format "%.1f x %.1f um, height/width %.3f (target %.2f +- %.2f)" $die_width $die_height $aspect $aspect_target $aspect_tolerance]

# Utilization: standard cells and macros over the core, taps and fill left out
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    if {$level eq "pbuf_slice" && [$master getName] eq "pbuf_bank"} {
      set core_area [expr {$core_area - $area}]
      continue
    }
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign $utilization_range low high
result [expr {$utilization >= $low && $utilization <= $high}] utilization \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; range %.0f to %.0f%%)" \
     $utilization $cell_area $macro_area $core_area $low $high]

# Every instance placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result [expr {$unplaced == 0}] placed "$unplaced instances not placed"

# Routing layers in the flow's settings
set max_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
result [expr {$max_layer eq $max_routing_layer}] routing_layers "MAX_ROUTING_LAYER $max_layer (target $max_routing_layer)"

# Pin sides: each signal port's shapes lie on the expected edge and layers
proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  set distances [dict create \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set best west
  foreach side {west east south north} {
    if {[dict get $distances $side] < [dict get $distances $best]} {
      set best $side
    }
  }
  return $best
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc expected_edge {level name} {
  if {$level eq "pbuf_bank"} {
    return east
  }
  switch -glob -- $name {
    in_* - rd_* {return west}
    out_* {return east}
    s_axi_* - irq - pll_locked - ref_clk - pll_rst - pll_cfg* - rst_n - csr_clk_out {return north}
    scan_* - test_mode {return south}
  }
  return unknown
}

set misplaced {}
set wrong_layer {}
set outside_band {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set edge [pin_edge $bterm]
  if {$edge ne [expected_edge $level $name]} {
    lappend misplaced "$name ($edge)"
  }
  foreach layer [pin_layers $bterm] {
    if {$layer ni $signal_pin_layers} {
      lappend wrong_layer "$name ($layer)"
    }
  }
  # Partition pins sit in the southern 60 um of the east edge
  if {$level eq "pbuf_bank"} {
    set top_um [um [expr {[[$bterm getBBox] yMax] - [$die yMin]}]]
    if {$top_um > 60.0} {
      lappend outside_band "$name ([format %.1f $top_um] um)"
    }
  }
}
result [expr {[llength $misplaced] == 0}] pin_sides \
  "$signal_pins signal pins, [llength $misplaced] on the wrong edge [lrange $misplaced 0 5]"
result [expr {[llength $wrong_layer] == 0}] pin_layers \
  "[llength $wrong_layer] pin shapes off $signal_pin_layers [lrange $wrong_layer 0 5]"
if {$level eq "pbuf_bank"} {
  result [expr {[llength $outside_band] == 0}] pin_band \
    "[llength $outside_band] pins above the southern 60 um of the east edge [lrange $outside_band 0 5]"
}

# Macro orientation and keep-outs
proc find_macros {pattern} {
  set found {}
  foreach inst $::macros {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc halo_or_blockage {inst} {
  if {[$inst getHalo] ne "NULL"} {
    return 1
  }
  set box [$inst getBBox]
  foreach blockage [$::block getBlockages] {
    set b [$blockage getBBox]
    if {[$b xMin] <= [$box xMin] && [$b yMin] <= [$box yMin] && [$b xMax] >= [$box xMax] && [$b yMax] >= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set beat_srams [find_macros fakeram_256x128]
set parity_srams [find_macros fakeram7_64x256]

# Beat SRAMs stand upright (84 um tall), so R90 and its relatives are errors
set sideways {}
foreach inst $beat_srams {
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend sideways "[$inst getName] [$inst getOrient]"
  }
}
result [expr {[llength $sideways] == 0}] macro_orientation \
  "[llength $beat_srams] beat SRAMs, [llength $sideways] not upright $sideways"

# Pin edge of a fakeram after placement: its LEF pins lie on the west side of the master
proc pin_edge_x {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    return [um [$box xMin]]
  }
  return [um [$box xMax]]
}

if {$level eq "pbuf_bank"} {
  result [expr {[llength $beat_srams] == 4 && [llength $parity_srams] == 2}] macro_count \
    "[llength $beat_srams] beat SRAMs and [llength $parity_srams] column-parity SRAMs (target 4 and 2)"
  # Each pair of beat SRAMs faces a shared channel: their pin edges point at each other
  set pairs 0
  foreach a $beat_srams {
    foreach b $beat_srams {
      set ax [pin_edge_x $a]
      set bx [pin_edge_x $b]
      set a_faces_east [expr {[$a getOrient] in {MY R180}}]
      set b_faces_west [expr {[$b getOrient] in {R0 MX}}]
      if {$a ne $b && $a_faces_east && $b_faces_west && $bx > $ax && $bx - $ax < 40.0} {
        incr pairs
      }
    }
  }
  result [expr {$pairs == 2}] macro_pairs "$pairs beat SRAM pairs face a shared channel (target 2)"
  # Column-parity SRAM pins within about 40 um of the beat SRAM pins they cover
  foreach parity $parity_srams {
    set pbox [$parity getBBox]
    set px [pin_edge_x $parity]
    set py [expr {[um [$pbox yMin]] + [um [$pbox getDY]] / 2.0}]
    set nearest {}
    foreach beat $beat_srams {
      set bbox [$beat getBBox]
      set bx [pin_edge_x $beat]
      set by_low [um [$bbox yMin]]
      set by_high [um [$bbox yMax]]
      set dy [expr {$py < $by_low ? $by_low - $py : ($py > $by_high ? $py - $by_high : 0.0)}]
      lappend nearest [expr {abs($px - $bx) + $dy}]
    }
    set nearest [lsort -real $nearest]
    set second [lindex $nearest 1]
    result [expr {$second <= 45.0}] rmw_distance/[$parity getName] \
      [format "pins within %.1f um of two beat SRAMs' pins (target about 40)" $second]
  }
}

set missing_keepout {}
foreach inst $macros {
  if {![halo_or_blockage $inst]} {
    lappend missing_keepout [$inst getName]
  }
}
result [expr {[llength $missing_keepout] == 0}] keepouts \
  "[llength $macros] macros, [llength $missing_keepout] without a halo or placement blockage [lrange $missing_keepout 0 5]"

# Top level: partition copies and their orientation, channels, PLL halo
if {$level eq "pbuf_slice"} {
  set banks [find_macros pbuf_bank]
  set expected_orient [dict create u_bank_0 R0 u_bank_1 MX u_bank_2 MY u_bank_3 R180]
  set wrong {}
  foreach inst $banks {
    set name [$inst getName]
    if {![dict exists $expected_orient $name] || [dict get $expected_orient $name] ne [$inst getOrient]} {
      lappend wrong "$name [$inst getOrient]"
    }
  }
  result [expr {[llength $banks] == 4 && [llength $wrong] == 0}] partitions \
    "[llength $banks] partitions, [llength $wrong] in the wrong orientation $wrong"
  # Channel between the two partitions of each column
  foreach pair {{u_bank_0 u_bank_1} {u_bank_2 u_bank_3}} {
    set upper [$block findInst [lindex $pair 0]]
    set lower [$block findInst [lindex $pair 1]]
    if {$upper eq "NULL" || $lower eq "NULL"} {
      result 0 channel/[join $pair -] "partition missing"
      continue
    }
    set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    result [expr {$gap > 0.0 && $gap <= 12.0}] channel/[join $pair -] [format "%.2f um (at most 12)" $gap]
  }
  set plls [find_macros core_pll]
  result [expr {[llength $plls] == 1}] pll "[llength $plls] PLL instances"
  foreach pll $plls {
    set box [$pll getBBox]
    set halo_um 4.0
    set halo [expr {int($halo_um * $dbu)}]
    set placement_ok 0
    set routing_layers {}
    foreach blockage [$block getBlockages] {
      set b [$blockage getBBox]
      if {[$b xMin] <= [$box xMin] - $halo && [$b yMin] <= [$box yMin] - $halo && [$b xMax] >= [$box xMax] + $halo && [$b yMax] >= [$box yMax] + $halo} {
        set placement_ok 1
      }
    }
    if {[$pll getHalo] ne "NULL"} {
      set h [$pll getHalo]
      if {[$h xMin] >= $halo && [$h yMin] >= $halo && [$h xMax] >= $halo && [$h yMax] >= $halo} {
        set placement_ok 1
      }
    }
    result $placement_ok pll_halo "placement keep-out of $halo_um um all round"
    foreach obstruction [$block getObstructions] {
      set b [$obstruction getBBox]
      if {[$b xMin] <= [$box xMin] - $halo && [$b xMax] >= [$box xMax] + $halo && [$b yMax] >= [$box yMax] + $halo && [$b yMin] <= [$box yMin]} {
        lappend routing_layers [[$b getTechLayer] getName]
      }
    }
    set missing {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer ni $routing_layers} {
        lappend missing $layer
      }
    }
    result [expr {[llength $missing] == 0}] pll_routing_keepout \
      "routing blockage over the PLL and its north, east and west halo, missing on: $missing"
  }
}

# Scan chains: each scan_in port drives a scan flop and each scan_out port is driven by one
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set connected 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$in eq "NULL" || $out eq "NULL"} {
    continue
  }
  set in_net [$in getNet]
  set out_net [$out getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} {
    continue
  }
  set in_ok [expr {[llength [$in_net getITerms]] > 0}]
  set out_ok [expr {[llength [$out_net getITerms]] > 0}]
  if {$in_ok && $out_ok} {
    incr connected
  }
}
result [expr {$connected == $scan_chains && $scan_flops > 0}] scan_chains \
  "$connected of $scan_chains chains connected at both ends, $scan_flops scan flops"

puts "floorplan_check $level: $passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
