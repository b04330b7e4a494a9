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
read_constraints_with_tree constraints/pbuf_bank.sdc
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
