# Pin placement: the southern band of the east edge, on M4 and M6
#
# The pins face the slice centre. Scan and test pins sit at the south end, then the data bits in order with
# read and write bit i side by side, the clock and command pins in the middle of the data, so that they
# reach both halves equally. Both layers take every second track.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set band [dict get $settings PIN_BAND_UM]

proc bus_bit {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return -1
}

# Order from south to north
set test {}
set control {}
set low {}
set high {}
set unknown {}
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports [$bterm getName]
}
foreach name [lsort -dictionary $ports] {
  switch -glob -- $name {
    scan_* - test_mode {
      lappend test $name
    }
    clk - rst_n - bank_act - slot* - cmd_* - col_err - wq_full {
      lappend control $name
    }
    rd_data* - wr_data* {
      set bit [bus_bit $name]
      if {$bit < 256} {
        lappend low [list $bit $name]
      } else {
        lappend high [list $bit $name]
      }
    }
    default {
      lappend unknown $name
    }
  }
}
if {[llength $unknown]} {
  error "pins: no place for ports $unknown"
}
set order $test
foreach item [lsort -integer -index 0 $low] {
  lappend order [lindex $item 1]
}
set order [concat $order $control]
foreach item [lsort -integer -index 0 $high] {
  lappend order [lindex $item 1]
}

# Slots on every second track of M4 (0.048 um pitch) and M6 (0.064 um pitch) inside the band
set slots {}
foreach {layer offset pitch length} {M4 0.012 0.048 0.096 M6 0.016 0.064 0.128} {
  set step [expr {2 * $pitch}]
  for {set y [expr {$offset + $step}]} {$y < $band - $step} {set y [expr {$y + $step}]} {
    lappend slots [list $y $layer $length]
  }
}
set slots [lsort -real -index 0 $slots]
set count [llength $order]
if {[llength $slots] < $count} {
  error "pins: $count pins but [llength $slots] slots in the southern $band um"
}

# Spread the pins evenly over the slots
for {set index 0} {$index < $count} {incr index} {
  set slot [lindex $slots [expr {$index * [llength $slots] / $count}]]
  lassign $slot y layer length
  set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
  place_pin -pin_name [lindex $order $index] -layer $layer \
    -location [list [expr {$die_right - $length / 2.0}] $y] -pin_size [list $length $width]
}
puts "pins: $count pins on [llength $slots] slots below [format %.1f $band] um of the east edge"
