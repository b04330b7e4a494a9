# A buffer at every input port that meets logic directly, so that the port drives one known pin. The buffer
# is placed at the pin and legalised with the rest.

proc buffer_bare_inputs {buffer_cell skip} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$bterm getName] in $skip} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [$net getITerms]
    set bare 0
    foreach term $loads {
      if {![string match BUF* [[[$term getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }

    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    set buffered [odb::dbNet_create $block ${name}_buffered]
    foreach term $loads {
      $term disconnect
      $term connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "buffer_bare_inputs: $count ports buffered"
}
