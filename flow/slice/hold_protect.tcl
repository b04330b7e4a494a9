# Nets on setup-critical paths of another view, kept out of a hold repair (sourced after hold_repair.tcl).
#
# repair_hold_within leaves alone the endpoints whose own setup cannot pay for a delay, but a repair for a
# different endpoint can still put its delay cell on a net that the two share. In the ECO of clean-checkout
# build 5, the shift-mode fast session put an HB4xp67 (134 ps at the slow corner) on out_ready's port net ahead of
# every select copy, for a few picoseconds of hold at one load, and the func fast session strung five of them on
# the configuration path to u_scrub.wait_q for 13.4 ps of hold: setup at the slow corner read -267.8 and
# -152.9 ps after extraction. The slow session therefore writes every net whose driver's setup slack is under a
# bound (ps), and the sessions at the other corner and mode hold those nets dont_touch while their hold repair
# runs, so that it inserts only on branches with setup to spare. On build 5's database before the ECO, a bound of
# 150 ps held 28,720 nets (out_ready's at -139.6 ps among them), computed in 25 s.
proc setup_critical_nets {bound} {
  # Slacks as the timer reports them, in the libraries' unit (ps), as setup_slacks writes them
  set nets [dict create]
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    set slack [get_property $port slack_max]
    if {[string is double -strict $slack] && $slack < $bound} {
      set term [[ord::get_db_block] findBTerm [get_full_name $port]]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        dict set nets [[$term getNet] getName] $slack
      }
    }
  }
  foreach cell [get_cells -quiet *] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || $slack >= $bound} {
        continue
      }
      foreach net [get_nets -quiet -of_objects $pin] {
        set name [get_full_name $net]
        if {![dict exists $nets $name] || [dict get $nets $name] > $slack} {
          dict set nets $name $slack
        }
      }
    }
  }
  return $nets
}

# The nets of a setup_critical_nets file, held dont_touch; returns them for release_protected_nets
proc protect_critical_nets {critical_file} {
  set protected {}
  set missing 0
  dict for {name slack} [read_slacks $critical_file] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      incr missing
      continue
    }
    lappend protected $net
  }
  if {[llength $protected]} {
    set_dont_touch $protected
  }
  puts "hold repair: [llength $protected] setup-critical nets held dont_touch ($missing no longer in the netlist)"
  return $protected
}

proc release_protected_nets {protected} {
  if {[llength $protected]} {
    unset_dont_touch $protected
  }
}

# repair_hold_within with the nets of a setup_critical_nets file held dont_touch, and with the two smaller hold
# delay cells only (HB1xp67 and HB2xp67), so that a net with more slack than the file's bound does not lose it all
# to one or two HB4xp67; the remaining arguments go to repair_hold_within. The ECO's sessions use it.
proc repair_hold_protected {critical_file args} {
  set protected [protect_critical_nets $critical_file]
  set larger [get_lib_cells {*/HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
  rename hold_delay_cells hold_delay_cells_all
  proc hold_delay_cells {} {
    set cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}]
    if {![llength $cells]} {
      error "hold repair: no hold delay cells in the loaded libraries"
    }
    return $cells
  }
  set_dont_use $larger
  set status [catch {repair_hold_within {*}$args} result options]
  rename hold_delay_cells {}
  rename hold_delay_cells_all hold_delay_cells
  release_protected_nets $protected
  return -options $options $result
}

# The same with all four delay cells, for the global route's fast session. There the two smaller cells alone
# congested the west pin field: build 6's last global route had 630 congested gcells, 528 of them within 12 um of
# the west edge, and its detailed route 557 violations there; with all four (probe G7) it had 19, none there, as
# build 5 had 17 unprotected.
proc repair_hold_protected_all_cells {critical_file args} {
  set protected [protect_critical_nets $critical_file]
  set status [catch {repair_hold_within {*}$args} result options]
  release_protected_nets $protected
  return -options $options $result
}

# Hold misses that the protected repair leaves, because their endpoint's setup elsewhere cannot pay for a delay there. A
# path whose hold and setup limits meet at the endpoint often splits before it, as the parity store's write data takes
# its hold from the word register and its setup from the write select. The delay then goes on the hold path's own
# branch, at the latest input pin of the path whose net is not setup-critical in the slow view (the critical file holds
# every net under 100 ps there), one HB1xp67 or HB2xp67 a pin, which take about 25 and 60 ps of that. The endpoint's own
# pin qualifies on its own slow setup slack (the setup file lists every endpoint under 300 ps), since a cell there
# delays no other load of its net.
proc repair_hold_branches {critical_file setup_file margin label} {
  set critical [read_slacks $critical_file]
  set setup [read_slacks $setup_file]
  set block [ord::get_db_block]
  set used [dict create]
  set inserted 0
  set index 0
  for {set round 0} {$round < 2} {incr round} {
    set placed 0
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
      set need [expr {$margin - [get_property $path slack]}]
      set points [get_property $path points]
      set target ""
      for {set k [expr {[llength $points] - 1}]} {$k >= 1} {incr k -1} {
        set pin [get_property [lindex $points $k] pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        set name [get_full_name $pin]
        if {$net eq "" || [dict exists $used $name]} {
          continue
        }
        set own_slack [expr {[dict exists $setup $name] ? [dict get $setup $name] : 300.0}]
        if {[dict exists $critical [get_full_name $net]] && !($k == [llength $points] - 1 && $own_slack >= 100.0)} {
          continue
        }
        set target $pin
        break
      }
      if {$target eq ""} {
        continue
      }
      set master [expr {$need <= 12.0 ? "HB1xp67_ASAP7_75t_R" : "HB2xp67_ASAP7_75t_R"}]
      while {[$block findInst hold_branch_$index] ne "NULL" || [$block findNet hold_branch_net_$index] ne "NULL"} {
        incr index
      }
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      set unit [[ord::get_db_tech] getDbUnitsPerMicron]
      insert_buffer -buffer_cell [get_lib_cells */$master] -net $net -load_pins $target \
        -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
        -buffer_name hold_branch_$index -net_name hold_branch_net_$index
      dict set used [get_full_name $target] 1
      incr placed
      incr inserted
    }
    if {!$placed} {
      break
    }
  }
  puts "$label: $inserted delay cells on hold branches off setup-critical nets"
  return $inserted
}
