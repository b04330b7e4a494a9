# Constraints of the slice in one mode (SIGNOFF_MODE: func or shift), as OpenSTA reads them on the routed slice

# At the slow corner alone, because with several corners loaded the generated clocks' latencies mix them
set platform_corners {slow SS}
source flow/handoff/views.tcl

# The SDC measures the port budgets' clock arrival as it is read, so the written copy names the register that
# each budget counts from, and it needs neither the sign-off library nor the mode variable.
set mode $::env(SIGNOFF_MODE)
read_constraints_with_tree constraints/pbuf_slice.sdc
set sdc $::env(HANDOFF_OUT)/sdc/pbuf_slice_$mode.sdc
file mkdir [file dirname $sdc]
write_sdc -no_timestamp $sdc

# The writer names the derated macros by the slow corner's libraries (core_pll_ss), which a session at another
# corner does not have, so the derates name the cells in any library
set handle [open $sdc r]
set text [read $handle]
close $handle
set renamed [regsub -all {get_lib_cells \{[^/\}]+/([^\}]+)\}} $text {get_lib_cells {*/\1}} text]
if {$renamed == 0} {
  error "constraints: no macro derates in $sdc"
}
set handle [open $sdc w]
puts $handle "# pbuf_slice constraints, mode $mode, from constraints/pbuf_slice.sdc on [file tail $source]"
puts -nonewline $handle $text
close $handle
puts "constraints: $sdc from $source, $renamed derates on any library"
