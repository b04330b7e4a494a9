# Scan insertion by odb: swap flops for their scan twins, then stitch chains by location

# DFFHQN and DFFLQN have scan twins SDFH and SDFL of the same drive and Vt, with QN only.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_([RLS]+)$} $master_name -> edge drive vt]} {
    return SDF${edge}x${drive}_ASAP7_75t_${vt}
  }
  return ""
}

proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} {
      lappend kept "[$inst getName] ([$master getName])"
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan_swap: no master $twin_name"
    }

    # Recreate the instance under its own name, keeping its connections
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $term] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan_swap: $swapped flops swapped, [llength $kept] kept"
  foreach item $kept {
    puts "scan_swap: kept $item"
  }
  return $swapped
}

# Position of a point along a Hilbert curve over a 2^order grid
proc hilbert_index {order x y} {
  set size [expr {1 << $order}]
  set index 0
  for {set s [expr {1 << ($order - 1)}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      set t $x
      set x $y
      set y $t
    }
  }
  return $index
}

# Move the last flop that is no synchroniser first stage to the end of the chain
proc end_off_first_stages {members first_stages} {
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $members $index] getName]
    set matched 0
    foreach pattern $first_stages {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      set inst [lindex $members $index]
      return [linsert [lreplace $members $index $index] end $inst]
    }
  }
  error "scan_stitch: every flop of a chain is a synchroniser first stage"
}

# A tie cell left driving nothing goes, with its net
proc remove_dangling_tie {net} {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] > 0 || [llength $iterms] != 1} {
    return
  }
  set inst [[lindex $iterms 0] getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Driver of a flop's clock net: the clock gate or port that clocks it before the tree is built
proc clock_source_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getName]
    }
  }
  return [$net getName]
}

# Chains follow a Hilbert curve over the core, cut into equal parts. Flops behind one clock gate stay together,
# and the groups follow each other in the order of their centres on the curve, because neighbours on one
# gate's subtree share more of the clock tree and need fewer hold buffers between them. A chain may not end on
# a synchroniser's first stage (names matching first_stages), because its output would then feed a port.
proc scan_stitch {chains in_format out_format {first_stages {}}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set order 10
  set cells [expr {1 << $order}]
  set span [expr {max([$core dx], [$core dy])}]
  set members_of [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {int(double(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $span * ($cells - 1))}]
    set y [expr {int(double(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $span * ($cells - 1))}]
    set x [expr {min(max($x, 0), $cells - 1)}]
    set y [expr {min(max($y, 0), $cells - 1)}]
    dict lappend members_of [clock_source_of $inst] [list [hilbert_index $order $x $y] $inst]
  }

  # Groups by the mean curve position of their flops
  set groups {}
  dict for {source items} $members_of {
    set sum 0
    foreach item $items {
      incr sum [lindex $item 0]
    }
    lappend groups [list [expr {$sum / [llength $items]}] $source]
  }
  set flops {}
  foreach group [lsort -integer -index 0 $groups] {
    lappend flops {*}[lsort -integer -index 0 [dict get $members_of [lindex $group 1]]]
  }
  set total [llength $flops]
  if {$total < $chains} {
    error "scan_stitch: $total scan flops for $chains chains"
  }

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members {}
    foreach item [lrange $flops $first $last] {
      lappend members [lindex $item 1]
    }
    set members [end_off_first_stages $members $first_stages]

    # Scan input port, through every flop, to the scan output port
    set in_term [$block findBTerm [format $in_format $chain]]
    set out_term [$block findBTerm [format $out_format $chain]]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [format $in_format $chain]]
      $in_term connect $net
    }
    foreach inst $members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_[llength $lengths]_[$inst getName]"]
        $qn connect $net
      }
    }

    # The buffer at the output port leaves its tie-off for the last flop's output. The port keeps its own
    # net, because a port moved onto the flop's net would leave the buffer driving a net of the port's name,
    # which a netlist writer merges with the port and so with the flop's output.
    set port_net [$out_term getNet]
    set port_buffer ""
    if {$port_net ne "NULL"} {
      foreach term [$port_net getITerms] {
        if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
          set port_buffer [$term getInst]
        }
      }
    }
    if {$port_buffer eq ""} {
      error "scan_stitch: [$out_term getName] is not driven by a buffer"
    }
    set buffer_input [$port_buffer findITerm A]
    set old [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
    if {$old ne "NULL"} {
      remove_dangling_tie $old
    }
    lappend lengths [llength $members]
  }
  puts "scan_stitch: $total flops in $chains chains of [join $lengths {, }]"
  return $lengths
}
