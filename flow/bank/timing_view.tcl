# Liberty view of the data-bank partition at one corner (VIEW_CORNER: slow, typical or fast)
#
# Each corner is written in a session of its own. With several corners loaded, write_timing_model gives every
# view the slow corner's clock-to-output, which would hide hold misses at the top.

set corner $::env(VIEW_CORNER)
set codes {slow SS typical TT fast FF}
if {![dict exists $codes $corner]} {
  error "timing view: unknown corner $corner"
}
set platform_corners [list $corner [dict get $codes $corner]]
source flow/common/platform.tcl
set build build/bank
set source $::env(BANK_VIEW_SOURCE)
read_db $source
apply_platform_settings

# The flow's merged view, with test_mode and scan_en free, so that the view has arcs for both modes.
# The clock tree is propagated, and its latency stays in every arc and in the clock tree path arcs.
set ::env(BANK_TIMING_VIEW) 1
read_spef [file rootname $source].spef

# The writer keeps the SDC's output load in every output table, beneath the load that the top itself puts on the
# pin, which made each clock-to-output arc up to 37 ps late at the slow corner. A later set_load does not undo it,
# so the view reads a copy of the SDC without that line.
set handle [open constraints/pbuf_bank.sdc r]
set sdc [read $handle]
close $handle
set load_line "set_load 5.0 \[all_outputs\]\n"
if {[string first $load_line $sdc] < 0} {
  error "timing view: no output load in constraints/pbuf_bank.sdc"
}
file mkdir $build/views
set view_sdc $build/views/pbuf_bank_${corner}_view.sdc
set handle [open $view_sdc w]
puts -nonewline $handle [string map [list $load_line ""] $sdc]
close $handle
read_constraints_with_tree $view_sdc
if {[llength [get_ports -filter "direction == input"]] == 0} {
  error "timing view: no design"
}

set lib $build/views/pbuf_bank_$corner.lib
file mkdir [file dirname $lib]
write_timing_model -library_name pbuf_bank_$corner -cell_name pbuf_bank $lib

# The writer gives the supplies as plain input pins, which the slice would see unconnected. They become
# supply pins on the library's voltage map.
set handle [open $lib r]
set text [read $handle]
close $handle
foreach {net type} {VDD primary_power VSS primary_ground} {
  set plain "\n    pin(\"$net\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
  set supply "\n    pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
  if {[string first $plain $text] < 0} {
    error "timing view: no plain $net pin in $lib"
  }
  set text [string map [list $plain $supply] $text]
}

# Early arcs. The writer gives each output one clock-to-output arc, from its latest path at the cells' largest pin
# capacitances and without derates, and the top's timer read that arc for hold as well. Each output gets a second
# arc, earlier by the gap between its latest and earliest arrival without derates. The two arcs carry modes of their
# own, because OpenSTA keeps only the first of two arcs between the same pins that differ in nothing else. The top's
# timer then takes the early arc for hold and the late one for setup, and applies its own derates to each.
unset_timing_derate
sta::worst_slack_cmd max
proc output_arrival_ps {port edge side} {
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  set found ""
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp { \^ clk_src } [$path tag]]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || ($side eq "min" && $time < $found) || ($side eq "max" && $time > $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc shift_table {block table gap} {
  set pattern [string map [list TABLE $table] {TABLE\(\S+\) \u007b\s*index_1\("[^"]*"\);\s*values\("([^"]*)"}]
  if {![regexp -indices $pattern $block -> values]} {
    error "timing view: no $table table"
  }
  set shifted [lmap value [split [string range $block {*}$values] ,] {format %.5f [expr {$value - $gap}]}]
  return [string replace $block {*}$values [join $shifted ,]]
}

if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
  error "timing view: $lib is not in ps"
}
set arc_type "timing_type : rising_edge;"
set edits {}
foreach port [get_ports -filter "direction == output"] {
  set name [get_name $port]
  set start [string first "pin(\"$name\") \{" $text]
  set open [string first "timing() \{" $text $start]
  if {$start < 0 || $open < 0} {
    error "timing view: no arc at $name in $lib"
  }
  set depth 0
  for {set close $open} {$close < [string length $text]} {incr close} {
    set character [string index $text $close]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}" && [incr depth -1] == 0} {
      break
    }
  }
  set late [string range $text $open $close]
  if {[string first $arc_type $late] < 0} {
    error "timing view: the first arc at $name is no clock-to-output arc"
  }
  set early $late
  foreach {edge table} {rise cell_rise fall cell_fall} {
    set latest [output_arrival_ps $port $edge max]
    set earliest [output_arrival_ps $port $edge min]
    if {$latest eq "" || $earliest eq ""} {
      error "timing view: no clocked $edge arrival at $name"
    }
    set early [shift_table $early $table [expr {max(0.0, $latest - $earliest)}]]
  }
  set late [string map [list $arc_type "$arc_type\n        mode (arrival, \"late\");"] $late]
  set early [string map [list $arc_type "$arc_type\n        mode (arrival, \"early\");"] $early]
  lappend edits [list $open $close "$late\n      $early"]
}
set pieces {}
set position 0
foreach edit [lsort -integer -index 0 $edits] {
  lassign $edit open close arcs
  lappend pieces [string range $text $position [expr {$open - 1}]] $arcs
  set position [expr {$close + 1}]
}
lappend pieces [string range $text $position end]
set text [join $pieces ""]
set cell_line "\n  cell (\"pbuf_bank\") \{\n"
if {[string first $cell_line $text] < 0} {
  error "timing view: no cell pbuf_bank in $lib"
}
set modes "    mode_definition (arrival) \{\n      mode_value (late) \{\n      \}\n      mode_value (early) \{\n      \}\n    \}\n"
set text [string map [list $cell_line "$cell_line$modes"] $text]
set clocked_arcs [regexp -all {timing_type : rising_edge;\s+mode \(arrival, "(late|early)"\);} $text]
if {$clocked_arcs != 2 * [llength $edits]} {
  error "timing view: $clocked_arcs clock-to-output arcs for [llength $edits] outputs in $lib"
}

set tree_arcs [regexp -all {timing_type : (min|max)_clock_tree_path;} $text]
if {$tree_arcs != 2} {
  error "timing view: $tree_arcs clock tree path arcs in $lib, expected 2"
}

if {![regexp {\n  nom_voltage +: ([0-9.]+);} $text line voltage]} {
  error "timing view: no nominal voltage in $lib"
}
set text [string map [list $line "$line\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);"] $text]
set handle [open $lib w]
puts -nonewline $handle $text
close $handle
puts "timing view: $lib from $source"
