# Clock insertion delay and skew of one level in one mode, at the slow and fast corners.
# openroad -exit -no_init checks/layout/clock_tree.tcl with the CHECK_* variables of checks/layout.mk and SIGNOFF_MODE.

# A clock net that drives more sinks than this has no tree below it
set tree_fanout_limit 64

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

# {scene clock} -> latency in ps of the source's rising edge at a pin, from the late arrivals
proc pin_latencies {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ (\S+) [v^]max (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> scene clock mark kind]} {
        continue
      }
      if {$kind ne "prop"} {
        $paths finish
        error "[get_full_name $pin] has an ideal clock $clock"
      }
      if {$mark eq "^"} {
        dict set found [list $scene $clock] [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return $found
}

# Internal insertion delay of the partition from a Liberty view: {min max} of its clock tree path arcs at a slew.
# The arcs are scalars or tables of input slew alone.
proc view_insertion {lib_file slew_ps} {
  set handle [open $lib_file r]
  set text [read $handle]
  close $handle
  set result {}
  foreach side {min max} {
    set start [string first "timing_type : ${side}_clock_tree_path;" $text]
    if {$start < 0} {
      error "$lib_file has no ${side}_clock_tree_path arc: the partition's view was written without its clock tree"
    }
    set group [string range $text $start end]
    set next [string first "timing()" $group]
    if {$next > 0} {
      set group [string range $group 0 $next]
    }
    if {![regexp {cell_rise\([^)]*\) \{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\);\s*\}} $group -> index values]} {
      error "$lib_file: the cell_rise table of its ${side}_clock_tree_path arc is not read"
    }
    set values [split [string map {" " ""} $values] ,]
    if {$index eq ""} {
      set index [list 0.0]
    } else {
      set index [split [string map {" " ""} $index] ,]
    }
    if {[llength $index] != [llength $values]} {
      error "$lib_file: ${side}_clock_tree_path table of [llength $index] slews and [llength $values] values"
    }
    lappend result [interpolate $index $values $slew_ps]
  }
  return $result
}

proc interpolate {index values x} {
  if {[llength $index] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc category {pin} {
  set master [get_property [$pin instance] ref_name]
  switch -glob -- $master {
    fakeram* {return srams}
    pbuf_bank {return partitions}
    ICG* {return gates}
    core_pll {return pll}
  }
  return registers
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "latency %.1f to %.1f ps, skew %.1f ps" $low $high [expr {$high - $low}]]
}

proc run {} {
  set level [setting CHECK_LEVEL]
  set mode [setting SIGNOFF_MODE]
  set odb_file [input_file CHECK_ODB]
  set sdc [input_file CHECK_SDC]
  if {$level ni {pbuf_bank pbuf_slice}} {
    error "unknown level $level"
  }

  # The platform's scripts set global variables
  uplevel #0 {
    source flow/common/settings.tcl
    source flow/common/platform.tcl
  }
  if {$level eq "pbuf_slice"} {
    uplevel #0 {
      set settings [read_settings flow/slice/settings.mk]
      source flow/slice/views.tcl
    }
    set bank_libs [dict create slow [input_file CHECK_BANK_LIB_SLOW] fast [input_file CHECK_BANK_LIB_FAST]]
  }
  read_db $odb_file
  apply_platform_settings
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set spef [input_file CHECK_SPEF]
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    set parasitics "extracted ($spef)"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  puts "clock_tree $level $mode: [file tail $odb_file], parasitics $parasitics"

  # Clock sinks: register, SRAM and partition clock pins. Clock gates belong to the tree.
  set sinks {}
  set gates 0
  foreach pin [all_registers -clock_pins] {
    set kind [category $pin]
    if {$kind eq "gates"} {
      incr gates
    } else {
      lappend sinks [list $pin $kind]
    }
  }
  if {[llength $sinks] == 0} {
    error "no clock sinks"
  }

  # A tree exists when no net drives more than the limit of sinks
  set fanout {}
  foreach item $sinks {
    set net [get_nets -of_objects [lindex $item 0]]
    dict incr fanout [get_full_name $net]
  }
  lassign [lrange [lsort -stride 2 -index 1 -integer -decreasing $fanout] 0 1] widest_net widest_count
  puts "clock_tree $level $mode: [llength $sinks] sinks and $gates clock gates on [dict size $fanout] nets,\
    at most $widest_count sinks on one net ($widest_net)"
  if {$widest_count > $::tree_fanout_limit} {
    error "no clock tree: $widest_net drives $widest_count clock sinks (more than $::tree_fanout_limit)"
  }

  # Latency of every sink, grouped by corner, clock and kind
  sta::worst_slack_cmd max
  set groups {}
  set unclocked {}
  foreach item $sinks {
    lassign $item pin kind
    set latencies [pin_latencies $pin]
    if {[dict size $latencies] == 0} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict for {key latency} $latencies {
      lassign $key scene clock
      dict lappend groups [list $scene $clock $kind] [list [get_full_name $pin] $latency $pin]
    }
  }
  # The PLL's reference input and the partitions in shift are reached by their own clocks only
  if {[llength $unclocked]} {
    puts "clock_tree $level $mode: [llength $unclocked] sinks reached by no clock in this mode, first [lindex $unclocked 0]"
  }
  if {[dict size $groups] == 0} {
    error "no sink reached by a propagated clock"
  }

  # Each kind apart, then all sinks together. At the slice a partition's clock pin counts as its earliest and
  # latest register, from the partition's view at the slew on that pin.
  set together {}
  foreach key [lsort [dict keys $groups]] {
    lassign $key scene clock kind
    set items [dict get $groups $key]
    puts "clock_tree $level $mode $scene $clock $kind [llength $items]: [spread [lmap item $items {lindex $item 1}]]"
    foreach item $items {
      lassign $item name latency pin
      if {$kind ne "partitions"} {
        dict lappend together [list $scene $clock] $latency
        continue
      }
      set slew [get_property $pin slew_max]
      lassign [view_insertion [dict get $bank_libs $scene] $slew] inside_min inside_max
      puts [format "clock_tree %s %s %s %s %s: %.1f ps at the pin, slew %.1f ps, %.1f to %.1f ps inside" \
        $level $mode $scene $clock $name $latency $slew $inside_min $inside_max]
      dict lappend together [list $scene $clock] [expr {$latency + $inside_min}] [expr {$latency + $inside_max}]
    }
  }
  set summary {}
  foreach key [lsort [dict keys $together]] {
    lassign $key scene clock
    set values [dict get $together $key]
    puts "clock_tree $level $mode $scene $clock all sinks: [spread $values]"
    if {$scene eq "slow"} {
      lappend summary "$clock [spread $values]"
    }
  }
  return $summary
}

if {[catch {run} result]} {
  puts "FAIL clock_tree $::env(CHECK_LEVEL) $::env(SIGNOFF_MODE): $result"
  exit 1
}
puts "PASS clock_tree $::env(CHECK_LEVEL) $::env(SIGNOFF_MODE): tree built; slow corner [join $result {; }]"
