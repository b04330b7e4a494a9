# Damaged copy of the placed slice for the scan capture check: the rst_n input reaches the reset logic only
# through an AND with the PLL lock, so that an unlocked PLL holds the core in reset even in test mode.
# Synthesis spreads the core reset's test-mode select over several nets, so the damage goes in at the
# port. The capture with the PLL in reset must then fail for the units on the core reset.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set port [[$block findBTerm rst_n] getNet]
set lock [$block findNet pll_lock]
if {$port eq "NULL" || $lock eq "NULL"} {
  error "scan_reset_held: no net on rst_n or no net pll_lock"
}

# Every load of the port moves behind the AND
set held [odb::dbNet_create $block scan_reset_held_rst_n]
set loads 0
foreach iterm [$port getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $held
    incr loads
  }
}
set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] scan_reset_held_and]
[$gate findITerm A] connect $port
[$gate findITerm B] connect $lock
[$gate findITerm Y] connect $held
puts "scan_reset_held: $loads loads of rst_n now see it only with pll_lock high"

write_db $::env(BAD_ODB)
