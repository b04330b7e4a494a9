# Outputs driven by logic get a buffer at their pin, as inputs do. The port keeps its net, whose name the netlist
# writer gives the port, and the logic with its other loads moves to a new net ahead of the buffer. Moving the port
# instead left the old net with the port's name, so that build 10's netlist joined each buffer's input to its output
# (signoff's structure check: 521 loops and 521 fighting drivers).
proc buffer_bare_outputs {buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set drivers [lmap term [$net getITerms] {if {[$term isOutputSignal]} {set term} else continue}]
    if {[llength $drivers] != 1 || [string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
      continue
    }

    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    set logic [odb::dbNet_create $block ${name}_logic]
    foreach term [$net getITerms] {
      $term disconnect
      $term connect $logic
    }
    [$buffer findITerm A] connect $logic
    [$buffer findITerm Y] connect $net
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "buffer_bare_outputs: $count ports buffered"
}
