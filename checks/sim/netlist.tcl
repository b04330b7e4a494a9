# Netlist and scan chain order of one level, for the simulation checks

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir

# Netlist without fill, taps or supply connections
set skipped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] ||
      [string match DECAP* [$master getName]]} {
    lappend skipped [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $skipped] $out_dir/netlist.v

# A buffer or inverter passes the chain on, an inverter flips it
proc chain_stage {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB\d)} $name]} {
    return 0
  }
  if {[regexp {^INV} $name]} {
    return 1
  }
  return ""
}

# Every scan input and flop output reached from a net through buffers and inverters
proc chain_sinks {net inverted} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend sinks [list flop $inst $inverted]
      continue
    }
    if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
      lappend sinks [list block $inst $inverted $index]
      continue
    }
    set stage [chain_stage $inst]
    if {$stage ne ""} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[chain_sinks [$output getNet] [expr {$inverted ^ $stage}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend sinks [list port [$bterm getName] $inverted]
    }
  }
  return $sinks
}

# Follow each chain from its scan input port, one flop at a time, to its scan output port
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  error "no scan_in ports in [$block getName]"
}

set listing [open $out_dir/chains.txt w]
set total 0
set on_chains [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    error "scan_in\[$chain\] is not connected"
  }
  set inverted 0
  set members {}
  set end ""
  while {1} {
    set sinks [chain_sinks $net $inverted]
    if {[llength $sinks] != 1} {
      puts $listing "chain $chain broken after [llength $members] stages: [llength $sinks] scan inputs on one net"
      break
    }
    lassign [lindex $sinks 0] kind target inverted index
    if {$kind eq "port"} {
      set end $target
      break
    }

    # A hardened block carries the chain through its own chain of that index
    if {$kind eq "block"} {
      set key "[$target getName]/$index"
      if {[dict exists $on_chains $key]} {
        puts $listing "chain $chain broken after [llength $members] stages: $key entered twice"
        break
      }
      dict set on_chains $key $chain
      lappend members [list block [$target getName] $index $inverted]
      set net [[$target findITerm "scan_out\[$index\]"] getNet]
      if {$net eq "NULL"} {
        puts $listing "chain $chain broken after [llength $members] stages: $key has no scan output net"
        break
      }
      continue
    }

    if {[dict exists $on_chains [$target getName]]} {
      puts $listing "chain $chain broken after [llength $members] stages: [$target getName] reached twice"
      break
    }
    dict set on_chains [$target getName] $chain
    lappend members [list flop [$target getName] $inverted]

    # The flop's QN drives the next stage, so the stored value leaves inverted
    set inverted [expr {!$inverted}]
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      puts $listing "chain $chain broken after [llength $members] stages: QN of [$target getName] unconnected"
      break
    }
  }
  if {$end ne ""} {
    puts $listing "chain $chain stages [llength $members] inverted $inverted end $end"
    set position 0
    foreach member $members {
      if {[lindex $member 0] eq "block"} {
        lassign $member kind name index parity
        puts $listing "block $chain $position $parity $name $index"
      } else {
        lassign $member kind name parity
        puts $listing "flop $chain $position $parity $name"
        incr total
      }
      incr position
    }
  }
}

# Scan flops that no chain reaches
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chains [$inst getName]]} {
      puts $listing "unchained [$inst getName]"
    }
  }
}
puts $listing "flops $scan_flops chained $total"
close $listing
puts "netlist: [$block getName], $chains chains, $total of $scan_flops scan flops traced"
