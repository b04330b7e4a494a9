# SLVT share of the standard cells of one level, and at the slice of the slice as placed.
# openroad -exit -no_init checks/layout/slvt_share.tcl with CHECK_LEVEL, CHECK_ODB and at the slice CHECK_BANK_ODB.

set limit_pct 28.0

# Counted are instances of CORE, CORE TIEHIGH and CORE TIELOW masters. Fill and decap (CORE SPACER), taps and
# end caps (CORE WELLTAP, ENDCAP) carry no logic and are left out, and so are macros and partitions.
proc count_cells {odb_file} {
  if {![file readable $odb_file]} {
    error "cannot read $odb_file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb_file
  set block [[$db getChip] getBlock]
  set counts [dict create R 0 L 0 SL 0 SRAM 0]
  set area [dict create R 0.0 L 0.0 SL 0.0 SRAM 0.0]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set skipped 0
  set partitions 0
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "pbuf_bank"} {
      incr partitions
    }
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      incr skipped
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> vt]} {
      lappend unknown [$master getName]
      continue
    }
    dict incr counts $vt
    dict set area $vt [expr {[dict get $area $vt] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {[llength $unknown]} {
    error "[llength $unknown] cells of no known Vt, first: [lindex $unknown 0]"
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} {
    error "no standard cells in $odb_file"
  }
  odb::dbDatabase_destroy $db
  return [dict create counts $counts area $area total $total skipped $skipped partitions $partitions]
}

proc share {counts total} {
  return [expr {100.0 * [dict get $counts SL] / $total}]
}

proc describe {label figures} {
  set counts [dict get $figures counts]
  set area [dict get $figures area]
  set total [dict get $figures total]
  set cell_area [tcl::mathop::+ {*}[dict values $area]]
  puts [format "slvt_share %s: %d of %d cells SLVT (%.1f%%), LVT %d, RVT %d, SRAM Vt %d; SLVT area %.1f of %.1f um2 (%.1f%%)" \
    $label [dict get $counts SL] $total [share $counts $total] [dict get $counts L] [dict get $counts R] \
    [dict get $counts SRAM] [dict get $area SL] $cell_area [expr {100.0 * [dict get $area SL] / $cell_area}]]
}

if {[catch {
  set level $::env(CHECK_LEVEL)
  set own [count_cells $::env(CHECK_ODB)]
  describe $level $own
  set results [list [list $level [share [dict get $own counts] [dict get $own total]]]]

  # The slice as placed: the top's own cells and every partition copy
  if {$level eq "pbuf_slice"} {
    set copies [dict get $own partitions]
    if {$copies == 0} {
      error "no pbuf_bank instance in $::env(CHECK_ODB)"
    }
    set bank [count_cells $::env(CHECK_BANK_ODB)]
    describe pbuf_bank $bank
    set counts [dict create]
    foreach vt {R L SL SRAM} {
      dict set counts $vt [expr {[dict get $own counts $vt] + $copies * [dict get $bank counts $vt]}]
    }
    set total [expr {[dict get $own total] + $copies * [dict get $bank total]}]
    puts [format "slvt_share slice as placed (top and %d partitions): %d of %d cells SLVT (%.1f%%)" \
      $copies [dict get $counts SL] $total [share $counts $total]]
    lappend results [list "slice as placed" [share $counts $total]]
  }
} message]} {
  puts "FAIL slvt_share: $message"
  exit 1
}

set over {}
set shares {}
foreach item $results {
  lassign $item label pct
  lappend shares [format "%s %.1f%%" $label $pct]
  if {$pct > $limit_pct} {
    lappend over $label
  }
}
if {[llength $over]} {
  puts "FAIL slvt_share: [join $shares {, }] of standard cells (limit $limit_pct%), over at: [join $over {, }]"
  exit 1
}
puts "PASS slvt_share: [join $shares {, }] of standard cells (limit $limit_pct%)"
