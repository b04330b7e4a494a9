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

# {scene clock} -> pins from the clock source to the pin, on the latest path of the source's rising edge
proc pin_clock_paths {pin} {
  set found {}
  set latest {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ (\S+) [v^]max (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} {
        continue
      }
      set key [list $scene $clock]
      if {![dict exists $latest $key] || [$path arrival] > [dict get $latest $key]} {
        dict set latest $key [$path arrival]
        dict set found $key [lreverse [$path pins]]
      }
    }
    $paths finish
  }
  return $found
}

# Last pin that every path of the list passes
proc common_point {paths} {
  set common [lindex $paths 0]
  foreach path [lrange $paths 1 end] {
    set length [expr {min([llength $common], [llength $path])}]
    set index 0
    while {$index < $length && [lindex $common $index] eq [lindex $path $index]} {
      incr index
    }
    set common [lrange $common 0 [expr {$index - 1}]]
  }
  if {[llength $common] == 0} {
    error "no point of the clock tree is common to [llength $paths] clock paths"
  }
  return [lindex $common end]
}

# Where the common path of one set of paths leaves the tree of another: the deepest of its pins that a path
# of the other set passes
proc branch_point {paths others} {
  set trunk [lrange [lindex $paths 0] 0 [lsearch -exact [lindex $paths 0] [common_point $paths]]]
  set depth -1
  foreach path $others {
    set length [expr {min([llength $trunk], [llength $path])}]
    set index 0
    while {$index < $length && [lindex $trunk $index] eq [lindex $path $index]} {
      incr index
    }
    set depth [expr {max($depth, $index - 1)}]
  }
  if {$depth < 0} {
    error "the partitions' clock paths share no point with the registers'"
  }
  return [lindex $trunk $depth]
}

# Latency in ps of a point of the tree for one scene and clock
proc point_latency {pin scene clock} {
  set latencies [pin_latencies $pin]
  if {![dict exists $latencies [list $scene $clock]]} {
    error "$clock reaches [get_full_name $pin] at no $scene arrival"
  }
  return [dict get $latencies [list $scene $clock]]
}

# A register's group: the last clock-gate output on its path, or else the leaf buffer that drives it
proc group_point {path} {
  for {set index [expr {[llength $path] - 2}]} {$index >= 0} {incr index -1} {
    set pin [lindex $path $index]
    if {[string match ICG* [get_property [$pin instance] ref_name]] && [get_property $pin direction] eq "output"} {
      return $index
    }
  }
  return [expr {[llength $path] - 2}]
}

# Last common point of every pair of register groups: {groups pairs minimum median maximum}, latencies in ps.
# Each pin of the tree is counted as the last common point of the pairs that meet there and part below it.
proc group_pair_latencies {paths scene clock} {
  set prefixes {}
  foreach path $paths {
    set index [group_point $path]
    if {$index < 0} {
      error "a clock path of [llength $path] pins has no group point"
    }
    dict set prefixes [lindex $path $index] [lrange $path 0 $index]
  }
  if {[dict size $prefixes] < 2} {
    error "[dict size $prefixes] register groups on $clock at the $scene corner, no pair"
  }
  set below {}
  set next {}
  dict for {anchor prefix} $prefixes {
    foreach pin $prefix child [lrange $prefix 1 end] {
      dict incr below $pin
      if {$child ne ""} {
        dict set next $pin $child 1
      }
    }
  }
  set weighted {}
  set pairs 0
  dict for {pin count} $below {
    set meeting [expr {$count * ($count - 1) / 2}]
    if {[dict exists $next $pin]} {
      foreach child [dict keys [dict get $next $pin]] {
        set branch [dict get $below $child]
        incr meeting [expr {-$branch * ($branch - 1) / 2}]
      }
    }
    if {$meeting > 0} {
      lappend weighted [list [point_latency $pin $scene $clock] $meeting]
      incr pairs $meeting
    }
  }
  set weighted [lsort -real -index 0 $weighted]
  set middle [list [expr {($pairs - 1) / 2}] [expr {$pairs / 2}]]
  set median 0.0
  set seen 0
  foreach item $weighted {
    lassign $item latency meeting
    foreach position $middle {
      if {$position >= $seen && $position < $seen + $meeting} {
        set median [expr {$median + $latency / 2.0}]
      }
    }
    incr seen $meeting
  }
  return [list [dict size $prefixes] $pairs [lindex $weighted 0 0] $median [lindex $weighted end 0]]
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
  # Common part of the tree: where every register's path branches off, where the partitions' paths leave the
  # registers', and where each pair of register groups parts. The 5% derates act on the rest, on both sides.
  set register_paths {}
  set partition_paths {}
  foreach item $sinks {
    lassign $item pin kind
    if {$kind ni {registers partitions}} {
      continue
    }
    dict for {key path} [pin_clock_paths $pin] {
      dict lappend [string trimright $kind s]_paths $key $path
    }
  }
  if {[dict size $register_paths] == 0} {
    error "no register clock path to trace"
  }
  set split_scenes {}
  foreach key [lsort [dict keys $register_paths]] {
    lassign $key scene clock
    set paths [dict get $register_paths $key]
    set shared [common_point $paths]
    set shared_latency [point_latency $shared $scene $clock]
    puts [format "clock_tree %s %s %s %s registers common to all %d: %.1f ps at %s" \
      $level $mode $scene $clock [llength $paths] $shared_latency [get_full_name $shared]]

    # A few registers that leave early, such as the clock divider's flop, hide the common part of the rest
    set branches {}
    foreach path $paths {
      dict lappend branches [lindex $path [expr {[lsearch -exact $path $shared] + 1}]] $path
    }
    if {[dict size $branches] > 1} {
      set widest [lindex [lsort -integer -decreasing -index 1 [lmap {pin branch} $branches {
        list $pin [llength $branch]}]] 0 0]
      set branch [dict get $branches $widest]
      set point [common_point $branch]
      puts [format "clock_tree %s %s %s %s registers common to the widest of %d branches, %d: %.1f ps at %s" \
        $level $mode $scene $clock [dict size $branches] [llength $branch] [point_latency $point $scene $clock] \
        [get_full_name $point]]
    }
    if {$level eq "pbuf_slice" && [dict exists $partition_paths $key]} {
      set split [branch_point [dict get $partition_paths $key] $paths]
      puts [format "clock_tree %s %s %s %s registers and partitions part: %.1f ps at %s" \
        $level $mode $scene $clock [point_latency $split $scene $clock] [get_full_name $split]]
      lappend split_scenes $scene
    }
    lassign [group_pair_latencies $paths $scene $clock] group_count pairs lowest median highest
    set latencies [lmap item [dict get $groups [list $scene $clock registers]] {lindex $item 1}]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts [format "clock_tree %s %s %s %s registers in %d groups, %d pairs: common %.1f to %.1f ps, median %.1f ps,\
      mean insertion %.1f ps, derates 5%% of %.1f ps on each side: %.1f ps" $level $mode $scene $clock $group_count \
      $pairs $lowest $highest $median $mean [expr {$mean - $median}] [expr {0.05 * 2 * ($mean - $median)}]]
  }
  if {$level eq "pbuf_slice"} {
    foreach key [dict keys $register_paths] {
      if {[lindex $key 0] ni $split_scenes} {
        error "no clock reaches both the registers and the partitions at the [lindex $key 0] corner"
      }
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
