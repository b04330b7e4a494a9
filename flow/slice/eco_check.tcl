# Figures of a routed slice database (CHECK_ODB with CHECK_SPEF) in one signoff mode (CHECK_MODE) at one corner
# (CHECK_CORNER), as signoff times them. With CHECK_BEFORE the session compares them with that file's and fails
# if one ended worse.

set corner $::env(CHECK_CORNER)
set platform_corners [list $corner [dict get {slow SS fast FF} $corner]]
source flow/common/settings.tcl
source flow/common/platform.tcl
set settings [read_settings flow/slice/settings.mk]
source flow/slice/views.tcl
source flow/slice/eco_figures.tcl
set build build/slice
read_db $::env(CHECK_ODB)
apply_platform_settings

# Parasitics first, since the SDC measures the port budgets' clock arrival
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
read_sdc constraints/pbuf_slice.sdc
set_propagated_clock [all_clocks]

file mkdir $build/reports
set prefix $::env(CHECK_PREFIX)
set figures [eco_figures]
write_figures $figures $prefix.figures
print_figures "eco check $::env(CHECK_MODE)" $figures
sta::redirect_file_begin $prefix.timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 10 -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
sta::redirect_file_end

if {[info exists ::env(CHECK_BEFORE)]} {
  set worse [compare_figures [read_figures $::env(CHECK_BEFORE)] $figures $prefix.compare]
  if {$worse > 0} {
    error "eco check: $worse figures of $::env(CHECK_MODE) at the $corner corner worse than before the ECO"
  }
}
