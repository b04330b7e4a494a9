# Outputs driven by logic get a buffer at their pin, as inputs do. The logic keeps its other loads on the old net,
# and the port moves to the buffer's output.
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
    set buffered [odb::dbNet_create $block ${name}_port]
    $bterm disconnect
    $bterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "buffer_bare_outputs: $count ports buffered"
}
