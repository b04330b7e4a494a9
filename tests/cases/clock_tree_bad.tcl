# Copy of a database with its clock tree taken out: each buffer that clock tree synthesis added (clkbuf_*) is
# removed and its loads are joined to its input net. The clock tree check must fail on this copy.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set input NULL
  set output NULL
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      set input [$term getNet]
    } elseif {[$term isOutputSignal]} {
      set output [$term getNet]
      set driver $term
    }
  }
  if {$input eq "NULL" || $output eq "NULL"} {
    continue
  }
  foreach term [$output getITerms] {
    if {$term ne $driver} {
      $term disconnect
      $term connect $input
    }
  }
  odb::dbInst_destroy $inst
  if {[llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
  incr removed
}
if {$removed == 0} {
  error "clock_tree_bad: no clock tree buffers in $::env(GOOD_ODB)"
}
puts "clock_tree_bad: $removed clock tree buffers removed"
write_db $::env(BAD_ODB)
