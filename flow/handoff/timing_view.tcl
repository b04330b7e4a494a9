# Liberty view of the slice at one corner (VIEW_CORNER: slow, typical or fast), functional mode
#
# Each corner is written in a session of its own, because with several corners loaded write_timing_model gives
# every view the slow corner's clock-to-output.

set corner $::env(VIEW_CORNER)
set codes {slow SS typical TT fast FF}
if {![dict exists $codes $corner]} {
  error "timing view: unknown corner $corner"
}
set platform_corners [list $corner [dict get $codes $corner]]
source flow/handoff/views.tcl

# The writer counts the driving cell into every input arc and keeps the SDC's output loads beneath the load that
# the chip puts on each pin, so the view reads a copy of the SDC without either.
set handle [open constraints/pbuf_slice.sdc r]
set sdc [read $handle]
close $handle
set driver_line "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[all_inputs\]\n"
if {[string first $driver_line $sdc] < 0} {
  error "timing view: no driving cell in constraints/pbuf_slice.sdc"
}
set sdc [string map [list $driver_line ""] $sdc]
set loads [regsub -all -line {^[ \t]*set_load .*\n} $sdc "" sdc]
if {$loads == 0 || [regexp -line {^[ \t]*set_load } $sdc]} {
  error "timing view: output loads of constraints/pbuf_slice.sdc not removed ($loads lines)"
}
file mkdir $::env(HANDOFF_WORK)
set view_sdc $::env(HANDOFF_WORK)/pbuf_slice_${corner}_view.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $sdc
close $handle

set ::env(SIGNOFF_MODE) func
read_constraints_with_tree $view_sdc
if {[llength [get_ports -filter "direction == input"]] == 0} {
  error "timing view: no design"
}

set lib $::env(HANDOFF_OUT)/lib/pbuf_slice_$corner.lib
file mkdir [file dirname $lib]
write_timing_model -library_name pbuf_slice_$corner -cell_name pbuf_slice $lib

set handle [open $lib r]
set text [read $handle]
close $handle

# Supplies become supply pins on the library's voltage map. AVDD runs at core voltage.
foreach {net type} {VDD primary_power AVDD primary_power VSS primary_ground} {
  set plain "\n    pin(\"$net\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
  set supply "\n    pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
  if {[string first $plain $text] < 0} {
    error "timing view: no plain $net pin in $lib"
  }
  set text [string map [list $plain $supply] $text]
}
if {![regexp {\n  nom_voltage +: ([0-9.]+);} $text line voltage]} {
  error "timing view: no nominal voltage in $lib"
}
set voltages "\n  voltage_map (VDD, $voltage);\n  voltage_map (AVDD, $voltage);\n  voltage_map (VSS, 0.0);"
set text [string map [list $line "$line$voltages"] $text]

# The forwarded clock port gets arcs from itself, made from the generated clock on it. No timer can use an arc
# from an output to itself, so they are taken out.
set self_arc {\n      timing\(\) \{\n        related_pin : "csr_clk_out";.*?\n      \}(?=\n    \}|\n      timing)}
set removed [regsub -all $self_arc $text "" text]
if {[string first {related_pin : "csr_clk_out"} $text] >= 0} {
  error "timing view: arcs from csr_clk_out left in $lib"
}

set handle [open $lib w]
puts -nonewline $handle $text
close $handle
set arcs [regexp -all {\n\s+timing\(\) \{} $text]
puts "timing view: $lib from $source, $arcs timing groups ($removed from csr_clk_out to itself taken out)"
